// Region layout of the per-port VL buffer in blocks of four words.
package tarn_vlbuf_pkg;

  localparam logic [2:0] CLASS_VL15 = 3'd4;

  // PACKET HELD BY THE READER
  typedef struct packed {
    logic       valid;
    logic [2:0] class_id;
    logic [5:0] start;
    logic [7:0] last;      // address of the last word, once written
    logic       stored;    // last word written
    logic       bad;
    logic [2:0] port;
    logic       uplink;
    logic       sink;      // read out without sending
    logic       skip;      // discarded, released without reading
    logic       stale;     // regions were reset behind it
  } read_slot_t;

  // REGION TABLE
  // VL15 owns blocks 54 to 63. The data area from block 0 is split evenly
  // among one, two or four operational VLs (vl_count 3 is taken as 2).
  function automatic logic [5:0] region_base(input logic [2:0] class_id, input logic [1:0] vl_count);
    logic [5:0] base;
    base = 6'd0;
    if (class_id == CLASS_VL15) begin
      base = 6'd54;
    end else if (vl_count == 2'd1) begin
      base = class_id[0] ? 6'd27 : 6'd0;
    end else if (vl_count[1]) begin
      case (class_id[1:0])
        2'd1: base = 6'd13;
        2'd2: base = 6'd26;
        2'd3: base = 6'd39;
        default: base = 6'd0;
      endcase
    end
    return base;
  endfunction

  function automatic logic [5:0] region_last(input logic [2:0] class_id, input logic [1:0] vl_count);
    logic [5:0] last;
    last = 6'd53;
    if (class_id == CLASS_VL15) begin
      last = 6'd63;
    end else if (vl_count == 2'd1) begin
      last = class_id[0] ? 6'd53 : 6'd26;
    end else if (vl_count[1]) begin
      case (class_id[1:0])
        2'd1: last = 6'd25;
        2'd2: last = 6'd38;
        2'd3: last = 6'd51;
        default: last = 6'd12;
      endcase
    end
    return last;
  endfunction

  function automatic logic [5:0] region_size(input logic [2:0] class_id, input logic [1:0] vl_count);
    logic [5:0] size;
    size = 6'd54;
    if (class_id == CLASS_VL15) begin
      size = 6'd10;
    end else if (vl_count == 2'd1) begin
      size = 6'd27;
    end else if (vl_count[1]) begin
      size = 6'd13;
    end
    return size;
  endfunction

  // BLOCK ARITHMETIC
  function automatic logic [5:0] next_block(input logic [5:0] block, input logic [2:0] class_id,
                                            input logic [1:0] vl_count);
    logic [5:0] next;
    next = block + 6'd1;
    if (block == region_last(class_id, vl_count)) begin
      next = region_base(class_id, vl_count);
    end
    return next;
  endfunction

  // Blocks from start to last, both included, within a circular region (1 to 17).
  function automatic logic [4:0] block_span(input logic [5:0] start, input logic [5:0] last,
                                            input logic [2:0] class_id, input logic [1:0] vl_count);
    logic [6:0] distance;
    distance = {1'b0, last} - {1'b0, start};
    if (distance[6]) begin
      distance = distance + {1'b0, region_size(class_id, vl_count)};
    end
    return distance[4:0] + 5'd1;
  endfunction

endpackage
