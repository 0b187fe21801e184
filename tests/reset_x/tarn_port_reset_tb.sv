// Four-state reset check of the port partition, on RTL or on its netlist.
`timescale 1ns / 1ps

module tarn_port_reset_tb;

  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime LANE_PERIOD = 2.56;
  localparam realtime SCAN_PERIOD = 10.0;
  localparam realtime RESET_HOLD  = 8 * SCAN_PERIOD;  // eight cycles of the slowest clock
  localparam int      RUN_CYCLES  = 400;
  localparam int      REPORT_MAX  = 20;

  // DESIGN PORTS
  logic [3:0]   rx_clk = '0;
  logic [255:0] rx_block;
  logic [7:0]   rx_header;
  logic         rx_rst_n;
  logic         tx_clk = 1'b0;
  logic [255:0] tx_block;
  logic [7:0]   tx_header;
  logic         tx_rst_n;
  logic         scan_clk = 1'b0;
  logic         scan_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         ig_valid;
  logic [127:0] ig_data;
  logic         ig_sop;
  logic         ig_eop;
  logic         ig_bad;
  logic [2:0]   ig_class;
  logic         lk_valid;
  logic [15:0]  lk_dlid;
  logic [3:0]   lk_sl;
  logic         eg_valid;
  logic [127:0] eg_data;
  logic         eg_sop;
  logic         eg_eop;
  logic         eg_bad;
  logic [3:0]   eg_vl;
  logic         eg_drop;
  logic         eg_credit;
  logic         fc_release_valid;
  logic [2:0]   fc_release_class;
  logic [4:0]   fc_release_blocks;
  logic         fc_fccl_valid;
  logic [1:0]   fc_fccl_vl;
  logic [11:0]  fc_fccl;
  logic         cfg_enable;
  logic [1:0]   cfg_vl_count;
  logic         st_aligned;
  logic         st_rx_ready;
  logic         st_tx_ready;
  logic         st_eb_overflow;
  logic [15:0]  st_discards;
  logic [15:0]  st_vcrc_errors;
  logic [15:0]  st_framing_errors;

  tarn_port dut (.*);

  // CLOCKS
  // Each lane clock starts at its own phase, as the recovered clocks do.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(LANE_PERIOD / 2) tx_clk = ~tx_clk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      #(0.37 * (lane + 1));
      forever #(LANE_PERIOD / 2) rx_clk[lane] = ~rx_clk[lane];
    end

    // random blocks and sync headers, framing errors included
    always @(posedge rx_clk[lane]) begin
      rx_block[64 * lane +: 64] <= {$urandom, $urandom};
      rx_header[2 * lane +: 2] <= 2'($urandom);
    end
  end

  // IDLE INPUTS
  // +float=NAME leaves one input undriven, to see the check fail.
  string float_input = "";

  initial begin
    void'($value$plusargs("float=%s", float_input));

    rx_block = {8{$urandom, $urandom}};
    rx_header = 8'($urandom);
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    eg_valid = 1'b0;
    eg_data = {4{$urandom}};
    eg_sop = 1'b0;
    eg_eop = 1'b0;
    eg_bad = 1'b0;
    eg_vl = '0;
    eg_drop = 1'b0;
    fc_release_valid = 1'b0;
    fc_release_class = '0;
    fc_release_blocks = '0;
    cfg_enable = 1'b0;
    cfg_vl_count = 2'd2;

    case (float_input)
      "": ;
      "eg_valid": eg_valid = 1'bz;
      "eg_vl": eg_vl = 'z;
      "fc_release_valid": fc_release_valid = 1'bz;
      "cfg_enable": cfg_enable = 1'bz;
      "cfg_vl_count": cfg_vl_count = 'z;
      default: $fatal(1, "no input %s to leave undriven", float_input);
    endcase
  end

  // RESETS
  logic checking = 1'b0;

  initial begin
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    #(RESET_HOLD);

    @(negedge core_clk);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;

    // The port is enabled a few cycles after reset, as the registers do it.
    repeat (8) @(negedge core_clk);
    if (float_input != "cfg_enable") begin
      cfg_enable = 1'b1;
    end
  end

  // OUTPUT CHECK
  // Data fields are checked only while their valid is high. Everything else is checked in every core
  // cycle from the release of reset on.
  int failures = 0;
  int checked_cycles = 0;

  // Narrower values are extended with zeros, so only their own bits can be unknown.
  task automatic expect_known(string name, logic [255:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= REPORT_MAX) begin
        $display("%t unknown %s = %h", $realtime, name, value);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      expect_known("ig_valid", ig_valid);
      expect_known("ig_sop", ig_sop);
      expect_known("ig_eop", ig_eop);
      expect_known("ig_bad", ig_bad);
      expect_known("lk_valid", lk_valid);
      expect_known("eg_credit", eg_credit);
      expect_known("fc_fccl_valid", fc_fccl_valid);
      expect_known("st_aligned", st_aligned);
      expect_known("st_rx_ready", st_rx_ready);
      expect_known("st_tx_ready", st_tx_ready);
      expect_known("st_eb_overflow", st_eb_overflow);
      expect_known("st_discards", st_discards);
      expect_known("st_vcrc_errors", st_vcrc_errors);
      expect_known("st_framing_errors", st_framing_errors);
      expect_known("scan_out", scan_out);
      expect_known("tx_block", tx_block);
      expect_known("tx_header", tx_header);

      if (ig_valid === 1'b1) begin
        expect_known("ig_data", ig_data);
      end
      if (ig_valid === 1'b1 && ig_sop === 1'b1) begin
        expect_known("ig_class", ig_class);
      end
      if (lk_valid === 1'b1) begin
        expect_known("lk_dlid", lk_dlid);
        expect_known("lk_sl", lk_sl);
      end
      if (fc_fccl_valid === 1'b1) begin
        expect_known("fc_fccl_vl", fc_fccl_vl);
        expect_known("fc_fccl", fc_fccl);
      end
    end
  end

  // Every lane carries a legal sync header once the transmit side is out of reset.
  always @(negedge tx_clk) begin
    if (checking && !$isunknown(tx_header)) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (tx_header[2 * lane +: 2] inside {2'b00, 2'b11}) begin
          failures++;
          if (failures <= REPORT_MAX) begin
            $display("%t tx lane %0d sync header %b", $realtime, lane, tx_header[2 * lane +: 2]);
          end
        end
      end
    end
  end

  // RUN
  initial begin
    wait (core_rst_n === 1'b1);
    @(posedge core_clk);
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    $display("checked %0d core cycles, st_aligned %b, st_rx_ready %b, st_tx_ready %b, tx_header %b",
             checked_cycles, st_aligned, st_rx_ready, st_tx_ready, tx_header);
    if (failures > 0) begin
      $error("RESET-X FAIL: %0d unknown outputs after reset", failures);
    end else begin
      $display("RESET-X PASS");
    end
    $finish;
  end

endmodule
