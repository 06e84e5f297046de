module wba_top (
  // clocks, resets and test
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_clk4,
  input  logic         rx_clk5,
  input  logic         rx_clk6,
  input  logic         rx_clk7,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic         rx_rst_n4,
  input  logic         rx_rst_n5,
  input  logic         rx_rst_n6,
  input  logic         rx_rst_n7,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [40:0]  scan_in,
  output logic [40:0]  scan_out,
  // PHY lanes
  input  logic         phy0_valid,
  input  logic         phy0_prim,
  input  logic [31:0]  phy0_data,
  input  logic         phy1_valid,
  input  logic         phy1_prim,
  input  logic [31:0]  phy1_data,
  input  logic         phy2_valid,
  input  logic         phy2_prim,
  input  logic [31:0]  phy2_data,
  input  logic         phy3_valid,
  input  logic         phy3_prim,
  input  logic [31:0]  phy3_data,
  input  logic         phy4_valid,
  input  logic         phy4_prim,
  input  logic [31:0]  phy4_data,
  input  logic         phy5_valid,
  input  logic         phy5_prim,
  input  logic [31:0]  phy5_data,
  input  logic         phy6_valid,
  input  logic         phy6_prim,
  input  logic [31:0]  phy6_data,
  input  logic         phy7_valid,
  input  logic         phy7_prim,
  input  logic [31:0]  phy7_data,
  // commands
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_abort,
  input  logic [6:0]   cmd_tag,
  input  logic [23:0]  cmd_length,
  input  logic         cmd_port,
  input  logic         cmd_protect,
  // transfer-readies
  output logic         xrdy_valid,
  input  logic         xrdy_ready,
  output logic [6:0]   xrdy_tag,
  output logic         xrdy_port,
  output logic [23:0]  xrdy_offset,
  output logic [23:0]  xrdy_length,
  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,
  // back-end events
  output logic         be_evt_valid,
  input  logic         be_evt_ready,
  output logic [6:0]   be_evt_tag,
  output logic [1:0]   be_evt_kind,
  output logic [1:0]   be_evt_code,
  output logic [23:0]  be_evt_bytes,
  // back-end reads
  input  logic         be_rd_valid,
  output logic         be_rd_ready,
  input  logic [6:0]   be_rd_tag,
  input  logic [7:0]   be_rd_segs,
  // back-end stream
  output logic         be_axis_tvalid,
  input  logic         be_axis_tready,
  output logic [255:0] be_axis_tdata,
  output logic [31:0]  be_axis_tkeep,
  output logic         be_axis_tlast,
  output logic [6:0]   be_axis_tid,
  output logic [7:0]   be_axis_tuser,
  // back-end credits
  input  logic         be_cred_valid,
  output logic         be_cred_ready,
  input  logic [7:0]   be_cred_seg
);

  logic             clk_core;
  logic [7:0]       clk_rx;
  logic             clk_apb;
  logic             core_rst_sync_n;
  logic             apb_rst_sync_n;
  logic             cfg_rst_sync_n;
  logic             core_rst_apb_n;

  // lane north-edge buses, lane N at index N
  logic [7:0]       lane_rst_n_q;
  logic [7:0]       lane_enable_q;
  logic [7:0]       lane_descramble_q;
  logic [7:0]       beat_valid;
  logic [7:0]       beat_ready;
  logic [7:0][255:0] beat_data;
  logic [7:0][31:0] beat_mask;
  logic [7:0][6:0]  beat_tag;
  logic [7:0][19:0] beat_block;
  logic [7:0]       beat_first;
  logic [7:0]       beat_last;
  logic [7:0][15:0] beat_gcrc;
  logic [7:0]       beat_gerr;
  logic [7:0]       gctx_req;
  logic [7:0][6:0]  gctx_tag;
  logic [7:0]       gctx_ack;
  logic [7:0]       gctx_protect;
  logic [7:0][15:0] gctx_crc;
  logic [7:0]       lsts_frame;
  logic [7:0]       lsts_crc_err;
  logic [7:0]       lsts_drop;
  logic [7:0]       lsts_eb_ovf;

  // merge
  logic [3:0]        pair_valid;
  logic [3:0]        pair_ready;
  logic [3:0][333:0] pair_beat;
  logic [9:0]        mq_last_valid;
  logic [69:0]       mq_last_tag;
  logic              mb_valid;
  logic              mb_ready;
  logic [255:0]      mb_data;
  logic [31:0]       mb_mask;
  logic [6:0]        mb_tag;
  logic [19:0]       mb_block;
  logic              mb_first;
  logic              mb_last;
  logic [15:0]       mb_gcrc;
  logic              mb_gerr;

  // core status, counters and configuration
  logic              core_ready;
  logic [8:0]        stat_free_segs;
  logic              cnt_offset_err;
  logic              cnt_guard_err;
  logic              cnt_late_beat;
  logic              cnt_drop_cred;
  logic              cnt_cmd_err;
  logic              ready_flag;
  logic [5:0]        core_irq_event;
  logic [5:0]        apb_irq_event;
  logic              cfg_request;
  logic [15:0]       cfg_value;
  logic              cfg_acknowledge;
  logic              cfg_descramble;
  logic [7:0]        cfg_lane_enable;
  logic [6:0]        cfg_max_burst;
  logic              snap_request;
  logic              snap_acknowledge;
  logic              snap_hold;
  logic [8:0]        snap_free_segs;
  logic [15:0]       snap_drop_cred;
  logic [15:0]       snap_offset_err;
  logic [15:0]       snap_guard_err;
  logic [15:0]       snap_late_beats;
  logic [127:0]      snap_lane_frames;
  logic [127:0]      snap_lane_crc;
  logic [127:0]      snap_lane_drop;
  logic [127:0]      snap_lane_ovf;

  // clock roots
  wba_clock_mux u_clkmux_core (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_core)
  );

  wba_clock_mux u_clkmux_rx0 (
    .func_clk  (rx_clk0),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_rx[0])
  );

  wba_clock_mux u_clkmux_rx1 (
    .func_clk  (rx_clk1),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_rx[1])
  );

  wba_clock_mux u_clkmux_rx2 (
    .func_clk  (rx_clk2),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_rx[2])
  );

  wba_clock_mux u_clkmux_rx3 (
    .func_clk  (rx_clk3),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_rx[3])
  );

  wba_clock_mux u_clkmux_rx4 (
    .func_clk  (rx_clk4),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_rx[4])
  );

  wba_clock_mux u_clkmux_rx5 (
    .func_clk  (rx_clk5),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_rx[5])
  );

  wba_clock_mux u_clkmux_rx6 (
    .func_clk  (rx_clk6),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_rx[6])
  );

  wba_clock_mux u_clkmux_rx7 (
    .func_clk  (rx_clk7),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_rx[7])
  );

  wba_clock_mux u_clkmux_apb (
    .func_clk  (apb_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_apb)
  );

  // resets
  wba_reset_sync u_rstsync_core (
    .clk         (clk_core),
    .rst_async_n (core_rst_n),
    .rst_n       (core_rst_sync_n)
  );

  wba_reset_sync u_rstsync_apb (
    .clk         (clk_apb),
    .rst_async_n (apb_rst_n),
    .rst_n       (apb_rst_sync_n)
  );

  // the APB reset is also released on core_clk, for the core-side copy of
  // the configuration and the interrupt event sources, which keep their
  // state through a core reset
  wba_reset_sync u_rstsync_cfg (
    .clk         (clk_core),
    .rst_async_n (apb_rst_n),
    .rst_n       (cfg_rst_sync_n)
  );

  // the core reset is also synchronized to apb_clk, so that the register
  // side stops reading the core domain without waiting for core_clk
  wba_reset_sync u_rstsync_core_apb (
    .clk         (clk_apb),
    .rst_async_n (core_rst_n),
    .rst_n       (core_rst_apb_n)
  );

  // one reset and configuration flop a lane; keep stops synthesis from
  // merging the copies, which share their inputs
  for (genvar n = 0; n < 8; n++) begin : g_lane_drive
    (* keep *)
    always_ff @(posedge clk_core) begin
      lane_rst_n_q[n] <= core_rst_sync_n;
    end

    (* keep *)
    always_ff @(posedge clk_core) begin
      if (!cfg_rst_sync_n) begin
        lane_enable_q[n] <= 1'b1;
        lane_descramble_q[n] <= 1'b1;
      end else begin
        lane_enable_q[n] <= cfg_lane_enable[n];
        lane_descramble_q[n] <= cfg_descramble;
      end
    end
  end

  // own chains are stitched after synthesis
  assign scan_out[8:0] = 9'd0;

  // lanes
  wba_lane u_lane0 (
    .rx_clk          (clk_rx[0]),
    .rx_rst_n        (rx_rst_n0),
    .phy_valid       (phy0_valid),
    .phy_prim        (phy0_prim),
    .phy_data        (phy0_data),
    .core_clk        (clk_core),
    .core_rst_n      (lane_rst_n_q[0]),
    .beat_valid      (beat_valid[0]),
    .beat_ready      (beat_ready[0]),
    .beat_data       (beat_data[0]),
    .beat_mask       (beat_mask[0]),
    .beat_tag        (beat_tag[0]),
    .beat_block      (beat_block[0]),
    .beat_first      (beat_first[0]),
    .beat_last       (beat_last[0]),
    .beat_gcrc       (beat_gcrc[0]),
    .beat_gerr       (beat_gerr[0]),
    .gctx_req        (gctx_req[0]),
    .gctx_tag        (gctx_tag[0]),
    .gctx_ack        (gctx_ack[0]),
    .gctx_protect    (gctx_protect[0]),
    .gctx_crc        (gctx_crc[0]),
    .lsts_frame      (lsts_frame[0]),
    .lsts_crc_err    (lsts_crc_err[0]),
    .lsts_drop       (lsts_drop[0]),
    .lsts_eb_ovf     (lsts_eb_ovf[0]),
    .lcfg_enable     (lane_enable_q[0]),
    .lcfg_descramble (lane_descramble_q[0]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[12:9]),
    .scan_out        (scan_out[12:9])
  );

  wba_lane u_lane1 (
    .rx_clk          (clk_rx[1]),
    .rx_rst_n        (rx_rst_n1),
    .phy_valid       (phy1_valid),
    .phy_prim        (phy1_prim),
    .phy_data        (phy1_data),
    .core_clk        (clk_core),
    .core_rst_n      (lane_rst_n_q[1]),
    .beat_valid      (beat_valid[1]),
    .beat_ready      (beat_ready[1]),
    .beat_data       (beat_data[1]),
    .beat_mask       (beat_mask[1]),
    .beat_tag        (beat_tag[1]),
    .beat_block      (beat_block[1]),
    .beat_first      (beat_first[1]),
    .beat_last       (beat_last[1]),
    .beat_gcrc       (beat_gcrc[1]),
    .beat_gerr       (beat_gerr[1]),
    .gctx_req        (gctx_req[1]),
    .gctx_tag        (gctx_tag[1]),
    .gctx_ack        (gctx_ack[1]),
    .gctx_protect    (gctx_protect[1]),
    .gctx_crc        (gctx_crc[1]),
    .lsts_frame      (lsts_frame[1]),
    .lsts_crc_err    (lsts_crc_err[1]),
    .lsts_drop       (lsts_drop[1]),
    .lsts_eb_ovf     (lsts_eb_ovf[1]),
    .lcfg_enable     (lane_enable_q[1]),
    .lcfg_descramble (lane_descramble_q[1]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[16:13]),
    .scan_out        (scan_out[16:13])
  );

  wba_lane u_lane2 (
    .rx_clk          (clk_rx[2]),
    .rx_rst_n        (rx_rst_n2),
    .phy_valid       (phy2_valid),
    .phy_prim        (phy2_prim),
    .phy_data        (phy2_data),
    .core_clk        (clk_core),
    .core_rst_n      (lane_rst_n_q[2]),
    .beat_valid      (beat_valid[2]),
    .beat_ready      (beat_ready[2]),
    .beat_data       (beat_data[2]),
    .beat_mask       (beat_mask[2]),
    .beat_tag        (beat_tag[2]),
    .beat_block      (beat_block[2]),
    .beat_first      (beat_first[2]),
    .beat_last       (beat_last[2]),
    .beat_gcrc       (beat_gcrc[2]),
    .beat_gerr       (beat_gerr[2]),
    .gctx_req        (gctx_req[2]),
    .gctx_tag        (gctx_tag[2]),
    .gctx_ack        (gctx_ack[2]),
    .gctx_protect    (gctx_protect[2]),
    .gctx_crc        (gctx_crc[2]),
    .lsts_frame      (lsts_frame[2]),
    .lsts_crc_err    (lsts_crc_err[2]),
    .lsts_drop       (lsts_drop[2]),
    .lsts_eb_ovf     (lsts_eb_ovf[2]),
    .lcfg_enable     (lane_enable_q[2]),
    .lcfg_descramble (lane_descramble_q[2]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[20:17]),
    .scan_out        (scan_out[20:17])
  );

  wba_lane u_lane3 (
    .rx_clk          (clk_rx[3]),
    .rx_rst_n        (rx_rst_n3),
    .phy_valid       (phy3_valid),
    .phy_prim        (phy3_prim),
    .phy_data        (phy3_data),
    .core_clk        (clk_core),
    .core_rst_n      (lane_rst_n_q[3]),
    .beat_valid      (beat_valid[3]),
    .beat_ready      (beat_ready[3]),
    .beat_data       (beat_data[3]),
    .beat_mask       (beat_mask[3]),
    .beat_tag        (beat_tag[3]),
    .beat_block      (beat_block[3]),
    .beat_first      (beat_first[3]),
    .beat_last       (beat_last[3]),
    .beat_gcrc       (beat_gcrc[3]),
    .beat_gerr       (beat_gerr[3]),
    .gctx_req        (gctx_req[3]),
    .gctx_tag        (gctx_tag[3]),
    .gctx_ack        (gctx_ack[3]),
    .gctx_protect    (gctx_protect[3]),
    .gctx_crc        (gctx_crc[3]),
    .lsts_frame      (lsts_frame[3]),
    .lsts_crc_err    (lsts_crc_err[3]),
    .lsts_drop       (lsts_drop[3]),
    .lsts_eb_ovf     (lsts_eb_ovf[3]),
    .lcfg_enable     (lane_enable_q[3]),
    .lcfg_descramble (lane_descramble_q[3]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[24:21]),
    .scan_out        (scan_out[24:21])
  );

  wba_lane u_lane4 (
    .rx_clk          (clk_rx[4]),
    .rx_rst_n        (rx_rst_n4),
    .phy_valid       (phy4_valid),
    .phy_prim        (phy4_prim),
    .phy_data        (phy4_data),
    .core_clk        (clk_core),
    .core_rst_n      (lane_rst_n_q[4]),
    .beat_valid      (beat_valid[4]),
    .beat_ready      (beat_ready[4]),
    .beat_data       (beat_data[4]),
    .beat_mask       (beat_mask[4]),
    .beat_tag        (beat_tag[4]),
    .beat_block      (beat_block[4]),
    .beat_first      (beat_first[4]),
    .beat_last       (beat_last[4]),
    .beat_gcrc       (beat_gcrc[4]),
    .beat_gerr       (beat_gerr[4]),
    .gctx_req        (gctx_req[4]),
    .gctx_tag        (gctx_tag[4]),
    .gctx_ack        (gctx_ack[4]),
    .gctx_protect    (gctx_protect[4]),
    .gctx_crc        (gctx_crc[4]),
    .lsts_frame      (lsts_frame[4]),
    .lsts_crc_err    (lsts_crc_err[4]),
    .lsts_drop       (lsts_drop[4]),
    .lsts_eb_ovf     (lsts_eb_ovf[4]),
    .lcfg_enable     (lane_enable_q[4]),
    .lcfg_descramble (lane_descramble_q[4]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[28:25]),
    .scan_out        (scan_out[28:25])
  );

  wba_lane u_lane5 (
    .rx_clk          (clk_rx[5]),
    .rx_rst_n        (rx_rst_n5),
    .phy_valid       (phy5_valid),
    .phy_prim        (phy5_prim),
    .phy_data        (phy5_data),
    .core_clk        (clk_core),
    .core_rst_n      (lane_rst_n_q[5]),
    .beat_valid      (beat_valid[5]),
    .beat_ready      (beat_ready[5]),
    .beat_data       (beat_data[5]),
    .beat_mask       (beat_mask[5]),
    .beat_tag        (beat_tag[5]),
    .beat_block      (beat_block[5]),
    .beat_first      (beat_first[5]),
    .beat_last       (beat_last[5]),
    .beat_gcrc       (beat_gcrc[5]),
    .beat_gerr       (beat_gerr[5]),
    .gctx_req        (gctx_req[5]),
    .gctx_tag        (gctx_tag[5]),
    .gctx_ack        (gctx_ack[5]),
    .gctx_protect    (gctx_protect[5]),
    .gctx_crc        (gctx_crc[5]),
    .lsts_frame      (lsts_frame[5]),
    .lsts_crc_err    (lsts_crc_err[5]),
    .lsts_drop       (lsts_drop[5]),
    .lsts_eb_ovf     (lsts_eb_ovf[5]),
    .lcfg_enable     (lane_enable_q[5]),
    .lcfg_descramble (lane_descramble_q[5]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[32:29]),
    .scan_out        (scan_out[32:29])
  );

  wba_lane u_lane6 (
    .rx_clk          (clk_rx[6]),
    .rx_rst_n        (rx_rst_n6),
    .phy_valid       (phy6_valid),
    .phy_prim        (phy6_prim),
    .phy_data        (phy6_data),
    .core_clk        (clk_core),
    .core_rst_n      (lane_rst_n_q[6]),
    .beat_valid      (beat_valid[6]),
    .beat_ready      (beat_ready[6]),
    .beat_data       (beat_data[6]),
    .beat_mask       (beat_mask[6]),
    .beat_tag        (beat_tag[6]),
    .beat_block      (beat_block[6]),
    .beat_first      (beat_first[6]),
    .beat_last       (beat_last[6]),
    .beat_gcrc       (beat_gcrc[6]),
    .beat_gerr       (beat_gerr[6]),
    .gctx_req        (gctx_req[6]),
    .gctx_tag        (gctx_tag[6]),
    .gctx_ack        (gctx_ack[6]),
    .gctx_protect    (gctx_protect[6]),
    .gctx_crc        (gctx_crc[6]),
    .lsts_frame      (lsts_frame[6]),
    .lsts_crc_err    (lsts_crc_err[6]),
    .lsts_drop       (lsts_drop[6]),
    .lsts_eb_ovf     (lsts_eb_ovf[6]),
    .lcfg_enable     (lane_enable_q[6]),
    .lcfg_descramble (lane_descramble_q[6]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[36:33]),
    .scan_out        (scan_out[36:33])
  );

  wba_lane u_lane7 (
    .rx_clk          (clk_rx[7]),
    .rx_rst_n        (rx_rst_n7),
    .phy_valid       (phy7_valid),
    .phy_prim        (phy7_prim),
    .phy_data        (phy7_data),
    .core_clk        (clk_core),
    .core_rst_n      (lane_rst_n_q[7]),
    .beat_valid      (beat_valid[7]),
    .beat_ready      (beat_ready[7]),
    .beat_data       (beat_data[7]),
    .beat_mask       (beat_mask[7]),
    .beat_tag        (beat_tag[7]),
    .beat_block      (beat_block[7]),
    .beat_first      (beat_first[7]),
    .beat_last       (beat_last[7]),
    .beat_gcrc       (beat_gcrc[7]),
    .beat_gerr       (beat_gerr[7]),
    .gctx_req        (gctx_req[7]),
    .gctx_tag        (gctx_tag[7]),
    .gctx_ack        (gctx_ack[7]),
    .gctx_protect    (gctx_protect[7]),
    .gctx_crc        (gctx_crc[7]),
    .lsts_frame      (lsts_frame[7]),
    .lsts_crc_err    (lsts_crc_err[7]),
    .lsts_drop       (lsts_drop[7]),
    .lsts_eb_ovf     (lsts_eb_ovf[7]),
    .lcfg_enable     (lane_enable_q[7]),
    .lcfg_descramble (lane_descramble_q[7]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[40:37]),
    .scan_out        (scan_out[40:37])
  );

  // merge
  wba_merge_pair u_merge_pair0 (
    .clk        (clk_core),
    .rst_n      (core_rst_sync_n),
    .even_valid (beat_valid[0]),
    .even_ready (beat_ready[0]),
    .even_data  (beat_data[0]),
    .even_mask  (beat_mask[0]),
    .even_tag   (beat_tag[0]),
    .even_block (beat_block[0]),
    .even_first (beat_first[0]),
    .even_last  (beat_last[0]),
    .even_gcrc  (beat_gcrc[0]),
    .even_gerr  (beat_gerr[0]),
    .odd_valid  (beat_valid[1]),
    .odd_ready  (beat_ready[1]),
    .odd_data   (beat_data[1]),
    .odd_mask   (beat_mask[1]),
    .odd_tag    (beat_tag[1]),
    .odd_block  (beat_block[1]),
    .odd_first  (beat_first[1]),
    .odd_last   (beat_last[1]),
    .odd_gcrc   (beat_gcrc[1]),
    .odd_gerr   (beat_gerr[1]),
    .out_valid  (pair_valid[0]),
    .out_ready  (pair_ready[0]),
    .out_beat   (pair_beat[0]),
    .place_last (mq_last_valid[1:0]),
    .place_tag  (mq_last_tag[13:0])
  );

  wba_merge_pair u_merge_pair1 (
    .clk        (clk_core),
    .rst_n      (core_rst_sync_n),
    .even_valid (beat_valid[2]),
    .even_ready (beat_ready[2]),
    .even_data  (beat_data[2]),
    .even_mask  (beat_mask[2]),
    .even_tag   (beat_tag[2]),
    .even_block (beat_block[2]),
    .even_first (beat_first[2]),
    .even_last  (beat_last[2]),
    .even_gcrc  (beat_gcrc[2]),
    .even_gerr  (beat_gerr[2]),
    .odd_valid  (beat_valid[3]),
    .odd_ready  (beat_ready[3]),
    .odd_data   (beat_data[3]),
    .odd_mask   (beat_mask[3]),
    .odd_tag    (beat_tag[3]),
    .odd_block  (beat_block[3]),
    .odd_first  (beat_first[3]),
    .odd_last   (beat_last[3]),
    .odd_gcrc   (beat_gcrc[3]),
    .odd_gerr   (beat_gerr[3]),
    .out_valid  (pair_valid[1]),
    .out_ready  (pair_ready[1]),
    .out_beat   (pair_beat[1]),
    .place_last (mq_last_valid[3:2]),
    .place_tag  (mq_last_tag[27:14])
  );

  wba_merge_pair u_merge_pair2 (
    .clk        (clk_core),
    .rst_n      (core_rst_sync_n),
    .even_valid (beat_valid[4]),
    .even_ready (beat_ready[4]),
    .even_data  (beat_data[4]),
    .even_mask  (beat_mask[4]),
    .even_tag   (beat_tag[4]),
    .even_block (beat_block[4]),
    .even_first (beat_first[4]),
    .even_last  (beat_last[4]),
    .even_gcrc  (beat_gcrc[4]),
    .even_gerr  (beat_gerr[4]),
    .odd_valid  (beat_valid[5]),
    .odd_ready  (beat_ready[5]),
    .odd_data   (beat_data[5]),
    .odd_mask   (beat_mask[5]),
    .odd_tag    (beat_tag[5]),
    .odd_block  (beat_block[5]),
    .odd_first  (beat_first[5]),
    .odd_last   (beat_last[5]),
    .odd_gcrc   (beat_gcrc[5]),
    .odd_gerr   (beat_gerr[5]),
    .out_valid  (pair_valid[2]),
    .out_ready  (pair_ready[2]),
    .out_beat   (pair_beat[2]),
    .place_last (mq_last_valid[5:4]),
    .place_tag  (mq_last_tag[41:28])
  );

  wba_merge_pair u_merge_pair3 (
    .clk        (clk_core),
    .rst_n      (core_rst_sync_n),
    .even_valid (beat_valid[6]),
    .even_ready (beat_ready[6]),
    .even_data  (beat_data[6]),
    .even_mask  (beat_mask[6]),
    .even_tag   (beat_tag[6]),
    .even_block (beat_block[6]),
    .even_first (beat_first[6]),
    .even_last  (beat_last[6]),
    .even_gcrc  (beat_gcrc[6]),
    .even_gerr  (beat_gerr[6]),
    .odd_valid  (beat_valid[7]),
    .odd_ready  (beat_ready[7]),
    .odd_data   (beat_data[7]),
    .odd_mask   (beat_mask[7]),
    .odd_tag    (beat_tag[7]),
    .odd_block  (beat_block[7]),
    .odd_first  (beat_first[7]),
    .odd_last   (beat_last[7]),
    .odd_gcrc   (beat_gcrc[7]),
    .odd_gerr   (beat_gerr[7]),
    .out_valid  (pair_valid[3]),
    .out_ready  (pair_ready[3]),
    .out_beat   (pair_beat[3]),
    .place_last (mq_last_valid[7:6]),
    .place_tag  (mq_last_tag[55:42])
  );

  wba_merge_center u_merge_center (
    .clk        (clk_core),
    .rst_n      (core_rst_sync_n),
    .in_valid   (pair_valid),
    .in_ready   (pair_ready),
    .in_beat    (pair_beat),
    .mb_valid   (mb_valid),
    .mb_ready   (mb_ready),
    .mb_data    (mb_data),
    .mb_mask    (mb_mask),
    .mb_tag     (mb_tag),
    .mb_block   (mb_block),
    .mb_first   (mb_first),
    .mb_last    (mb_last),
    .mb_gcrc    (mb_gcrc),
    .mb_gerr    (mb_gerr),
    .place_last (mq_last_valid[9:8]),
    .place_tag  (mq_last_tag[69:56])
  );

  // write path and everything behind it
  wba_core u_core (
    .clk            (clk_core),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .mb_valid       (mb_valid),
    .mb_ready       (mb_ready),
    .mb_data        (mb_data),
    .mb_mask        (mb_mask),
    .mb_tag         (mb_tag),
    .mb_block       (mb_block),
    .mb_first       (mb_first),
    .mb_last        (mb_last),
    .mb_gcrc        (mb_gcrc),
    .mb_gerr        (mb_gerr),
    .mq_last_valid  (mq_last_valid),
    .mq_last_tag    (mq_last_tag),
    .gctx_req       (gctx_req),
    .gctx_tag       (gctx_tag),
    .gctx_ack       (gctx_ack),
    .gctx_protect   (gctx_protect),
    .gctx_crc       (gctx_crc),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_abort      (cmd_abort),
    .cmd_tag        (cmd_tag),
    .cmd_length     (cmd_length),
    .cmd_port       (cmd_port),
    .cmd_protect    (cmd_protect),
    .xrdy_valid     (xrdy_valid),
    .xrdy_ready     (xrdy_ready),
    .xrdy_tag       (xrdy_tag),
    .xrdy_port      (xrdy_port),
    .xrdy_offset    (xrdy_offset),
    .xrdy_length    (xrdy_length),
    .be_evt_valid   (be_evt_valid),
    .be_evt_ready   (be_evt_ready),
    .be_evt_tag     (be_evt_tag),
    .be_evt_kind    (be_evt_kind),
    .be_evt_code    (be_evt_code),
    .be_evt_bytes   (be_evt_bytes),
    .be_rd_valid    (be_rd_valid),
    .be_rd_ready    (be_rd_ready),
    .be_rd_tag      (be_rd_tag),
    .be_rd_segs     (be_rd_segs),
    .be_axis_tvalid (be_axis_tvalid),
    .be_axis_tready (be_axis_tready),
    .be_axis_tdata  (be_axis_tdata),
    .be_axis_tkeep  (be_axis_tkeep),
    .be_axis_tlast  (be_axis_tlast),
    .be_axis_tid    (be_axis_tid),
    .be_axis_tuser  (be_axis_tuser),
    .be_cred_valid  (be_cred_valid),
    .be_cred_ready  (be_cred_ready),
    .be_cred_seg    (be_cred_seg),
    .cfg_max_burst  (cfg_max_burst),
    .core_ready     (core_ready),
    .stat_free_segs (stat_free_segs),
    .cnt_offset_err (cnt_offset_err),
    .cnt_guard_err  (cnt_guard_err),
    .cnt_late_beat  (cnt_late_beat),
    .cnt_drop_cred  (cnt_drop_cred),
    .cnt_cmd_err    (cnt_cmd_err)
  );

  // counters and core-side copies
  wba_stats u_stats (
    .clk              (clk_core),
    .rst_n            (core_rst_sync_n),
    .cfg_rst_n        (cfg_rst_sync_n),
    .lane_frame       (lsts_frame),
    .lane_crc_err     (lsts_crc_err),
    .lane_drop        (lsts_drop),
    .lane_eb_ovf      (lsts_eb_ovf),
    .core_ready       (core_ready),
    .free_segs        (stat_free_segs),
    .offset_err       (cnt_offset_err),
    .guard_err        (cnt_guard_err),
    .late_beat        (cnt_late_beat),
    .drop_cred        (cnt_drop_cred),
    .cmd_err          (cnt_cmd_err),
    .ready_flag       (ready_flag),
    .irq_event        (core_irq_event),
    .cfg_request      (cfg_request),
    .cfg_value        (cfg_value),
    .cfg_acknowledge  (cfg_acknowledge),
    .cfg_descramble   (cfg_descramble),
    .cfg_lane_enable  (cfg_lane_enable),
    .cfg_max_burst    (cfg_max_burst),
    .snap_request     (snap_request),
    .snap_acknowledge (snap_acknowledge),
    .snap_hold        (snap_hold),
    .snap_free_segs   (snap_free_segs),
    .snap_drop_cred   (snap_drop_cred),
    .snap_offset_err  (snap_offset_err),
    .snap_guard_err   (snap_guard_err),
    .snap_late_beats  (snap_late_beats),
    .snap_lane_frames (snap_lane_frames),
    .snap_lane_crc    (snap_lane_crc),
    .snap_lane_drop   (snap_lane_drop),
    .snap_lane_ovf    (snap_lane_ovf)
  );

  wba_event_sync #(
    .WIDTH (6)
  ) u_event_sync (
    .src_clk   (clk_core),
    .src_rst_n (cfg_rst_sync_n),
    .src_pulse (core_irq_event),
    .dst_clk   (clk_apb),
    .dst_rst_n (apb_rst_sync_n),
    .dst_pulse (apb_irq_event)
  );

  // registers
  wba_regs u_regs (
    .clk              (clk_apb),
    .rst_n            (apb_rst_sync_n),
    .core_rst_n       (core_rst_apb_n),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .paddr            (apb_paddr),
    .pwdata           (apb_pwdata),
    .pstrb            (apb_pstrb),
    .prdata           (apb_prdata),
    .pready           (apb_pready),
    .pslverr          (apb_pslverr),
    .irq              (apb_irq),
    .irq_event        (apb_irq_event),
    .core_ready       (ready_flag),
    .cfg_request      (cfg_request),
    .cfg_value        (cfg_value),
    .cfg_acknowledge  (cfg_acknowledge),
    .snap_request     (snap_request),
    .snap_acknowledge (snap_acknowledge),
    .snap_hold        (snap_hold),
    .snap_free_segs   (snap_free_segs),
    .snap_drop_cred   (snap_drop_cred),
    .snap_offset_err  (snap_offset_err),
    .snap_guard_err   (snap_guard_err),
    .snap_late_beats  (snap_late_beats),
    .snap_lane_frames (snap_lane_frames),
    .snap_lane_crc    (snap_lane_crc),
    .snap_lane_drop   (snap_lane_drop),
    .snap_lane_ovf    (snap_lane_ovf)
  );

endmodule
