// Input side of one port: VL buffer, lookup, class queues, reader and uplink.
module tarn_input (
  input  logic         clk,
  input  logic         rst_n,

  // PARTITION
  input  logic         ig_valid,
  input  logic [127:0] ig_data,
  input  logic         ig_sop,
  input  logic         ig_eop,
  input  logic         ig_bad,
  input  logic [2:0]   ig_class,
  input  logic         lk_valid,
  input  logic [15:0]  lk_dlid,
  input  logic [3:0]   lk_sl,
  output logic         fc_release_valid,
  output logic [2:0]   fc_release_class,
  output logic [4:0]   fc_release_blocks,

  // CONFIGURATION
  input  logic         cfg_enable,
  input  logic [1:0]   cfg_vl_count,
  input  logic [15:0]  hoq_limit,

  // FORWARDING ENGINE
  output logic         fe_req_valid,
  output logic [15:0]  fe_req_dlid,
  input  logic         fe_rsp_valid,
  input  logic [3:0]   fe_rsp_port,

  // OUTPUT ARBITERS AND CROSSBAR
  output logic         req_valid,
  output logic [2:0]   req_port,
  output logic [3:0]   req_sl,
  output logic         req_vl15,
  output logic [4:0]   req_blocks,
  input  logic         grant,
  output logic [2:0]   rd_port,
  output logic         rd_soon,      // a packet granted now is read within 8 words
  input  logic [7:0]   out_claim,    // bit q: output q holds a VL15 claim for this input
  input  logic [7:0][7:0] out_left,   // words each output still takes before it can read another
  input  logic         rd_ready,
  output logic         rd_valid,
  output logic [127:0] rd_data,
  output logic         rd_sop,
  output logic         rd_eop,
  output logic         rd_bad,

  // UPLINK
  output logic         cs_up_valid,
  output logic [127:0] cs_up_data,
  output logic         cs_up_sop,
  output logic         cs_up_eop,
  output logic         cs_up_bad,
  output logic [2:0]   cs_up_class,
  input  logic         cs_up_credit,
  output logic [4:0]   cs_up_req,
  input  logic [4:0]   cs_up_permit,
  output logic         cs_up_link_up,
  input  logic         cs_up_peer_up,

  output logic [15:0]  st_drops,

  // SCAN
  input  logic         scan_en
);

  // REGION RESET
  // The VL count is taken when the port is enabled and holds until the next
  // enable, like the partition's own copy.
  logic       enable_q;
  logic       region_reset;
  logic       release_open;
  logic [1:0] vl_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      region_reset <= 1'b0;
      vl_count <= 2'd0;
    end else begin
      enable_q <= cfg_enable;
      region_reset <= cfg_enable & ~enable_q;
      if (cfg_enable && !enable_q) begin
        vl_count <= cfg_vl_count;
      end
    end
  end

  assign release_open = cfg_enable & enable_q & ~region_reset;

  // WRITER
  logic         ram_wr_en;
  logic [7:0]   ram_wr_addr;
  logic [127:0] ram_wr_data;
  logic         ev_valid;
  logic         ev_sop;
  logic         ev_eop;
  logic         ev_bad;
  logic [2:0]   ev_class;
  logic [5:0]   ev_start;
  logic [7:0]   ev_addr;
  logic [5:0]   ev_next;
  logic [3:0]   ev_sl;
  logic [4:0]   ev_blocks;
  logic         wr_active;
  logic [5:0]   wr_start;
  logic [7:0]   wr_addr;

  tarn_vlbuf_write u_write (
    .clk          (clk),
    .rst_n        (rst_n),
    .region_reset (region_reset),
    .cfg_vl_count (vl_count),
    .ig_valid     (ig_valid),
    .ig_data      (ig_data),
    .ig_sop       (ig_sop),
    .ig_eop       (ig_eop),
    .ig_bad       (ig_bad),
    .ig_class     (ig_class),
    .lk_sl        (lk_sl),
    .ram_wr_en    (ram_wr_en),
    .ram_wr_addr  (ram_wr_addr),
    .ram_wr_data  (ram_wr_data),
    .ev_valid     (ev_valid),
    .ev_sop       (ev_sop),
    .ev_eop       (ev_eop),
    .ev_bad       (ev_bad),
    .ev_class     (ev_class),
    .ev_start     (ev_start),
    .ev_addr      (ev_addr),
    .ev_next      (ev_next),
    .ev_sl        (ev_sl),
    .ev_blocks    (ev_blocks),
    .wr_active    (wr_active),
    .wr_start     (wr_start),
    .wr_addr      (wr_addr)
  );

  // BUFFER
  logic         ram_rd_en;
  logic [7:0]   ram_rd_addr;
  logic [127:0] ram_rd_data;

  tarn_vlbuf_ram u_ram (
    .clk     (clk),
    .wr_en   (ram_wr_en),
    .wr_addr (ram_wr_addr),
    .wr_data (ram_wr_data),
    .rd_en   (ram_rd_en),
    .rd_addr (ram_rd_addr),
    .rd_data (ram_rd_data)
  );

  assign rd_data = ram_rd_data;

  // LOOKUP
  logic       result_valid;
  logic [5:0] result_block;
  logic [3:0] result_port;
  logic       result_uplink;
  logic       result_drop;

  tarn_lookup u_lookup (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (region_reset),
    .lk_valid      (lk_valid),
    .lk_dlid       (lk_dlid),
    .start_valid   (ev_valid & ev_sop),
    .start_block   (ev_start),
    .fe_req_valid  (fe_req_valid),
    .fe_req_dlid   (fe_req_dlid),
    .fe_rsp_valid  (fe_rsp_valid),
    .fe_rsp_port   (fe_rsp_port),
    .result_valid  (result_valid),
    .result_block  (result_block),
    .result_port   (result_port),
    .result_uplink (result_uplink),
    .result_drop   (result_drop)
  );

  // DESCRIPTORS
  logic [5:0] desc_block;
  logic [3:0] desc_sl;
  logic [4:0] desc_blocks;
  logic [7:0] desc_last;
  logic       desc_bad;
  logic [3:0] desc_result;
  logic       desc_result_valid;

  tarn_vlbuf_desc u_desc (
    .clk               (clk),
    .init_en           (ev_valid & ev_sop),
    .init_block        (ev_start),
    .init_sl           (ev_sl),
    .init_blocks       (ev_blocks),
    .end_en            (ev_valid & ev_eop),
    .end_block         (ev_start),
    .end_last          (ev_addr),
    .end_bad           (ev_bad),
    .result_en         (result_valid),
    .result_block      (result_block),
    .result_port       (result_port),
    .read_block        (desc_block),
    .read_sl           (desc_sl),
    .read_blocks       (desc_blocks),
    .read_last         (desc_last),
    .read_bad          (desc_bad),
    .read_result       (desc_result),
    .read_result_valid (desc_result_valid),
    .test_enable       (scan_en)
  );

  // CLASS QUEUES
  logic [4:0] up_want;
  logic [4:0] up_permit;
  logic [4:0] up_take;
  logic       reader_room;
  logic [6:0] rd_left;
  logic       handoff_valid;
  logic [2:0] pkt_class;
  logic [5:0] pkt_start;
  logic [7:0] pkt_last;
  logic       pkt_bad;
  logic [2:0] pkt_port;
  logic       pkt_uplink;
  logic       pkt_skip;
  logic       pkt_stale;
  logic       up_dropped;

  tarn_class_sched u_sched (
    .clk               (clk),
    .rst_n             (rst_n),
    .region_reset      (region_reset),
    .cfg_vl_count      (vl_count),
    .hoq_limit         (hoq_limit),
    .ev_valid          (ev_valid),
    .ev_sop            (ev_sop),
    .ev_eop            (ev_eop),
    .ev_bad            (ev_bad),
    .ev_class          (ev_class),
    .ev_start          (ev_start),
    .ev_addr           (ev_addr),
    .ev_next           (ev_next),
    .ev_sl             (ev_sl),
    .ev_blocks         (ev_blocks),
    .wr_active         (wr_active),
    .wr_start          (wr_start),
    .result_valid      (result_valid),
    .result_block      (result_block),
    .result_port       (result_port),
    .result_uplink     (result_uplink),
    .result_drop       (result_drop),
    .desc_block        (desc_block),
    .desc_sl           (desc_sl),
    .desc_blocks       (desc_blocks),
    .desc_last         (desc_last),
    .desc_bad          (desc_bad),
    .desc_result       (desc_result),
    .desc_result_valid (desc_result_valid),
    .req_valid         (req_valid),
    .req_port          (req_port),
    .req_sl            (req_sl),
    .req_vl15          (req_vl15),
    .req_blocks        (req_blocks),
    .grant             (grant),
    .up_want           (up_want),
    .up_permit         (up_permit),
    .up_take           (up_take),
    .reader_room       (reader_room),
    .reader_soon       (rd_soon),
    .reader_left       (rd_left),
    .out_claim         (out_claim),
    .out_left          (out_left),
    .handoff_valid     (handoff_valid),
    .pkt_class         (pkt_class),
    .pkt_start         (pkt_start),
    .pkt_last          (pkt_last),
    .pkt_bad           (pkt_bad),
    .pkt_port          (pkt_port),
    .pkt_uplink        (pkt_uplink),
    .pkt_skip          (pkt_skip),
    .pkt_stale         (pkt_stale),
    .uplink_drop       (up_dropped),
    .st_drops          (st_drops)
  );

  // READER
  logic       up_credit_ok;
  logic       up_peer_up;
  logic       up_issue;
  logic       up_sop;
  logic       up_eop;
  logic       up_bad;
  logic [2:0] up_class;

  tarn_reader u_reader (
    .clk               (clk),
    .rst_n             (rst_n),
    .region_reset      (region_reset),
    .release_open      (release_open),
    .cfg_vl_count      (vl_count),
    .ev_valid          (ev_valid),
    .ev_eop            (ev_eop),
    .ev_bad            (ev_bad),
    .ev_start          (ev_start),
    .ev_addr           (ev_addr),
    .wr_active         (wr_active),
    .wr_start          (wr_start),
    .wr_addr           (wr_addr),
    .handoff_valid     (handoff_valid),
    .pkt_class         (pkt_class),
    .pkt_start         (pkt_start),
    .pkt_last          (pkt_last),
    .pkt_bad           (pkt_bad),
    .pkt_port          (pkt_port),
    .pkt_uplink        (pkt_uplink),
    .pkt_skip          (pkt_skip),
    .pkt_stale         (pkt_stale),
    .pkt_blocks        (req_blocks),
    .reader_room       (reader_room),
    .reader_soon       (rd_soon),
    .reader_left       (rd_left),
    .ram_rd_en         (ram_rd_en),
    .ram_rd_addr       (ram_rd_addr),
    .rd_port           (rd_port),
    .rd_ready          (rd_ready),
    .rd_valid          (rd_valid),
    .rd_sop            (rd_sop),
    .rd_eop            (rd_eop),
    .rd_bad            (rd_bad),
    .up_credit_ok      (up_credit_ok),
    .up_peer_up        (up_peer_up),
    .up_issue          (up_issue),
    .up_sop            (up_sop),
    .up_eop            (up_eop),
    .up_bad            (up_bad),
    .up_class          (up_class),
    .up_dropped        (up_dropped),
    .fc_release_valid  (fc_release_valid),
    .fc_release_class  (fc_release_class),
    .fc_release_blocks (fc_release_blocks)
  );

  // UPLINK
  tarn_uplink u_uplink (
    .clk           (clk),
    .rst_n         (rst_n),
    .cs_up_valid   (cs_up_valid),
    .cs_up_data    (cs_up_data),
    .cs_up_sop     (cs_up_sop),
    .cs_up_eop     (cs_up_eop),
    .cs_up_bad     (cs_up_bad),
    .cs_up_class   (cs_up_class),
    .cs_up_credit  (cs_up_credit),
    .cs_up_req     (cs_up_req),
    .cs_up_permit  (cs_up_permit),
    .cs_up_link_up (cs_up_link_up),
    .cs_up_peer_up (cs_up_peer_up),
    .issue         (up_issue),
    .issue_sop     (up_sop),
    .issue_eop     (up_eop),
    .issue_bad     (up_bad),
    .issue_class   (up_class),
    .read_data     (ram_rd_data),
    .credit_ok     (up_credit_ok),
    .peer_up       (up_peer_up),
    .want          (up_want),
    .take          (up_take),
    .permit        (up_permit)
  );

endmodule
