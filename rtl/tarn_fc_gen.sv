// Flow-control block scheduling over the operational data VLs.
module tarn_fc_gen (
  input  logic        clk,
  input  logic        rst_n,

  // CONFIGURATION
  input  logic        cfg_enable,
  input  logic [1:0]  cfg_vl_count,

  // CREDIT STATE
  input  logic [47:0] adv_fccl,
  input  logic [47:0] fctbs,

  // BLOCK TO THE FRAMER
  output logic        fc_valid,
  output logic        fc_urgent,
  output logic [63:0] fc_block,
  input  logic        fc_take,

  // PORT ENABLE
  output logic        enable_start
);

  localparam logic [7:0] FC_TYPE = 8'hB4;
  localparam logic [2:0] FC_SPACING = 3'd6;   // next block eight cycles after a take at the earliest
  localparam logic [7:0] FC_REFRESH = 8'd255;
  // The regions and their FCCL settle two cycles after the port is enabled, so the first
  // block is chosen no earlier.
  localparam logic [2:0] FC_SETTLE = 3'd2;
  // A block that has not found a free position in 32 cycles goes ahead of the next packet, where
  // it costs the link one word slot.
  localparam logic [5:0] FC_WAIT = 6'd32;

  // OPERATIONAL VLS
  // The VL count is taken when the port is enabled, and every operational VL then sends at once.
  logic       enable_q;
  logic [3:0] operational_q;
  logic [3:0] force_q;

  assign enable_start = cfg_enable && !enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      operational_q <= 4'b0001;
    end else begin
      enable_q <= cfg_enable;
      if (enable_start) begin
        operational_q <= {cfg_vl_count[1], cfg_vl_count[1], |cfg_vl_count, 1'b1};
      end
    end
  end

  // DUE PER VL
  // The take is registered before it updates the sent values, which keeps the framer's decision
  // off these counters. The spacing of eight cycles covers the extra cycle.
  logic [11:0] sent_fccl_q [4];
  logic [7:0]  age_q [4];
  logic [3:0]  due;
  logic        taken_q;
  logic [1:0]  taken_vl_q;
  logic [11:0] taken_fccl_q;
  logic [1:0]  pending_vl_q;
  logic [11:0] block_fccl_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
    end else begin
      taken_q <= fc_take;
    end
  end

  always_ff @(posedge clk) begin
    if (fc_take) begin
      taken_vl_q <= pending_vl_q;
      taken_fccl_q <= block_fccl_q;
    end
  end

  for (genvar v = 0; v < 4; v++) begin : g_vl
    assign due[v] = operational_q[v] && (force_q[v] || adv_fccl[12*v+11:12*v] != sent_fccl_q[v] || age_q[v] == FC_REFRESH);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        force_q[v] <= 1'b0;
      end else if (enable_start) begin
        force_q[v] <= 1'b1;
      end else if (taken_q && taken_vl_q == 2'(v)) begin
        force_q[v] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sent_fccl_q[v] <= '0;
        age_q[v] <= FC_REFRESH;
      end else if (taken_q && taken_vl_q == 2'(v)) begin
        sent_fccl_q[v] <= taken_fccl_q;
        age_q[v] <= '0;
      end else if (age_q[v] != FC_REFRESH) begin
        age_q[v] <= age_q[v] + 8'd1;
      end
    end
  end

  // ROUND ROBIN
  // The search starts after the VL last chosen, so a VL whose count moves every cycle cannot
  // keep the others waiting.
  logic [1:0] last_vl_q;
  logic [1:0] next_vl;
  logic       any_due;

  always_comb begin
    next_vl = last_vl_q;
    any_due = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!any_due && due[2'(last_vl_q + 2'(step))]) begin
        next_vl = 2'(last_vl_q + 2'(step));
        any_due = 1'b1;
      end
    end
  end

  // PENDING BLOCK
  logic        pending_q;
  logic [2:0]  spacing_q;
  logic [5:0]  wait_q;
  logic [11:0] block_fctbs_q;
  logic [1:0]  block_vl;

  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_enable) begin
      pending_q <= 1'b0;
      spacing_q <= '0;
      last_vl_q <= 2'd3;
    end else if (enable_start) begin
      spacing_q <= FC_SETTLE;
    end else if (pending_q) begin
      pending_q <= !fc_take;
      if (fc_take) begin
        spacing_q <= FC_SPACING;
      end
    end else if (spacing_q != 3'd0) begin
      spacing_q <= spacing_q - 3'd1;
    end else if (any_due) begin
      pending_q <= 1'b1;
      pending_vl_q <= next_vl;
      last_vl_q <= next_vl;
    end
  end

  always_ff @(posedge clk) begin
    if (!pending_q) begin
      wait_q <= '0;
    end else if (wait_q != FC_WAIT) begin
      wait_q <= wait_q + 6'd1;
    end
  end

  // The counts are sampled every cycle while the block waits, so it leaves with fresh values.
  assign block_vl = pending_q ? pending_vl_q : next_vl;

  always_ff @(posedge clk) begin
    block_fccl_q <= adv_fccl[12*block_vl +: 12];
    block_fctbs_q <= fctbs[12*block_vl +: 12];
  end

  assign fc_valid = pending_q;
  assign fc_urgent = wait_q == FC_WAIT;
  assign fc_block = {FC_TYPE, 2'b00, pending_vl_q, block_fctbs_q, block_fccl_q, 28'h0};

endmodule
