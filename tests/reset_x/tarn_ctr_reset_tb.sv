// Four-state reset check of the top with its eight partitions, on RTL or on netlists.
`timescale 1ns / 1ps

module tarn_ctr_reset_tb;

  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime LANE_PERIOD = 2.56;
  localparam realtime BUS_PERIOD  = 4.0;
  localparam realtime SCAN_PERIOD = 10.0;
  localparam realtime RESET_HOLD  = 8 * SCAN_PERIOD;  // eight cycles of the slowest clock
  localparam int      RUN_CYCLES  = 400;
  localparam int      REPORT_MAX  = 20;
  localparam logic [31:0] ID_VALUE = 32'h7443_0001;

  // DESIGN PORTS
  logic [31:0]   rx_clk = '0;
  logic [2047:0] rx_block;
  logic [63:0]   rx_header;
  logic [7:0]    rx_rst_n;
  logic [7:0]    tx_clk = '0;
  logic [7:0]    tx_rst_n;
  logic [2047:0] tx_block;
  logic [63:0]   tx_header;
  logic          core_clk = 1'b0;
  logic          core_rst_n;
  logic [7:0]    cs_up_valid;
  logic [7:0]    cs_up_sop;
  logic [7:0]    cs_up_eop;
  logic [7:0]    cs_up_bad;
  logic [1023:0] cs_up_data;
  logic [23:0]   cs_up_class;
  logic [7:0]    cs_up_credit;
  logic [39:0]   cs_up_req;
  logic [39:0]   cs_up_permit;
  logic [7:0]    cs_up_link_up;
  logic [7:0]    cs_up_peer_up;
  logic [7:0]    cs_dn_valid;
  logic [7:0]    cs_dn_sop;
  logic [7:0]    cs_dn_eop;
  logic [7:0]    cs_dn_bad;
  logic [1023:0] cs_dn_data;
  logic [23:0]   cs_dn_class;
  logic [7:0]    cs_dn_credit;
  logic [39:0]   cs_dn_req;
  logic [39:0]   cs_dn_permit;
  logic [7:0]    cs_dn_link_up;
  logic [7:0]    cs_dn_peer_up;
  logic [7:0]    fe_req_valid;
  logic [127:0]  fe_req_dlid;
  logic [7:0]    fe_rsp_valid;
  logic [31:0]   fe_rsp_port;
  logic          hclk = 1'b0;
  logic          hresetn;
  logic          ahb_hsel;
  logic          ahb_hwrite;
  logic          ahb_hready;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic [2:0]    ahb_hsize;
  logic [2:0]    ahb_hburst;
  logic [3:0]    ahb_hprot;
  logic [31:0]   ahb_hwdata;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic          scan_clk = 1'b0;
  logic          scan_mode;
  logic          scan_en;
  logic [71:0]   scan_in;
  logic [71:0]   scan_out;

  tarn_ctr dut (.*);

  // CLOCKS
  // Each lane and transmit clock starts at its own phase, as the PHY clocks do.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(BUS_PERIOD / 2) hclk = ~hclk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    initial begin
      #(0.07 * (lane + 1));
      forever #(LANE_PERIOD / 2) rx_clk[lane] = ~rx_clk[lane];
    end

    // random blocks and sync headers, framing errors included
    always @(posedge rx_clk[lane]) begin
      rx_block[64 * lane +: 64] <= {$urandom, $urandom};
      rx_header[2 * lane +: 2] <= 2'($urandom);
    end
  end

  for (genvar port = 0; port < 8; port++) begin : g_port
    initial begin
      #(0.29 * (port + 1));
      forever #(LANE_PERIOD / 2) tx_clk[port] = ~tx_clk[port];
    end
  end

  // IDLE INPUTS
  // The central stage is up and sends nothing. +float=NAME leaves one input undriven, to see the
  // check fail.
  string float_input = "";
  logic  bus_active = 1'b0;

  // With a single slave, HREADY follows HREADYOUT, taken as high while that is still unknown.
  assign ahb_hready = !bus_active || ahb_hreadyout !== 1'b0;

  initial begin
    void'($value$plusargs("float=%s", float_input));

    for (int lane = 0; lane < 32; lane++) begin
      rx_block[64 * lane +: 64] = {$urandom, $urandom};
      rx_header[2 * lane +: 2] = 2'($urandom);
    end
    cs_up_credit = '0;
    cs_up_permit = '0;
    cs_up_peer_up = '1;
    cs_dn_valid = '0;
    cs_dn_sop = '0;
    cs_dn_eop = '0;
    cs_dn_bad = '0;
    for (int word = 0; word < 32; word++) begin
      cs_dn_data[32 * word +: 32] = $urandom;
    end
    cs_dn_class = '0;
    cs_dn_req = '0;
    cs_dn_peer_up = '1;
    fe_rsp_valid = '0;
    fe_rsp_port = $urandom;
    ahb_hsel = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hsize = 3'b010;
    ahb_hburst = '0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    case (float_input)
      "": ;
      "cs_up_credit": cs_up_credit = 'z;
      "cs_up_permit": cs_up_permit = 'z;
      "cs_up_peer_up": cs_up_peer_up = 'z;
      "cs_dn_valid": cs_dn_valid = 'z;
      "cs_dn_req": cs_dn_req = 'z;
      "fe_rsp_valid": fe_rsp_valid = 'z;
      "ahb_hsel": ahb_hsel = 1'bz;
      default: $fatal(1, "no input %s to leave undriven", float_input);
    endcase
  end

  // BUS ACCESS
  // Single transfers, each with its data phase after the address phase is taken.
  task automatic bus_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic response);
    @(negedge hclk);
    bus_active = 1'b1;
    if (float_input != "ahb_hsel") begin
      ahb_hsel = 1'b1;
    end
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);

    @(negedge hclk);
    if (float_input != "ahb_hsel") begin
      ahb_hsel = 1'b0;
    end
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write_data;
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    read_data = ahb_hrdata;
    response = ahb_hresp;
    bus_active = 1'b0;
  endtask

  // OUTPUT CHECK
  // Uplink data and class are checked only while their valid is high, and the lookup DLID only with
  // its request. Everything else is checked in every core cycle from the release of reset on.
  logic checking = 1'b0;
  int   failures = 0;
  int   checked_cycles = 0;

  // Narrower values are extended with zeros, so only their own bits can be unknown.
  task automatic expect_known(string name, logic [2047:0] value);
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
      expect_known("cs_up_valid", cs_up_valid);
      expect_known("cs_up_sop", cs_up_sop);
      expect_known("cs_up_eop", cs_up_eop);
      expect_known("cs_up_bad", cs_up_bad);
      expect_known("cs_up_req", cs_up_req);
      expect_known("cs_up_link_up", cs_up_link_up);
      expect_known("cs_dn_credit", cs_dn_credit);
      expect_known("cs_dn_permit", cs_dn_permit);
      expect_known("cs_dn_link_up", cs_dn_link_up);
      expect_known("fe_req_valid", fe_req_valid);
      expect_known("ahb_hreadyout", ahb_hreadyout);
      expect_known("ahb_hresp", ahb_hresp);
      expect_known("ahb_hrdata", ahb_hrdata);
      expect_known("scan_out", scan_out);
      expect_known("tx_block", tx_block);
      expect_known("tx_header", tx_header);

      for (int port = 0; port < 8; port++) begin
        if (cs_up_valid[port] === 1'b1) begin
          expect_known($sformatf("cs_up_data[%0d]", port), cs_up_data[128 * port +: 128]);
        end
        if (cs_up_valid[port] === 1'b1 && cs_up_sop[port] === 1'b1) begin
          expect_known($sformatf("cs_up_class[%0d]", port), cs_up_class[3 * port +: 3]);
        end
        if (fe_req_valid[port] === 1'b1) begin
          expect_known($sformatf("fe_req_dlid[%0d]", port), fe_req_dlid[16 * port +: 16]);
        end
      end
    end
  end

  // Every lane carries a legal sync header once the transmit side is out of reset.
  always @(negedge core_clk) begin
    if (checking && !$isunknown(tx_header)) begin
      for (int lane = 0; lane < 32; lane++) begin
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
  // Every port is enabled with four VLs through PORT_CFG, and ID is read back.
  logic [31:0] read_data;
  logic        response;

  initial begin
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    rx_rst_n = '0;
    tx_rst_n = '0;
    #(RESET_HOLD);

    @(negedge core_clk);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    rx_rst_n = '1;
    tx_rst_n = '1;
    @(posedge core_clk);
    checking = 1'b1;

    repeat (20) @(posedge core_clk);
    for (int port = 0; port < 8; port++) begin
      bus_access(1'b1, 12'h100 + 12'(32 * port), 32'h5, read_data, response);
    end
    bus_access(1'b0, 12'h000, '0, read_data, response);
    $display("ID read %h, response %b", read_data, response);
    if (read_data !== ID_VALUE || response !== 1'b0) begin
      failures++;
      $display("ID read %h with response %b, expected %h with OKAY", read_data, response, ID_VALUE);
    end

    while (checked_cycles < RUN_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    $display("checked %0d core cycles, cs_up_link_up %b, cs_dn_link_up %b, tx_header %h",
             checked_cycles, cs_up_link_up, cs_dn_link_up, tx_header);
    if (failures > 0) begin
      $error("RESET-X FAIL: %0d unknown outputs after reset", failures);
    end else begin
      $display("RESET-X PASS");
    end
    $finish;
  end

endmodule
