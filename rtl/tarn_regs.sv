// Register file in the core clock domain, served through the bus crossing.
module tarn_regs (
  input  logic            clk,
  input  logic            rst_n,

  // CROSSING FROM THE BUS CLOCK
  input  logic            bus_up,        // the bus side's view of the core out of reset, a level on hclk
  input  logic            bus_req,
  input  logic            bus_write,
  input  logic [9:0]      bus_addr,
  input  logic [31:0]     bus_wdata,
  output logic            bus_ack,
  output logic            bus_okay,
  output logic [31:0]     bus_rdata,

  // CONFIGURATION
  output logic [7:0]       cfg_enable,
  output logic [7:0][1:0]  cfg_vl_count,
  output logic [7:0][31:0] cfg_sl2vl,
  output logic [15:0]      hoq_limit,

  // STATUS
  input  logic [7:0]       st_aligned,
  input  logic [7:0]       st_rx_ready,
  input  logic [7:0]       st_tx_ready,
  input  logic [7:0]       st_eb_overflow,
  input  logic [7:0]       st_up_peer_up,
  input  logic [7:0]       st_dn_peer_up,
  input  logic [7:0][15:0] st_discards,
  input  logic [7:0][15:0] st_drops,
  input  logic [7:0][15:0] st_vcrc_errors,
  input  logic [7:0][15:0] st_framing_errors
);

  localparam logic [31:0] ID = 32'h7443_0001;

  // REQUEST CAPTURE
  // The bus side holds address and data steady from before its toggle until the
  // acknowledge, so they are sampled here only once the toggle has been synchronized.
  logic        req_sync;
  logic        ack_q;
  logic        okay_q;
  logic        armed_q;
  logic        busy_q;
  logic        write_q;
  logic [9:0]  addr_q;
  logic [31:0] wdata_q;

  tarn_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (bus_req),
    .q   (req_sync)
  );

  // The reset leaves the bus side's toggle as it was. The core takes no request until the bus
  // side's view of the core has fallen and risen again, since the bus side sees the reset late
  // and may still send a request after a short reset has ended here. While that view is low the
  // bus side ends its transfer with ERROR and brings its toggle back to the cleared acknowledge,
  // so a request left from before the view fell is dropped, not served. The view passes two
  // flip-flops more than the request toggle, so the toggle has settled when the core arms, and
  // from then on every change of it is a new request. okay_q changes only together with ack_q,
  // because the bus side samples it once the acknowledge has crossed.
  logic       bus_up_sync;
  logic [1:0] bus_up_q;
  logic       down_seen_q;

  tarn_sync #(
    .WIDTH (1)
  ) u_bus_up_sync (
    .clk (clk),
    .d   (bus_up),
    .q   (bus_up_sync)
  );

  always_ff @(posedge clk) begin
    bus_up_q <= {bus_up_q[0], bus_up_sync};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      armed_q <= 1'b0;
      down_seen_q <= 1'b0;
      ack_q <= 1'b0;
      if (ack_q) begin
        okay_q <= 1'b0;
      end
    end else if (busy_q) begin
      busy_q <= 1'b0;
      ack_q <= ~ack_q;
      okay_q <= 1'b1;
    end else if (!armed_q) begin
      down_seen_q <= down_seen_q | ~bus_up_q[1];
      armed_q <= down_seen_q & bus_up_q[1];
    end else if (req_sync != ack_q) begin
      busy_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (armed_q && !busy_q && req_sync != ack_q) begin
      write_q <= bus_write;
      addr_q <= bus_addr;
      wdata_q <= bus_wdata;
    end
  end

  assign bus_ack = ack_q;
  assign bus_okay = okay_q;

  // DECODE
  // Port p has its block of registers at byte 0x100 + 0x20p.
  logic       port_block;
  logic [2:0] port;
  logic [2:0] slot;
  logic       do_write;

  assign port_block = addr_q[9:6] == 4'b0001;
  assign port = addr_q[5:3];
  assign slot = addr_q[2:0];
  assign do_write = busy_q & write_q;

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hoq_limit <= 16'd4096;
      cfg_enable <= '0;
      cfg_vl_count <= '0;
      cfg_sl2vl <= '0;
    end else if (do_write) begin
      if (addr_q == 10'd1) begin
        hoq_limit <= wdata_q[15:0];
      end
      if (port_block && slot == 3'd0) begin
        cfg_enable[port] <= wdata_q[0];
        cfg_vl_count[port] <= wdata_q[2:1];
      end
      if (port_block && slot == 3'd1) begin
        cfg_sl2vl[port] <= wdata_q;
      end
    end
  end

  // STATUS BITS
  // The status bits come from the pins and from every column, so they are registered before the read
  // multiplexer. A read returns them as they were one cycle earlier.
  logic [7:0][5:0] status_q;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      status_q[p] <= {st_dn_peer_up[p], st_up_peer_up[p], st_eb_overflow[p], st_tx_ready[p], st_rx_ready[p],
                      st_aligned[p]};
    end
  end

  // READ DATA
  logic [31:0] port_value;
  logic [31:0] read_value;

  always_comb begin
    case (slot)
      3'd0: port_value = {29'd0, cfg_vl_count[port], cfg_enable[port]};
      3'd1: port_value = cfg_sl2vl[port];
      3'd2: port_value = {26'd0, status_q[port]};
      3'd3: port_value = {st_drops[port], st_discards[port]};
      3'd4: port_value = {st_framing_errors[port], st_vcrc_errors[port]};
      default: port_value = '0;
    endcase
  end

  always_comb begin
    if (addr_q == 10'd0) begin
      read_value = ID;
    end else if (addr_q == 10'd1) begin
      read_value = {16'd0, hoq_limit};
    end else if (port_block) begin
      read_value = port_value;
    end else begin
      read_value = '0;
    end
  end

  // Read data has no reset, so that a core reset never changes it while the bus side samples it.
  always_ff @(posedge clk) begin
    if (busy_q) begin
      bus_rdata <= read_value;
    end
  end

endmodule
