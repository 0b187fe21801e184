// Forwarding-engine channel of one port with the start blocks awaiting results.
module tarn_lookup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // PARTITION REQUEST
  input  logic        lk_valid,
  input  logic [15:0] lk_dlid,

  // START BLOCK OF THE SAME PACKET, ONE CYCLE LATER
  input  logic        start_valid,
  input  logic [5:0]  start_block,

  // FORWARDING ENGINE
  output logic        fe_req_valid,
  output logic [15:0] fe_req_dlid,
  input  logic        fe_rsp_valid,
  input  logic [3:0]  fe_rsp_port,

  // RESULT
  output logic        result_valid,
  output logic [5:0]  result_block,
  output logic [3:0]  result_port,
  output logic        result_uplink,
  output logic        result_drop
);

  // The engine answers exactly four cycles after the request leaves the pins,
  // and its answer is registered once more, so a start block waits five
  // stages. A flush empties the line, and answers to older requests then meet
  // empty stages.
  localparam int PENDING = 5;

  logic                    rsp_valid_q;
  logic [3:0]              rsp_port_q;
  logic                    rsp_uplink_q;
  logic                    rsp_drop_q;
  logic [PENDING-1:0]      pending_valid;
  logic [PENDING-1:0][5:0] pending_block;

  // REQUEST AND RESPONSE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_req_valid <= 1'b0;
      rsp_valid_q <= 1'b0;
    end else begin
      fe_req_valid <= lk_valid;
      rsp_valid_q <= fe_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lk_valid) begin
      fe_req_dlid <= lk_dlid;
    end
  end

  // The answer is also decoded here, ahead of the scheduler's head choice.
  always_ff @(posedge clk) begin
    if (fe_rsp_valid) begin
      rsp_port_q <= fe_rsp_port;
      rsp_uplink_q <= fe_rsp_port == 4'd8;
      rsp_drop_q <= fe_rsp_port[3] & (fe_rsp_port != 4'd8);
    end
  end

  // PENDING START BLOCKS
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= {pending_valid[PENDING-2:0], start_valid};
    end
  end

  always_ff @(posedge clk) begin
    pending_block <= {pending_block[PENDING-2:0], start_block};
  end

  assign result_valid = rsp_valid_q & pending_valid[PENDING-1];
  assign result_block = pending_block[PENDING-1];
  assign result_port = rsp_port_q;
  assign result_uplink = rsp_uplink_q;
  assign result_drop = rsp_drop_q;

endmodule
