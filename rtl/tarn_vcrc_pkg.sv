// Variant CRC-16 terms for a 128-bit word split into dwords.
package tarn_vcrc_pkg;

  localparam logic [15:0] VCRC_POLY = 16'h100B;
  localparam logic [15:0] VCRC_INIT = 16'hFFFF;

  // Advance over 32 zero bits
  function automatic logic [15:0] vcrc_zero_dword(logic [15:0] crc);
    logic [15:0] state;
    state = crc;
    for (int i = 0; i < 32; i++) begin
      state = state[15] ? ({state[14:0], 1'b0} ^ VCRC_POLY) : {state[14:0], 1'b0};
    end
    return state;
  endfunction

  // Zero state, 128 bits MSB first
  function automatic logic [15:0] vcrc_word(logic [127:0] data);
    logic [15:0] state;
    logic feedback;
    state = 16'h0000;
    for (int i = 127; i >= 0; i--) begin
      feedback = state[15] ^ data[i];
      state = feedback ? ({state[14:0], 1'b0} ^ VCRC_POLY) : {state[14:0], 1'b0};
    end
    return state;
  endfunction

  // Leading zero bits leave a zero state unchanged, so the first dwords are shifted to the
  // end of the word and one fixed tree serves every count.
  function automatic logic [15:0] vcrc_data_term(logic [127:0] data, logic [2:0] dwords);
    logic [127:0] aligned;
    case (dwords)
      3'd0: aligned = '0;
      3'd1: aligned = {96'h0, data[127:96]};
      3'd2: aligned = {64'h0, data[127:64]};
      3'd3: aligned = {32'h0, data[127:32]};
      default: aligned = data;
    endcase
    return vcrc_word(aligned);
  endfunction

  function automatic logic [15:0] vcrc_state_term(logic [15:0] crc, logic [2:0] dwords);
    logic [15:0] one;
    logic [15:0] two;
    logic [15:0] three;
    logic [15:0] four;
    one = vcrc_zero_dword(crc);
    two = vcrc_zero_dword(one);
    three = vcrc_zero_dword(two);
    four = vcrc_zero_dword(three);
    case (dwords)
      3'd0: return crc;
      3'd1: return one;
      3'd2: return two;
      3'd3: return three;
      default: return four;
    endcase
  endfunction

endpackage
