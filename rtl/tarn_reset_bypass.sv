// Reset select for scan, built of kit cells that synthesis keeps as placed.
module tarn_reset_bypass (
  input  logic scan_mode,
  input  logic test_rst_n,
  input  logic func_rst_n,
  output logic rst_n
);

  // Written as cells because an inferred mux can be mapped with a consensus term that case analysis on
  // scan_mode cannot cut, and the test reset would then reach the functional reset tree.
  logic func_select;

  INVx1_ASAP7_75t_R u_select (
    .A (scan_mode),
    .Y (func_select)
  );

  AO22x1_ASAP7_75t_R u_cell (
    .A1 (scan_mode),
    .A2 (test_rst_n),
    .B1 (func_select),
    .B2 (func_rst_n),
    .Y  (rst_n)
  );

endmodule
