// Receive lane entry format shared by the lanes, the deskew and the parser.
package tarn_rx_pkg;

  // An entry holds a data block's payload as it is, or a control block reduced to its kind
  // and the flow-control fields, with bit 64 telling the two apart.
  localparam int ENTRY_WIDTH = 65;
  localparam int CONTROL_BIT = 64;
  localparam int KIND_LSB = 61;
  localparam int FC_VL_LSB = 12;
  localparam int FC_FCTBS_LSB = 16;

  typedef logic [ENTRY_WIDTH-1:0] entry_t;

  typedef enum logic [2:0] {
    KIND_IDLE     = 3'd0,
    KIND_ALIGN    = 3'd1,
    KIND_START    = 3'd2,
    KIND_END_GOOD = 3'd3,
    KIND_END_BAD  = 3'd4,
    KIND_FC       = 3'd5,
    KIND_ERROR    = 3'd6,
    KIND_MISALIGN = 3'd7            // alignment block naming another lane
  } kind_t;

  // Sync headers and control type bytes
  localparam logic [1:0] HEADER_DATA    = 2'b01;
  localparam logic [1:0] HEADER_CONTROL = 2'b10;

  localparam logic [7:0] TYPE_IDLE     = 8'h1E;
  localparam logic [7:0] TYPE_FILL     = 8'h2D;
  localparam logic [7:0] TYPE_ALIGN    = 8'h4B;
  localparam logic [7:0] TYPE_START    = 8'h78;
  localparam logic [7:0] TYPE_END_GOOD = 8'h87;
  localparam logic [7:0] TYPE_END_BAD  = 8'h99;
  localparam logic [7:0] TYPE_FC       = 8'hB4;

  function automatic entry_t control_entry(kind_t kind);
    return {1'b1, kind, 61'h0};
  endfunction

  function automatic entry_t fc_entry(logic [3:0] vl, logic [11:0] fctbs, logic [11:0] fccl);
    return {1'b1, KIND_FC, 33'h0, fctbs, vl, fccl};
  endfunction

endpackage
