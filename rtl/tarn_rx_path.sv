// Receive path from the four PHY lanes to the ingress word link.
module tarn_rx_path
  import tarn_rx_pkg::*;
#(
  parameter int EB_DEPTH = 8
) (
  // PHY RECEIVE
  input  logic [3:0]   rx_clk,
  input  logic [255:0] rx_block,
  input  logic [7:0]   rx_header,
  input  logic         rx_rst_n,
  input  logic         scan_mode,

  // CORE
  input  logic         core_clk,
  input  logic         core_rst_n,

  // INGRESS WORD LINK
  output logic         ig_valid,
  output logic [127:0] ig_data,
  output logic         ig_sop,
  output logic         ig_eop,
  output logic         ig_bad,
  output logic [2:0]   ig_class,

  // LOOKUP REQUEST
  output logic         lk_valid,
  output logic [15:0]  lk_dlid,
  output logic [3:0]   lk_sl,

  // FLOW CONTROL
  input  logic         fc_release_valid,
  input  logic [2:0]   fc_release_class,
  input  logic [4:0]   fc_release_blocks,
  output logic         fc_fccl_valid,
  output logic [1:0]   fc_fccl_vl,
  output logic [11:0]  fc_fccl,

  // CONFIGURATION AND STATUS
  input  logic         cfg_enable,
  input  logic [1:0]   cfg_vl_count,
  output logic         st_aligned,
  output logic         st_rx_ready,
  output logic         st_eb_overflow,
  output logic [15:0]  st_discards,
  output logic [15:0]  st_vcrc_errors,
  output logic [15:0]  st_framing_errors,
  output logic [47:0]  adv_fccl
);

  logic [3:0]   lane_rst_n;
  logic [3:0]   lane_write;
  entry_t [3:0] lane_entry;
  entry_t [3:0] head;
  logic [3:0]   empty;
  logic [3:0]   over_two;
  logic [3:0]   read;
  logic [3:0]   lane_ready;
  logic [3:0]   overflow;
  logic         rx_ready;

  logic         slot_valid;
  entry_t       slot_first;
  entry_t       slot_second;
  logic         slot_abort;

  // LANES
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    tarn_reset_sync u_rst_sync (
      .clk       (rx_clk[lane]),
      .arst_n    (rx_rst_n),
      .scan_mode (scan_mode),
      .rst_n     (lane_rst_n[lane])
    );

    tarn_rx_lane #(
      .LANE (lane)
    ) u_lane (
      .clk         (rx_clk[lane]),
      .rst_n       (lane_rst_n[lane]),
      .block       (rx_block[64*lane+:64]),
      .header      (rx_header[2*lane+:2]),
      .write       (lane_write[lane]),
      .write_entry (lane_entry[lane])
    );

    tarn_elastic_buffer #(
      .DEPTH (EB_DEPTH)
    ) u_buffer (
      .rx_clk      (rx_clk[lane]),
      .rx_rst_n    (lane_rst_n[lane]),
      .write       (lane_write[lane]),
      .write_entry (lane_entry[lane]),
      .core_clk    (core_clk),
      .core_rst_n  (core_rst_n),
      .read        (read[lane]),
      .locked      (st_aligned),
      .head        (head[lane]),
      .empty       (empty[lane]),
      .over_two    (over_two[lane]),
      .rx_ready    (lane_ready[lane]),
      .overflow    (overflow[lane]),
      .scan_mode   (scan_mode)
    );
  end

  assign rx_ready = &lane_ready;

  // DESKEW AND PACK
  tarn_deskew_pack u_deskew (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .head               (head),
    .empty              (empty),
    .over_two           (over_two),
    .rx_ready           (rx_ready),
    .read               (read),
    .slot_valid         (slot_valid),
    .slot_first         (slot_first),
    .slot_second        (slot_second),
    .slot_abort         (slot_abort),
    .aligned            (st_aligned)
  );

  // PARSER
  tarn_parser u_parser (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .slot_valid         (slot_valid),
    .slot_first         (slot_first),
    .slot_second        (slot_second),
    .slot_abort         (slot_abort),
    .ig_valid           (ig_valid),
    .ig_data            (ig_data),
    .ig_sop             (ig_sop),
    .ig_eop             (ig_eop),
    .ig_bad             (ig_bad),
    .ig_class           (ig_class),
    .lk_valid           (lk_valid),
    .lk_dlid            (lk_dlid),
    .lk_sl              (lk_sl),
    .fc_release_valid   (fc_release_valid),
    .fc_release_class   (fc_release_class),
    .fc_release_blocks  (fc_release_blocks),
    .fc_fccl_valid      (fc_fccl_valid),
    .fc_fccl_vl         (fc_fccl_vl),
    .fc_fccl            (fc_fccl),
    .adv_fccl           (adv_fccl),
    .cfg_enable         (cfg_enable),
    .cfg_vl_count       (cfg_vl_count),
    .st_discards        (st_discards),
    .st_vcrc_errors     (st_vcrc_errors),
    .st_framing_errors  (st_framing_errors)
  );

  // STATUS
  logic overflow_q;
  logic rx_ready_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      overflow_q <= 1'b0;
      rx_ready_q <= 1'b0;
    end else begin
      overflow_q <= overflow_q || overflow != 4'b0000;
      rx_ready_q <= rx_ready;
    end
  end

  assign st_eb_overflow = overflow_q;
  assign st_rx_ready = rx_ready_q;

endmodule
