// Running variant CRC of a received packet and its comparison with the received field.
module tarn_ingress_vcrc
  import tarn_vcrc_pkg::*;
(
  input  logic         clk,
  input  logic         start,
  input  logic         word_valid,
  input  logic         word_last,
  input  logic [1:0]   last_dwords,
  input  logic [127:0] word,
  output logic         match
);

  logic [2:0]   dwords;
  logic [15:0]  data_term;
  logic [15:0]  field;
  logic [15:0]  term_q;
  logic         term_valid_q;
  logic [15:0]  target_q;
  logic [1:0]   last_dwords_q;
  logic [15:0]  crc_q;
  logic         match_q;

  // DATA TERM
  // The last word's term is folded into the received field instead of the running CRC, so
  // the loop only ever advances over four dwords and the verdict is a plain comparison.
  assign dwords = word_last ? {1'b0, last_dwords} : 3'd4;
  assign data_term = vcrc_data_term(word, dwords);

  always_comb begin
    case (last_dwords)
      2'd0: field = word[127:112];
      2'd1: field = word[95:80];
      2'd2: field = word[63:48];
      default: field = word[31:16];
    endcase
  end

  always_ff @(posedge clk) begin
    term_valid_q <= word_valid && !word_last;
    if (word_valid && !word_last) begin
      term_q <= data_term;
    end
    if (word_valid && word_last) begin
      target_q <= data_term ^ field;
      last_dwords_q <= last_dwords;
    end
  end

  // CRC LOOP
  always_ff @(posedge clk) begin
    if (start) begin
      crc_q <= VCRC_INIT;
    end else if (term_valid_q) begin
      crc_q <= vcrc_state_term(crc_q, 3'd4) ^ term_q;
    end
  end

  // VERDICT
  always_ff @(posedge clk) begin
    match_q <= vcrc_state_term(crc_q, {1'b0, last_dwords_q}) == target_q;
  end

  assign match = match_q;

endmodule
