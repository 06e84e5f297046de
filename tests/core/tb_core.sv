`timescale 1ns / 1ps

module tb_core;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic         rst_n;
  logic         mb_valid;
  logic         mb_ready;
  logic [255:0] mb_data;
  logic [31:0]  mb_mask;
  logic [6:0]   mb_tag;
  logic [19:0]  mb_block;
  logic         mb_first;
  logic         mb_last;
  logic [15:0]  mb_gcrc;
  logic         mb_gerr;
  logic [9:0]   mq_last_valid;
  logic [69:0]  mq_last_tag;
  logic [7:0]   gctx_req;
  logic [55:0]  gctx_tag;
  logic [7:0]   gctx_ack;
  logic [7:0]   gctx_protect;
  logic [127:0] gctx_crc;
  logic         cmd_valid;
  logic         cmd_ready;
  logic         cmd_abort;
  logic [6:0]   cmd_tag;
  logic [23:0]  cmd_length;
  logic         cmd_port;
  logic         cmd_protect;
  logic         xrdy_valid;
  logic         xrdy_ready;
  logic [6:0]   xrdy_tag;
  logic         xrdy_port;
  logic [23:0]  xrdy_offset;
  logic [23:0]  xrdy_length;
  logic         be_evt_valid;
  logic         be_evt_ready;
  logic [6:0]   be_evt_tag;
  logic [1:0]   be_evt_kind;
  logic [1:0]   be_evt_code;
  logic [23:0]  be_evt_bytes;
  logic         be_rd_valid;
  logic         be_rd_ready;
  logic [6:0]   be_rd_tag;
  logic [7:0]   be_rd_segs;
  logic         be_axis_tvalid;
  logic         be_axis_tready;
  logic [255:0] be_axis_tdata;
  logic [31:0]  be_axis_tkeep;
  logic         be_axis_tlast;
  logic [6:0]   be_axis_tid;
  logic [7:0]   be_axis_tuser;
  logic         be_cred_valid;
  logic         be_cred_ready;
  logic [7:0]   be_cred_seg;
  logic [6:0]   cfg_max_burst;
  logic         core_ready;
  logic [8:0]   stat_free_segs;
  logic         cnt_offset_err;
  logic         cnt_guard_err;
  logic         cnt_late_beat;
  logic         cnt_drop_cred;
  logic         cnt_cmd_err;
  logic         scan_en = 1'b0;

  wba_core dut (.*);

  // bookkeeping
  int n_pass = 0;
  int n_fail = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit cond, input string what);
    if (cond) begin
      n_pass++;
    end else begin
      n_fail++;
      $display("FAIL: %s (cycle %0d)", what, cycle);
    end
  endtask

  int gen [128];
  int cmd_len [128];

  function automatic logic [7:0] pattern(input int tag, input int g, input int off);
    return 8'((off * 7) ^ (off >> 8) ^ (tag * 13) ^ (g * 29) ^ 8'h5A);
  endfunction

  // beat driver
  typedef struct {
    logic [255:0] data;
    logic [31:0]  mask;
    logic [6:0]   tag;
    logic [19:0]  block;
    logic         first;
    logic         last;
    logic [15:0]  gcrc;
    logic         gerr;
    logic         gap;
  } beat_t;

  beat_t beat_q [$];
  int beats_taken = 0;

  always @(posedge clk) begin
    if (rst_n && mb_valid && mb_ready) begin
      void'(beat_q.pop_front());
      beats_taken <= beats_taken + 1;
    end
  end

  always @(negedge clk) begin
    if (beat_q.size() != 0 && beat_q[0].gap) begin
      beat_q.delete(0);
      mb_valid = 1'b0;
    end else if (beat_q.size() != 0) begin
      mb_valid = 1'b1;
      mb_data = beat_q[0].data;
      mb_mask = beat_q[0].mask;
      mb_tag = beat_q[0].tag;
      mb_block = beat_q[0].block;
      mb_first = beat_q[0].first;
      mb_last = beat_q[0].last;
      mb_gcrc = beat_q[0].gcrc;
      mb_gerr = beat_q[0].gerr;
    end else begin
      mb_valid = 1'b0;
    end
  end

  function automatic void make_frame(input int tag, input int a, input int b, input logic [15:0] gcrc, input logic gerr, output beat_t beats [$]);
    beat_t bt;
    int first_block;
    int last_block;
    beats = {};
    first_block = a / 32;
    last_block = (b - 1) / 32;
    for (int blk = first_block; blk <= last_block; blk++) begin
      bt.tag = 7'(tag);
      bt.gap = 1'b0;
      bt.block = 20'(blk);
      bt.first = blk == first_block;
      bt.last = blk == last_block;
      bt.gcrc = bt.last ? gcrc : 16'd0;
      bt.gerr = bt.last ? gerr : 1'b0;
      bt.mask = 32'd0;
      bt.data = {8{32'hDEAD_BEEF}};
      for (int i = 0; i < 32; i++) begin
        int off;
        off = blk * 32 + i;
        if (off >= a && off < b) begin
          bt.mask[i] = 1'b1;
          bt.data[8*i +: 8] = pattern(tag, gen[tag], off);
        end
      end
      beats.push_back(bt);
    end
  endfunction

  task automatic send_frame(input int tag, input int a, input int b, input logic [15:0] gcrc = 16'd0, input logic gerr = 1'b0);
    beat_t beats [$];
    make_frame(tag, a, b, gcrc, gerr, beats);
    foreach (beats[i]) beat_q.push_back(beats[i]);
  endtask

  // transfer-ready sink, with an optional host that answers with frames
  typedef struct {
    int tag;
    int port;
    int offset;
    int length;
    int when;
  } xrdy_t;

  xrdy_t xrdy_log [$];
  int    host_delay = 0;
  int    frame_size [128];
  bit    auto_host [128];

  always @(posedge clk) begin
    if (rst_n && xrdy_valid && xrdy_ready) begin
      xrdy_t x;
      x.tag = int'(xrdy_tag);
      x.port = int'(xrdy_port);
      x.offset = int'(xrdy_offset);
      x.length = int'(xrdy_length);
      x.when = cycle;
      xrdy_log.push_back(x);
      if (auto_host[xrdy_tag]) begin
        int a;
        for (int i = 0; i < host_delay; i++) begin
          beat_t idle;
          idle.tag = 7'd127;
          idle.block = 20'd0;
          idle.mask = 32'd0;
          idle.data = '0;
          idle.first = 1'b1;
          idle.last = 1'b0;
          idle.gcrc = 16'd0;
          idle.gerr = 1'b0;
          idle.gap = 1'b1;
          beat_q.push_back(idle);
        end
        a = x.offset;
        while (a < x.offset + x.length) begin
          int b;
          b = a + frame_size[x.tag];
          if (b > x.offset + x.length) b = x.offset + x.length;
          send_frame(x.tag, a, b);
          a = b;
        end
      end
    end
  end

  // event monitor
  typedef struct {
    int tag;
    int kind;
    int code;
    int bytes;
  } ev_t;

  ev_t ev_log [$];

  always @(posedge clk) begin
    if (rst_n && be_evt_valid && be_evt_ready) begin
      ev_t e;
      e.tag = int'(be_evt_tag);
      e.kind = int'(be_evt_kind);
      e.code = int'(be_evt_code);
      e.bytes = int'(be_evt_bytes);
      ev_log.push_back(e);
    end
  end

  function automatic int count_events(input int tag, input int kind, input int code = -1, input int bytes = -1);
    int n;
    n = 0;
    foreach (ev_log[i]) begin
      if (ev_log[i].tag == tag && ev_log[i].kind == kind && (code < 0 || ev_log[i].code == code) && (bytes < 0 || ev_log[i].bytes == bytes)) n++;
    end
    return n;
  endfunction

  // stream monitor: every byte, keep, tlast and segment id
  int strm_off [128];
  int strm_seg [128];
  int strm_bad_bytes = 0;
  int strm_bad_keep = 0;
  int strm_bad_last = 0;
  int strm_bad_user = 0;
  int strm_beats = 0;
  int seg_log [$];
  int seg_tag_log [$];
  int req_expect [$];
  int req_done_segs = 0;

  always @(posedge clk) begin
    if (rst_n && be_axis_tvalid && be_axis_tready) begin
      int t;
      int o;
      int seg_end;
      logic [31:0] keep;
      t = int'(be_axis_tid);
      o = strm_off[t];
      strm_beats <= strm_beats + 1;
      keep = 32'd0;
      for (int i = 0; i < 32; i++) begin
        if (o + i < cmd_len[t]) begin
          keep[i] = 1'b1;
          if (be_axis_tdata[8*i +: 8] !== pattern(t, gen[t], o + i)) strm_bad_bytes++;
        end
      end
      if (keep !== be_axis_tkeep) strm_bad_keep++;
      if (o % 128 == 0) begin
        strm_seg[t] = int'(be_axis_tuser);
      end else if (strm_seg[t] != int'(be_axis_tuser)) begin
        strm_bad_user++;
      end
      seg_end = ((o + 32) % 128 == 0) || (o + 32 >= cmd_len[t]);
      if (seg_end) begin
        seg_log.push_back(int'(be_axis_tuser));
        seg_tag_log.push_back(t);
        req_done_segs = req_done_segs + 1;
      end
      if (req_expect.size() != 0 && seg_end && req_done_segs == req_expect[0]) begin
        if (!be_axis_tlast) strm_bad_last++;
        void'(req_expect.pop_front());
        req_done_segs = 0;
      end else if (be_axis_tlast) begin
        strm_bad_last++;
      end
      strm_off[t] = o + 32;
    end
  end

  // back-end read requests and credits
  int rd_q_tag [$];
  int rd_q_segs [$];
  int cred_q [$];

  always @(posedge clk) begin
    if (rst_n && be_rd_valid && be_rd_ready) begin
      void'(rd_q_tag.pop_front());
      void'(rd_q_segs.pop_front());
    end
    if (rst_n && be_cred_valid && be_cred_ready) begin
      void'(cred_q.pop_front());
    end
  end

  always @(negedge clk) begin
    be_rd_valid = rd_q_tag.size() != 0;
    if (rd_q_tag.size() != 0) begin
      be_rd_tag = 7'(rd_q_tag[0]);
      be_rd_segs = 8'(rd_q_segs[0]);
    end
    be_cred_valid = cred_q.size() != 0;
    if (cred_q.size() != 0) begin
      be_cred_seg = 8'(cred_q[0]);
    end
  end

  task automatic read_segs(input int tag, input int n);
    rd_q_tag.push_back(tag);
    rd_q_segs.push_back(n);
    if (n != 0) req_expect.push_back(n);
  endtask

  // counters
  int n_offset_err = 0;
  int n_guard_err = 0;
  int n_late = 0;
  int n_drop_cred = 0;
  int n_cmd_err = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (cnt_offset_err) n_offset_err++;
      if (cnt_guard_err) n_guard_err++;
      if (cnt_late_beat) n_late++;
      if (cnt_drop_cred) n_drop_cred++;
      if (cnt_cmd_err) n_cmd_err++;
    end
  end

  // coverage probes inside the core
  int cov_same_cycle = 0;
  int cov_queue_alloc = 0;
  int cov_guard_wait = 0;
  int cov_set_empty = 0;
  int cov_new_chain = 0;
  int cov_rmw = 0;
  int cov_fwd = 0;
  int cov_bypass = 0;
  int cov_tag_collide = 0;
  int cov_commit_guard = 0;
  int free_overflow = 0;

  always @(posedge clk) begin
    if (rst_n) begin
    for (int b = 0; b < 4; b++) begin
      if (dut.release_valid[b] && dut.alloc_pop[b]) cov_same_cycle++;
    end
    if (dut.g_bank[0].u_alloc.pop_queue || dut.g_bank[1].u_alloc.pop_queue || dut.g_bank[2].u_alloc.pop_queue || dut.g_bank[3].u_alloc.pop_queue) cov_queue_alloc++;
    if (dut.u_read_engine.state == 4'd3 && dut.u_read_engine.head_valid && dut.u_read_engine.tail_now
        && dut.u_read_engine.tail_sealed && !dut.u_read_engine.guard_ok) cov_guard_wait++;
    if (dut.re_set_empty) cov_set_empty++;
    if (dut.u_write_path.beat_alloc && !dut.u_write_path.n_append && dut.u_write_path.cur_x != 24'd0) cov_new_chain++;
    if (dut.bank_rmw_valid) cov_rmw++;
    if (dut.u_write_path.s2_valid && (dut.u_write_path.fwd1_next || dut.u_write_path.fwd2_next || dut.u_write_path.fwd3_next)) cov_fwd++;
    if (dut.g_bank[0].lt_read && dut.g_bank[0].lt_write && dut.g_bank[0].lt_raddr == dut.g_bank[0].lt_waddr) cov_bypass++;
    if (dut.g_bank[1].lt_read && dut.g_bank[1].lt_write && dut.g_bank[1].lt_raddr == dut.g_bank[1].lt_waddr) cov_bypass++;
    if (dut.g_bank[2].lt_read && dut.g_bank[2].lt_write && dut.g_bank[2].lt_raddr == dut.g_bank[2].lt_waddr) cov_bypass++;
    if (dut.g_bank[3].lt_read && dut.g_bank[3].lt_write && dut.g_bank[3].lt_raddr == dut.g_bank[3].lt_waddr) cov_bypass++;
    if (dut.tt_read && dut.tt_write && dut.tt_raddr == dut.tt_waddr) cov_tag_collide++;
    if (dut.u_read_engine.state == 4'd3 && dut.u_read_engine.head_valid && dut.u_read_engine.tail_now && dut.u_read_engine.tail_sealed
        && !(dut.check_valid && dut.check_tag == dut.u_read_engine.cur_tag) && dut.upd_valid && dut.upd_tag == dut.u_read_engine.cur_tag) cov_commit_guard++;
    if (stat_free_segs > 9'd256) free_overflow++;
    end
  end

  // random traffic: three lanes interleave beats, the back end reads what
  // its events made ready and credits after a random delay
  bit    rnd_mode = 1'b0;
  bit    rnd_tag [128];
  int    rnd_asked [128];
  int    rnd_done [128];
  beat_t lane0_q [$];
  beat_t lane1_q [$];
  beat_t lane2_q [$];
  int    lane_rr = 0;
  int    rnd_dups = 0;

  always @(negedge clk) begin
    if (rnd_mode && beat_q.size() < 2) begin
      int picked;
      picked = 0;
      for (int k = 0; k < 3; k++) begin
        int l;
        l = (lane_rr + k) % 3;
        if (picked == 0) begin
          if (l == 0 && lane0_q.size() != 0) begin
            beat_q.push_back(lane0_q[0]);
            lane0_q.delete(0);
            picked = 1;
          end else if (l == 1 && lane1_q.size() != 0) begin
            beat_q.push_back(lane1_q[0]);
            lane1_q.delete(0);
            picked = 1;
          end else if (l == 2 && lane2_q.size() != 0) begin
            beat_q.push_back(lane2_q[0]);
            lane2_q.delete(0);
            picked = 1;
          end
          if (picked != 0) lane_rr = l + 1;
        end
      end
    end
    if (rnd_mode) begin
      be_axis_tready = ($urandom % 10) < 7;
      if (seg_log.size() != 0 && ($urandom % 4) == 0) begin
        cred_q.push_back(seg_log.pop_front());
        void'(seg_tag_log.pop_front());
      end
    end
  end

  task automatic rnd_burst(input int tag, input int off, input int len);
    int a;
    a = off;
    while (a < off + len) begin
      int b;
      beat_t beats [$];
      b = a + 4 * (1 + ($urandom % 256));
      if (b > off + len) b = off + len;
      make_frame(tag, a, b, 16'd0, 1'b0, beats);
      for (int copy = 0; copy < ((($urandom % 10) == 0) ? 2 : 1); copy++) begin
        if (copy != 0) rnd_dups++;
        foreach (beats[i]) begin
          if (tag % 3 == 0) lane0_q.push_back(beats[i]);
          else if (tag % 3 == 1) lane1_q.push_back(beats[i]);
          else lane2_q.push_back(beats[i]);
        end
      end
      a = b;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && rnd_mode && xrdy_valid && xrdy_ready && rnd_tag[xrdy_tag]) begin
      rnd_burst(int'(xrdy_tag), int'(xrdy_offset), int'(xrdy_length));
    end
    if (rst_n && rnd_mode && be_evt_valid && be_evt_ready && rnd_tag[be_evt_tag]) begin
      int t;
      int ready;
      int n;
      t = int'(be_evt_tag);
      ready = -1;
      if (be_evt_kind == 2'd0) ready = int'(be_evt_bytes) / 128;
      if (be_evt_kind == 2'd1) begin
        ready = (int'(be_evt_bytes) + 127) / 128;
        rnd_done[t] = 1;
      end
      n = ready - rnd_asked[t];
      if (n > 0) begin
        if (n > 1 && ($urandom % 2) == 0) begin
          read_segs(t, n / 2);
          read_segs(t, n - n / 2);
        end else begin
          read_segs(t, n);
        end
        rnd_asked[t] = ready;
      end
    end
  end

  // load probes for the first transfer-ready
  bit load_throttle = 1'b0;
  int load_hs [128];
  int load_waits;
  int load_worst;

  always @(negedge clk) begin
    if (load_throttle) be_evt_ready = ($urandom % 3) != 0;
  end

  always @(posedge clk) begin
    if (rnd_mode && dut.u_xrdy_gen.cmd_held && !dut.u_xrdy_gen.held_abort && !dut.gen_op_take) load_waits++;
  end

  // one credit offered exactly when a segment's last beat is taken
  bit race_credit = 1'b0;
  int race_seg = -1;

  always @(negedge clk) begin
    if (race_credit && be_axis_tvalid && be_axis_tready && be_cred_ready && cred_q.size() == 0
        && ((strm_off[be_axis_tid] + 32) % 128 == 0)) begin
      race_seg = int'(be_axis_tuser);
      cred_q.push_back(race_seg);
      be_cred_valid = 1'b1;
      be_cred_seg = be_axis_tuser;
      race_credit = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rnd_mode && dut.u_write_path.s4_valid && dut.u_write_path.s4_kind == 3'd0 && (dut.u_write_path.s4_late || dut.u_write_path.s4_offset_err))
      $display("note: dropped beat tag %0d late %0d off %0d x %0d seg %0d cycle %0d", dut.u_write_path.s4_tag, dut.u_write_path.s4_late,
               dut.u_write_path.s4_offset_err, dut.u_write_path.s4_tbl[39:16], dut.u_write_path.s4_seg, cycle);
  end

  // helpers
  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  int cmd_hs_cycle;

  task automatic command(input bit abort, input int tag, input int len, input int port = 0, input bit prot = 1'b0, input bit now = 1'b0);
    if (!now) @(negedge clk);
    cmd_valid = 1'b1;
    cmd_abort = abort;
    cmd_tag = 7'(tag);
    cmd_length = 24'(len);
    cmd_port = port[0];
    cmd_protect = prot;
    while (!cmd_ready) @(negedge clk);
    @(posedge clk);
    cmd_hs_cycle = cycle;
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  task automatic open_cmd(input int tag, input int len, input int fsz, input bit host, input int port = 0, input bit prot = 1'b0, input bit now = 1'b0);
    gen[tag] = gen[tag] + 1;
    cmd_len[tag] = len;
    strm_off[tag] = 0;
    frame_size[tag] = fsz;
    auto_host[tag] = host;
    command(1'b0, tag, len, port, prot, now);
  endtask

  task automatic wait_until_event(input int tag, input int kind, input int bytes, input int limit = 4000);
    int n;
    n = 0;
    while (count_events(tag, kind, -1, bytes) == 0 && n < limit) begin
      @(negedge clk);
      n++;
    end
    check(n < limit, $sformatf("event kind %0d bytes %0d of tag %0d arrives", kind, bytes, tag));
  endtask

  task automatic drain(input int limit = 4000);
    int n;
    n = 0;
    while ((beat_q.size() != 0 || rd_q_tag.size() != 0 || req_expect.size() != 0 || cred_q.size() != 0) && n < limit) begin
      @(negedge clk);
      n++;
    end
    wait_cycles(20);
    check(n < limit, "traffic drains");
  endtask

  task automatic credit_streamed();
    while (seg_log.size() != 0) begin
      cred_q.push_back(seg_log.pop_front());
      void'(seg_tag_log.pop_front());
    end
  endtask

  // tests
  int rnd_seed;
  bit verbose;
  int first_xrdy_latency = -1;
  int build_cycles;
  bit closed_ports_ok;
  int seen [256];

  initial begin
    rst_n = 1'b0;
    mb_valid = 1'b0;
    cmd_valid = 1'b0;
    cmd_abort = 1'b0;
    cmd_tag = 7'd0;
    cmd_length = 24'd0;
    cmd_port = 1'b0;
    cmd_protect = 1'b0;
    xrdy_ready = 1'b1;
    be_evt_ready = 1'b1;
    be_rd_valid = 1'b0;
    be_rd_tag = 7'd0;
    be_rd_segs = 8'd0;
    be_axis_tready = 1'b1;
    be_cred_valid = 1'b0;
    be_cred_seg = 8'd0;
    mq_last_valid = 10'd0;
    mq_last_tag = 70'd0;
    gctx_req = 8'd0;
    gctx_tag = 56'd0;
    cfg_max_burst = 7'd8;
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", rnd_seed)) begin
      void'($urandom(rnd_seed));
    end
    foreach (gen[i]) begin
      gen[i] = 0;
      cmd_len[i] = 0;
      strm_off[i] = 0;
      frame_size[i] = 1024;
      auto_host[i] = 1'b0;
    end

    // free-chain build
    repeat (5) @(negedge clk);
    cmd_valid = 1'b1;
    cmd_tag = 7'd1;
    cmd_length = 24'd1000;
    be_cred_valid = 1'b1;
    be_cred_seg = 8'd3;
    rst_n = 1'b1;
    build_cycles = 0;
    closed_ports_ok = 1'b1;
    while (!core_ready && build_cycles < 200) begin
      @(posedge clk);
      #1;
      if (!core_ready) begin
        build_cycles++;
        if (cmd_ready || be_rd_ready || be_cred_ready || mb_ready || xrdy_valid || be_evt_valid || be_axis_tvalid) closed_ports_ok = 1'b0;
      end
    end
    check(build_cycles <= 70, $sformatf("free chains built in %0d cycles", build_cycles));
    check(closed_ports_ok, "ports closed until the build is done");
    check(stat_free_segs == 9'd256, "all 256 segments available after the build");
    @(negedge clk);
    cmd_valid = 1'b0;
    be_cred_valid = 1'b0;
    wait_cycles(3);

    // first transfer-ready latency, then a partial last segment with
    if (verbose) $display("section at cycle %0d: first transfer-ready latency, then a partial last segment with", cycle);
    // frames starting off an 8-byte boundary
    gen[1] = gen[1] + 1;
    cmd_len[1] = 1000;
    frame_size[1] = 100;
    auto_host[1] = 1'b1;
    command(1'b0, 1, 1000);
    begin
      int n;
      n = 0;
      while (xrdy_log.size() == 0 && n < 50) begin
        @(negedge clk);
        n++;
      end
    end
    check(xrdy_log.size() == 1, "first transfer-ready issued");
    if (xrdy_log.size() != 0) begin
      first_xrdy_latency = xrdy_log[0].when - cmd_hs_cycle;
      check(xrdy_log[0].when - cmd_hs_cycle <= 6, $sformatf("first transfer-ready within 6 cycles (%0d)", xrdy_log[0].when - cmd_hs_cycle));
      check(xrdy_log[0].offset == 0 && xrdy_log[0].length == 1000 && xrdy_log[0].tag == 1, "first transfer-ready fields");
    end
    wait_until_event(1, 1, 1000);
    check(count_events(1, 0, -1, 1000) == 1, "READY before DONE at 1000 bytes");
    check(ev_log.size() == 2 && ev_log[0].kind == 0 && ev_log[1].kind == 1, "READY then DONE in order");
    check(stat_free_segs == 9'd248, "8 segments allocated");
    read_segs(1, 8);
    drain();
    check(seg_log.size() == 8, "8 segments streamed");
    check(strm_beats == 32, "32 beats streamed for 1000 bytes");
    check(strm_bad_bytes == 0 && strm_bad_keep == 0 && strm_bad_last == 0 && strm_bad_user == 0, "streamed bytes, keep, last and segment id of tag 1");
    check(cov_rmw >= 5, $sformatf("read-modify-write taken on frames off 8-byte boundaries (%0d)", cov_rmw));
    check(dut.u_write_path.tag_tstate[1] == 2'd0, "tag closed after its last segment streamed");
    begin
      int dup;
      dup = seg_log[0];
      credit_streamed();
      cred_q.push_back(dup);
      drain();
    end
    check(n_drop_cred == 1, "duplicate credit dropped and counted");
    check(stat_free_segs == 9'd256, "every segment free again after credits");

    // back-to-back beats: two tags interleaved beat by beat, then one tag alone
    if (verbose) $display("section at cycle %0d: back-to-back beats: two tags interleaved beat by beat, then one tag alone", cycle);
    ev_log = {};
    xrdy_log = {};
    open_cmd(2, 2048, 1024, 1'b0);
    open_cmd(3, 2048, 1024, 1'b0);
    wait_cycles(10);
    check(xrdy_log.size() == 2, "both tags got their first burst");
    begin
      beat_t fa [$];
      beat_t fb [$];
      make_frame(2, 0, 1024, 16'd0, 1'b0, fa);
      make_frame(3, 0, 1024, 16'd0, 1'b0, fb);
      for (int i = 0; i < fa.size(); i++) begin
        beat_q.push_back(fa[i]);
        beat_q.push_back(fb[i]);
      end
    end
    wait_until_event(2, 0, 1024);
    wait_until_event(3, 0, 1024);
    wait_cycles(24);
    check(xrdy_log.size() == 4, $sformatf("second bursts issued after the first ones were written (%0d)", xrdy_log.size()));
    send_frame(2, 1024, 2048);
    send_frame(3, 1024, 1536);
    send_frame(3, 1536, 2048);
    wait_until_event(2, 1, 2048);
    wait_until_event(3, 1, 2048);
    check(n_offset_err == 0, "no offset error on back-to-back beats");
    check(cov_fwd > 50, $sformatf("tag state forwarded between beats in flight (%0d)", cov_fwd));
    read_segs(2, 16);
    read_segs(3, 16);
    drain();
    check(strm_bad_bytes == 0 && strm_bad_keep == 0 && strm_bad_last == 0 && strm_bad_user == 0, "streamed bytes of tags 2 and 3");
    begin
      bit distinct;
      distinct = 1'b1;
      foreach (seen[i]) seen[i] = 0;
      foreach (seg_log[i]) begin
        if (seen[seg_log[i]] != 0) distinct = 1'b0;
        seen[seg_log[i]] = 1;
      end
      check(distinct && seg_log.size() == 32, "32 distinct segments for tags 2 and 3");
    end
    credit_streamed();
    drain();
    check(stat_free_segs == 9'd256, "segments of tags 2 and 3 returned");

    // offset errors, duplicates and late beats
    if (verbose) $display("section at cycle %0d: offset errors, duplicates and late beats", cycle);
    ev_log = {};
    open_cmd(4, 256, 64, 1'b0);
    wait_cycles(10);
    send_frame(4, 0, 64);
    send_frame(4, 0, 64);
    send_frame(4, 128, 192);
    send_frame(4, 160, 192);
    send_frame(5, 0, 32);
    drain();
    check(count_events(4, 2, 0, 64) == 1 && count_events(4, 2) == 1, "one offset ERROR at 64 bytes");
    check(n_offset_err == 3, $sformatf("offset errors counted per beat (%0d)", n_offset_err));
    check(n_late == 1, "beat of a closed tag counted late");
    send_frame(4, 64, 256);
    wait_until_event(4, 1, 256);

    // command checks
    if (verbose) $display("section at cycle %0d: command checks", cycle);
    command(1'b0, 4, 512);
    command(1'b0, 6, 6);
    command(1'b0, 7, 1000, 0, 1'b1);
    command(1'b0, 8, 0);
    wait_cycles(10);
    check(count_events(4, 2, 2, 256) == 1, "command for an open tag refused with its byte count");
    check(count_events(6, 2, 2) == 1 && count_events(7, 2, 2) == 1 && count_events(8, 2, 2) == 1, "bad lengths refused");
    check(n_cmd_err == 4, "refused commands counted");
    read_segs(4, 2);
    drain();
    check(strm_bad_bytes == 0 && strm_bad_keep == 0 && strm_bad_last == 0, "tag 4 streamed after its errors");
    credit_streamed();
    drain();
    ev_log = {};
    open_cmd(7, 1040, 520, 1'b1, 1, 1'b1);
    wait_until_event(7, 1, 1040);
    check(count_events(7, 2) == 0, "protected length of 1040 accepted");
    read_segs(7, 9);
    drain();
    credit_streamed();
    drain();

    // tail read racing an append, swept over the request delay
    if (verbose) $display("section at cycle %0d: tail read racing an append, swept over the request delay", cycle);
    cfg_max_burst = 7'd1;
    wait_cycles(4);
    // the second half asks for the first segment as soon as its transfer-ready
    // is out, before it is written, which races the next burst's append too
    for (int d = 0; d < 96; d++) begin
      int t;
      int issued;
      t = 20 + (d % 4);
      host_delay = (d % 48) / 16;
      ev_log = {};
      issued = xrdy_log.size();
      open_cmd(t, 384, 128, 1'b1);
      if (d < 48) begin
        wait_until_event(t, 0, 128);
        wait_cycles(d);
      end else begin
        while (xrdy_log.size() == issued) @(negedge clk);
        wait_cycles(d % 16);
      end
      read_segs(t, 1);
      wait_until_event(t, 0, 256);
      wait_cycles(d % 5);
      read_segs(t, 1);
      wait_until_event(t, 1, 384);
      read_segs(t, 1);
      drain();
      credit_streamed();
      drain();
    end
    check(strm_bad_bytes == 0 && strm_bad_keep == 0 && strm_bad_last == 0 && strm_bad_user == 0, "tail race sweep streams every byte once in order");
    check(stat_free_segs == 9'd256, "no segment lost in the tail race sweep");
    check(cov_set_empty >= 16, $sformatf("chain-empty set on tail reads (%0d)", cov_set_empty));
    check(cov_new_chain >= 1, $sformatf("append after chain-empty starts a new chain (%0d)", cov_new_chain));
    host_delay = 0;
    check(cov_guard_wait >= 1, $sformatf("tail decision held while an append was in flight (%0d)", cov_guard_wait));
    check(cov_commit_guard >= 1, $sformatf("tail decision held while an append was in the commit stage (%0d)", cov_commit_guard));
    check(cov_bypass == 0, $sformatf("no link-table read meets a write of the same entry (%0d)", cov_bypass));

    // abort
    if (verbose) $display("section at cycle %0d: abort", cycle);
    cfg_max_burst = 7'd8;
    wait_cycles(4);
    ev_log = {};
    xrdy_log = {};
    open_cmd(30, 4096, 1024, 1'b0);
    wait_cycles(10);
    send_frame(30, 0, 1024);
    wait_until_event(30, 0, 1024);
    wait_cycles(12);
    check(xrdy_log.size() == 2 && xrdy_log[1].offset == 1024 && xrdy_log[1].length == 1024, "second burst of tag 30 issued");
    send_frame(30, 1024, 1500);
    read_segs(30, 3);
    drain();
    check(stat_free_segs == 9'd256 - 9'd12 - 9'd4, "segments and reservation held before the abort");
    command(1'b1, 30, 0);
    wait_until_event(30, 3, 1500);
    send_frame(30, 1500, 1600);
    command(1'b1, 31, 0);
    wait_until_event(31, 3, 0);
    drain();
    check(n_late == 5, $sformatf("four beats after the abort counted late (%0d)", n_late - 1));
    check(stat_free_segs == 9'd253, "unstreamed segments and the reservation returned by the abort");
    credit_streamed();
    drain();
    check(stat_free_segs == 9'd256, "streamed segments of the aborted tag credited");
    check(strm_bad_bytes == 0, "bytes streamed before the abort");
    open_cmd(30, 256, 256, 1'b1);
    wait_until_event(30, 1, 256);
    check(count_events(30, 2) == 0, "tag usable again after ABORTED");
    read_segs(30, 2);
    drain();
    credit_streamed();
    drain();

    // release and allocation in one bank: credits trickle back while a
    if (verbose) $display("section at cycle %0d: release and allocation in one bank: credits trickle back while a", cycle);
    // large command allocates
    ev_log = {};
    open_cmd(40, 8192, 1024, 1'b1);
    wait_until_event(40, 1, 8192);
    read_segs(40, 64);
    drain();
    open_cmd(41, 8192, 256, 1'b1);
    while (seg_log.size() != 0) begin
      cred_q.push_back(seg_log.pop_front());
      void'(seg_tag_log.pop_front());
      wait_cycles(2);
    end
    wait_until_event(41, 1, 8192);
    read_segs(41, 64);
    drain();
    check(strm_bad_bytes == 0 && strm_bad_keep == 0 && strm_bad_last == 0 && strm_bad_user == 0, "tags 40 and 41 streamed");
    check(cov_same_cycle >= 1, $sformatf("release and allocation in one bank and cycle (%0d)", cov_same_cycle));
    check(cov_queue_alloc >= 1, $sformatf("released segment allocated from the release queue (%0d)", cov_queue_alloc));
    credit_streamed();
    drain();
    check(stat_free_segs == 9'd256, "all segments free at the end of the release test");

    // guard context
    if (verbose) $display("section at cycle %0d: guard context", cycle);
    ev_log = {};
    open_cmd(50, 1040, 520, 1'b0, 0, 1'b1);
    wait_cycles(8);
    @(negedge clk);
    gctx_tag[6:0] = 7'd50;
    gctx_req[0] = 1'b1;
    begin
      int n;
      n = 0;
      while (!gctx_ack[0] && n < 20) begin
        @(negedge clk);
        n++;
      end
      check(gctx_ack[0] && gctx_protect[0] && gctx_crc[15:0] == 16'd0, "guard context of a new protected tag");
    end
    gctx_req[0] = 1'b0;
    wait_cycles(3);
    check(!gctx_ack[0], "acknowledge dropped after the request");
    send_frame(50, 0, 520, 16'hBEEF, 1'b0);
    drain();
    mq_last_valid[3] = 1'b1;
    mq_last_tag[27:21] = 7'd50;
    gctx_tag[13:7] = 7'd50;
    gctx_req[1] = 1'b1;
    wait_cycles(12);
    check(!gctx_ack[1], "request held while a last beat of the tag is in the merge");
    mq_last_valid[3] = 1'b0;
    wait_cycles(6);
    check(gctx_ack[1] && gctx_crc[31:16] == 16'hBEEF, "guard crc from the written last beat");
    gctx_req[1] = 1'b0;
    wait_cycles(3);
    send_frame(50, 520, 780, 16'h1111, 1'b1);
    send_frame(50, 780, 1024, 16'h2222, 1'b1);
    wait_until_event(50, 0, 1024);
    wait_cycles(12);
    send_frame(50, 1024, 1040, 16'h3333, 1'b0);
    wait_until_event(50, 1, 1040);
    check(count_events(50, 2, 1) == 1, "one guard ERROR for the tag");
    check(n_guard_err == 2, "guard errors counted per frame");
    check(dut.u_write_path.tag_crc[50] == 16'h3333, "guard crc stored from the last written beat");
    read_segs(50, 9);
    drain();
    credit_streamed();
    drain();
    check(stat_free_segs == 9'd256, "all segments free at the end");

    // a credit in the cycle of its segment's last beat is dropped
    if (verbose) $display("section at cycle %0d: a credit in the cycle of its segment's last beat is dropped", cycle);
    ev_log = {};
    open_cmd(60, 256, 256, 1'b1);
    wait_until_event(60, 1, 256);
    begin
      int drops;
      drops = n_drop_cred;
      race_credit = 1'b1;
      read_segs(60, 2);
      drain();
      check(race_seg >= 0, "credit raced against the last beat of a segment");
      check(n_drop_cred == drops + 1, "credit meeting the last beat in one cycle dropped");
      check(stat_free_segs == 9'd254, "raced segment still out");
      credit_streamed();
      drain();
      check(stat_free_segs == 9'd256, "raced segment credited later");
    end

    // abort while the read engine waits for a segment not yet written
    if (verbose) $display("section at cycle %0d: abort while the read engine waits for a segment not yet written", cycle);
    ev_log = {};
    open_cmd(80, 1024, 1024, 1'b0);
    wait_cycles(10);
    send_frame(80, 0, 400);
    drain();
    read_segs(80, 4);
    wait_cycles(40);
    check(seg_log.size() == 3, "three sealed segments streamed, the partial tail held back");
    check(dut.u_read_engine.state == 4'd3, "read engine waits on the partial tail");
    command(1'b1, 80, 0);
    wait_until_event(80, 3, 400);
    req_expect.delete();
    req_done_segs = 0;
    wait_cycles(10);
    check(dut.u_read_engine.state == 4'd0, "waiting request ended by the abort");
    check(stat_free_segs == 9'd253, "unstreamed tail and reservation returned after the abort");
    credit_streamed();
    drain();
    check(stat_free_segs == 9'd256, "aborted tag fully returned");

    // open bursts of a port: first bursts always, next bursts below twelve
    if (verbose) $display("section at cycle %0d: open bursts of a port: first bursts always, next bursts below twelve", cycle);
    cfg_max_burst = 7'd1;
    wait_cycles(4);
    ev_log = {};
    xrdy_log = {};
    for (int k = 0; k < 14; k++) begin
      open_cmd(90 + k, 384, 128, 1'b0, 1);
    end
    wait_cycles(40);
    check(xrdy_log.size() == 14, $sformatf("fourteen first bursts issued on one port (%0d)", xrdy_log.size()));
    check(dut.u_write_path.port_open[1] == 8'd14, "first bursts count as open");
    send_frame(90, 0, 128);
    send_frame(91, 0, 128);
    send_frame(92, 0, 128);
    wait_until_event(92, 0, 128);
    wait_cycles(40);
    check(xrdy_log.size() == 15, $sformatf("one next burst issued while twelve are open (%0d)", xrdy_log.size()));
    check(dut.u_write_path.port_open[1] == 8'd12, "twelve bursts open on the port");
    for (int k = 0; k < 14; k++) auto_host[90 + k] = 1'b1;
    for (int k = 0; k < 14; k++) begin
      if (k >= 3) send_frame(90 + k, 0, 128);
    end
    for (int i = 0; i < xrdy_log.size(); i++) begin
      if (xrdy_log[i].offset != 0) send_frame(xrdy_log[i].tag, xrdy_log[i].offset, xrdy_log[i].offset + xrdy_log[i].length);
    end
    for (int k = 0; k < 14; k++) begin
      wait_until_event(90 + k, 1, 384);
      read_segs(90 + k, 3);
    end
    drain();
    check(strm_bad_bytes == 0 && strm_bad_keep == 0 && strm_bad_last == 0, "port limit tags streamed");
    credit_streamed();
    drain();
    check(stat_free_segs == 9'd256, "port limit tags returned every segment");
    check(dut.u_write_path.port_open[1] == 8'd0, "no burst left open on the port");

    // guard context held while a last beat waits in the core's input buffer
    if (verbose) $display("section at cycle %0d: guard context held while a last beat waits in the core's input buffer", cycle);
    cfg_max_burst = 7'd8;
    wait_cycles(4);
    ev_log = {};
    open_cmd(55, 1040, 520, 1'b0, 0, 1'b1);
    wait_cycles(10);
    send_frame(55, 0, 520, 16'h4242, 1'b0);
    drain();
    be_evt_ready = 1'b0;
    for (int k = 0; k < 10; k++) command(1'b0, 56, 6);
    wait_cycles(4);
    send_frame(55, 520, 552, 16'h5151, 1'b0);
    wait_cycles(4);
    check(dut.u_write_path.fifo_count != 2'd0, "last beat held in the input buffer by a full event queue");
    @(negedge clk);
    gctx_tag[20:14] = 7'd55;
    gctx_req[2] = 1'b1;
    wait_cycles(10);
    check(!gctx_ack[2], "request held while a last beat of the tag is in the core");
    be_evt_ready = 1'b1;
    begin
      int n;
      n = 0;
      while (!gctx_ack[2] && n < 100) begin
        @(negedge clk);
        n++;
      end
      check(gctx_ack[2] && gctx_crc[47:32] == 16'h5151, "guard crc of the held last beat returned");
      if (!gctx_ack[2]) $display("note: fifo %0d evq %0d evt_valid %0d cmd_held %0d s2 %0d s3 %0d s4 %0d req %b ack %b serve %0d hold %0d mq %b hv %b",
        dut.u_write_path.fifo_count, dut.evq_count, be_evt_valid, dut.u_xrdy_gen.cmd_held, dut.u_write_path.s2_valid, dut.u_write_path.s3_valid, dut.u_write_path.s4_valid,
        gctx_req, gctx_ack, dut.u_gctx_server.serve_valid, dut.u_gctx_server.serve_hold, mq_last_valid, dut.hold_valid);
    end
    gctx_req[2] = 1'b0;
    send_frame(55, 552, 1024);
    wait_until_event(55, 0, 1024);
    wait_cycles(12);
    send_frame(55, 1024, 1040);
    wait_until_event(55, 1, 1040);
    read_segs(55, 9);
    drain();
    credit_streamed();
    drain();
    check(stat_free_segs == 9'd256, "guard hold test returned every segment");

    // a command and a waiting tag compete for the last free segment
    if (verbose) $display("section at cycle %0d: a command and a waiting tag compete for the last free segment", cycle);
    cfg_max_burst = 7'd64;
    wait_cycles(4);
    ev_log = {};
    open_cmd(100, 32768, 1024, 1'b1);
    wait_until_event(100, 1, 32768, 20000);
    read_segs(100, 128);
    read_segs(100, 128);
    drain(20000);
    check(stat_free_segs == 9'd0, "buffer full with streamed segments");
    cfg_max_burst = 7'd1;
    open_cmd(101, 128, 128, 1'b1);
    wait_cycles(6);
    for (int k = 0; k < 8; k++) begin
      cred_q.push_back(seg_log.pop_front());
      void'(seg_tag_log.pop_front());
      wait_cycles(k % 4);
      open_cmd(102 + k, 128, 128, 1'b1);
      wait_cycles(30);
    end
    check(free_overflow == 0, "available count never exceeds the buffer");
    credit_streamed();
    for (int k = 0; k < 9; k++) begin
      wait_until_event(101 + k, 1, 128, 4000);
      read_segs(101 + k, 1);
    end
    drain();
    credit_streamed();
    drain();
    check(free_overflow == 0 && stat_free_segs == 9'd256, "every segment returned after the competition");
    check(strm_bad_bytes == 0 && strm_bad_keep == 0 && strm_bad_last == 0, "competing tags streamed");

    // first transfer-ready under load: eight tags take one-segment bursts
    // back to back while new commands arrive at every phase, with the event
    // port throttled for a while and the transfer-ready port stalled once
    if (verbose) $display("section at cycle %0d: first transfer-ready under load", cycle);
    cfg_max_burst = 7'd1;
    wait_cycles(4);
    rnd_mode = 1'b1;
    load_waits = 0;
    for (int k = 0; k < 8; k++) begin
      rnd_tag[70 + k] = 1'b1;
      rnd_asked[70 + k] = 0;
      rnd_done[70 + k] = 0;
      open_cmd(70 + k, 8192, 1024, 1'b0, k % 2);
    end
    wait_cycles(40);
    for (int k = 0; k < 40; k++) begin
      int t;
      t = 80 + k;
      rnd_tag[t] = 1'b1;
      rnd_asked[t] = 0;
      rnd_done[t] = 0;
      load_throttle = k >= 20 && k < 30;
      if (k == 30) be_evt_ready = 1'b1;
      if (k == 35) begin
        wait_cycles(8);
        xrdy_ready = 1'b0;
        wait_cycles(20);
        xrdy_ready = 1'b1;
      end
      // every other command is aligned so that its handshake meets a burst
      // operation taken in the same cycle
      wait_cycles(1 + $urandom % 8);
      if (k % 2 == 0) begin
        int n;
        n = 0;
        while (!(dut.gen_op_take && dut.gen_op_kind == 2'd2 && cmd_ready) && n < 400) begin
          @(negedge clk);
          n++;
        end
      end
      if (verbose) $display("note: loaded command %0d for tag %0d at cycle %0d", k, t, cycle);
      open_cmd(t, 128 * (1 + ($urandom % 3)), 1024, 1'b0, k % 2, 1'b0, 1'b1);
      load_hs[t] = cmd_hs_cycle;
    end
    load_throttle = 1'b0;
    be_evt_ready = 1'b1;
    begin
      int n;
      int all_done;
      n = 0;
      all_done = 0;
      while (!all_done && n < 60000) begin
        @(negedge clk);
        n++;
        all_done = 1;
        for (int t = 70; t < 120; t++) begin
          if (t < 78 || t >= 80) begin
            if (!rnd_done[t]) all_done = 0;
          end
        end
      end
      check(all_done == 1, "loaded commands all done");
    end
    begin
      int worst;
      int late;
      worst = 0;
      late = 0;
      for (int t = 80; t < 120; t++) begin
        int lat;
        lat = -1;
        foreach (xrdy_log[i]) begin
          if (lat < 0 && xrdy_log[i].tag == t && xrdy_log[i].offset == 0 && xrdy_log[i].when > load_hs[t]) lat = xrdy_log[i].when - load_hs[t];
        end
        if (lat < 0 || lat > 6) begin
          late++;
          $display("note: tag %0d handshake at %0d, first transfer-ready after %0d cycles", t, load_hs[t], lat);
        end
        if (lat > worst) worst = lat;
      end
      check(late == 0, $sformatf("first transfer-ready within 6 cycles of every loaded command (worst %0d, %0d late)", worst, late));
      load_worst = worst;
      check(load_waits > 0, $sformatf("commands met burst operations ahead of them (%0d cycles)", load_waits));
    end
    drain(20000);
    while (seg_log.size() != 0) @(negedge clk);
    drain(20000);
    rnd_mode = 1'b0;
    be_axis_tready = 1'b1;
    for (int t = 70; t < 120; t++) rnd_tag[t] = 1'b0;
    check(strm_bad_bytes == 0 && strm_bad_keep == 0 && strm_bad_last == 0 && strm_bad_user == 0, "loaded tags streamed");
    check(stat_free_segs == 9'd256, "loaded tags returned every segment");

    // random traffic
    if (verbose) $display("section at cycle %0d: random traffic", cycle);
    for (int round = 0; round < 4; round++) begin
      int tags [6];
      int all_done;
      int n;
      cfg_max_burst = 7'(1 + ($urandom % 9));
      wait_cycles(4);
      rnd_mode = 1'b1;
      for (int k = 0; k < 6; k++) begin
        tags[k] = 70 + k;
        rnd_tag[tags[k]] = 1'b1;
        rnd_asked[tags[k]] = 0;
        rnd_done[tags[k]] = 0;
        open_cmd(tags[k], 4 * (1 + ($urandom % 1500)), 1024, 1'b0, k % 2);
      end
      n = 0;
      all_done = 0;
      while (!all_done && n < 60000) begin
        @(negedge clk);
        n++;
        all_done = 1;
        for (int k = 0; k < 6; k++) begin
          if (!rnd_done[tags[k]]) all_done = 0;
        end
      end
      check(all_done == 1, $sformatf("random round %0d: every command done", round));
      if (!all_done) begin
        $display("note: late %0d offerr %0d beats_taken %0d dups %0d", n_late, n_offset_err, beats_taken, rnd_dups);
        $display("note: beat_q %0d lanes %0d %0d %0d rd_q %0d req_expect %0d cred_q %0d seg_log %0d avail %0d re_state %0d", beat_q.size(),
                 lane0_q.size(), lane1_q.size(), lane2_q.size(), rd_q_tag.size(), req_expect.size(), cred_q.size(), seg_log.size(), stat_free_segs, dut.u_read_engine.state);
        for (int k = 0; k < 6; k++) $display("note: tag %0d len %0d done %0d asked %0d tstate %0d bstate %0d strm_off %0d", tags[k], cmd_len[tags[k]], rnd_done[tags[k]], rnd_asked[tags[k]],
                 dut.u_write_path.tag_tstate[tags[k]], dut.u_write_path.tag_bstate[tags[k]], strm_off[tags[k]]);
        foreach (xrdy_log[i]) if (xrdy_log[i].tag >= 70) $display("note: xrdy tag %0d off %0d len %0d at %0d", xrdy_log[i].tag, xrdy_log[i].offset, xrdy_log[i].length, xrdy_log[i].when);
        foreach (ev_log[i]) if (ev_log[i].tag >= 70) $display("note: ev tag %0d kind %0d code %0d bytes %0d", ev_log[i].tag, ev_log[i].kind, ev_log[i].code, ev_log[i].bytes);
        $display("%0d passed, %0d failed", n_pass, n_fail);
        $fatal(1, "random traffic stalled");
      end
      drain(20000);
      while (seg_log.size() != 0) @(negedge clk);
      drain(20000);
      rnd_mode = 1'b0;
      be_axis_tready = 1'b1;
      for (int k = 0; k < 6; k++) rnd_tag[tags[k]] = 1'b0;
      check(strm_bad_bytes == 0 && strm_bad_keep == 0 && strm_bad_last == 0 && strm_bad_user == 0,
            $sformatf("random round %0d: streamed bytes, keep, last and segment ids", round));
      check(stat_free_segs == 9'd256, $sformatf("random round %0d: all segments free", round));
      check(n_offset_err == 3, $sformatf("random round %0d: no offset error", round));
      for (int k = 0; k < 6; k++) begin
        check(dut.u_write_path.tag_tstate[tags[k]] == 2'd0, $sformatf("random round %0d: tag %0d closed", round, tags[k]));
      end
    end
    check(rnd_dups > 0, "duplicate frames sent in random traffic");

    check(cov_bypass == 0, $sformatf("no link-table read meets a write of the same entry over the run (%0d)", cov_bypass));
    check(cov_tag_collide > 0, $sformatf("tag-table read and write of one tag in one cycle occur and are forwarded (%0d)", cov_tag_collide));
    $display("first transfer-ready %0d cycles after the command handshake, %0d at worst under load, free chains built in %0d cycles", first_xrdy_latency, load_worst, build_cycles);
    $display("cover: rmw %0d fwd %0d set_empty %0d new_chain %0d guard_wait %0d link_collide %0d same_cycle %0d queue_alloc %0d",
             cov_rmw, cov_fwd, cov_set_empty, cov_new_chain, cov_guard_wait, cov_bypass, cov_same_cycle, cov_queue_alloc);
    $display("tag table same-cycle read and write %0d", cov_tag_collide);
    $display("%0d passed, %0d failed", n_pass, n_fail);
    if (n_fail != 0) begin
      $fatal(1, "core unit test failed");
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL: timeout");
    $display("%0d passed, %0d failed", n_pass, n_fail + 1);
    $fatal(1, "timeout");
  end

endmodule
