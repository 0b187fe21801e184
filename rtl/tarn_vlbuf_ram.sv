// VL buffer of one port: 256 words of 128 bits in four register-file macros.
module tarn_vlbuf_ram (
  input  logic         clk,

  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,

  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data
);

  // Even words are in bank 0 (u_ram_0 low half, u_ram_1 high half) and odd
  // words in bank 1 (u_ram_2, u_ram_3).
  logic [1:0]       bank_wr_en;
  logic [1:0]       bank_rd_en;
  logic [3:0][63:0] macro_rd_data;
  logic             rd_bank_q;

  assign bank_wr_en = {wr_en & wr_addr[0], wr_en & ~wr_addr[0]};
  assign bank_rd_en = {rd_en & rd_addr[0], rd_en & ~rd_addr[0]};

  // MACROS
  fakeregfile_128x64 u_ram_0 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (bank_rd_en[0]),
    .wen_in    (bank_wr_en[0]),
    .raddr_in  (rd_addr[7:1]),
    .waddr_in  (wr_addr[7:1]),
    .wdata_in  (wr_data[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_rd_data[0])
  );

  fakeregfile_128x64 u_ram_1 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (bank_rd_en[0]),
    .wen_in    (bank_wr_en[0]),
    .raddr_in  (rd_addr[7:1]),
    .waddr_in  (wr_addr[7:1]),
    .wdata_in  (wr_data[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_rd_data[1])
  );

  fakeregfile_128x64 u_ram_2 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (bank_rd_en[1]),
    .wen_in    (bank_wr_en[1]),
    .raddr_in  (rd_addr[7:1]),
    .waddr_in  (wr_addr[7:1]),
    .wdata_in  (wr_data[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_rd_data[2])
  );

  fakeregfile_128x64 u_ram_3 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (bank_rd_en[1]),
    .wen_in    (bank_wr_en[1]),
    .raddr_in  (rd_addr[7:1]),
    .waddr_in  (wr_addr[7:1]),
    .wdata_in  (wr_data[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_rd_data[3])
  );

  // READ BANK SELECT
  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_bank_q <= rd_addr[0];
    end
  end

  assign rd_data = rd_bank_q ? {macro_rd_data[3], macro_rd_data[2]} : {macro_rd_data[1], macro_rd_data[0]};

endmodule
