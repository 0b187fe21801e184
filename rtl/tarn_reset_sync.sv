// Reset synchronizer with asynchronous assertion and two-stage synchronous release.
module tarn_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Scan shift bypasses the stages so that the reset stays controllable from the pin.
  tarn_reset_bypass u_bypass (
    .scan_mode  (scan_mode),
    .test_rst_n (arst_n),
    .func_rst_n (sync_q),
    .rst_n      (rst_n)
  );

endmodule
