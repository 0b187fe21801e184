// Crossbar of the eight VL buffer read streams onto the eight outputs.
module tarn_crossbar (
  input  logic             clk,
  input  logic             rst_n,

  // READ STREAMS
  input  logic [7:0]        rd_valid,
  input  logic [7:0][127:0] rd_data,
  input  logic [7:0]        rd_sop,
  input  logic [7:0]        rd_eop,
  input  logic [7:0]        rd_bad,
  input  logic [7:0][2:0]   rd_port,
  output logic [7:0]        rd_ready,

  // OUTPUTS
  input  logic [7:0][2:0]   out_select,
  input  logic [7:0]        out_ready,
  output logic [7:0]        xb_take,      // a word of the selected packet taken this cycle
  output logic [7:0]        xb_take_last, // last word of the selected packet taken this cycle
  output logic [7:0]        xb_valid,
  output logic [7:0][127:0] xb_data,
  output logic [7:0]        xb_sop,
  output logic [7:0]        xb_eop,
  output logic [7:0]        xb_bad
);

  // READ PERMISSION
  // Only the input that an output has selected may read towards it, so an output can grant
  // another input's next packet while the current one is still being read.
  logic [7:0][7:0] go;

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      for (int i = 0; i < 8; i++) begin
        go[o][i] = out_ready[o] & (out_select[o] == 3'(i));
      end
    end
    for (int i = 0; i < 8; i++) begin
      rd_ready[i] = go[rd_port[i]][i];
    end
  end

  // OUTPUT REGISTERS
  // A word is taken only from the bound input and only if that input addresses this output.
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      xb_take[o] = rd_valid[out_select[o]] & (rd_port[out_select[o]] == 3'(o));
      xb_take_last[o] = xb_take[o] & rd_eop[out_select[o]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_valid <= '0;
    end else begin
      xb_valid <= xb_take;
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < 8; o++) begin
      xb_data[o] <= rd_data[out_select[o]];
      xb_sop[o] <= rd_sop[out_select[o]];
      xb_eop[o] <= rd_eop[out_select[o]];
      xb_bad[o] <= rd_bad[out_select[o]];
    end
  end

endmodule
