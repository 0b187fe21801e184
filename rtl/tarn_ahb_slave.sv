// AHB-Lite slave on the bus clock that passes each register access to the core clock domain.
module tarn_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_up,        // core out of reset, a level clocked in this domain

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // CROSSING TO THE CORE CLOCK
  output logic        bus_req,        // toggles once per access
  output logic        bus_write,
  output logic [9:0]  bus_addr,       // word address
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,        // toggles when the access is done
  input  logic        bus_okay,       // the core served the access, held with the acknowledge
  input  logic [31:0] bus_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t      state_q;
  logic        req_q;
  logic        ack_sync;
  logic        pending;
  logic        start;
  logic        refuse;
  logic        send;
  logic        phase_write;
  logic [9:0]  phase_addr;

  tarn_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (clk),
    .d   (bus_ack),
    .q   (ack_sync)
  );

  // ADDRESS PHASE
  // Sequential and non-sequential transfers are served alike.
  logic unused_sequential;

  assign unused_sequential = ahb_htrans[0];
  assign start = ahb_hsel & ahb_htrans[1] & ahb_hready & ahb_hreadyout;
  assign refuse = ~core_up | (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);
  assign pending = req_q != ack_sync;

  always_ff @(posedge clk) begin
    if (start) begin
      phase_write <= ahb_hwrite;
      phase_addr <= ahb_haddr[11:2];
    end
  end

  // REQUEST TOGGLE
  // A bus reset leaves the toggle alone, so that a request in flight is answered once and the next
  // access waits in ISSUE for that answer. While core_up is low the toggle follows the
  // acknowledge, which the core's reset clears, and the core takes no request until it has seen
  // core_up fall and rise again, so nothing sent before core_up fell is served.
  // The bus reset stays out of send, so an access cut off on that edge is sent whole or not at all.
  assign send = core_up && state_q == ISSUE && !pending;

  always_ff @(posedge clk) begin
    if (!core_up) begin
      req_q <= ack_sync;
    end else if (send) begin
      req_q <= ~req_q;
    end
  end

  // The access fields change only with the toggle, when no request is in flight.
  always_ff @(posedge clk) begin
    if (send) begin
      bus_write <= phase_write;
      bus_addr <= phase_addr;
      bus_wdata <= ahb_hwdata;
    end
  end

  assign bus_req = req_q;

  // TRANSFER STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      case (state_q)
        ISSUE: begin
          if (!core_up) begin
            state_q <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (!pending) begin
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if (!core_up || (!pending && !bus_okay)) begin
            state_q <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (!pending) begin
            state_q <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= bus_rdata;
          end
        end
        ERROR_FIRST: begin
          state_q <= ERROR_LAST;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          ahb_hresp <= 1'b0;
          state_q <= IDLE;
          if (start && refuse) begin
            state_q <= ERROR_FIRST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (start) begin
            state_q <= ISSUE;
            ahb_hreadyout <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
