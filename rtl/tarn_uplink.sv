// Uplink sender of one port towards the central stage.
module tarn_uplink (
  input  logic         clk,
  input  logic         rst_n,

  // CENTRAL STAGE
  output logic         cs_up_valid,
  output logic [127:0] cs_up_data,
  output logic         cs_up_sop,
  output logic         cs_up_eop,
  output logic         cs_up_bad,
  output logic [2:0]   cs_up_class,
  input  logic         cs_up_credit,
  output logic [4:0]   cs_up_req,
  input  logic [4:0]   cs_up_permit,
  output logic         cs_up_link_up,
  input  logic         cs_up_peer_up,

  // READER
  input  logic         issue,
  input  logic         issue_sop,
  input  logic         issue_eop,
  input  logic         issue_bad,
  input  logic [2:0]   issue_class,
  input  logic [127:0] read_data,
  output logic         credit_ok,
  output logic         peer_up,

  // SCHEDULER
  input  logic [4:0]   want,
  input  logic [4:0]   take,
  output logic [4:0]   permit
);

  // INPUT REGISTERS
  logic       credit_in;
  logic [4:0] permit_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      permit_in <= 5'd0;
      peer_up <= 1'b0;
    end else begin
      credit_in <= cs_up_credit;
      permit_in <= cs_up_permit;
      peer_up <= cs_up_peer_up & cs_up_link_up;
    end
  end

  // WORD CREDITS AND PERMITS
  // Both are cleared while either side is down. The central stage gives at most
  // 15 credits. A permit that arrives as a packet of its class starts
  // belongs to the next packet of that class.
  logic [3:0] credits;
  logic [4:0] stored;
  logic [4:0] assigned;
  logic [4:0] start;

  always_ff @(posedge clk) begin
    if (!rst_n || !peer_up) begin
      credits <= 4'd0;
    end else begin
      credits <= credits + 4'(credit_in) - 4'(issue);
    end
  end

  assign credit_ok = peer_up & (credits != 4'd0);

  // A permit stays stored until its packet sends its first word, as the
  // central stage sees it. Once the scheduler has handed a packet to the
  // reader against it, the permit is assigned and serves no other packet.
  always_comb begin
    start = 5'd0;
    if (issue && issue_sop) begin
      start[issue_class] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !peer_up) begin
      stored <= 5'd0;
      assigned <= 5'd0;
    end else begin
      stored <= (stored & ~start) | permit_in;
      assigned <= (assigned | take) & ~start;
    end
  end

  assign permit = stored & ~assigned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cs_up_req <= 5'd0;
    end else begin
      cs_up_req <= want & ~stored;
    end
  end

  // LINK UP
  // Our bit rises 16 cycles after the core reset ends, one round trip of the link, so that
  // no credit or permit sent to us before the reset is still on its way when the link is up.
  logic [4:0] up_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_wait <= 5'd0;
    end else if (!up_wait[4]) begin
      up_wait <= up_wait + 5'd1;
    end
  end

  assign cs_up_link_up = up_wait[4];

  // WORD PIPELINE
  // The buffer returns the word a cycle after the read, and the pins are
  // registered once more.
  logic       word_valid;
  logic       word_sop;
  logic       word_eop;
  logic       word_bad;
  logic [2:0] word_class;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      cs_up_valid <= 1'b0;
      cs_up_sop <= 1'b0;
      cs_up_eop <= 1'b0;
      cs_up_bad <= 1'b0;
      cs_up_class <= 3'd0;
    end else begin
      word_valid <= issue;
      cs_up_valid <= word_valid;
      cs_up_sop <= word_valid & word_sop;
      cs_up_eop <= word_valid & word_eop;
      cs_up_bad <= word_valid & word_eop & word_bad;
      if (word_valid) begin
        cs_up_class <= word_class;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      word_sop <= issue_sop;
      word_eop <= issue_eop;
      word_bad <= issue_bad;
      word_class <= issue_class;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      cs_up_data <= read_data;
    end
  end

endmodule
