// Grant return from the output arbiters to the inputs, taken only for an unchanged request.
module tarn_grant (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [7:0]     req_valid,
  input  logic [7:0][2:0] req_port,
  input  logic [7:0][3:0] req_sl,
  input  logic [7:0]     req_vl15,
  input  logic [7:0][4:0] req_blocks,
  input  logic [7:0][7:0] pick,       // output o picked input i at [o][i]
  output logic [7:0]     req_held,
  output logic [7:0]     grant
);

  // An output decides on the request of the previous cycle. The decision stands only
  // while the input still presents that request, so an input that has moved on
  // is never bound to a grant that it cannot see.
  logic [7:0]       last_valid_q;
  logic [7:0][12:0] last_request_q;
  logic [7:0][12:0] request;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      request[i] = {req_port[i], req_sl[i], req_vl15[i], req_blocks[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid_q <= '0;
    end else begin
      last_valid_q <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_request_q <= request;
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      req_held[i] = req_valid[i] & last_valid_q[i] & (request[i] == last_request_q[i]);
      grant[i] = 1'b0;
      for (int o = 0; o < 8; o++) begin
        grant[i] = grant[i] | pick[o][i];
      end
      grant[i] = grant[i] & req_held[i];
    end
  end

endmodule
