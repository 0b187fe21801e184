// Scan shift test that flushes a marked pattern through every chain of a level's stitched netlist.
`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter string LEVEL  = "tarn_port",
  parameter int    CHAINS = 8
);

  localparam realtime SCAN_PERIOD = 10.0;
  localparam realtime SAMPLE_LEAD = 1.0;               // scan_out is read this long before the rising edge
  localparam int      PREAMBLE = 8;
  localparam int      NUMBER_BITS = 8;
  localparam int      REPEATS = 32;
  localparam int      PATTERN_BITS = 1 + NUMBER_BITS + 4 * REPEATS;

  // SCAN PORTS
  logic              scan_clk = 1'b0;
  logic              scan_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // DESIGN
  // Functional clocks are held low behind the scan clock muxes, resets are inactive and every other
  // input is tied low.
  if (LEVEL == "tarn_port") begin : g_port
    tarn_port dut (
      .rx_clk            ('0),
      .rx_block          ('0),
      .rx_header         ('0),
      .rx_rst_n          (1'b1),
      .tx_clk            (1'b0),
      .tx_block          (),
      .tx_header         (),
      .tx_rst_n          (1'b1),
      .scan_clk          (scan_clk),
      .scan_mode         (scan_mode),
      .scan_en           (scan_en),
      .scan_in           (scan_in),
      .scan_out          (scan_out),
      .core_clk          (1'b0),
      .core_rst_n        (1'b1),
      .ig_valid          (),
      .ig_data           (),
      .ig_sop            (),
      .ig_eop            (),
      .ig_bad            (),
      .ig_class          (),
      .lk_valid          (),
      .lk_dlid           (),
      .lk_sl             (),
      .eg_valid          (1'b0),
      .eg_data           ('0),
      .eg_sop            (1'b0),
      .eg_eop            (1'b0),
      .eg_bad            (1'b0),
      .eg_vl             ('0),
      .eg_drop           (1'b0),
      .eg_credit         (),
      .fc_release_valid  (1'b0),
      .fc_release_class  ('0),
      .fc_release_blocks ('0),
      .fc_fccl_valid     (),
      .fc_fccl_vl        (),
      .fc_fccl           (),
      .cfg_enable        (1'b0),
      .cfg_vl_count      ('0),
      .st_aligned        (),
      .st_rx_ready       (),
      .st_tx_ready       (),
      .st_eb_overflow    (),
      .st_discards       (),
      .st_vcrc_errors    (),
      .st_framing_errors ()
    );
  end else if (LEVEL == "tarn_ctr") begin : g_top
    tarn_ctr dut (
      .core_clk      (1'b0),
      .core_rst_n    (1'b1),
      .rx_clk        ('0),
      .rx_block      ('0),
      .rx_header     ('0),
      .rx_rst_n      ('1),
      .tx_clk        ('0),
      .tx_rst_n      ('1),
      .tx_block      (),
      .tx_header     (),
      .cs_up_valid   (),
      .cs_up_sop     (),
      .cs_up_eop     (),
      .cs_up_bad     (),
      .cs_up_data    (),
      .cs_up_class   (),
      .cs_up_credit  ('0),
      .cs_up_req     (),
      .cs_up_permit  ('0),
      .cs_up_link_up (),
      .cs_up_peer_up ('0),
      .cs_dn_valid   ('0),
      .cs_dn_sop     ('0),
      .cs_dn_eop     ('0),
      .cs_dn_bad     ('0),
      .cs_dn_data    ('0),
      .cs_dn_class   ('0),
      .cs_dn_credit  (),
      .cs_dn_req     ('0),
      .cs_dn_permit  (),
      .cs_dn_link_up (),
      .cs_dn_peer_up ('0),
      .fe_req_valid  (),
      .fe_req_dlid   (),
      .fe_rsp_valid  ('0),
      .fe_rsp_port   ('0),
      .hclk          (1'b0),
      .hresetn       (1'b1),
      .ahb_hsel      (1'b0),
      .ahb_hwrite    (1'b0),
      .ahb_hready    (1'b1),
      .ahb_haddr     ('0),
      .ahb_htrans    ('0),
      .ahb_hsize     ('0),
      .ahb_hburst    ('0),
      .ahb_hprot     ('0),
      .ahb_hwdata    ('0),
      .ahb_hrdata    (),
      .ahb_hreadyout (),
      .ahb_hresp     (),
      .scan_clk      (scan_clk),
      .scan_mode     (scan_mode),
      .scan_en       (scan_en),
      .scan_in       (scan_in),
      .scan_out      (scan_out)
    );
  end else begin : g_unknown
    initial $fatal(1, "SCAN-SHIFT FAIL: no level %s", LEVEL);
  end

  // STREAM
  // Each chain gets a preamble of zeros, the marker, its own number and 0011 repeated, then zeros.
  function automatic logic stream_bit(int chain, int cycle);
    int position = cycle - PREAMBLE;
    if (position < 0 || position >= PATTERN_BITS) begin
      return 1'b0;
    end
    if (position == 0) begin
      return 1'b1;
    end
    if (position <= NUMBER_BITS) begin
      return 1'(chain >> (NUMBER_BITS - position));
    end
    return (position - NUMBER_BITS - 1) % 4 >= 2;
  endfunction

  // CHAIN STATE
  int   first_known[CHAINS];                           // cycle of the first known bit at scan_out
  logic polarity[CHAINS];                              // 1 where the chain inverts
  int   length[CHAINS];
  int   checked[CHAINS];                               // pattern bits seen intact after the marker
  bit   done[CHAINS];
  bit   failed[CHAINS];
  int   failures = 0;

  task automatic fail_chain(int chain, int cycle, string reason);
    failed[chain] = 1'b1;
    failures++;
    $display("SCAN-SHIFT chain %0d FAIL at cycle %0d: %s", chain, cycle, reason);
  endtask

  // The chains start unknown, so each output stays unknown until the first preamble bit comes out.
  // From there on every bit must be known, and the marker must follow exactly PREAMBLE bits later.
  task automatic check_chain(int chain, int cycle, logic value);
    int position;
    logic expected;

    if (done[chain] || failed[chain]) begin
      return;
    end

    if (first_known[chain] < 0) begin
      if (!$isunknown(value)) begin
        first_known[chain] = cycle;
        polarity[chain] = value;
      end
      return;
    end

    if ($isunknown(value)) begin
      fail_chain(chain, cycle, $sformatf("scan_out unknown (%b) after known bits", value));
      return;
    end

    if (length[chain] < 0) begin
      if (value === polarity[chain]) begin
        if (cycle - first_known[chain] >= PREAMBLE) begin
          fail_chain(chain, cycle, $sformatf("no marker after %0d preamble bits", cycle - first_known[chain]));
        end
        return;
      end
      if (cycle - first_known[chain] != PREAMBLE) begin
        fail_chain(chain, cycle, $sformatf("marker after %0d preamble bits, not %0d", cycle - first_known[chain], PREAMBLE));
        return;
      end
      length[chain] = cycle - PREAMBLE;
      if (length[chain] == 0) begin
        fail_chain(chain, cycle, "length 0, scan_in reaches scan_out without a flip-flop");
        return;
      end
    end

    position = cycle - length[chain];
    expected = stream_bit(chain, position) ^ polarity[chain];
    if (value !== expected) begin
      fail_chain(chain, cycle, $sformatf("pattern bit %0d is %b, expected %b", position - PREAMBLE, value, expected));
      return;
    end
    checked[chain]++;
    if (checked[chain] == PATTERN_BITS) begin
      done[chain] = 1'b1;
    end
  endtask

  // SHIFT
  int scan_flops = 0;
  int limit;
  int cycle;
  int total;
  int finished;

  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops <= 0) begin
      $fatal(1, "SCAN-SHIFT FAIL: +scan_flops=N, the netlist's scan flip-flop count, is missing");
    end
    foreach (first_known[chain]) begin
      first_known[chain] = -1;
      length[chain] = -1;
    end

    // No chain can be longer than all the scan flip-flops together.
    limit = scan_flops + PREAMBLE + PATTERN_BITS + 1;
    finished = 0;
    for (cycle = 0; cycle < limit && finished < CHAINS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_bit(chain, cycle);
      end
      #(SCAN_PERIOD / 2 - SAMPLE_LEAD);
      for (int chain = 0; chain < CHAINS; chain++) begin
        check_chain(chain, cycle, scan_out[chain]);
      end
      finished = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        finished += done[chain] || failed[chain];
      end
      #(SAMPLE_LEAD) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (done[chain] || failed[chain]) begin
        continue;
      end
      if (first_known[chain] < 0) begin
        fail_chain(chain, cycle, "no output, scan_out never known");
      end else if (length[chain] < 0) begin
        fail_chain(chain, cycle, "no marker");
      end else begin
        fail_chain(chain, cycle, $sformatf("pattern cut short after %0d bits", checked[chain]));
      end
    end

    $display("SCAN-SHIFT %6s %8s  %s", "chain", "length", "polarity");
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (done[chain]) begin
        total += length[chain];
        $display("SCAN-SHIFT %6d %8d  %s", chain, length[chain], polarity[chain] ? "inverted" : "true");
      end else begin
        $display("SCAN-SHIFT %6d %8s  %s", chain, "-", "failed");
      end
    end
    $display("SCAN-SHIFT %0d chains, %0d flip-flops in chains, %0d scan flip-flops in the netlist, %0d cycles",
             CHAINS, total, scan_flops, cycle);
    if (failures == 0 && total != scan_flops) begin
      failures++;
      $display("SCAN-SHIFT chain lengths add up to %0d, not %0d", total, scan_flops);
    end

    if (failures != 0) begin
      $fatal(1, "SCAN-SHIFT FAIL: %0d failures", failures);
    end
    $display("SCAN-SHIFT PASS");
    $finish;
  end

endmodule
