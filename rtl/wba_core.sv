module wba_core (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         mb_valid,
  output logic         mb_ready,
  input  logic [255:0] mb_data,
  input  logic [31:0]  mb_mask,
  input  logic [6:0]   mb_tag,
  input  logic [19:0]  mb_block,
  input  logic         mb_first,
  input  logic         mb_last,
  input  logic [15:0]  mb_gcrc,
  input  logic         mb_gerr,

  input  logic [9:0]   mq_last_valid,
  input  logic [69:0]  mq_last_tag,

  input  logic [7:0]   gctx_req,
  input  logic [55:0]  gctx_tag,
  output logic [7:0]   gctx_ack,
  output logic [7:0]   gctx_protect,
  output logic [127:0] gctx_crc,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_abort,
  input  logic [6:0]   cmd_tag,
  input  logic [23:0]  cmd_length,
  input  logic         cmd_port,
  input  logic         cmd_protect,
  output logic         xrdy_valid,
  input  logic         xrdy_ready,
  output logic [6:0]   xrdy_tag,
  output logic         xrdy_port,
  output logic [23:0]  xrdy_offset,
  output logic [23:0]  xrdy_length,
  output logic         be_evt_valid,
  input  logic         be_evt_ready,
  output logic [6:0]   be_evt_tag,
  output logic [1:0]   be_evt_kind,
  output logic [1:0]   be_evt_code,
  output logic [23:0]  be_evt_bytes,
  input  logic         be_rd_valid,
  output logic         be_rd_ready,
  input  logic [6:0]   be_rd_tag,
  input  logic [7:0]   be_rd_segs,
  output logic         be_axis_tvalid,
  input  logic         be_axis_tready,
  output logic [255:0] be_axis_tdata,
  output logic [31:0]  be_axis_tkeep,
  output logic         be_axis_tlast,
  output logic [6:0]   be_axis_tid,
  output logic [7:0]   be_axis_tuser,
  input  logic         be_cred_valid,
  output logic         be_cred_ready,
  input  logic [7:0]   be_cred_seg,

  input  logic [6:0]   cfg_max_burst,

  output logic         core_ready,
  output logic [8:0]   stat_free_segs,
  output logic         cnt_offset_err,
  output logic         cnt_guard_err,
  output logic         cnt_late_beat,
  output logic         cnt_drop_cred,
  output logic         cnt_cmd_err,

  input  logic         scan_en
);

  // write path interface
  logic          gen_op_valid;
  logic [1:0]    gen_op_kind;
  logic [6:0]    gen_op_tag;
  logic [23:0]   gen_op_length;
  logic          gen_op_port;
  logic          gen_op_protect;
  logic          gen_op_take;
  logic [6:0]    burst_limit;
  logic [2:0]    xrdy_count;
  logic          re_op_valid;
  logic [1:0]    re_op_kind;
  logic [6:0]    re_op_tag;
  logic [7:0]    re_op_head;
  logic          re_op_take;
  logic          re_set_empty;
  logic          re_close;
  logic [6:0]    re_mod_tag;
  logic [3:0]    evq_count;
  logic          evq_room;

  logic          tt_read;
  logic [6:0]    tt_raddr;
  // bits 63:62 of a tag entry are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]   tt_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          tt_write;
  logic [6:0]    tt_waddr;
  logic [63:0]   tt_wdata;

  logic [3:0]    bank_has_free;
  logic [23:0]   bank_free_index;
  logic [3:0]    alloc_spec;
  logic [3:0]    alloc_pop;
  logic          append_valid;
  logic [7:0]    append_seg;
  logic [7:0]    append_next;

  logic          bank_wr_valid;
  logic [1:0]    bank_wr_bank;
  logic [7:0]    bank_wr_row;
  logic [3:0]    bank_wr_words;
  logic [255:0]  bank_wr_data;
  logic          bank_rmw_valid;
  logic [1:0]    bank_rmw_bank;
  logic [7:0]    bank_rmw_row;
  logic [1:0]    bank_rmw_slice;
  logic [1023:0] bank_rdata;
  logic [3:0]    bank_busy;

  logic          upd_valid;
  logic [2:0]    upd_kind;
  logic [6:0]    upd_tag;
  logic [1:0]    upd_tstate;
  logic          upd_empty;
  logic [7:0]    upd_head;
  logic [7:0]    upd_tail;
  logic [6:0]    upd_x_low;
  logic [23:0]   upd_rem;
  logic          upd_opened;
  logic          open_taken;

  assign open_taken = cmd_valid && cmd_ready && !cmd_abort;
  logic          check_valid;
  logic [6:0]    check_tag;

  logic          iss_valid;
  logic          iss_first;
  logic [6:0]    iss_tag;
  logic          iss_port;
  logic [23:0]   iss_offset;
  logic [23:0]   iss_length;
  logic [6:0]    iss_segs;
  logic [6:0]    abort_return;
  logic          flush_push;
  logic [6:0]    flush_tag;
  logic          abort_resolved;
  logic          abort_done;
  logic [6:0]    probe_tag;
  logic          probe_streaming;

  logic          ev_push;
  logic [6:0]    ev_tag;
  logic [23:0]   ev_bytes;
  logic          ev_err;
  logic [1:0]    ev_code;
  logic          ev_ready;
  logic          ev_done;
  logic          ev_aborted;

  logic [127:0]  tag_wait_first;
  logic [127:0]  tag_wait_next;
  logic [127:0]  tag_port_vec;
  logic [1:0]    port_below_limit;

  logic [6:0]    gx_tag;
  logic          gx_protect;
  logic [15:0]   gx_crc;
  logic [4:0]    hold_valid;
  logic [34:0]   hold_tag;

  // read engine and release interface
  logic [3:0]    chain_read;
  logic [5:0]    chain_addr;
  logic [3:0]    chain_grant;
  logic [31:0]   chain_next;
  logic          rd_valid;
  logic [1:0]    rd_bank;
  logic [7:0]    rd_row;
  logic          rd_grant;
  logic          flush_release_valid;
  logic [7:0]    flush_release_seg;
  logic          flush_release_take;
  logic          streamed_valid;
  logic [7:0]    streamed_seg;
  logic [3:0]    release_valid;
  logic [23:0]   release_index;
  logic [3:0]    release_space;
  logic [1:0]    release_count;
  logic [3:0]    building;

  // free-chain build
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= building == 4'd0;
    end
  end

  wba_write_path u_write_path (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .mb_valid         (mb_valid),
    .mb_ready         (mb_ready),
    .mb_data          (mb_data),
    .mb_mask          (mb_mask),
    .mb_tag           (mb_tag),
    .mb_block         (mb_block),
    .mb_first         (mb_first),
    .mb_last          (mb_last),
    .mb_gcrc          (mb_gcrc),
    .mb_gerr          (mb_gerr),
    .gen_op_valid     (gen_op_valid),
    .gen_op_kind      (gen_op_kind),
    .gen_op_tag       (gen_op_tag),
    .gen_op_length    (gen_op_length),
    .gen_op_port      (gen_op_port),
    .gen_op_protect   (gen_op_protect),
    .gen_op_take      (gen_op_take),
    .burst_limit      (burst_limit),
    .xrdy_count       (xrdy_count),
    .re_op_valid      (re_op_valid),
    .re_op_kind       (re_op_kind),
    .re_op_tag        (re_op_tag),
    .re_op_head       (re_op_head),
    .re_op_take       (re_op_take),
    .re_set_empty     (re_set_empty),
    .re_close         (re_close),
    .re_mod_tag       (re_mod_tag),
    .probe_tag        (probe_tag),
    .probe_streaming  (probe_streaming),
    .evq_count        (evq_count),
    .evq_room         (evq_room),
    .tt_read          (tt_read),
    .tt_raddr         (tt_raddr),
    .tt_rdata         (tt_rdata[61:0]),
    .tt_write         (tt_write),
    .tt_waddr         (tt_waddr),
    .tt_wdata         (tt_wdata),
    .bank_has_free    (bank_has_free),
    .bank_free_index  (bank_free_index),
    .alloc_spec       (alloc_spec),
    .alloc_pop        (alloc_pop),
    .append_valid     (append_valid),
    .append_seg       (append_seg),
    .append_next      (append_next),
    .bank_wr_valid    (bank_wr_valid),
    .bank_wr_bank     (bank_wr_bank),
    .bank_wr_row      (bank_wr_row),
    .bank_wr_words    (bank_wr_words),
    .bank_wr_data     (bank_wr_data),
    .bank_rmw_valid   (bank_rmw_valid),
    .bank_rmw_bank    (bank_rmw_bank),
    .bank_rmw_row     (bank_rmw_row),
    .bank_rmw_slice   (bank_rmw_slice),
    .bank_rdata       (bank_rdata),
    .bank_busy        (bank_busy),
    .upd_valid        (upd_valid),
    .upd_kind         (upd_kind),
    .upd_tag          (upd_tag),
    .upd_tstate       (upd_tstate),
    .upd_empty        (upd_empty),
    .upd_head         (upd_head),
    .upd_tail         (upd_tail),
    .upd_x_low        (upd_x_low),
    .upd_rem          (upd_rem),
    .upd_opened       (upd_opened),
    .check_valid      (check_valid),
    .check_tag        (check_tag),
    .iss_valid        (iss_valid),
    .iss_first        (iss_first),
    .iss_tag          (iss_tag),
    .iss_port         (iss_port),
    .iss_offset       (iss_offset),
    .iss_length       (iss_length),
    .iss_segs         (iss_segs),
    .abort_return     (abort_return),
    .flush_push       (flush_push),
    .flush_tag        (flush_tag),
    .abort_resolved   (abort_resolved),
    .ev_push          (ev_push),
    .ev_tag           (ev_tag),
    .ev_bytes         (ev_bytes),
    .ev_err           (ev_err),
    .ev_code          (ev_code),
    .ev_ready         (ev_ready),
    .ev_done          (ev_done),
    .ev_aborted       (ev_aborted),
    .tag_wait_first   (tag_wait_first),
    .tag_wait_next    (tag_wait_next),
    .tag_port_vec     (tag_port_vec),
    .port_below_limit (port_below_limit),
    .gx_tag           (gx_tag),
    .gx_protect       (gx_protect),
    .gx_crc           (gx_crc),
    .hold_valid       (hold_valid),
    .hold_tag         (hold_tag),
    .cnt_offset_err   (cnt_offset_err),
    .cnt_guard_err    (cnt_guard_err),
    .cnt_late_beat    (cnt_late_beat),
    .cnt_cmd_err      (cnt_cmd_err)
  );

  wba_rf_128x64 u_tag_table (
    .clk   (clk),
    .read  (tt_read),
    .raddr (tt_raddr),
    .rdata (tt_rdata),
    .write (tt_write),
    .waddr (tt_waddr),
    .wdata (tt_wdata),
    .wmask ({64{1'b1}})
  );

  // banks: allocator, link table and four slices each
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        lt_read;
    logic [5:0]  lt_raddr;
    // only the next pointer of an entry is used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] lt_rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        lt_write;
    logic [5:0]  lt_waddr;
    logic [63:0] lt_wdata;
    logic [63:0] lt_wmask;
    logic        row_read;

    wba_alloc #(
      .BANK (2'(b))
    ) u_alloc (
      .clk           (clk),
      .rst_n         (rst_n),
      .building      (building[b]),
      .spec          (alloc_spec[b]),
      .pop           (alloc_pop[b]),
      .free_index    (bank_free_index[6*b +: 6]),
      .has_free      (bank_has_free[b]),
      .release_valid (release_valid[b]),
      .release_index (release_index[6*b +: 6]),
      .release_space (release_space[b]),
      .append_valid  (append_valid && append_seg[7:6] == 2'(b)),
      .append_index  (append_seg[5:0]),
      .append_next   (append_next),
      .chain_read    (chain_read[b]),
      .chain_addr    (chain_addr),
      .chain_grant   (chain_grant[b]),
      .chain_next    (chain_next[8*b +: 8]),
      .lt_read       (lt_read),
      .lt_raddr      (lt_raddr),
      .lt_rdata      (lt_rdata[7:0]),
      .lt_write      (lt_write),
      .lt_waddr      (lt_waddr),
      .lt_wdata      (lt_wdata),
      .lt_wmask      (lt_wmask)
    );

    wba_rf_64x64 u_link (
      .clk   (clk),
      .read  (lt_read),
      .raddr (lt_raddr),
      .rdata (lt_rdata),
      .write (lt_write),
      .waddr (lt_waddr),
      .wdata (lt_wdata),
      .wmask (lt_wmask)
    );

    assign row_read = rd_valid && rd_grant && (rd_bank == 2'(b));

    for (genvar j = 0; j < 4; j++) begin : g_slice
      logic       slice_write;
      logic       slice_rmw;
      logic [7:0] slice_addr;

      assign slice_write = bank_wr_valid && (bank_wr_bank == 2'(b)) && bank_wr_words[j];
      assign slice_rmw = bank_rmw_valid && (bank_rmw_bank == 2'(b)) && (bank_rmw_slice == 2'(j));
      assign slice_addr = slice_write ? bank_wr_row : (slice_rmw ? bank_rmw_row : rd_row);

      wba_sram_256x64 u_sram (
        .clk    (clk),
        .enable (slice_write || slice_rmw || row_read),
        .write  (slice_write),
        .addr   (slice_addr),
        .wdata  (bank_wr_data[64*j +: 64]),
        .rdata  (bank_rdata[256*b + 64*j +: 64])
      );
    end
  end

  // the write path owns a bank in any cycle it reads or writes it
  assign rd_grant = !bank_busy[rd_bank];

  wba_xrdy_gen u_xrdy_gen (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_abort        (cmd_abort),
    .cmd_tag          (cmd_tag),
    .cmd_length       (cmd_length),
    .cmd_port         (cmd_port),
    .cmd_protect      (cmd_protect),
    .cfg_max_burst    (cfg_max_burst),
    .gen_op_valid     (gen_op_valid),
    .gen_op_kind      (gen_op_kind),
    .gen_op_tag       (gen_op_tag),
    .gen_op_length    (gen_op_length),
    .gen_op_port      (gen_op_port),
    .gen_op_protect   (gen_op_protect),
    .gen_op_take      (gen_op_take),
    .burst_limit      (burst_limit),
    .xrdy_count       (xrdy_count),
    .tag_wait_first   (tag_wait_first),
    .tag_wait_next    (tag_wait_next),
    .tag_port_vec     (tag_port_vec),
    .port_below_limit (port_below_limit),
    .evq_room         (evq_room),
    .iss_valid        (iss_valid),
    .iss_first        (iss_first),
    .iss_tag          (iss_tag),
    .iss_port         (iss_port),
    .iss_offset       (iss_offset),
    .iss_length       (iss_length),
    .iss_segs         (iss_segs),
    .abort_return     (abort_return),
    .release_count    (release_count),
    .abort_resolved   (abort_resolved),
    .abort_done       (abort_done),
    .flush_push       (flush_push),
    .flush_tag        (flush_tag),
    .xrdy_valid       (xrdy_valid),
    .xrdy_ready       (xrdy_ready),
    .xrdy_tag         (xrdy_tag),
    .xrdy_port        (xrdy_port),
    .xrdy_offset      (xrdy_offset),
    .xrdy_length      (xrdy_length),
    .stat_free_segs   (stat_free_segs)
  );

  wba_read_engine u_read_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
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
    .re_op_valid    (re_op_valid),
    .re_op_kind     (re_op_kind),
    .re_op_tag      (re_op_tag),
    .re_op_head     (re_op_head),
    .re_op_take     (re_op_take),
    .re_set_empty   (re_set_empty),
    .re_close       (re_close),
    .re_mod_tag     (re_mod_tag),
    .upd_valid      (upd_valid),
    .upd_kind       (upd_kind),
    .upd_tag        (upd_tag),
    .upd_tstate     (upd_tstate),
    .upd_empty      (upd_empty),
    .upd_head       (upd_head),
    .upd_tail       (upd_tail),
    .upd_x_low      (upd_x_low),
    .upd_rem        (upd_rem),
    .upd_opened     (upd_opened),
    .open_taken     (open_taken),
    .check_valid    (check_valid),
    .check_tag      (check_tag),
    .flush_push     (flush_push),
    .flush_tag      (flush_tag),
    .abort_done     (abort_done),
    .xrdy_valid     (xrdy_valid),
    .xrdy_tag       (xrdy_tag),
    .probe_tag      (probe_tag),
    .probe_streaming (probe_streaming),
    .chain_read     (chain_read),
    .chain_addr     (chain_addr),
    .chain_grant    (chain_grant),
    .chain_next     (chain_next),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_row         (rd_row),
    .rd_grant       (rd_grant),
    .bank_rdata     (bank_rdata),
    .release_valid  (flush_release_valid),
    .release_seg    (flush_release_seg),
    .release_take   (flush_release_take),
    .streamed_valid (streamed_valid),
    .streamed_seg   (streamed_seg)
  );

  wba_release u_release (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_ready     (core_ready),
    .be_cred_valid  (be_cred_valid),
    .be_cred_ready  (be_cred_ready),
    .be_cred_seg    (be_cred_seg),
    .streamed_valid (streamed_valid),
    .streamed_seg   (streamed_seg),
    .flush_valid    (flush_release_valid),
    .flush_seg      (flush_release_seg),
    .flush_take     (flush_release_take),
    .release_valid  (release_valid),
    .release_index  (release_index),
    .release_space  (release_space),
    .release_count  (release_count),
    .cnt_drop_cred  (cnt_drop_cred)
  );

  wba_event_queue u_event_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .ev_push      (ev_push),
    .ev_tag       (ev_tag),
    .ev_bytes     (ev_bytes),
    .ev_err       (ev_err),
    .ev_code      (ev_code),
    .ev_ready     (ev_ready),
    .ev_done      (ev_done),
    .ev_aborted   (ev_aborted),
    .evq_count    (evq_count),
    .be_evt_valid (be_evt_valid),
    .be_evt_ready (be_evt_ready),
    .be_evt_tag   (be_evt_tag),
    .be_evt_kind  (be_evt_kind),
    .be_evt_code  (be_evt_code),
    .be_evt_bytes (be_evt_bytes)
  );

  wba_gctx_server u_gctx_server (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .gctx_req      (gctx_req),
    .gctx_tag      (gctx_tag),
    .gctx_ack      (gctx_ack),
    .gctx_protect  (gctx_protect),
    .gctx_crc      (gctx_crc),
    .mq_last_valid (mq_last_valid),
    .mq_last_tag   (mq_last_tag),
    .hold_valid    (hold_valid),
    .hold_tag      (hold_tag),
    .gx_tag        (gx_tag),
    .gx_protect    (gx_protect),
    .gx_crc        (gx_crc)
  );

endmodule
