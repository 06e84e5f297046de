  // host of the flow tests: a burst starts a fixed delay after its transfer-ready is taken, on a lane of
  // its port with nothing left to send, so the lanes run back to back while the host holds bursts
  bit flow_host_on = 1'b0;
  int flow_host_delay = 15;

  function automatic int flow_free_lane(bit port);
    for (int lane = 4 * port; lane < 4 * port + 4; lane++)
      if (txq[lane].size() == 0 && !lane_reserved[lane] && !lane_pause[lane] && lane_quiet[lane] == 0) return lane;
    return -1;
  endfunction

  function automatic void flow_host_step();
    int inst;
    int lane;
    int index = 0;
    while (index < held_inst.size()) begin
      inst = held_inst[index];
      lane = flow_free_lane(inst_port[inst]);
      if (cyc - inst_xrdy_cycle[inst] < flow_host_delay || lane < 0) begin
        index++;
        continue;
      end
      plan_burst(inst, held_burst[index], held_offset[index], held_length[index], lane);
      held_inst.delete(index);
      held_burst.delete(index);
      held_offset.delete(index);
      held_length.delete(index);
    end
  endfunction

  initial forever begin
    @(posedge core_clk);
    if (flow_host_on) flow_host_step();
  end

  // transfer-ready fairness, judged at the ports
  localparam int FAIR_LIMIT = 128;
  localparam int FAIR_MARGIN = 16;

  bit fair_on = 1'b0;
  bit fair_open [128];
  bit fair_port [128];
  bit fair_started [128];
  int fair_length [128];
  int fair_asked [128];
  bit fair_waiting [128];
  int fair_since [128];
  int fair_count [128];
  bit fair_over [128];
  int fair_worst = 0;
  int fair_worst_tag = -1;
  int fair_waits = 0;

  function automatic void fair_end(int tag);
    fair_waiting[tag] = 1'b0;
    fair_waits++;
    if (fair_count[tag] > fair_worst) begin
      fair_worst = fair_count[tag];
      fair_worst_tag = tag;
    end
  endfunction

  function automatic void fair_command(int tag, bit abort, int length, bit port);
    if (abort) begin
      fair_open[tag] = 1'b0;
      fair_waiting[tag] = 1'b0;
      return;
    end
    fair_open[tag] = 1'b1;
    fair_port[tag] = port;
    fair_started[tag] = 1'b0;
    fair_length[tag] = length;
    fair_asked[tag] = 0;
    fair_waiting[tag] = 1'b0;
    fair_over[tag] = 1'b0;
  endfunction

  // a tag can take its next burst once READY reports its last burst written and bytes are left. READY
  // comes after the write, so the wait starts late and counts no burst it should not.
  function automatic void fair_event(int tag, int kind, int bytes);
    if (!fair_open[tag]) return;
    if (kind == EV_READY && fair_started[tag] && bytes == fair_asked[tag] && bytes < fair_length[tag]) begin
      fair_waiting[tag] = 1'b1;
      fair_since[tag] = cyc;
      fair_count[tag] = 0;
    end
    if (kind == EV_DONE || kind == EV_ABORTED) begin
      fair_waiting[tag] = 1'b0;
      fair_open[tag] = kind == EV_DONE;
    end
  endfunction

  // only next bursts of other tags count against a waiting tag. Each was issued with the port below its
  // open-burst limit and a segment available, so the waiting tag could have had it; a first
  // burst is not held back by the limit and shows nothing of the port. A transfer-ready taken within
  // FAIR_MARGIN cycles of the READY can have been issued before the write that READY reports, and is
  // left out.
  function automatic void fair_xrdy(int tag, bit port, int offset, int length);
    if (fair_started[tag]) begin
      for (int other = 0; other < 128; other++) begin
        if (other == tag || !fair_waiting[other] || fair_port[other] != port || cyc - fair_since[other] < FAIR_MARGIN)
          continue;
        fair_count[other]++;
        if (fair_count[other] > FAIR_LIMIT && !fair_over[other]) begin
          fair_over[other] = 1'b1;
          fail($sformatf("tag %0d can take a burst since cycle %0d and has waited while %0d bursts of other tags of port %0d were issued, more than %0d",
                         other, fair_since[other], fair_count[other], port, FAIR_LIMIT));
        end
      end
      if (fair_waiting[tag]) fair_end(tag);
    end
    fair_started[tag] = 1'b1;
    fair_asked[tag] = offset + length;
  endfunction

  always @(posedge core_clk) begin
    if (fair_on && core_rst_n === 1'b1 && cyc - core_assert_cycle >= 3) begin
      if (cmd_valid && cmd_ready === 1'b1) fair_command(cmd_tag, cmd_abort, cmd_length, cmd_port);
      if (be_evt_valid === 1'b1 && be_evt_ready) fair_event(be_evt_tag, be_evt_kind, be_evt_bytes);
      if (xrdy_valid === 1'b1 && xrdy_ready) fair_xrdy(xrdy_tag, xrdy_port, xrdy_offset, xrdy_length);
    end
  end

  // one load on port 0, judged until it completes or for a number of cycles, then aborted and drained
  task automatic fairness_load(string name, int first_tag, int commands, int length, int max_burst, int delay,
                               int cycles);
    int insts [$];
    int start;
    int open_count;
    string asked = "";
    write_max_burst(max_burst);
    flow_host_delay = delay;
    fair_worst = 0;
    fair_worst_tag = -1;
    fair_waits = 0;
    for (int index = 0; index < commands; index++) insts.push_back(directed_command(first_tag + index, length, 1'b0, -1, 1'b1));
    start = cyc;
    open_count = commands;
    while (cyc - start < cycles && open_count > 0 && !finishing) begin
      @(posedge core_clk);
      open_count = 0;
      foreach (insts[index]) if (!inst_done[insts[index]]) open_count++;
    end

    // waits still running count as they stand
    for (int tag = first_tag; tag < first_tag + commands; tag++)
      if (fair_waiting[tag] && fair_count[tag] > fair_worst) begin
        fair_worst = fair_count[tag];
        fair_worst_tag = tag;
      end
    foreach (insts[index]) asked = {asked, $sformatf(" %0.1f", inst_asked[insts[index]] / 1024.0)};
    note($sformatf("%s: %0d cycles, %0d commands left; KB asked of tags %0d to %0d:%s", name, cyc - start,
                   open_count, first_tag, first_tag + commands - 1, asked));
    note($sformatf("%s: %0d waits ended, longest %0d bursts of other tags (tag %0d), limit %0d", name, fair_waits,
                   fair_worst, fair_worst_tag, FAIR_LIMIT));
    if (fair_waits < commands) fail($sformatf("%s: only %0d waits for a next burst were judged", name, fair_waits));
    foreach (insts[index])
      if (inst_state[insts[index]] == S_OPEN && !inst_done[insts[index]]) inst_abort_wanted[insts[index]] = 1'b1;
    drain(20000);
  endtask

  task automatic fairness_loads();
    xrdy_ready_rate = 1000;
    tready_rate = 1000;
    evt_ready_rate = 1000;
    credit_delay_max = 0;
    read_random_chunks = 1'b1;
    flow_host_on = 1'b1;
    fair_on = 1'b1;
    fairness_load("1 KB bursts", 0, 16, 65536, 8, 15, 15000);
    fairness_load("128-byte bursts", 32, 24, 3072, 1, 200, 12000);
    check_counters_bench();
  endtask

  // freed segments shared by the two ports, judged at each transfer-ready
  localparam int SHARE_ROUNDS = 40;
  localparam int SHARE_FIRST_LIMIT = 14;
  localparam int SHARE_RUN_LIMIT = 2;
  localparam int SHARE_ROUND_CYCLES = 400;

  bit share_on = 1'b0;
  int share_insts [$];
  int share_freed = 0;
  int share_taken [2];
  int share_run_port = -1;
  int share_run = 0;
  int share_run_most = 0;
  bit share_run_over = 1'b0;
  int share_first_freed [128];
  string share_order = "";

  // a tag waits while it has no burst yet, or has its last burst written and bytes left
  function automatic bit share_port_waits(bit port);
    int inst;
    foreach (share_insts[index]) begin
      inst = share_insts[index];
      if (inst_port[inst] != port || inst_state[inst] != S_OPEN || inst_done[inst] || inst_asked[inst] >= inst_len[inst])
        continue;
      if (inst_xrdys[inst] == 0 || inst_readies[inst] == inst_xrdys[inst]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // a take counts towards a run only while the other port has a tag waiting
  function automatic void share_xrdy(int tag, bit port);
    share_taken[port]++;
    share_order = {share_order, $sformatf(" %0d", tag)};
    if (share_first_freed[tag] < 0) share_first_freed[tag] = share_freed;
    if (!share_port_waits(!port)) share_run = 0;
    else if (port == share_run_port) share_run++;
    else share_run = 1;
    share_run_port = port;
    if (share_run > share_run_most) share_run_most = share_run;
    if (share_run > SHARE_RUN_LIMIT && !share_run_over) begin
      share_run_over = 1'b1;
      fail($sformatf("port %0d took %0d freed segments in a row while a tag of port %0d waited (tag %0d at freed segment %0d)",
                     port, share_run, !port, tag, share_freed));
    end
  endfunction

  always @(posedge core_clk) begin
    if (share_on && core_rst_n === 1'b1 && cyc - core_assert_cycle >= 3) begin
      if (be_cred_valid && be_cred_ready === 1'b1) share_freed++;
      if (xrdy_valid === 1'b1 && xrdy_ready) share_xrdy(xrdy_tag, xrdy_port);
    end
  end

  // eight long commands fill the buffer while the back end reads nothing, three short ones of port 0
  // wait for their first bursts, then the back end frees one segment a round, of the two ports in turn
  task automatic shared_segments();
    int long_insts [8];
    int short_tags [3] = '{10, 12, 14};
    int inst;
    int start;
    int credited;
    bit written;
    string firsts = "";
    xrdy_ready_rate = 1000;
    tready_rate = 1000;
    evt_ready_rate = 1000;
    credit_delay_max = 0;
    write_max_burst(1);
    share_insts.delete();
    for (int port = 1; port >= 0; port--) begin
      for (int tag = port; tag < 8; tag += 2) begin
        inst = directed_command(tag, 16384, port, -1);
        inst_read_limit[inst] = 0;
        long_insts[tag] = inst;
        share_insts.push_back(inst);
      end
    end

    // buffer full of written segments
    start = cyc;
    do begin
      @(posedge core_clk);
      written = used_lower() == 256;
      foreach (long_insts[index]) if (inst_readies[long_insts[index]] != inst_xrdys[long_insts[index]]) written = 1'b0;
    end while (!written && !overdue(start, 20000, "256 segments written"));
    if (finishing) return;
    snapshot_core();
    expect_counter("FREE_SEGS with 256 segments written and none read", snap_free, 0);

    // short commands with no segment free
    foreach (short_tags[index]) begin
      inst = directed_command(short_tags[index], 512, 1'b0, -1);
      inst_read_limit[inst] = 0;
      share_insts.push_back(inst);
      share_first_freed[short_tags[index]] = -1;
    end
    start = cyc;
    while ((cmd_queue.size() > 0 || cmd_valid) && !overdue(start, 200, "short commands taken")) @(posedge core_clk);
    repeat (20) @(posedge core_clk);
    foreach (short_tags[index])
      if (inst_xrdys[tag_inst[short_tags[index]]] != 0)
        fail($sformatf("tag %0d: first burst issued with no segment free", short_tags[index]));

    // one segment freed a round; the next round starts once the burst it allowed is written
    share_freed = 0;
    share_taken = '{0, 0};
    share_run_port = -1;
    share_run = 0;
    share_run_most = 0;
    share_run_over = 1'b0;
    share_order = "";
    share_on = 1'b1;
    for (int round = 0; round < SHARE_ROUNDS && !finishing; round++) begin
      inst = long_insts[round % 8];
      if (inst_segs_ready[inst] <= inst_read_limit[inst])
        fail($sformatf("tag %0d has no written segment left to read", inst_tag[inst]));
      credited = inst_segs_credited[inst];
      inst_read_limit[inst]++;
      start = cyc;
      while (inst_segs_credited[inst] == credited && !overdue(start, 400, "credit of a freed segment")) @(posedge core_clk);
      start = cyc;
      do begin
        @(posedge core_clk);
        written = share_taken[0] + share_taken[1] > round;
        foreach (share_insts[index]) if (inst_readies[share_insts[index]] != inst_xrdys[share_insts[index]]) written = 1'b0;
      end while (!written && cyc - start < SHARE_ROUND_CYCLES);
      if (share_taken[0] + share_taken[1] <= round)
        fail($sformatf("freed segment %0d gave no burst within %0d cycles", round + 1, SHARE_ROUND_CYCLES));
    end
    share_on = 1'b0;

    foreach (short_tags[index]) begin
      firsts = {firsts, $sformatf(" %0d", share_first_freed[short_tags[index]])};
      if (share_first_freed[short_tags[index]] < 0)
        fail($sformatf("tag %0d: no first transfer-ready in %0d freed segments", short_tags[index], share_freed));
      else if (share_first_freed[short_tags[index]] > SHARE_FIRST_LIMIT)
        fail($sformatf("tag %0d: first transfer-ready after %0d freed segments, more than %0d", short_tags[index],
                       share_first_freed[short_tags[index]], SHARE_FIRST_LIMIT));
    end
    note($sformatf("%0d freed segments: %0d to bursts of port 0, %0d of port 1; longest run of one port while the other waited %0d",
                   share_freed, share_taken[0], share_taken[1], share_run_most));
    note($sformatf("first bursts of tags 10, 12 and 14 after freed segments%s; tags in order of their bursts:%s", firsts,
                   share_order));

    // the rest read and written in large bursts
    write_max_burst(64);
    foreach (share_insts[index]) inst_read_limit[share_insts[index]] = 1 << 30;
    drain(40000);
    foreach (share_insts[index])
      if (inst_state[share_insts[index]] != S_CLOSED) fail($sformatf("tag %0d did not complete", inst_tag[share_insts[index]]));
    check_counters_bench();
  endtask

  // sustained line throughput over three windows, with a back end that reads burst by burst
  bit flow_commands_stop = 1'b0;

  function automatic int flow_free_tag(int tags);
    int start = rnd() % tags;
    for (int index = 0; index < tags; index++)
      if (tag_free((start + index) % tags)) return (start + index) % tags;
    return -1;
  endfunction

  task automatic throughput_commands(int per_port);
    int tag;
    while (!flow_commands_stop && !finishing) begin
      for (int port = 0; port < 2; port++) begin
        if (open_on_port(port) >= per_port || cmd_queue.size() >= 2) continue;
        tag = flow_free_tag(96);
        if (tag >= 0) void'(directed_command(tag, 4 * urange(2048, 4096), port, -1, 1'b1));
      end
      @(posedge core_clk);
    end
  endtask

  task automatic throughput_windows(output real least);
    int window = 20000;
    int start;
    int used;
    int held_most;
    longint held_sum;
    longint counted;
    longint total;
    real figure;
    least = 100.0;
    xrdy_ready_rate = 1000;
    tready_rate = 1000;
    evt_ready_rate = 1000;
    credit_delay_max = 0;
    read_random_chunks = 1'b0;
    flow_host_delay = 15;
    flow_host_on = 1'b1;
    fork
      throughput_commands(32);
    join_none
    repeat (3000) @(posedge core_clk);
    for (int lane = 0; lane < 8; lane++) lane_dwords[lane] = 0;
    lane_counting = 1'b1;

    // windows back to back
    for (int number = 1; number <= 3 && !finishing; number++) begin
      counted = 0;
      for (int lane = 0; lane < 8; lane++) counted += lane_dwords[lane];
      start = cyc;
      held_sum = 0;
      held_most = 0;
      while (cyc - start < window) begin
        @(posedge core_clk);
        used = used_lower();
        held_sum += used;
        if (used > held_most) held_most = used;
      end
      total = -counted;
      for (int lane = 0; lane < 8; lane++) total += lane_dwords[lane];
      figure = 4.0 * total / (cyc - start);
      if (figure < least) least = figure;
      note($sformatf("window %0d, cycles %0d to %0d: %0.3f bytes a cycle; segments reserved or held %0.1f of 256 on average, %0d at most",
                     number, start, cyc, figure, 1.0 * held_sum / (cyc - start), held_most));
      if (figure < 23.9) fail($sformatf("window %0d: line_bytes_per_cycle %0.3f under the specification's 23.9", number, figure));
    end
    lane_counting = 1'b0;

    // the open commands would keep the lanes for thousands of cycles, so they are aborted
    flow_commands_stop = 1'b1;
    repeat (20) @(posedge core_clk);
    foreach (active[index])
      if (inst_state[active[index]] == S_OPEN && !inst_done[active[index]]) inst_abort_wanted[active[index]] = 1'b1;
    drain(20000);
    check_counters_bench();
  endtask
