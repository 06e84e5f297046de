module wba_read_engine (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          core_ready,

  input  logic          be_rd_valid,
  output logic          be_rd_ready,
  input  logic [6:0]    be_rd_tag,
  input  logic [7:0]    be_rd_segs,

  output logic          be_axis_tvalid,
  input  logic          be_axis_tready,
  output logic [255:0]  be_axis_tdata,
  output logic [31:0]   be_axis_tkeep,
  output logic          be_axis_tlast,
  output logic [6:0]    be_axis_tid,
  output logic [7:0]    be_axis_tuser,

  output logic          re_op_valid,
  output logic [1:0]    re_op_kind,
  output logic [6:0]    re_op_tag,
  output logic [7:0]    re_op_head,
  input  logic          re_op_take,
  output logic          re_set_empty,
  output logic          re_close,
  output logic [6:0]    re_mod_tag,

  input  logic          upd_valid,
  input  logic [2:0]    upd_kind,
  input  logic [6:0]    upd_tag,
  input  logic [1:0]    upd_tstate,
  input  logic          upd_empty,
  input  logic [7:0]    upd_head,
  input  logic [7:0]    upd_tail,
  input  logic [6:0]    upd_x_low,
  input  logic [23:0]   upd_rem,
  input  logic          upd_opened,
  input  logic          open_taken,
  input  logic          check_valid,
  input  logic [6:0]    check_tag,

  input  logic          flush_push,
  input  logic [6:0]    flush_tag,
  output logic          abort_done,
  input  logic          xrdy_valid,
  input  logic [6:0]    xrdy_tag,
  input  logic [6:0]    probe_tag,
  output logic          probe_streaming,

  output logic [3:0]    chain_read,
  output logic [5:0]    chain_addr,
  input  logic [3:0]    chain_grant,
  input  logic [31:0]   chain_next,

  output logic          rd_valid,
  output logic [1:0]    rd_bank,
  output logic [7:0]    rd_row,
  input  logic          rd_grant,
  input  logic [1023:0] bank_rdata,

  output logic          release_valid,
  output logic [7:0]    release_seg,
  input  logic          release_take,

  output logic          streamed_valid,
  output logic [7:0]    streamed_seg
);

  localparam logic [2:0] OP_OPEN = 3'd1;
  localparam logic [2:0] OP_SNAP = 3'd4;
  localparam logic [1:0] T_CLOSED = 2'd0;
  localparam logic [1:0] T_OPEN = 2'd1;

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_SNAP_OP,
    ST_SNAP_WAIT,
    ST_SEG,
    ST_BEATS,
    ST_END,
    ST_FSEG,
    ST_FLINK,
    ST_FREL,
    ST_FDONE
  } state_t;

  state_t state;

  // request register
  logic       req_held;
  logic [6:0] req_tag;
  logic [7:0] req_segs;
  logic       req_take;
  logic       req_held_next;

  assign req_held_next = (req_held && !req_take) || (be_rd_valid && be_rd_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_held <= 1'b0;
      be_rd_ready <= 1'b0;
    end else begin
      req_held <= req_held_next;
      be_rd_ready <= core_ready && !req_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (be_rd_valid && be_rd_ready) begin
      req_tag <= be_rd_tag;
      req_segs <= be_rd_segs;
    end
  end

  // a request serves only the command that was open at its handshake. A
  // command taken at the same edge or later can open the tag after an abort,
  // a core reset or once the read of the last segment has started, and then
  // the request ends at once. Commands reach the update stage in order, so
  // the ones taken before the handshake's cycle whose OPEN has not yet been
  // applied are counted there and passed over.
  logic [2:0] opens_pending;
  logic [2:0] opens_pending_next;
  logic       open_upd;
  logic [2:0] req_skip;
  logic       req_stale;
  logic       req_reopened;
  logic [2:0] req_skip_next;

  assign open_upd = upd_valid && (upd_kind == OP_OPEN);
  assign opens_pending_next = opens_pending + {2'b0, open_taken} - {2'b0, open_upd};
  assign req_reopened = req_stale || (req_skip == 3'd0 && upd_opened && upd_tag == req_tag);
  assign req_skip_next = (open_upd && req_skip != 3'd0) ? req_skip - 3'd1 : req_skip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opens_pending <= 3'd0;
    end else begin
      opens_pending <= opens_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (be_rd_valid && be_rd_ready) begin
      req_skip <= opens_pending - {2'b0, open_upd};
      req_stale <= 1'b0;
    end else begin
      req_skip <= req_skip_next;
      req_stale <= req_reopened;
    end
  end

  // flush jobs
  logic [6:0] flush_queue [4];
  logic [1:0] flush_rd;
  logic [1:0] flush_wr;
  logic [2:0] flush_count;
  logic       flush_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_rd <= 2'd0;
      flush_wr <= 2'd0;
      flush_count <= 3'd0;
    end else begin
      if (flush_push) begin
        flush_wr <= flush_wr + 2'd1;
      end
      if (flush_pop) begin
        flush_rd <= flush_rd + 2'd1;
      end
      flush_count <= flush_count + {2'b0, flush_push} - {2'b0, flush_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (flush_push) begin
      flush_queue[flush_wr] <= flush_tag;
    end
  end

  // job state
  logic        job_flush;
  logic        job_stale;
  logic [2:0]  job_skip;
  logic [6:0]  cur_tag;
  logic [7:0]  segs_left;
  logic [7:0]  head_seg;
  logic        head_valid;
  logic [7:0]  next_seg;
  logic        next_valid;
  logic        link_wait;
  logic [1:0]  beat_index;
  logic [2:0]  beat_count;
  logic        seg_tail;
  logic        seg_final;
  logic [4:0]  seg_last_bytes;

  // tag view: snapshot kept current from the update stage
  logic [1:0]  view_tstate;
  logic        view_empty;
  logic [7:0]  view_head;
  logic [7:0]  view_tail;
  logic [6:0]  view_x;
  logic [23:0] view_rem;
  logic        snapped;
  logic        upd_mine;
  logic [1:0]  eff_tstate;
  logic        eff_empty;
  logic [7:0]  eff_head;
  logic [7:0]  eff_tail;
  logic [6:0]  eff_x;
  logic [23:0] eff_rem;

  // next request: its tag is read through the write pipeline while the
  // current request streams, and its view is then kept current the same way
  typedef enum logic [1:0] {
    AH_NONE,
    AH_OP,
    AH_WAIT,
    AH_READY
  } ahead_t;

  ahead_t      ahead;
  logic [1:0]  ahead_tstate;
  logic        ahead_empty;
  logic [7:0]  ahead_head;
  logic [7:0]  ahead_tail;
  logic [6:0]  ahead_x;
  logic [23:0] ahead_rem;
  logic        ahead_upd;
  logic        ahead_snap;
  logic        streaming;
  logic        ahead_launch;
  logic        ahead_offer;
  logic        ahead_drop;
  logic        idle_go;
  logic        job_last;
  logic        start_same;
  logic        start_ahead;
  logic [1:0]  take_tstate;
  logic        take_empty;
  logic [7:0]  take_head;
  logic [7:0]  take_tail;
  logic [6:0]  take_x;
  logic [23:0] take_rem;

  // decisions use the registered view, one cycle behind the commit stage;
  // the guard below covers the operation that the view has not yet seen
  assign upd_mine = snapped && upd_valid && (upd_tag == cur_tag);
  assign eff_tstate = view_tstate;
  assign eff_empty = view_empty;
  assign eff_head = view_head;
  assign eff_tail = view_tail;
  assign eff_x = view_x;
  assign eff_rem = view_rem;

  // the tail decision may change the tag's flops only while no operation of
  // the tag is in the update or commit stage
  logic guard_ok;

  assign guard_ok = !(check_valid && check_tag == cur_tag) && !(upd_valid && upd_tag == cur_tag);

  // stream output: port register and two skid entries
  logic         pend_valid;
  logic [1:0]   pend_bank;
  logic [31:0]  pend_keep;
  logic         pend_last;
  logic         pend_seg_last;
  logic [6:0]   pend_tid;
  logic [7:0]   pend_tuser;
  logic [304:0] skid [2];
  logic         skid_rd;
  logic         skid_wr;
  logic [1:0]   skid_count;
  logic         out_seg_last;
  logic         out_load;
  logic         skid_pop;
  logic         skid_push;
  logic [304:0] arrival;
  logic [1:0]   occupancy;
  logic         out_space;

  assign occupancy = skid_count + {1'b0, be_axis_tvalid};
  assign out_space = ({1'b0, occupancy} + {2'b0, pend_valid}) <= 3'd2;
  assign arrival = {pend_seg_last, pend_tuser, pend_tid, pend_last, pend_keep, bank_rdata[256*pend_bank +: 256]};
  assign out_load = !be_axis_tvalid || be_axis_tready;
  assign skid_pop = out_load && (skid_count != 2'd0);
  assign skid_push = pend_valid && !(out_load && (skid_count == 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      be_axis_tvalid <= 1'b0;
      skid_rd <= 1'b0;
      skid_wr <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      if (out_load) begin
        be_axis_tvalid <= (skid_count != 2'd0) || pend_valid;
      end
      if (skid_pop) begin
        skid_rd <= !skid_rd;
      end
      if (skid_push) begin
        skid_wr <= !skid_wr;
      end
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
    end
  end

  // The clock gates' enables leave out be_axis_tready: each gate sits near
  // the root of core_clk, ahead of its wide register tree, so a port input
  // has no time to reach it. The entry at skid_wr is free whenever a beat is
  // pending, and one written without a push is never read.
  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic         entry_clk;
    logic [304:0] entry;

    wba_clock_gate u_gate (
      .clk         (clk),
      .enable      (pend_valid && (skid_wr == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= arrival;
    end

    assign skid[i] = entry;
  end

  logic out_clk;

  wba_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (skid_count != 2'd0 || pend_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_load) begin
      {out_seg_last, be_axis_tuser, be_axis_tid, be_axis_tlast, be_axis_tkeep, be_axis_tdata} <= (skid_count != 2'd0) ? skid[skid_rd] : arrival;
    end
  end

  assign streamed_valid = be_axis_tvalid && be_axis_tready && out_seg_last;
  assign streamed_seg = be_axis_tuser;

  // beats of a tag between the bank read and the port
  function automatic logic stream_holds(input logic [6:0] tag);
    stream_holds = (pend_valid && pend_tid == tag)
                || (be_axis_tvalid && be_axis_tid == tag)
                || (skid_count != 2'd0 && skid[skid_rd][295:289] == tag)
                || (skid_count == 2'd2 && skid[!skid_rd][295:289] == tag);
  endfunction

  // a closed tag can still have its last segment in flight, since the tag
  // closes when that segment's read starts
  assign probe_streaming = stream_holds(probe_tag) || ((state == ST_SEG || state == ST_BEATS) && cur_tag == probe_tag);

  // the abort's last step waits for the tag's beats and for a transfer-ready
  // of the tag that is offered; neither can be added while the flush runs
  logic flush_hold;

  always_ff @(posedge clk) begin
    flush_hold <= stream_holds(cur_tag) || (xrdy_valid && xrdy_tag == cur_tag);
  end

  // beat reads
  logic       tail_now;
  logic       tail_sealed;
  logic       tail_final;
  logic [2:0] final_beats;
  logic       seg_start;
  logic       beat_issue;
  logic [1:0] issue_index;
  logic       issue_last_of_seg;
  logic [31:0] issue_keep;
  logic       seg_end;

  assign tail_now = head_seg == eff_tail;
  assign tail_final = eff_rem == 24'd0;
  assign tail_sealed = (eff_x[6:0] == 7'd0) || tail_final;
  assign final_beats = (tail_final && eff_x[6:0] != 7'd0) ? ({1'b0, eff_x[6:5]} + {2'b0, eff_x[4:0] != 5'd0}) : 3'd4;

  always_comb begin
    seg_start = 1'b0;
    rd_valid = 1'b0;
    if (state == ST_SEG && eff_tstate == T_OPEN && !job_stale && head_valid && out_space) begin
      if (!tail_now) begin
        rd_valid = 1'b1;
        seg_start = rd_grant;
      end else if (tail_sealed && guard_ok) begin
        rd_valid = 1'b1;
        seg_start = rd_grant;
      end
    end else if (state == ST_BEATS && {1'b0, beat_index} < beat_count && out_space) begin
      rd_valid = 1'b1;
    end
  end

  assign beat_issue = rd_valid && rd_grant;
  assign issue_index = (state == ST_SEG) ? 2'd0 : beat_index;
  assign rd_bank = head_seg[7:6];
  assign rd_row = {head_seg[5:0], issue_index};

  logic [4:0] keep_bytes;
  logic       keep_partial;

  always_comb begin
    if (state == ST_SEG) begin
      issue_last_of_seg = tail_now && (final_beats == 3'd1);
      keep_partial = issue_last_of_seg && tail_final && (eff_x[4:0] != 5'd0);
      keep_bytes = eff_x[4:0];
    end else begin
      issue_last_of_seg = ({1'b0, beat_index} + 3'd1) == beat_count;
      keep_partial = issue_last_of_seg && seg_final && (seg_last_bytes != 5'd0);
      keep_bytes = seg_last_bytes;
    end
    for (int i = 0; i < 32; i++) begin
      issue_keep[i] = !keep_partial || (5'(i) < keep_bytes);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else begin
      pend_valid <= beat_issue;
    end
  end

  always_ff @(posedge clk) begin
    pend_bank <= rd_bank;
    pend_keep <= issue_keep;
    pend_seg_last <= issue_last_of_seg;
    pend_last <= issue_last_of_seg && (segs_left == 8'd1);
    pend_tid <= cur_tag;
    pend_tuser <= head_seg;
  end

  // tail decision
  assign re_set_empty = seg_start && tail_now;
  assign re_close = seg_start && tail_now && tail_final;
  assign re_mod_tag = cur_tag;

  // next pointer reads
  logic link_want;

  assign link_want = ((state == ST_SEG && head_valid && !tail_now && eff_tstate == T_OPEN && !job_stale)
                   || (state == ST_BEATS && !seg_tail)
                   || (state == ST_FSEG && head_valid && head_seg != view_tail))
                   && !next_valid && !link_wait;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      chain_read[b] = link_want && (head_seg[7:6] == 2'(b));
    end
  end

  assign chain_addr = head_seg[5:0];

  assign seg_end = (state == ST_BEATS) && ({1'b0, beat_index} == beat_count || (beat_issue && issue_last_of_seg)) && (seg_tail || next_valid);

  // operations and releases
  always_comb begin
    re_op_valid = ahead_offer;
    re_op_kind = 2'd0;
    case (state)
      ST_SNAP_OP: begin
        re_op_valid = 1'b1;
        re_op_kind = 2'd0;
      end
      ST_END: begin
        re_op_valid = head_valid && (eff_tstate != T_CLOSED) && !job_stale;
        re_op_kind = 2'd1;
      end
      ST_FDONE: begin
        re_op_valid = !flush_hold;
        re_op_kind = 2'd2;
      end
      default: begin
      end
    endcase
  end

  assign re_op_tag = ahead_offer ? req_tag : cur_tag;
  assign re_op_head = head_seg;
  assign release_valid = state == ST_FREL;
  assign release_seg = head_seg;
  // a request taken before the abort of its tag is served first, so that
  // it ends before ABORTED and cannot stream a later command of the tag
  logic req_first;

  assign req_first = req_held && (req_tag == flush_queue[flush_rd]);
  assign idle_go = (state == ST_IDLE) && (ahead != AH_WAIT);
  assign flush_pop = idle_go && (flush_count != 3'd0) && !req_first;
  assign req_take = start_same || start_ahead || (idle_go && (flush_count == 3'd0 || req_first) && (ahead != AH_READY) && req_held);

  // next request; a request of the same tag goes on from where the last one
  // ended, without a read of the tag or a write of its head
  assign streaming = (state == ST_SEG) || (state == ST_BEATS);
  assign ahead_launch = streaming && (ahead == AH_NONE) && req_held && (req_tag != cur_tag) && (req_segs != 8'd0)
                     && (flush_count == 3'd0);
  assign ahead_offer = streaming && (ahead == AH_OP) && (flush_count == 3'd0);
  assign ahead_upd = upd_valid && (upd_tag == req_tag);
  assign ahead_snap = (ahead == AH_WAIT) && ahead_upd && (upd_kind == OP_SNAP);
  assign ahead_drop = (state == ST_IDLE) && ((ahead == AH_OP) || ((ahead == AH_READY) && (flush_count != 3'd0)));
  assign job_last = seg_end && (segs_left == 8'd1);
  assign start_same = job_last && req_held && (req_tag == cur_tag) && (req_segs != 8'd0) && (flush_count == 3'd0)
                   && !req_reopened;
  assign start_ahead = (ahead == AH_READY) && (flush_count == 3'd0)
                    && ((job_last && seg_tail) || ((state == ST_END) && (!re_op_valid || re_op_take)) || (state == ST_IDLE));

  assign take_tstate = ahead_upd ? upd_tstate : ahead_tstate;
  assign take_empty = ahead_upd ? upd_empty : ahead_empty;
  assign take_head = ahead_upd ? upd_head : ahead_head;
  assign take_tail = ahead_upd ? upd_tail : ahead_tail;
  assign take_x = ahead_upd ? upd_x_low : ahead_x;
  assign take_rem = ahead_upd ? upd_rem : ahead_rem;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead <= AH_NONE;
    end else if (start_ahead || ahead_drop) begin
      ahead <= AH_NONE;
    end else begin
      case (ahead)
        AH_NONE: begin
          if (ahead_launch) begin
            ahead <= AH_OP;
          end
        end
        AH_OP: begin
          if (ahead_offer && re_op_take) begin
            ahead <= AH_WAIT;
          end
        end
        AH_WAIT: begin
          if (ahead_snap) begin
            ahead <= AH_READY;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (ahead_snap || ((ahead == AH_READY) && ahead_upd)) begin
      ahead_tstate <= upd_tstate;
      ahead_empty <= upd_empty;
      ahead_head <= upd_head;
      ahead_tail <= upd_tail;
      ahead_x <= upd_x_low;
      ahead_rem <= upd_rem;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      snapped <= 1'b0;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      link_wait <= 1'b0;
      abort_done <= 1'b0;
    end else begin
      abort_done <= 1'b0;

      if (upd_mine) begin
        view_tstate <= upd_tstate;
        view_empty <= upd_empty;
        view_head <= upd_head;
        view_tail <= upd_tail;
        view_x <= upd_x_low;
        view_rem <= upd_rem;
      end
      if (re_set_empty) begin
        view_empty <= 1'b1;
      end
      if (re_close) begin
        view_tstate <= T_CLOSED;
      end

      if (open_upd && job_skip != 3'd0) begin
        job_skip <= job_skip - 3'd1;
      end
      if (job_skip == 3'd0 && upd_opened && upd_tag == cur_tag && !job_flush) begin
        job_stale <= 1'b1;
      end

      if (link_want && (chain_grant != 4'd0)) begin
        link_wait <= 1'b1;
      end
      if (link_wait) begin
        link_wait <= 1'b0;
        next_seg <= chain_next[8*head_seg[7:6] +: 8];
        next_valid <= 1'b1;
      end

      case (state)
        ST_IDLE: begin
          snapped <= 1'b0;
          if (flush_pop) begin
            job_flush <= 1'b1;
            job_stale <= 1'b0;
            cur_tag <= flush_queue[flush_rd];
            state <= ST_SNAP_OP;
          end else if (idle_go && req_held && (ahead != AH_READY)) begin
            job_flush <= 1'b0;
            job_stale <= req_reopened;
            job_skip <= req_skip_next;
            cur_tag <= req_tag;
            segs_left <= req_segs;
            if (req_segs != 8'd0) begin
              state <= ST_SNAP_OP;
            end
          end
        end

        ST_SNAP_OP: begin
          if (re_op_take) begin
            state <= ST_SNAP_WAIT;
          end
        end

        ST_SNAP_WAIT: begin
          if (upd_valid && upd_kind == OP_SNAP && upd_tag == cur_tag) begin
            snapped <= 1'b1;
            view_tstate <= upd_tstate;
            view_empty <= upd_empty;
            view_head <= upd_head;
            view_tail <= upd_tail;
            view_x <= upd_x_low;
            view_rem <= upd_rem;
            head_seg <= upd_head;
            head_valid <= !upd_empty;
            next_valid <= 1'b0;
            state <= job_flush ? ST_FSEG : ST_SEG;
          end
        end

        ST_SEG: begin
          if (eff_tstate != T_OPEN || job_stale) begin
            state <= ST_END;
          end else if (!head_valid) begin
            if (!eff_empty) begin
              head_seg <= eff_head;
              head_valid <= 1'b1;
              next_valid <= 1'b0;
            end
          end else if (seg_start) begin
            beat_index <= 2'd1;
            seg_tail <= tail_now;
            seg_final <= tail_now && tail_final;
            seg_last_bytes <= eff_x[4:0];
            beat_count <= tail_now ? final_beats : 3'd4;
            if (tail_now) begin
              head_valid <= 1'b0;
            end
            state <= ST_BEATS;
          end
        end

        ST_BEATS: begin
          if (beat_issue) begin
            beat_index <= beat_index + 2'd1;
          end
          if (seg_end) begin
            if (!seg_tail) begin
              head_seg <= next_seg;
              next_valid <= 1'b0;
            end
            segs_left <= segs_left - 8'd1;
            if (segs_left != 8'd1) begin
              state <= ST_SEG;
            end else begin
              state <= seg_tail ? ST_IDLE : ST_END;
            end
            if (start_same) begin
              segs_left <= req_segs;
              state <= ST_SEG;
            end
          end else if (beat_issue && issue_last_of_seg) begin
            beat_index <= 2'd0;
            beat_count <= 3'd0;
          end
        end

        ST_END: begin
          if (!re_op_valid || re_op_take) begin
            state <= ST_IDLE;
          end
        end

        ST_FSEG: begin
          if (!head_valid) begin
            state <= ST_FDONE;
          end else if (head_seg == view_tail) begin
            seg_tail <= 1'b1;
            state <= ST_FREL;
          end else if (next_valid) begin
            seg_tail <= 1'b0;
            state <= ST_FREL;
          end
        end

        ST_FREL: begin
          if (release_take) begin
            if (seg_tail) begin
              state <= ST_FDONE;
            end else begin
              head_seg <= next_seg;
              next_valid <= 1'b0;
              state <= ST_FSEG;
            end
          end
        end

        ST_FDONE: begin
          if (re_op_take) begin
            abort_done <= 1'b1;
            head_valid <= 1'b0;
            state <= ST_IDLE;
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase

      if (start_ahead) begin
        job_flush <= 1'b0;
        job_stale <= req_reopened;
        job_skip <= req_skip_next;
        cur_tag <= req_tag;
        segs_left <= req_segs;
        snapped <= 1'b1;
        view_tstate <= take_tstate;
        view_empty <= take_empty;
        view_head <= take_head;
        view_tail <= take_tail;
        view_x <= take_x;
        view_rem <= take_rem;
        head_seg <= take_head;
        head_valid <= !take_empty;
        next_valid <= 1'b0;
        link_wait <= 1'b0;
        state <= ST_SEG;
      end
    end
  end

endmodule
