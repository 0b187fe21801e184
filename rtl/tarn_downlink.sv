// Downlink receiver from the central stage: pin registers, an 8-word FIFO and its word credits.
module tarn_downlink (
  input  logic         clk,
  input  logic         rst_n,

  // CENTRAL STAGE
  input  logic         cs_dn_valid,
  input  logic [127:0] cs_dn_data,
  input  logic         cs_dn_sop,
  input  logic         cs_dn_eop,
  input  logic         cs_dn_bad,
  input  logic [2:0]   cs_dn_class,
  output logic         cs_dn_credit,
  output logic         cs_dn_link_up,
  input  logic         cs_dn_peer_up,

  // FIFO HEAD
  output logic         link_up,      // both sides up
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic         head_sop,
  output logic         head_eop,
  output logic         head_bad,
  output logic [2:0]   head_class,
  input  logic         pop,
  output logic         tail_in,      // last word of a packet written this cycle
  output logic [2:0]   tail_class,

  // SCAN
  input  logic         test_enable    // keeps every row clocked in shift
);

  localparam int DEPTH = 8;
  localparam int ENTRY = 134;

  // PIN REGISTERS
  logic         in_valid_q;
  logic [127:0] in_data_q;
  logic         in_sop_q;
  logic         in_eop_q;
  logic         in_bad_q;
  logic [2:0]   in_class_q;
  logic         peer_up_q;
  logic         own_up;        // our bit, 16 cycles after reset
  logic [4:0]   up_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      peer_up_q <= 1'b0;
    end else begin
      in_valid_q <= cs_dn_valid;
      peer_up_q <= cs_dn_peer_up;
    end
  end

  // Our bit rises 16 cycles after the core reset ends, one round trip of the link, so that
  // no word from before the reset is still on its way when the link is up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_wait <= 5'd0;
    end else if (!up_wait[4]) begin
      up_wait <= up_wait + 5'd1;
    end
  end

  assign own_up = up_wait[4];

  always_ff @(posedge clk) begin
    in_data_q <= cs_dn_data;
    in_sop_q <= cs_dn_sop;
    in_eop_q <= cs_dn_eop;
    in_bad_q <= cs_dn_bad;
    in_class_q <= cs_dn_class;
  end

  assign cs_dn_link_up = own_up;

  // LINK STATE
  logic up_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_q <= 1'b0;
    end else begin
      up_q <= own_up & peer_up_q;
    end
  end

  assign link_up = up_q;

  // FIFO
  logic [ENTRY-1:0] entry [DEPTH];
  logic [2:0] wr_ptr_q;
  logic [2:0] rd_ptr_q;
  logic [3:0] count_q;
  logic       push;
  logic       pull;

  // Words that arrive while the link is down are dropped, and the FIFO is flushed.
  assign push = in_valid_q & up_q;
  assign pull = pop & head_valid;

  // Rows are written on gated clocks, because the kit has no enable flip-flop and a
  // multiplexer on every bit would cost more.
  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    logic             row_clk;
    logic [ENTRY-1:0] row_q;

    tarn_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (push && wr_ptr_q == 3'(i)),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= {in_class_q, in_bad_q, in_eop_q, in_sop_q, in_data_q};
    end

    assign entry[i] = row_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !up_q) begin
      wr_ptr_q <= '0;
      rd_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        wr_ptr_q <= wr_ptr_q + 3'd1;
      end
      if (pull) begin
        rd_ptr_q <= rd_ptr_q + 3'd1;
      end
      count_q <= count_q + {3'd0, push} - {3'd0, pull};
    end
  end

  assign head_valid = up_q & (count_q != 4'd0);

  // PACKET ENDS IN
  logic [2:0] in_packet_class_q;

  always_ff @(posedge clk) begin
    if (push && in_sop_q) begin
      in_packet_class_q <= in_class_q;
    end
  end

  assign tail_in = push & in_eop_q;
  assign tail_class = in_sop_q ? in_class_q : in_packet_class_q;
  assign {head_class, head_bad, head_eop, head_sop, head_data} = entry[rd_ptr_q];

  // WORD CREDITS
  // Eight credits are owed when the link comes up, then one for every word read out.
  logic [3:0] owed_q;
  logic       credit_q;
  logic       send_credit;

  assign send_credit = up_q & (owed_q != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= '0;
      credit_q <= 1'b0;
    end else begin
      credit_q <= send_credit;
      if (!up_q) begin
        owed_q <= (own_up & peer_up_q) ? 4'd8 : 4'd0;
      end else begin
        owed_q <= owed_q + {3'd0, pull} - {3'd0, send_credit};
      end
    end
  end

  assign cs_dn_credit = credit_q;

endmodule
