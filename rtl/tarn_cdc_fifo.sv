// Clock-crossing FIFO with Gray-coded pointers and a reset handshake between its sides.
module tarn_cdc_fifo #(
  parameter int WIDTH = 66,
  parameter int DEPTH = 6
) (
  // WRITE SIDE
  input  logic                       wr_clk,
  input  logic                       wr_rst_n,
  input  logic                       wr_en,
  input  logic [WIDTH-1:0]           wr_data,
  output logic                       wr_full,
  output logic [$clog2(DEPTH+1)-1:0] wr_count,
  output logic                       wr_peer_ready,

  // READ SIDE
  input  logic                       rd_clk,
  input  logic                       rd_rst_n,
  input  logic                       rd_en,
  output logic [WIDTH-1:0]           rd_data,
  output logic                       rd_empty,
  output logic                       rd_peer_ready,
  output logic                       rd_over_two,     // three entries or more

  // SCAN
  input  logic                       test_enable    // keeps every row clocked in shift
);

  // Pointers count modulo 2*DEPTH through the middle codes of the reflected Gray sequence,
  // whose first and last codes differ in the top bit only.
  localparam int PTR_WIDTH = $clog2(2 * DEPTH);
  localparam int LAST = 2 * DEPTH - 1;
  localparam int OFFSET = (1 << (PTR_WIDTH - 1)) - DEPTH;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int SLOT_WIDTH = $clog2(DEPTH);

  typedef logic [PTR_WIDTH-1:0] pointer_t;
  typedef logic [SLOT_WIDTH-1:0] slot_t;

  function automatic pointer_t to_gray(pointer_t index);
    pointer_t code;
    code = index + pointer_t'(OFFSET);
    return code ^ (code >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t gray);
    pointer_t code;
    code[PTR_WIDTH-1] = gray[PTR_WIDTH-1];
    for (int i = PTR_WIDTH - 2; i >= 0; i--) begin
      code[i] = code[i+1] ^ gray[i];
    end
    return code - pointer_t'(OFFSET);
  endfunction

  function automatic pointer_t advance(pointer_t index);
    return (index == pointer_t'(LAST)) ? '0 : index + 1'b1;
  endfunction

  function automatic slot_t slot(pointer_t index);
    slot_t folded;
    folded = '0;
    for (int i = 0; i < 2 * DEPTH; i++) begin
      if (index == pointer_t'(i)) begin
        folded = slot_t'(i % DEPTH);
      end
    end
    return folded;
  endfunction

  function automatic pointer_t opposite(pointer_t index);
    return (index >= pointer_t'(DEPTH)) ? index - pointer_t'(DEPTH) : index + pointer_t'(DEPTH);
  endfunction

  logic [WIDTH-1:0] entry [DEPTH];

  pointer_t wr_index;
  slot_t    wr_slot;
  pointer_t wr_ptr_gray;
  pointer_t wr_ptr_gray_full;     // code the read pointer has when the FIFO is full
  pointer_t rd_ptr_sync;
  pointer_t rd_index_seen;
  logic     wr_up;
  logic     write;

  pointer_t rd_index;
  slot_t    rd_slot;
  pointer_t rd_ptr_gray;
  pointer_t wr_ptr_sync;
  logic     rd_ready;
  logic     read;

  // WRITE SIDE
  // The writer comes up only when the reader holds its pointer, so the reader never stops
  // taking over the write pointer while that pointer is still moving.
  always_ff @(posedge wr_clk) begin
    wr_up <= wr_rst_n && (wr_up || rd_ptr_sync == wr_ptr_gray);
  end

  assign wr_full = !wr_up || !wr_peer_ready || (wr_ptr_gray_full == rd_ptr_sync);
  assign write = wr_en && !wr_full;

  // The pointer restarts only once the reader has dropped its ready flag, so the reader never
  // sees the jump while it still trusts the pointer.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n && !wr_peer_ready) begin
      wr_index <= '0;
      wr_slot <= '0;
      wr_ptr_gray <= to_gray('0);
      wr_ptr_gray_full <= to_gray(pointer_t'(DEPTH));
    end else if (write) begin
      wr_index <= advance(wr_index);
      wr_slot <= slot(advance(wr_index));
      wr_ptr_gray <= to_gray(advance(wr_index));
      wr_ptr_gray_full <= to_gray(opposite(advance(wr_index)));
    end
  end

  // Rows are written on gated clocks, because the kit has no enable flip-flop and a
  // multiplexer on every bit would cost more.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             row_clk;
    logic [WIDTH-1:0] row_q;

    tarn_clock_gate u_row_gate (
      .clk         (wr_clk),
      .enable      (write && wr_slot == slot_t'(i)),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= wr_data;
    end

    assign entry[i] = row_q;
  end

  assign rd_index_seen = from_gray(rd_ptr_sync);

  always_comb begin
    if (!wr_up || !wr_peer_ready) begin
      wr_count = COUNT_WIDTH'(DEPTH);
    end else if (wr_index >= rd_index_seen) begin
      wr_count = COUNT_WIDTH'(wr_index - rd_index_seen);
    end else begin
      wr_count = COUNT_WIDTH'(wr_index + pointer_t'(2 * DEPTH) - rd_index_seen);
    end
  end

  tarn_sync #(.WIDTH(PTR_WIDTH)) u_rd_ptr_sync (
    .clk (wr_clk),
    .d   (rd_ptr_gray),
    .q   (rd_ptr_sync)
  );

  tarn_sync u_rd_ready_sync (
    .clk (wr_clk),
    .d   (rd_ready),
    .q   (wr_peer_ready)
  );

  // READ SIDE
  // The ready flag rises only after the writer has been seen up, and it is the writer's
  // permission to write, which keeps the two pointers in step across a reset of either side.
  always_ff @(posedge rd_clk) begin
    rd_ready <= rd_rst_n && rd_peer_ready;
  end

  assign rd_empty = !rd_ready || !rd_peer_ready || (rd_ptr_gray == wr_ptr_sync);
  assign read = rd_en && !rd_empty;

  // While the writer is down its pointer is still, and the reader takes it over, which drops
  // whatever the FIFO held. A reader in reset does the same, so it starts from fresh
  // entries, and the writer is kept off by the dropped ready flag while the pointer moves.
  always_ff @(posedge rd_clk) begin
    if (!rd_peer_ready || !rd_rst_n) begin
      rd_index <= from_gray(wr_ptr_sync);
      rd_slot <= slot(from_gray(wr_ptr_sync));
      rd_ptr_gray <= wr_ptr_sync;
    end else if (read) begin
      rd_index <= advance(rd_index);
      rd_slot <= slot(advance(rd_index));
      rd_ptr_gray <= to_gray(advance(rd_index));
    end
  end

  // The level is judged by comparing codes rather than subtracting pointers, which keeps it
  // shallow.
  assign rd_over_two = wr_ptr_sync != rd_ptr_gray
                       && wr_ptr_sync != to_gray(advance(rd_index))
                       && wr_ptr_sync != to_gray(advance(advance(rd_index)));

  // One-hot selection keeps the unused slot codes of a depth below a power of two defined.
  always_comb begin
    rd_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      rd_data = rd_data | (entry[i] & {WIDTH{rd_slot == slot_t'(i)}});
    end
  end

  tarn_sync #(.WIDTH(PTR_WIDTH)) u_wr_ptr_sync (
    .clk (rd_clk),
    .d   (wr_ptr_gray),
    .q   (wr_ptr_sync)
  );

  tarn_sync u_wr_up_sync (
    .clk (rd_clk),
    .d   (wr_up),
    .q   (rd_peer_ready)
  );

endmodule
