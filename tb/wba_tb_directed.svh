  // aborts, transfer-readies and beats seen at the ports
  bit watch_aborts = 1'b0;
  bit tag_aborted [128];
  bit tag_fresh [128];
  int tag_fresh_length [128];
  int tag_aborted_cycle [128];
  int tag_beats [128];
  int tag_beats_at_aborted [128];
  int tag_abort_cycle [128];
  int tag_abort_previous [128];
  int tag_command_cycle [128];
  int beats_after_aborted = 0;
  bit xrdy_reported_aborted = 1'b0;
  bit xrdy_reported_fresh = 1'b0;
  bit xrdy_held = 1'b0;

  always @(posedge core_clk) begin
    bit live;
    bit continued;
    live = core_rst_n === 1'b1 && cyc - core_assert_cycle >= 3;
    continued = xrdy_held;
    xrdy_held = xrdy_valid === 1'b1 && xrdy_ready !== 1'b1;
    if (!continued) begin
      xrdy_reported_aborted = 1'b0;
      xrdy_reported_fresh = 1'b0;
    end
    if (watch_aborts && live) begin
      // beats before events, so that a beat in the cycle of ABORTED counts as before it
      if (be_axis_tvalid === 1'b1 && be_axis_tready) begin
        tag_beats[be_axis_tid]++;
        if (tag_aborted[be_axis_tid]) begin
          beats_after_aborted++;
          note($sformatf("tag %0d: beat of segment %0d streamed %0d cycles after its ABORTED", be_axis_tid,
                         be_axis_tuser, cyc - tag_aborted_cycle[be_axis_tid]));
        end
      end

      // transfer-readies against the tag's last ABORTED and its next command
      if (xrdy_valid === 1'b1 && tag_aborted[xrdy_tag] && !xrdy_reported_aborted) begin
        fail($sformatf("transfer-ready of tag %0d (offset %0d, %0d bytes) offered %0d cycles after its ABORTED",
                       xrdy_tag, xrdy_offset, xrdy_length, cyc - tag_aborted_cycle[xrdy_tag]));
        xrdy_reported_aborted = 1'b1;
      end
      if (xrdy_valid === 1'b1 && tag_fresh[xrdy_tag] && !xrdy_reported_fresh &&
          (xrdy_offset != 0 || xrdy_length > tag_fresh_length[xrdy_tag])) begin
        fail($sformatf("first transfer-ready of tag %0d after its %0d-byte command is offset %0d, %0d bytes",
                       xrdy_tag, tag_fresh_length[xrdy_tag], xrdy_offset, xrdy_length));
        xrdy_reported_fresh = 1'b1;
      end
      if (xrdy_valid === 1'b1 && xrdy_ready) tag_fresh[xrdy_tag] = 1'b0;

      if (be_evt_valid === 1'b1 && be_evt_ready && be_evt_kind == 2'(EV_ABORTED)) begin
        if (xrdy_valid === 1'b1 && xrdy_tag == be_evt_tag && xrdy_ready !== 1'b1) begin
          fail($sformatf("ABORTED of tag %0d while its transfer-ready (offset %0d, %0d bytes) is offered",
                         be_evt_tag, xrdy_offset, xrdy_length));
          xrdy_reported_aborted = 1'b1;
        end
        tag_aborted[be_evt_tag] = 1'b1;
        tag_aborted_cycle[be_evt_tag] = cyc;
        tag_beats_at_aborted[be_evt_tag] = tag_beats[be_evt_tag];
      end

      if (cmd_valid && cmd_ready === 1'b1) begin
        if (cmd_abort) begin
          tag_abort_previous[cmd_tag] = tag_abort_cycle[cmd_tag];
          tag_abort_cycle[cmd_tag] = cyc;
        end else begin
          tag_aborted[cmd_tag] = 1'b0;
          tag_fresh[cmd_tag] = 1'b1;
          tag_fresh_length[cmd_tag] = cmd_length;
          tag_command_cycle[cmd_tag] = cyc;
        end
      end
    end
  end

  // events of one tag that a test judges itself
  int claim_tag = -1;
  int claim_aborting = -1;
  int claim_refusable = -1;
  int claim_aborted_cycle [$];
  int claim_aborted_bytes [$];
  int claim_refused_cycle = -1;

  function automatic bit directed_event(int tag, int kind, int code, int bytes);
    if (tag != claim_tag) return 1'b0;
    if (kind == EV_ABORTED) begin
      claim_aborted_cycle.push_back(cyc);
      claim_aborted_bytes.push_back(bytes);
      if (claim_aborted_cycle.size() == 1) begin
        inst_state[claim_aborting] = S_ABORTED;
        inst_finish_cycle[claim_aborting] = cyc;
        forget_request(claim_aborting);
      end
      return 1'b1;
    end
    if (kind == EV_ERROR && code == 2 && claim_refusable >= 0 && claim_refused_cycle < 0 &&
        inst_state[claim_refusable] == S_OPEN) begin
      claim_refused_cycle = cyc;
      inst_refuse[claim_refusable] = 1'b1;
      inst_err_seen[claim_refusable][2] = 1'b1;
      inst_state[claim_refusable] = S_REFUSED;
      inst_finish_cycle[claim_refusable] = cyc;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void send_abort(int inst);
    inst_abort_wanted[inst] = 1'b1;
    inst_abort_sent[inst] = 1'b1;
    push_command(inst, 1'b1, 1'b0, 0);
  endfunction

  function automatic void drop_held(int inst);
    for (int index = held_inst.size() - 1; index >= 0; index--) begin
      if (held_inst[index] != inst) continue;
      held_inst.delete(index);
      held_burst.delete(index);
      held_offset.delete(index);
      held_length.delete(index);
    end
  endfunction

  // a request ended by an abort carries no tlast, so the bench forgets it at ABORTED
  function automatic void forget_request(int inst);
    for (int index = read_served.size() - 1; index >= 0; index--) begin
      if (read_served[index].inst != inst) continue;
      if (index == 0) begin
        stream_beat = 0;
        stream_seg_done = 0;
      end
      read_served.delete(index);
    end
  endfunction

  task automatic wait_aborted(int inst, int limit);
    int start = cyc;
    while (inst_state[inst] != S_ABORTED) begin
      @(posedge core_clk);
      if (overdue(start, limit, $sformatf("ABORTED of tag %0d", inst_tag[inst]))) return;
    end
  endtask

  task automatic wait_abort_taken(int inst);
    int start = cyc;
    while (!inst_abort_taken[inst]) begin
      @(posedge core_clk);
      if (overdue(start, 500, $sformatf("abort of tag %0d", inst_tag[inst]))) return;
    end
  endtask

  task automatic wait_command_taken(int inst);
    int start = cyc;
    while (inst_cmd_cycle[inst] < 0) begin
      @(posedge core_clk);
      if (overdue(start, 500, $sformatf("command of tag %0d", inst_tag[inst]))) return;
    end
  endtask

  task automatic wait_credits_back();
    int start = cyc;
    while (credit_seg.size() > 0 || be_cred_valid || read_served.size() > 0) begin
      @(posedge core_clk);
      if (overdue(start, 4000, "credits of the streamed segments")) return;
    end
    repeat (20) @(posedge core_clk);
  endtask

  // a 256-byte command that reuses an aborted tag: its first burst is sent only if it is its own
  task automatic finish_renewed(int inst, int lane);
    bit own = 1'b0;
    wait_xrdys(inst, 1);
    foreach (held_inst[index])
      if (held_inst[index] == inst && held_offset[index] == 0 && held_length[index] == 256) own = 1'b1;
    if (own) begin
      send_held(inst, lane, 256, 256);
      wait_closed(inst);
    end else begin
      drop_held(inst);
      send_abort(inst);
      wait_aborted(inst, 2000);
      drop_held(inst);
    end
  endtask

  // abort of a tag whose transfer-ready is offered, then of one whose transfer-ready is queued
  task automatic abort_offered_xrdy();
    int first;
    int renewed = -1;
    int start;
    int queued [4];
    int victim;
    int free_read;
    xrdy_force = 1'b1;
    xrdy_force_value = 0;
    first = directed_command(7, 4096, 1'b0, 0, 1'b1);
    start = cyc;
    while (!(xrdy_valid === 1'b1 && xrdy_tag == 7)) begin
      @(posedge core_clk);
      if (overdue(start, 200, "first transfer-ready of tag 7")) return;
    end
    if (xrdy_offset != 0 || xrdy_length != 1024)
      fail($sformatf("first transfer-ready of tag 7 is offset %0d, %0d bytes, expected 0 and 1024", xrdy_offset,
                     xrdy_length));
    send_abort(first);
    wait_abort_taken(first);
    repeat (150) @(posedge core_clk);

    // the tag is used again as soon as it is free
    if (inst_state[first] == S_ABORTED) begin
      note($sformatf("tag 7: ABORTED %0d cycles after the abort, transfer-ready still offered",
                     tag_aborted_cycle[7] - tag_abort_cycle[7]));
      renewed = directed_command(7, 256, 1'b0, 0, 1'b1);
      wait_command_taken(renewed);
    end
    xrdy_force_value = 1;
    wait_aborted(first, 2000);
    if (renewed < 0) begin
      if (inst_xrdys[first] != 1)
        fail("tag 7: its offered transfer-ready was not taken before ABORTED");
      renewed = directed_command(7, 256, 1'b0, 0, 1'b1);
    end
    drop_held(first);
    finish_renewed(renewed, 0);
    note("abort of a tag with its transfer-ready offered checked");

    // transfer-readies queued behind the offered one
    xrdy_force_value = 0;
    for (int index = 0; index < 4; index++)
      queued[index] = directed_command(8 + index, 1024, 1'b0, index, 1'b1);
    for (int index = 0; index < 4; index++) wait_command_taken(queued[index]);
    repeat (40) @(posedge core_clk);
    victim = queued[2];
    if (xrdy_valid === 1'b1 && xrdy_tag == inst_tag[victim]) victim = queued[3];
    note($sformatf("tag %0d offered, abort of tag %0d, whose transfer-ready waits behind it",
                   xrdy_valid === 1'b1 ? int'(xrdy_tag) : -1, inst_tag[victim]));
    send_abort(victim);
    wait_abort_taken(victim);
    start = cyc;
    while (inst_state[victim] != S_ABORTED && cyc - start < 150) @(posedge core_clk);
    renewed = -1;
    if (inst_state[victim] == S_ABORTED) begin
      renewed = directed_command(inst_tag[victim], 256, 1'b0, 2, 1'b1);
      wait_command_taken(renewed);
    end
    xrdy_force_value = 1;
    for (int index = 0; index < 4; index++) begin
      if (queued[index] == victim) continue;
      wait_xrdys(queued[index], 1);
      send_held(queued[index], index, 1024, 1024);
    end
    wait_aborted(victim, 2000);
    if (renewed < 0) renewed = directed_command(inst_tag[victim], 256, 1'b0, 2, 1'b1);
    drop_held(victim);
    finish_renewed(renewed, 2);
    for (int index = 0; index < 4; index++) if (queued[index] != victim) wait_closed(queued[index]);
    xrdy_force = 1'b0;
    wait_credits_back();
    read_counter(12'h020, free_read);
    expect_counter("FREE_SEGS after the aborts with transfer-readies outstanding", free_read, 256);
    note("abort of a tag with its transfer-ready queued checked");
  endtask

  // aborts while a read request of the tag streams slowly
  task automatic abort_while_streaming();
    int insts [24];
    int inst;
    int tag;
    int start;
    int point;
    int earlier;
    int hit = 0;
    int free_read;
    int beats_before = beats_after_aborted;
    write_max_burst(8);
    for (int index = 0; index < 24; index++) begin
      insts[index] = directed_command(64 + index, 1024, 1'(index % 8 / 4), index % 8);
      inst_read_block[insts[index]] = 1'b1;
    end
    foreach (insts[index]) begin
      start = cyc;
      while (!inst_done[insts[index]]) begin
        @(posedge core_clk);
        if (overdue(start, 6000, $sformatf("DONE of tag %0d", 64 + index))) return;
      end
    end
    tready_rate = 100;
    for (int index = 0; index < 24 && !finishing; index++) begin
      inst = insts[index];
      tag = inst_tag[inst];
      point = 1 + index * 7 % 27;
      directed_read(inst, 8);
      start = cyc;
      while (tag_beats[tag] < point) begin
        @(posedge core_clk);
        if (overdue(start, 3000, $sformatf("beat %0d of tag %0d", point, tag))) return;
      end
      repeat (index % 5) @(posedge core_clk);
      earlier = beats_after_aborted;
      send_abort(inst);
      wait_aborted(inst, 3000);
      repeat (100) @(posedge core_clk);
      note($sformatf("abort %0d: tag %0d aborted after beat %0d, %0d beats before ABORTED, %0d after",
                     index + 1, tag, point, tag_beats_at_aborted[tag], beats_after_aborted - earlier));
      if (beats_after_aborted != earlier) hit++;
      forget_request(inst);
    end
    tready_rate = 1000;
    if (beats_after_aborted != beats_before)
      fail($sformatf("%0d beats streamed after the ABORTED of their tag, in %0d of 24 aborts",
                     beats_after_aborted - beats_before, hit));
    wait_credits_back();
    read_counter(12'h020, free_read);
    expect_counter("FREE_SEGS after the aborts while streaming", free_read, 256);
  endtask

  // a second abort of a tag whose abort is under way, and a command right behind it
  task automatic abort_twice();
    int first;
    int renewed;
    int retry;
    int start;
    int arrival;
    int free_read;
    string seen = "";
    xrdy_force = 1'b1;
    xrdy_force_value = 1;
    first = directed_command(21, 4096, 1'b0, 2, 1'b1);
    wait_xrdys(first, 1);
    send_held(first, 2, 1024, 1024);
    wait_readies(first, 1);
    wait_xrdys(first, 2);
    repeat (20) @(posedge core_clk);
    claim_tag = 21;
    claim_aborting = first;
    send_abort(first);
    wait_abort_taken(first);
    push_command(first, 1'b1, 1'b0, 0);
    renewed = directed_command(21, 1024, 1'b0, 2);
    claim_refusable = renewed;
    wait_command_taken(renewed);
    start = cyc;
    while (claim_aborted_cycle.size() < 2 && cyc - start < 2000) @(posedge core_clk);
    repeat (200) @(posedge core_clk);
    drop_held(first);
    arrival = tag_command_cycle[21];
    foreach (claim_aborted_cycle[index]) seen = {seen, $sformatf(" %0d", claim_aborted_cycle[index])};
    note($sformatf("tag 21: aborts taken in cycles %0d and %0d, command in %0d, ABORTED in%s, command %0s",
                   tag_abort_previous[21], tag_abort_cycle[21], arrival, seen == "" ? " none" : seen,
                   claim_refused_cycle >= 0 ? $sformatf("refused in %0d", claim_refused_cycle) : "taken"));
    if (claim_aborted_cycle.size() != 2)
      fail($sformatf("tag 21: %0d ABORTED events for two aborts", claim_aborted_cycle.size()));
    if (claim_aborted_bytes.size() > 0 && claim_aborted_bytes[0] != 1024)
      fail($sformatf("tag 21: first ABORTED gives %0d bytes written, expected 1024", claim_aborted_bytes[0]));

    // a command before the first ABORTED finds the tag in use; one after the second finds it free
    if (claim_aborted_cycle.size() > 0 && arrival < claim_aborted_cycle[0] && claim_refused_cycle < 0)
      fail($sformatf("tag 21: command taken in cycle %0d, before ABORTED, was not refused", arrival));
    if (claim_aborted_cycle.size() == 2 && arrival > claim_aborted_cycle[1] && claim_refused_cycle >= 0)
      fail($sformatf("tag 21: command taken in cycle %0d, after both ABORTED events, was refused", arrival));
    if (claim_refused_cycle < 0) begin
      wait_closed(renewed);
    end else begin
      retry = directed_command(21, 1024, 1'b0, 2);
      wait_closed(retry);
    end
    claim_tag = -1;
    xrdy_force = 1'b0;
    wait_credits_back();
    read_counter(12'h020, free_read);
    expect_counter("FREE_SEGS after the two aborts", free_read, 256);
  endtask

  function automatic void expect_offset_error(int inst);
    inst_err_allowed[inst][0] = 1'b1;
    inst_err_required[inst][0] = 1'b1;
    inst_err_bytes[inst][0] = 0;
    inst_err_alt[inst][0] = 0;
  endfunction

  // frames whose payload runs past offset 2^24
  task automatic offset_past_wrap();
    int first;
    int second;
    int earlier;
    int later;
    first = directed_command(3, 4096, 1'b0, 0, 1'b1);
    second = directed_command(4, 1024, 1'b1, 4, 1'b1);
    expect_offset_error(first);
    expect_offset_error(second);
    wait_xrdys(first, 1);
    wait_xrdys(second, 1);
    foreach (held_inst[index])
      if (held_inst[index] == first && (held_offset[index] != 0 || held_length[index] != 1024))
        fail($sformatf("first burst of tag 3 is %0d+%0d, expected 0+1024", held_offset[index], held_length[index]));

    // payload FFFFE0 to 100001F, then the host's frame at 0
    read_counter(12'h028, earlier);
    void'(emit_frame(0, first, -1, 'hFFFFE0, 64, F_OFFSET, 0));
    inst_hold[first] = 1'b0;
    send_held(first, 0, 1024, 1024);
    wait_readies(first, 1);
    read_counter(12'h028, later);
    expect_counter("OFFSET_ERR for the two beats of a frame at FFFFE0", later - earlier, 2);

    // payload FFFFC0 to FFFFFF, whose last beat ends at 2^24
    earlier = later;
    void'(emit_frame(4, second, -1, 'hFFFFC0, 64, F_OFFSET, 0));
    send_held(second, 4, 1024, 1024);
    wait_readies(second, 1);
    read_counter(12'h028, later);
    expect_counter("OFFSET_ERR for the two beats of a frame at FFFFC0", later - earlier, 2);
    wait_closed(first);
    wait_closed(second);
  endtask

  // snapshot registers read while core_rst_n falls
  task automatic read_into_core_reset(logic [11:0] address, real setup_after, output logic [31:0] data,
                                      output logic error);
    realtime assert_time;
    int waits = 0;
    while (apb_busy) @(posedge apb_clk);
    apb_busy = 1'b1;
    @(posedge apb_clk);
    assert_time = $realtime + 40.0 - setup_after;
    fork
      begin
        #(assert_time - $realtime);
        core_rst_n = 1'b0;
        core_assert_cycle = cyc;
        void_everything();
      end
    join_none
    repeat (3) @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    apb_pstrb <= 4'h0;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    // sampled 100 ps before each edge, clear of the flops that the edge loads
    #9.9;
    while (apb_pready !== 1'b1 && waits < 20) begin
      #10.0;
      waits++;
    end
    data = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_clk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_busy = 1'b0;
    if (waits != 0) note($sformatf("read of %h at a core reset took %0d wait states", address, waits));
  endtask

  function automatic void queue_plain_frames(int lane, int tag, int count, int length);
    logic [15:0] no_guard [$];
    for (int index = 0; index < count; index++) begin
      build_frame(tag, 0, length, 1, rnd(), descramble_on, seed, tag, 0, 1'b0, no_guard, 1'b0, fwords);
      foreach (fwords[word]) txq[lane].push_back({31'h0, fwords[word]});
    end
  endfunction

  task automatic snapshot_reset_point(logic [11:0] address, real setup_after, int frames, inout string results,
                                      inout string wrong);
    logic [31:0] old;
    logic [31:0] data;
    logic error;
    int start;
    int reads;
    logic [31:0] status;
    string name = address == 12'h020 ? "FREE_SEGS" : "LANE_FRAMES0";
    if (frames > 0) begin
      queue_plain_frames(0, 99, frames, 4);
      start = cyc;
      while (txq[0].size() > 0) begin
        @(posedge core_clk);
        if (overdue(start, 20 * frames + 200, "frames on lane 0")) return;
      end
      repeat (100) @(posedge core_clk);
    end
    snapshot_write();
    apb_read(address, old);
    if (old !== (frames > 0 ? 32'(frames) : 32'd256))
      fail($sformatf("%s reads %0d before the core reset, expected %0d", name, old, frames > 0 ? frames : 256));
    read_into_core_reset(address, setup_after, data, error);
    if (error === 1'b1 && data === 32'h0) results = {results, $sformatf(" %0.1f:refused", setup_after)};
    else if (error === 1'b0 && data === old) results = {results, $sformatf(" %0.1f:old", setup_after)};
    else begin
      results = {results, $sformatf(" %0.1f:%0h/%b", setup_after, data, error)};
      wrong = {wrong, $sformatf(" %0.1f", setup_after)};
    end

    // release on a core_clk edge
    repeat (3) @(posedge core_clk);
    core_rst_n <= 1'b1;
    core_release_cycle = cyc;
    in_core_reset = 1'b1;
    start = cyc;
    while (in_core_reset) begin
      @(posedge core_clk);
      if (overdue(start, 300, "core ports ready after the reset")) return;
    end
    reads = 0;
    do begin
      apb_read(12'h014, status);
      reads++;
    end while (status[0] !== 1'b1 && reads < 20);
    if (status[0] !== 1'b1) fail("STATUS.CORE_READY not set after the core reset");
  endtask

  task automatic snapshot_at_core_reset();
    real points [$];
    real frame_points [$] = '{1.0, 3.5, 10.7, 20.0};
    string results = "";
    string wrong = "";
    for (int step = 1; step <= 60; step++) points.push_back(0.5 * step);
    points.push_back(10.7);
    foreach (points[index]) begin
      if (finishing) return;
      snapshot_reset_point(12'h020, points[index], 0, results, wrong);
    end
    note({"FREE_SEGS read with its setup edge d ns after core_rst_n fell, d:result", results});
    if (wrong != "")
      fail({"FREE_SEGS read at a core reset gave neither 0 with pslverr nor the old value, at d (ns) =", wrong});
    results = "";
    wrong = "";
    foreach (frame_points[index]) begin
      if (finishing) return;
      snapshot_reset_point(12'h100, frame_points[index], 100, results, wrong);
    end
    note({"LANE_FRAMES0 read with its setup edge d ns after core_rst_n fell, d:result", results});
    if (wrong != "")
      fail({"LANE_FRAMES0 read at a core reset gave neither 0 with pslverr nor the old value, at d (ns) =", wrong});
  endtask

  // a later part of a run starts with every command finished, every segment credited back and every
  // tag free, as after the reset of a run of its own
  task automatic begin_part(int part, bit watch);
    int start;
    bit busy;
    drain(20000);
    start = cyc;
    do begin
      busy = 1'b0;
      for (int tag = 0; tag < 128; tag++) if (!tag_free(tag)) busy = 1'b1;
      if (busy) @(posedge core_clk);
    end while (busy && !overdue(start, 2 * REUSE_GAP, "every tag free for the next part"));
    restart_random(part);
    watch_aborts = watch;
  endtask

  // beats of a tag that no request of the bench accounts for
  int stale_tag = -1;
  int stale_beats = 0;
  int stale_lasts = 0;
  int stale_wrong = 0;
  int stale_beat_index = 0;
  string stale_segments = "";
  int stale_taken_cycle = -1;

  always @(posedge core_clk)
    if (be_rd_valid && be_rd_ready === 1'b1 && int'(be_rd_tag) == stale_tag) stale_taken_cycle = cyc;

  function automatic void stale_watch(int tag);
    stale_tag = tag;
    stale_beats = 0;
    stale_lasts = 0;
    stale_wrong = 0;
    stale_beat_index = 0;
    stale_segments = "";
    stale_taken_cycle = -1;
  endfunction

  // such a beat is checked against the tag's newest command and its segment credited, so that the case
  // can name the beats and go on
  function automatic bit stale_beat(logic [255:0] data, logic last, int id, int user);
    int inst = tag_inst[id];
    int base;
    int beats_in_seg;
    if (id != stale_tag) return 1'b0;
    if (read_served.size() > 0 && read_served[0].tag == id &&
        inst_segs_streamed[read_served[0].inst] < ceil_segments(inst_len[read_served[0].inst]))
      return 1'b0;
    stale_beats++;
    if (last) stale_lasts++;
    if (stale_beat_index == 0) stale_segments = {stale_segments, $sformatf(" %0d", user)};
    if (inst < 0 || inst_state[inst] != S_OPEN) begin
      stale_wrong++;
      return 1'b1;
    end
    base = 128 * inst_segs_streamed[inst] + 32 * stale_beat_index;
    for (int index = 0; index < 32 && base + index < inst_len[inst]; index++) begin
      if (data[8 * index +: 8] !== expected_byte(inst, base + index)) begin
        stale_wrong++;
        break;
      end
    end
    beats_in_seg = (inst_len[inst] - 128 * inst_segs_streamed[inst] + 31) / 32;
    if (beats_in_seg > 4) beats_in_seg = 4;
    stale_beat_index++;
    if (stale_beat_index == beats_in_seg) begin
      stale_beat_index = 0;
      inst_segs_asked[inst]++;
      inst_segs_streamed[inst]++;
      seg_out[user] = 1'b1;
      seg_owner[user] = inst;
      inst_out[inst]++;
      credit_seg.push_back(user);
      credit_due.push_back(cyc);
      retire_check(inst);
    end
    return 1'b1;
  endfunction

  function automatic void expect_no_stale(string request);
    if (stale_beats != 0)
      fail($sformatf("tag %0d: %s streamed %0d beats, of segments%s, %0d with tlast, %0s", stale_tag, request,
                     stale_beats, stale_segments, stale_lasts,
                     stale_wrong == 0 ? "all of them data of the tag's next command" :
                     $sformatf("%0d not data of the tag's next command", stale_wrong)));
    stale_tag = -1;
  endfunction

  // a request that the bench expects to stream nothing
  function automatic void stale_read(int tag, int segs);
    read_t request;
    request.tag = 7'(tag);
    request.inst = 16'(tag_inst[tag] < 0 ? 0 : tag_inst[tag]);
    request.segs = 8'(segs);
    request.nothing = 1'b1;
    read_queue.push_back(request);
  endfunction

  task automatic wait_done(int inst);
    int start = cyc;
    while (!inst_done[inst]) begin
      @(posedge core_clk);
      if (overdue(start, 4000, $sformatf("DONE of tag %0d", inst_tag[inst]))) return;
    end
  endtask

  task automatic wait_streamed(int inst, int segs);
    int start = cyc;
    while (inst_segs_streamed[inst] < segs) begin
      @(posedge core_clk);
      if (overdue(start, 4000, $sformatf("segment %0d of tag %0d streamed", segs, inst_tag[inst]))) return;
    end
  endtask

  // the new command's segments, asked for while it is open
  task automatic read_renewed(int inst);
    int left = ceil_segments(inst_len[inst]) - inst_segs_streamed[inst];
    if (left > 0) directed_read(inst, left);
    wait_closed(inst);
  endtask

  // a request taken while its tag is not open, held behind a slow request while a command opens the tag
  task automatic stale_behind_slow(int slow, int tag);
    int renewed;
    int segs = ceil_segments(inst_len[slow]);
    int start = cyc;
    stale_watch(tag);
    tready_rate = 100;
    directed_read(slow, segs);
    wait_streamed(slow, 1);
    stale_read(tag, 2);
    while (stale_taken_cycle < 0) begin
      @(posedge core_clk);
      if (overdue(start, 2000, $sformatf("request for tag %0d", tag))) return;
    end
    renewed = directed_command(tag, 512, 1'b1, 6);
    inst_read_block[renewed] = 1'b1;
    wait_done(renewed);
    note($sformatf("tag %0d: request taken in cycle %0d, command in %0d, DONE in %0d, tag %0d at segment %0d of %0d",
                   tag, stale_taken_cycle, inst_cmd_cycle[renewed], inst_ready_cycle[renewed], inst_tag[slow],
                   inst_segs_streamed[slow], segs));
    if (inst_segs_streamed[slow] == segs)
      fail($sformatf("tag %0d: its request ended before tag %0d was written, so nothing waited behind it",
                     inst_tag[slow], tag));
    wait_streamed(slow, segs);
    tready_rate = 1000;
    repeat (40) @(posedge core_clk);
    expect_no_stale("request of 2 segments taken while the tag was not open");
    read_renewed(renewed);
  endtask

  // a request offered before its tag's abort and taken after ABORTED, with the tag used again at once
  task automatic stale_after_abort(int busy, int victim, int flushed);
    int renewed;
    int tag = inst_tag[victim];
    int segs = ceil_segments(inst_len[busy]);
    int start = cyc;
    stale_watch(tag);
    tready_rate = 100;
    directed_read(busy, 4);
    directed_read(busy, segs - 4);
    stale_read(tag, 4);
    while (!(be_rd_valid && int'(be_rd_tag) == tag)) begin
      @(posedge core_clk);
      if (overdue(start, 2000, $sformatf("request for tag %0d offered", tag))) return;
    end

    // the flush of a second abort keeps the read engine from the waiting request until after the first ABORTED
    send_abort(victim);
    send_abort(flushed);
    wait_aborted(victim, 3000);
    while (stale_taken_cycle < 0) begin
      @(posedge core_clk);
      if (overdue(start, 4000, $sformatf("request for tag %0d taken", tag))) return;
    end
    renewed = directed_command(tag, 512, 1'b1, 4);
    inst_read_block[renewed] = 1'b1;
    wait_done(renewed);
    note($sformatf("tag %0d: ABORTED in cycle %0d, request taken in %0d, command in %0d, DONE in %0d, tag %0d at segment %0d of %0d",
                   tag, tag_aborted_cycle[tag], stale_taken_cycle, inst_cmd_cycle[renewed], inst_ready_cycle[renewed],
                   inst_tag[busy], inst_segs_streamed[busy], segs));
    if (stale_taken_cycle <= tag_aborted_cycle[tag])
      fail($sformatf("tag %0d: the request was taken before ABORTED", tag));
    if (inst_segs_streamed[busy] == segs)
      fail($sformatf("tag %0d: its requests ended before tag %0d was written again, so nothing waited behind them",
                     inst_tag[busy], tag));
    wait_streamed(busy, segs);
    tready_rate = 1000;
    repeat (40) @(posedge core_clk);
    expect_no_stale("request of 4 segments taken after ABORTED");
    read_renewed(renewed);
  endtask

  // a request past its command's end, whose last segment is held on the stream while a new command opens the tag
  task automatic stale_rest_of_request(int closing);
    int renewed;
    int tag = inst_tag[closing];
    int start = cyc;
    stale_watch(tag);
    tready_beats = 4;
    directed_read(closing, 4);
    while (tready_beats > 0 || be_axis_tvalid !== 1'b1) begin
      @(posedge core_clk);
      if (overdue(start, 2000, $sformatf("first segment of tag %0d", tag))) return;
    end
    renewed = directed_command(tag, 256, 1'b1, 5);
    inst_read_block[renewed] = 1'b1;
    wait_done(renewed);
    note($sformatf("tag %0d: new command taken in cycle %0d and DONE in %0d, the first one's last segment held",
                   tag, inst_cmd_cycle[renewed], inst_ready_cycle[renewed]));
    if (inst_segs_streamed[closing] != 1)
      fail($sformatf("tag %0d: %0d segments of the first command streamed while tready was held, expected 1", tag,
                     inst_segs_streamed[closing]));
    tready_beats = -1;
    wait_streamed(closing, 2);
    repeat (40) @(posedge core_clk);
    expect_no_stale("request of 4 segments for a 2-segment command");
    forget_request(closing);
    read_renewed(renewed);
  endtask

  task automatic stale_requests();
    int insts [5];
    int free_read;
    write_max_burst(64);
    insts[0] = directed_command(21, 2048, 1'b0, 0);
    insts[1] = directed_command(22, 2560, 1'b0, 1);
    insts[2] = directed_command(42, 512, 1'b1, 4);
    insts[3] = directed_command(43, 1024, 1'b1, 7);
    insts[4] = directed_command(44, 256, 1'b1, 5);
    foreach (insts[index]) inst_read_block[insts[index]] = 1'b1;
    foreach (insts[index]) wait_done(insts[index]);
    stale_behind_slow(insts[0], 41);
    stale_after_abort(insts[1], insts[2], insts[3]);
    stale_rest_of_request(insts[4]);
    wait_credits_back();
    read_counter(12'h020, free_read);
    expect_counter("FREE_SEGS after the requests of tags that were not open", free_read, 256);
    stale_across_reset();
  endtask

  // a request left on offer through a core reset and taken at the same edge as a new command for its tag
  task automatic stale_across_reset();
    int slow;
    int held;
    int closed;
    int renewed = -1;
    int tag;
    int start;
    int free_read;
    bit withdrawn = 1'b0;
    slow = directed_command(23, 2048, 1'b0, 2);
    held = directed_command(24, 512, 1'b0, 3);
    closed = directed_command(46, 512, 1'b1, 6);
    tag = inst_tag[closed];
    inst_read_block[slow] = 1'b1;
    inst_read_block[held] = 1'b1;
    inst_read_block[closed] = 1'b1;
    wait_done(slow);
    wait_done(held);
    wait_done(closed);

    // one request streams slowly and the engine holds the next, so the third stays on offer
    stale_watch(tag);
    tready_rate = 200;
    directed_read(slow, 16);
    directed_read(held, 4);
    directed_read(closed, 2);
    start = cyc;
    while (!(be_rd_valid && int'(be_rd_tag) == tag)) begin
      @(posedge core_clk);
      if (overdue(start, 500, $sformatf("request for tag %0d offered", tag))) return;
    end
    repeat (8) @(posedge core_clk);

    // a core reset normally withdraws the request on offer. This one stays on offer and stands for no
    // command, since the reset closes its tag.
    @(negedge core_clk);
    if (stale_taken_cycle >= 0 || !(be_rd_valid && int'(be_rd_tag) == tag)) withdrawn = 1'b1;
    core_rst_n = 1'b0;
    core_assert_cycle = cyc;
    void_everything();
    read_cancel = 1'b0;
    read_current.nothing = 1'b1;
    tready_rate = 1000;
    for (int cycle = 1; cycle <= 80; cycle++) begin
      @(negedge core_clk);
      if (!(be_rd_valid && int'(be_rd_tag) == tag)) withdrawn = 1'b1;
      if (cycle == 10) begin
        renewed = directed_command(tag, 384, 1'b1, 6);
        inst_read_block[renewed] = 1'b1;
      end
    end
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    core_release_cycle = cyc;
    in_core_reset = 1'b1;
    start = cyc;
    while (in_core_reset) begin
      @(posedge core_clk);
      if (overdue(start, 200, "core ports ready after the reset")) return;
    end
    repeat (2) @(posedge core_clk);
    if (withdrawn || stale_taken_cycle != core_ready_cycle || inst_cmd_cycle[renewed] != core_ready_cycle) begin
      fail($sformatf("tag %0d: case not set up, request %0s through the core reset, taken in cycle %0d, command in %0d, ports ready in %0d",
                     tag, withdrawn ? "not on offer" : "on offer", stale_taken_cycle, inst_cmd_cycle[renewed],
                     core_ready_cycle));
      stale_tag = -1;
      return;
    end
    note($sformatf("tag %0d: old request and new command taken in cycle %0d, %0d cycles after the release",
                   tag, core_ready_cycle, core_ready_cycle - core_release_cycle));

    // nothing streams for the old request while the new command is written
    wait_done(renewed);
    repeat (40) @(posedge core_clk);
    expect_no_stale("request of 2 segments taken with a new command after the core reset");
    read_renewed(renewed);
    wait_credits_back();
    read_counter(12'h020, free_read);
    expect_counter("FREE_SEGS after the request taken with a new command after the core reset", free_read, 256);
  endtask

  task automatic aborts_after_scenario();
    begin_part(1, 1'b1);
    write_max_burst(8);
    abort_offered_xrdy();
    begin_part(2, 1'b1);
    abort_while_streaming();
    begin_part(3, 1'b1);
    abort_twice();
    begin_part(4, 1'b1);
    stale_requests();
  endtask
