`timescale 1ns/1ps

module wba_tb;

  localparam int MAX_INST = 4096;
  localparam int MAX_BURSTS = 32768;
  localparam int MAX_FRAMES = 131072;
  localparam int SCEN_WORDS = 16384;
  localparam int KAT_WORDS = 4096;
  localparam int PORT_OPEN_LIMIT = 12;
  localparam int REUSE_GAP = 1500;

  localparam logic [31:0] PRIM_ALIGN0 = 32'hBC4A4A7B;
  localparam logic [31:0] PRIM_ALIGN1 = 32'hBC070707;
  localparam logic [31:0] PRIM_ALIGN2 = 32'hBC616161;
  localparam logic [31:0] PRIM_ALIGN3 = 32'hBC7B7B7B;
  localparam logic [31:0] PRIM_SOF = 32'hBC171717;
  localparam logic [31:0] PRIM_EOF = 32'hBCD5D5D5;
  localparam logic [31:0] PRIM_OTHER0 = 32'hBC9595B5;
  localparam logic [31:0] PRIM_OTHER1 = 32'hBCFE7E7E;

  localparam int EV_READY = 0;
  localparam int EV_DONE = 1;
  localparam int EV_ERROR = 2;
  localparam int EV_ABORTED = 3;

  localparam int F_CORRUPT = 'h01;
  localparam int F_OFFSET = 'h02;
  localparam int F_TYPE = 'h04;
  localparam int F_BADLEN = 'h08;
  localparam int F_LATE = 'h10;

  localparam int C_ABORT = 'h0400;
  localparam int C_ABORT_ONLY = 'h0800;
  localparam int C_DUPLICATE = 'h1000;

  localparam int CREDIT_TWICE = 1;
  localparam int CREDIT_EARLY = 2;

  // instance states
  localparam int S_QUEUED = 0;
  localparam int S_OPEN = 1;
  localparam int S_CLOSED = 2;
  localparam int S_ABORTED = 3;
  localparam int S_REFUSED = 4;
  localparam int S_VOID = 5;

  // clocks, resets and test
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic [7:0] rx_clk = '0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic [7:0] rx_rst_n = '1;
  logic [40:0] scan_in = '0;
  logic [40:0] scan_out;

  // every reset falls at 100 ps, ahead of the first clock edge. A level held
  // from time zero is no event, so a synchronizer's asynchronous clear would
  // wait for its first clock edge and the reset would act one edge late.
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    rx_rst_n = '0;
  end

  always #0.625 core_clk = ~core_clk;
  always #5 apb_clk = ~apb_clk;
  always #5 scan_clk = ~scan_clk;

  // phy
  logic [7:0] phy_valid = '0;
  logic [7:0] phy_prim = '0;
  logic [31:0] phy_data [8];

  // commands and transfer-readies
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic cmd_abort = 1'b0;
  logic [6:0] cmd_tag = '0;
  logic [23:0] cmd_length = '0;
  logic cmd_port = 1'b0;
  logic cmd_protect = 1'b0;
  logic xrdy_valid;
  logic xrdy_ready = 1'b0;
  logic [6:0] xrdy_tag;
  logic xrdy_port;
  logic [23:0] xrdy_offset;
  logic [23:0] xrdy_length;

  // apb
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;

  // back end
  logic be_evt_valid;
  logic be_evt_ready = 1'b0;
  logic [6:0] be_evt_tag;
  logic [1:0] be_evt_kind;
  logic [1:0] be_evt_code;
  logic [23:0] be_evt_bytes;
  logic be_rd_valid = 1'b0;
  logic be_rd_ready;
  logic [6:0] be_rd_tag = '0;
  logic [7:0] be_rd_segs = '0;
  logic be_axis_tvalid;
  logic be_axis_tready = 1'b0;
  logic [255:0] be_axis_tdata;
  logic [31:0] be_axis_tkeep;
  logic be_axis_tlast;
  logic [6:0] be_axis_tid;
  logic [7:0] be_axis_tuser;
  logic be_cred_valid = 1'b0;
  logic be_cred_ready;
  logic [7:0] be_cred_seg = '0;

  wba_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk0        (rx_clk[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_clk4        (rx_clk[4]),
    .rx_clk5        (rx_clk[5]),
    .rx_clk6        (rx_clk[6]),
    .rx_clk7        (rx_clk[7]),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_rst_n3      (rx_rst_n[3]),
    .rx_rst_n4      (rx_rst_n[4]),
    .rx_rst_n5      (rx_rst_n[5]),
    .rx_rst_n6      (rx_rst_n[6]),
    .rx_rst_n7      (rx_rst_n[7]),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .phy0_valid     (phy_valid[0]),
    .phy0_prim      (phy_prim[0]),
    .phy0_data      (phy_data[0]),
    .phy1_valid     (phy_valid[1]),
    .phy1_prim      (phy_prim[1]),
    .phy1_data      (phy_data[1]),
    .phy2_valid     (phy_valid[2]),
    .phy2_prim      (phy_prim[2]),
    .phy2_data      (phy_data[2]),
    .phy3_valid     (phy_valid[3]),
    .phy3_prim      (phy_prim[3]),
    .phy3_data      (phy_data[3]),
    .phy4_valid     (phy_valid[4]),
    .phy4_prim      (phy_prim[4]),
    .phy4_data      (phy_data[4]),
    .phy5_valid     (phy_valid[5]),
    .phy5_prim      (phy_prim[5]),
    .phy5_data      (phy_data[5]),
    .phy6_valid     (phy_valid[6]),
    .phy6_prim      (phy_prim[6]),
    .phy6_data      (phy_data[6]),
    .phy7_valid     (phy_valid[7]),
    .phy7_prim      (phy_prim[7]),
    .phy7_data      (phy_data[7]),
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
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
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
    .be_cred_seg    (be_cred_seg)
  );

  // run control
  string test_name = "workload";
  // +negate=GROUP inverts the expectation of one group of checks, and the run must then fail
  string negate = "";
  int unsigned seed = 1;
  real period_ns = 1.25;
  int errors = 0;
  int cyc = 0;
  bit finishing = 1'b0;
  logic [31:0] rng = 32'h1234_5678;

  // checking
  bit exit_done = 1'b0;

  function automatic void fail(string message);
    if (exit_done) return;
    errors++;
    $display("ERROR: cycle %0d: %s", cyc, message);
    if (errors >= 12) finishing = 1'b1;
  endfunction

  function automatic bit negated(string group);
    return negate == group;
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cyc, message);
  endfunction

  // random numbers
  function automatic int unsigned rnd();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  // a run's later part restarts the generator from the run's seed and its own number, so that it draws
  // the same numbers whatever the part before it drew
  function automatic void restart_random(int part);
    rng = 32'h9E3779B9 ^ (seed * 32'h2545F491) ^ (32'(part) * 32'h632BE5AB);
    if (rng == 0) rng = 1;
  endfunction

  function automatic int unsigned urange(int unsigned low, int unsigned high);
    return low + rnd() % (high - low + 1);
  endfunction

  function automatic bit chance(int unsigned per_thousand);
    return (rnd() % 1000) < per_thousand;
  endfunction

  // data pattern
  function automatic logic [31:0] mix(logic [31:0] pseed, logic [31:0] tag, logic [31:0] command,
                                      logic [31:0] word);
    logic [31:0] value;
    value = pseed * 32'h9E3779B1 + tag * 32'h85EBCA77 + command * 32'hC2B2AE3D + word * 32'h27D4EB2F;
    value ^= value >> 15;
    value = value * 32'h2C1B3C6D;
    value ^= value >> 12;
    value = value * 32'h297A2D39;
    value ^= value >> 15;
    return value;
  endfunction

  function automatic logic [7:0] pattern_byte(int pseed, int tag, int command, int offset);
    logic [31:0] value;
    value = mix(pseed, tag, command, offset >> 2);
    return value[8 * (offset & 3) +: 8];
  endfunction

  function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] data);
    crc ^= {data, 8'h00};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (crc[15]) crc = (crc << 1) ^ 16'h8BB7;
      else crc = crc << 1;
    end
    return crc;
  endfunction

  // reflected, as zlib keeps it between bytes
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    crc ^= {24'h0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (crc[0]) crc = (crc >> 1) ^ 32'hEDB88320;
      else crc = crc >> 1;
    end
    return crc;
  endfunction

  function automatic logic [31:0] scramble_next(inout logic [15:0] state);
    logic [31:0] word;
    logic out;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      out = state[15];
      state = state << 1;
      if (out) state ^= 16'hA011;
      word[bit_index] = out;
    end
    return word;
  endfunction

  function automatic logic [15:0] interval_guard(int pseed, int tag, int command, int interval);
    /* verilator no_inline_task */
    logic [15:0] crc = 16'h0;
    for (int index = 0; index < 512; index++)
      crc = crc16_byte(crc, pattern_byte(pseed, tag, command, interval * 520 + index));
    return crc;
  endfunction

  function automatic int clamp_burst(int register_value);
    int value = register_value & 'h7F;
    if (value == 0) return 1;
    if (value > 64) return 64;
    return value;
  endfunction

  function automatic int ceil_segments(int bytes);
    return (bytes + 127) / 128;
  endfunction

  // fork ... join is written as join_none and a count of finished branches, because the simulator
  // splits long processes into parts and can leave a join in another part than its fork
  int branches_done = 0;

  // traffic knobs, set by each test
  int xrdy_ready_rate = 1000;
  int tready_rate = 1000;
  int tready_beats = -1;
  int evt_ready_rate = 1000;
  int credit_delay_max = 4;
  int read_delay_max = 0;
  bit read_random_chunks = 1'b0;
  int zero_read_rate = 0;
  int align_rate = 4;
  int other_rate = 0;
  int crc_rate = 0;
  int duplicate_rate = 0;
  int junk_rate = 0;
  int cut_rate = 0;
  int outside_rate = 0;
  int phy_gap_rate = 0;
  int small_frame_rate = 0;
  bit abort_on_error = 1'b0;
  bit descramble_on = 1'b1;
  bit scenario_mode = 1'b0;
  bit credit_hold = 1'b0;

  // instances, one a command
  int inst_count = 0;
  int inst_tag [MAX_INST];
  int inst_len [MAX_INST];
  bit inst_port [MAX_INST];
  bit inst_prot [MAX_INST];
  int inst_state [MAX_INST];
  bit inst_refuse [MAX_INST];
  bit inst_abort_only [MAX_INST];
  logic [31:0] inst_bad [MAX_INST];
  logic [15:0] inst_guard [MAX_INST][$];
  int inst_scen [MAX_INST];
  int inst_asked [MAX_INST];
  int inst_xrdys [MAX_INST];
  int inst_xend [MAX_INST][$];
  int inst_xburst [MAX_INST][$];
  int inst_readies [MAX_INST];
  bit inst_done [MAX_INST];
  int inst_segs_ready [MAX_INST];
  int inst_segs_asked [MAX_INST];
  int inst_segs_streamed [MAX_INST];
  int inst_segs_credited [MAX_INST];
  int inst_out [MAX_INST];
  int inst_ready_cycle [MAX_INST];
  int inst_read_delay [MAX_INST];
  int inst_read_limit [MAX_INST];
  int inst_credit_flags [MAX_INST];
  int inst_first_seg [MAX_INST];
  bit [2:0] inst_err_allowed [MAX_INST];
  bit [2:0] inst_err_required [MAX_INST];
  bit [2:0] inst_err_seen [MAX_INST];
  int inst_err_bytes [MAX_INST][3];
  int inst_err_alt [MAX_INST][3];
  bit inst_abort_wanted [MAX_INST];
  bit inst_abort_sent [MAX_INST];
  bit inst_abort_taken [MAX_INST];
  int inst_finish_cycle [MAX_INST];
  int inst_last_tx [MAX_INST];
  int inst_threads [MAX_INST];
  int inst_frames_pending [MAX_INST];
  int inst_cmd_cycle [MAX_INST];
  int inst_first_deadline [MAX_INST];
  bit inst_first_seen [MAX_INST];
  bit inst_hold [MAX_INST];
  bit inst_dup_sent [MAX_INST];
  logic [63:0] inst_expect [MAX_INST][$];
  int tag_inst [128];
  int active [$];

  // bursts and frames as the host sends them
  int burst_count = 0;
  int burst_inst [MAX_BURSTS];
  int burst_frames_left [MAX_BURSTS];
  bit burst_delivered [MAX_BURSTS];
  bit burst_open [MAX_BURSTS];
  int port_open [2];
  int frame_count = 0;
  int frame_burst [MAX_FRAMES];
  int frame_inst [MAX_FRAMES];
  bit frame_done [MAX_FRAMES];
  int frame_offset [MAX_FRAMES];
  int frame_length [MAX_FRAMES];
  int frame_flags [MAX_FRAMES];
  int frame_arg [MAX_FRAMES];
  int frame_done_cycle [MAX_FRAMES];
  int held_inst [$];
  int held_burst [$];
  int held_offset [$];
  int held_length [$];

  // lanes
  logic [63:0] txq [8][$];
  logic [32:0] fwords [$];
  bit lane_pause [8];
  bit lane_reserved [8];
  logic [32:0] phy_override [8][$];
  int lane_quiet [8];
  bit rx_release_due [8];
  bit lane_counting = 1'b0;
  longint lane_dwords [8];
  int lane_current [8];
  int lane_history [8][$];
  int exp_lane_frames [8];
  int exp_lane_crc [8];
  int exp_lane_drop [8];
  int exp_lane_either [8];
  int exp_guard_frames = 0;
  int exp_offset_frames = 0;
  int loose_lane_mask = 0;
  int epoch = 0;

  // port events that set an IRQ_STATUS bit, timed while a check waits for that bit
  bit irq_armed [6];
  realtime irq_anchor [6];

  function automatic void irq_event(int source);
    if (irq_armed[source] && irq_anchor[source] < 0) irq_anchor[source] = $realtime;
  endfunction

  // maximum burst as configured
  int max_burst_now = 8;
  int max_burst_old = 8;
  int max_burst_cycle = -100000;
  int max_burst_grace = 800;
  int xrdy_offer_cycle = 0;

  // a transfer-ready is judged by the value in force when it was first offered
  function automatic int max_burst_allowed(int offered = -1);
    int now_value = clamp_burst(max_burst_now);
    int old_value = clamp_burst(max_burst_old);
    if (offered < 0) offered = cyc;
    if (offered - max_burst_cycle < max_burst_grace && old_value > now_value) return old_value;
    return now_value;
  endfunction

  function automatic void set_max_burst(int value, int grace = 800);
    max_burst_old = max_burst_now;
    max_burst_now = value;
    max_burst_cycle = cyc;
    max_burst_grace = grace;
  endfunction

  // expected data of an instance
  function automatic logic [15:0] guard_flip(int interval);
    return 16'h8001 ^ 16'((interval & 7) << 4);
  endfunction

  function automatic logic [7:0] expected_byte(int inst, int offset);
    int interval;
    int position;
    logic [15:0] guard;
    if (inst_prot[inst]) begin
      interval = offset / 520;
      position = offset % 520;
      if ((position == 512 || position == 513) && interval < inst_guard[inst].size()) begin
        guard = inst_guard[inst][interval];
        return position == 512 ? guard[15:8] : guard[7:0];
      end
    end
    return pattern_byte(seed, inst_tag[inst], inst, offset);
  endfunction

  function automatic int new_instance(int tag, int length, bit port, bit protect, logic [31:0] bad);
    int inst = inst_count;
    logic [15:0] crc;
    inst_count++;
    if (inst >= MAX_INST) begin
      fail("instance table full");
      finishing = 1'b1;
      return 0;
    end
    inst_tag[inst] = tag;
    inst_len[inst] = length;
    inst_port[inst] = port;
    inst_prot[inst] = protect;
    inst_state[inst] = S_QUEUED;
    inst_refuse[inst] = 1'b0;
    inst_abort_only[inst] = 1'b0;
    inst_bad[inst] = bad;
    inst_guard[inst].delete();
    inst_scen[inst] = -1;
    inst_asked[inst] = 0;
    inst_xrdys[inst] = 0;
    inst_xend[inst].delete();
    inst_xburst[inst].delete();
    inst_readies[inst] = 0;
    inst_done[inst] = 1'b0;
    inst_segs_ready[inst] = 0;
    inst_segs_asked[inst] = 0;
    inst_segs_streamed[inst] = 0;
    inst_segs_credited[inst] = 0;
    inst_out[inst] = 0;
    inst_ready_cycle[inst] = 0;
    inst_read_delay[inst] = 0;
    inst_read_limit[inst] = 1 << 30;
    inst_credit_flags[inst] = 0;
    inst_first_seg[inst] = -1;
    inst_err_allowed[inst] = '0;
    inst_err_required[inst] = '0;
    inst_err_seen[inst] = '0;
    for (int code = 0; code < 3; code++) begin
      inst_err_bytes[inst][code] = -1;
      inst_err_alt[inst][code] = -1;
    end
    inst_abort_wanted[inst] = 1'b0;
    inst_abort_sent[inst] = 1'b0;
    inst_abort_taken[inst] = 1'b0;
    inst_finish_cycle[inst] = 0;
    inst_last_tx[inst] = 0;
    inst_threads[inst] = 0;
    inst_frames_pending[inst] = 0;
    inst_cmd_cycle[inst] = -1;
    inst_first_deadline[inst] = -1;
    inst_first_seen[inst] = 1'b0;
    inst_hold[inst] = 1'b0;
    inst_dup_sent[inst] = 1'b0;
    inst_credit_delay[inst] = -1;
    inst_xrdy_cycle[inst] = -1;
    inst_expect[inst].delete();
    if (protect) begin
      for (int interval = 0; interval < length / 520; interval++) begin
        crc = interval_guard(seed, tag, inst, interval);
        if (interval < 32 && bad[interval]) crc ^= guard_flip(interval);
        inst_guard[inst].push_back(crc);
      end
    end
    active.push_back(inst);
    return inst;
  endfunction

  function automatic bit inst_finished(int inst);
    if (inst_abort_wanted[inst] || inst_abort_sent[inst])
      return inst_state[inst] == S_ABORTED || inst_state[inst] == S_VOID;
    return inst_state[inst] == S_CLOSED || inst_state[inst] == S_ABORTED ||
           inst_state[inst] == S_REFUSED || inst_state[inst] == S_VOID;
  endfunction

  function automatic bit tag_free(int tag);
    int inst = tag_inst[tag];
    if (inst < 0) return 1'b1;
    if (!inst_finished(inst)) return 1'b0;
    if (inst_threads[inst] != 0 || inst_frames_pending[inst] != 0 || inst_late[inst] != 0) return 1'b0;
    if (inst_state[inst] == S_REFUSED) return cyc - inst_finish_cycle[inst] > 20;
    return cyc - inst_finish_cycle[inst] > REUSE_GAP && cyc - inst_last_tx[inst] > REUSE_GAP;
  endfunction

  // frame building
  // dwords of one frame from SOF to EOF. It uses nothing outside its arguments, so it is compiled
  // once and not into every caller.
  function automatic void build_frame(int tag, int header_offset, int length, int frame_type, int salt,
                                      bit scramble, int pseed, int ptag, int pcommand, bit protect,
                                      logic [15:0] guard [$], bit invert, output logic [32:0] words [$]);
    /* verilator no_inline_task */
    logic [7:0] header [24];
    logic [7:0] bytes_now [4];
    logic [31:0] crc;
    logic [31:0] word;
    logic [15:0] state;
    logic [7:0] value;
    int count;
    int low;
    int offset;
    words.delete();
    for (int index = 0; index < 24; index++) header[index] = pattern_byte(salt, 'h55, 0, index);
    header[0] = 8'(frame_type);
    header[17] = (header[17] & 8'h80) | 8'(tag & 'h7F);
    low = (salt & 1) ? (header[23] & 3) : 0;
    header[21] = 8'(header_offset >> 16);
    header[22] = 8'(header_offset >> 8);
    header[23] = 8'((header_offset & 'hFC) | low);
    crc = 32'hFFFFFFFF;
    state = 16'hFFFF;
    words.push_back({1'b1, PRIM_SOF});
    count = 6 + length / 4;
    for (int index = 0; index < count; index++) begin
      for (int lane_byte = 0; lane_byte < 4; lane_byte++) begin
        offset = header_offset + 4 * (index - 6) + lane_byte;
        if (index < 6) value = header[4 * index + lane_byte];
        else if (protect && offset % 520 == 512 && offset / 520 < guard.size()) value = guard[offset / 520][15:8];
        else if (protect && offset % 520 == 513 && offset / 520 < guard.size()) value = guard[offset / 520][7:0];
        else value = pattern_byte(pseed, ptag, pcommand, offset);
        if (invert && index >= 6) value = ~value;
        bytes_now[lane_byte] = value;
        crc = crc32_byte(crc, value);
      end
      word = {bytes_now[0], bytes_now[1], bytes_now[2], bytes_now[3]};
      if (scramble) word ^= scramble_next(state);
      words.push_back({1'b0, word});
    end
    word = ~crc;
    if (scramble) word ^= scramble_next(state);
    words.push_back({1'b0, word});
    words.push_back({1'b1, PRIM_EOF});
  endfunction

  function automatic logic [31:0] random_align();
    case (rnd() % 4)
      0: return PRIM_ALIGN0;
      1: return PRIM_ALIGN1;
      2: return PRIM_ALIGN2;
      default: return PRIM_ALIGN3;
    endcase
  endfunction

  // builds a frame of an instance and queues it on a lane; returns its frame id
  function automatic int emit_frame(int lane, int inst, int burst, int header_offset, int length,
                                    int flags, int arg);
    int frame = frame_count;
    int salt = rnd();
    int frame_type = (flags & F_TYPE) ? (arg & 'hFF) : 1;
    int position;
    int flip;
    logic [32:0] word;
    frame_count++;
    if (frame >= MAX_FRAMES) begin
      fail("frame table full");
      finishing = 1'b1;
      return 0;
    end
    frame_burst[frame] = burst;
    frame_inst[frame] = inst;
    frame_done[frame] = 1'b0;
    frame_offset[frame] = header_offset;
    frame_length[frame] = length;
    frame_flags[frame] = flags;
    frame_arg[frame] = arg;
    if (burst >= 0) burst_frames_left[burst]++;
    inst_frames_pending[inst]++;
    build_frame(inst_tag[inst], header_offset, length, frame_type, salt, descramble_on, seed, inst_tag[inst], inst,
                inst_prot[inst], inst_guard[inst], (flags & F_OFFSET) != 0, fwords);
    if (flags & F_CORRUPT) begin
      position = 1 + rnd() % (fwords.size() - 2);
      flip = rnd() % 32;
      word = fwords[position];
      word[flip] = ~word[flip];
      fwords[position] = word;
    end
    if (flags & F_CORRUPT) exp_lane_crc[lane]++;
    else if (flags & (F_TYPE | F_BADLEN)) exp_lane_drop[lane]++;
    else exp_lane_frames[lane]++;
    txq[lane].push_back({2'b11, 30'h0, 32'(frame)});
    foreach (fwords[index]) begin
      if (index > 0 && align_rate > 0 && chance(align_rate)) txq[lane].push_back({31'h0, 1'b1, random_align()});
      if (index > 0 && index + 1 < fwords.size() && other_rate > 0 && chance(other_rate))
        txq[lane].push_back({31'h0, 1'b1, (rnd() & 1) ? PRIM_OTHER0 : PRIM_OTHER1});
      txq[lane].push_back({31'h0, fwords[index]});
    end
    txq[lane].push_back({2'b10, 30'h0, 32'(frame)});
    return frame;
  endfunction

  // a frame cut short by the next SOF
  function automatic void emit_cut(int lane, int inst, int header_offset);
    int count = urange(1, 12);
    build_frame(inst_tag[inst], header_offset, 64, 1, rnd(), descramble_on, seed, inst_tag[inst], inst,
                inst_prot[inst], inst_guard[inst], 1'b0, fwords);
    for (int index = 0; index < count && index < fwords.size() - 1; index++)
      txq[lane].push_back({31'h0, fwords[index]});
    exp_lane_either[lane]++;
  endfunction

  function automatic void frame_delivered(int lane, int frame);
    int burst = frame_burst[frame];
    int inst = frame_inst[frame];
    frame_done[frame] = 1'b1;
    frame_done_cycle[frame] = cyc;
    if (frame_flags[frame] & F_CORRUPT) irq_event(0);
    inst_frames_pending[inst]--;
    inst_last_tx[inst] = cyc;
    lane_history[lane].push_back(frame);
    if (lane_history[lane].size() > 64) void'(lane_history[lane].pop_front());
    if (lane_current[lane] == frame) lane_current[lane] = -1;
    if (burst >= 0) begin
      burst_frames_left[burst]--;
      if (burst_frames_left[burst] == 0 && !burst_delivered[burst]) begin
        burst_delivered[burst] = 1'b1;
        if (burst_open[burst]) begin
          burst_open[burst] = 1'b0;
          port_open[inst_port[inst]]--;
        end
      end
    end
  endfunction

  function automatic void lane_step(int lane, output logic valid, output logic prim,
                                    output logic [31:0] data);
    logic [63:0] entry;
    bit resume = 1'b0;
    valid = 1'b1;
    prim = 1'b1;
    data = PRIM_ALIGN0;
    if (phy_override[lane].size() > 0) begin
      {prim, data} = phy_override[lane].pop_front();
      return;
    end
    if (lane_quiet[lane] > 0) begin
      lane_quiet[lane]--;
      if (lane_quiet[lane] > 0) return;
      resume = 1'b1;
    end
    if (lane_pause[lane]) return;
    if (!resume && phy_gap_rate > 0 && chance(phy_gap_rate)) begin
      valid = 1'b0;
      data = rnd();
      prim = rnd() & 1;
      return;
    end
    while (txq[lane].size() > 0 && txq[lane][0][63]) begin
      entry = txq[lane].pop_front();
      if (entry[62]) lane_current[lane] = entry[31:0];
      else frame_delivered(lane, entry[31:0]);
    end
    if (txq[lane].size() > 0) begin
      entry = txq[lane].pop_front();
      prim = entry[32];
      data = entry[31:0];
      if (lane_counting) lane_dwords[lane]++;
      while (txq[lane].size() > 0 && txq[lane][0][63:62] == 2'b10) begin
        entry = txq[lane].pop_front();
        frame_delivered(lane, entry[31:0]);
      end
    end else if (rnd() % 8 == 0) begin
      data = PRIM_OTHER0;
    end
    if (resume && !(prim && data == PRIM_SOF))
      fail($sformatf("lane %0d: no SOF on the eighth rx_clk edge after its receive reset", lane));
  endfunction

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    // the lanes of a port share one clock, because every distinct clock edge is a simulation step.
    // The workload run gives the lanes of a port phases of their own, because a shared clock ends the
    // port's bursts together and costs the line figure about 0.04.
    initial begin
      string name;
      int phase = 4 * (lane / 4);
      if ($value$plusargs("test=%s", name) && name == "workload") phase = lane % 4;
      #(0.13 + 0.21 * phase);
      // spread spectrum as a slow phase wander: low phases of 0.835 and 0.833 ns in turn keep the mean period
      for (int count = 0; ; count++) begin
        rx_clk[lane] = 1'b1;
        #0.833;
        rx_clk[lane] = 1'b0;
        if (((count + 11 * phase) >> 5) & 1) #0.833;
        else #0.835;
      end
    end

    always @(posedge rx_clk[lane]) begin
      logic valid;
      logic prim;
      logic [31:0] data;
      // released on this edge; the dword driven on the seventh edge after it is sampled on the eighth
      if (rx_release_due[lane]) begin
        rx_release_due[lane] = 1'b0;
        rx_rst_n[lane] <= 1'b1;
        lane_quiet[lane] = 8;
      end
      lane_step(lane, valid, prim, data);
      phy_valid[lane] <= valid;
      phy_prim[lane] <= prim;
      phy_data[lane] <= data;
    end
  end

  function automatic int pick_lane(bit port);
    int best = -1;
    for (int lane = 4 * port; lane < 4 * port + 4; lane++)
      if (!lane_reserved[lane] && (best < 0 || txq[lane].size() < txq[best].size())) best = lane;
    return best;
  endfunction

  // random frames of one burst, with the errors the test asks for
  function automatic void plan_burst(int inst, int burst, int offset, int length, int lane);
    int position = offset;
    int stop = offset + length;
    int size;
    int limit;
    int bad_at;
    int wrong;
    bit last_frame;
    while (position < stop) begin
      limit = 1024;
      if (small_frame_rate > 0 && chance(small_frame_rate)) limit = 4 * urange(1, 40);
      else if (small_frame_rate > 0) limit = 4 * urange(1, 256);
      size = stop - position < limit ? stop - position : limit;
      // a wrong guard is found in the frame with its last guard byte; keep that frame off the burst end
      if (inst_prot[inst] && inst_bad[inst] != 0) begin
        for (int interval = 0; interval < 32; interval++) begin
          bad_at = interval * 520 + 513;
          if (inst_bad[inst][interval] && bad_at >= position && bad_at < position + size) begin
            if (position + size == stop && interval * 520 + 520 < stop) size = interval * 520 + 520 - position;
            if (inst_err_bytes[inst][1] < 0) begin
              inst_err_bytes[inst][1] = position + size;
              inst_err_alt[inst][1] = (position + size - 1) / 32 * 32 > position ?
                                      (position + size - 1) / 32 * 32 : position;
            end
            exp_guard_frames++;
          end
        end
      end
      last_frame = position + size == inst_len[inst];
      if (junk_rate > 0 && chance(junk_rate)) begin
        if (rnd() & 1) void'(emit_frame(lane, inst, -1, position, 4 * urange(1, 64), F_TYPE, urange(2, 255)));
        else void'(emit_frame(lane, inst, -1, position, (rnd() & 1) ? 0 : 1024 + 4 * urange(1, 16), F_BADLEN, 0));
      end
      if (outside_rate > 0 && chance(outside_rate)) txq[lane].push_back({31'h0, 1'b0, 32'(rnd())});
      if (cut_rate > 0 && chance(cut_rate)) emit_cut(lane, inst, position);
      if (crc_rate > 0 && chance(crc_rate)) void'(emit_frame(lane, inst, burst, position, size, F_CORRUPT, 0));
      if (inst_err_allowed[inst][0] && inst_err_bytes[inst][0] < 0 && chance(200)) begin
        wrong = position + 4 * urange(1, 16);
        inst_err_bytes[inst][0] = position;
        inst_err_alt[inst][0] = position;
        inst_err_required[inst][0] = 1'b1;
        exp_offset_frames++;
        void'(emit_frame(lane, inst, burst, wrong, 4 * urange(1, 64), F_OFFSET, 0));
      end
      void'(emit_frame(lane, inst, burst, position, size, 0, 0));
      // a retransmitted copy does not count towards the burst, which is complete without it
      if (duplicate_rate > 0 && !last_frame && chance(duplicate_rate))
        void'(emit_frame(lane, inst, -1, position, size, 0, 0));
      position += size;
    end
  endfunction

  function automatic void release_held(int inst);
    for (int index = held_inst.size() - 1; index >= 0; index--) begin
      if (held_inst[index] == inst) begin
        plan_burst(inst, held_burst[index], held_offset[index], held_length[index],
                   pick_lane(inst_port[inst]));
        held_inst.delete(index);
        held_burst.delete(index);
        held_offset.delete(index);
        held_length.delete(index);
      end
    end
  endfunction

  // scenarios from the reference model
  logic [31:0] scen [SCEN_WORDS];
  int scen_commands = 0;
  int scen_max_burst = 8;
  int scen_command_word [512];
  int scen_burst_word [512][$];
  int scen_event_word [512];
  int scen_final_word = 0;
  bit scen_issued_all = 1'b0;
  int group_arrived [64];
  int group_next [64];
  int spawn_inst [$];
  int spawn_burst [$];
  int spawn_index [$];
  int late_inst [$];
  int late_word [$];
  int inst_late [MAX_INST];
  int inst_activity [MAX_INST];
  bit inst_read_block [MAX_INST];
  int inst_lane_force [MAX_INST];
  int inst_credit_delay [MAX_INST];
  int inst_xrdy_cycle [MAX_INST];
  bit inst_random_abort [MAX_INST];
  bit inst_lost_frames [MAX_INST];

  function automatic bit load_scenario(string path);
    int word;
    int bursts;
    int frames;
    int events_count;
    for (int index = 0; index < SCEN_WORDS; index++) scen[index] = 'x;
    $readmemh(path, scen);
    if (scen[0] !== 32'h5C3E0001) begin
      fail($sformatf("scenario file %s missing or not a scenario", path));
      return 1'b0;
    end
    scen_commands = scen[1];
    scen_max_burst = scen[2];
    word = 4;
    for (int command = 0; command < scen_commands; command++) begin
      if (scen[word] !== 32'hC0DE0000 + command) begin
        fail($sformatf("scenario file %s broken at command %0d", path, command));
        return 1'b0;
      end
      scen_command_word[command] = word;
      bursts = scen[word + 7];
      word += 8;
      scen_burst_word[command].delete();
      for (int burst = 0; burst < bursts; burst++) begin
        scen_burst_word[command].push_back(word);
        frames = scen[word + 3];
        word += 4 + 4 * frames;
      end
      scen_event_word[command] = word;
      events_count = scen[word];
      word += 1 + 2 * events_count;
    end
    if (scen[word] !== 32'hC0C0C0C0 || scen[word + 38] !== 32'hE0D0E0D0) begin
      fail($sformatf("scenario file %s has no counter record", path));
      return 1'b0;
    end
    scen_final_word = word;
    return 1'b1;
  endfunction

  // a transfer-ready of a scenario command
  function automatic void scenario_burst(int inst, int burst, int index, int offset, int length);
    int command = inst_scen[inst];
    int word;
    int flags = scen[scen_command_word[command] + 1];
    inst_activity[inst] = cyc;
    if (index >= scen_burst_word[command].size()) begin
      if (!(flags & C_ABORT))
        fail($sformatf("tag %0d transfer-ready %0d beyond the %0d planned", inst_tag[inst], index,
                       scen_burst_word[command].size()));
      return;
    end
    word = scen_burst_word[command][index];
    if (offset != int'(scen[word]) || length != int'(scen[word + 1]))
      fail($sformatf("tag %0d burst %0d is %0d+%0d, model gives %0d+%0d", inst_tag[inst], index, offset, length,
                     scen[word], scen[word + 1]));
    inst_threads[inst]++;
    spawn_inst.push_back(inst);
    spawn_burst.push_back(burst);
    spawn_index.push_back(index);
  endfunction

  function automatic void burst_unpin(int burst);
    int inst = burst_inst[burst];
    burst_frames_left[burst]--;
    if (burst_frames_left[burst] == 0 && !burst_delivered[burst]) begin
      burst_delivered[burst] = 1'b1;
      if (burst_open[burst]) begin
        burst_open[burst] = 1'b0;
        port_open[inst_port[inst]]--;
      end
    end
  endfunction

  task automatic scenario_thread();
    int inst = spawn_inst.pop_front();
    int burst = spawn_burst.pop_front();
    int index = spawn_index.pop_front();
    int word = scen_burst_word[inst_scen[inst]][index];
    int group = scen[word + 2] & 'hFF;
    int rank = (scen[word + 2] >> 8) & 'hFF;
    int members = (scen[word + 2] >> 16) & 'hFF;
    int frames = scen[word + 3];
    int my_epoch = epoch;
    int previous = -1;
    int previous_lane = -1;
    int frame_word;
    int flags;
    int lane;
    int delay;
    burst_frames_left[burst]++;
    if (group != 0) begin
      group_arrived[group]++;
      while ((group_arrived[group] < members || group_next[group] != rank) && epoch == my_epoch)
        @(posedge core_clk);
    end
    for (int frame = 0; frame < frames && epoch == my_epoch; frame++) begin
      frame_word = word + 4 + 4 * frame;
      flags = scen[frame_word + 2] & 'hFF;
      lane = (scen[frame_word + 2] >> 8) & 'hFF;
      delay = scen[frame_word + 2] >> 16;
      if (flags & F_LATE) begin
        inst_late[inst]++;
        late_inst.push_back(inst);
        late_word.push_back(frame_word);
        continue;
      end
      if (previous >= 0 && lane != previous_lane)
        while (!frame_done[previous] && epoch == my_epoch) @(posedge core_clk);
      repeat (delay) @(posedge core_clk);
      if (epoch != my_epoch) break;
      previous = emit_frame(lane, inst, (flags & (F_TYPE | F_BADLEN)) ? -1 : burst, scen[frame_word],
                            scen[frame_word + 1], flags, scen[frame_word + 3]);
      previous_lane = lane;
    end
    if (group != 0) group_next[group]++;
    if (epoch == my_epoch) burst_unpin(burst);
    inst_threads[inst]--;
  endtask

  task automatic late_thread();
    int inst = late_inst.pop_front();
    int frame_word = late_word.pop_front();
    int my_epoch = epoch;
    while (inst_state[inst] != S_ABORTED && epoch == my_epoch) @(posedge core_clk);
    repeat (scen[frame_word + 2] >> 16) @(posedge core_clk);
    if (epoch == my_epoch)
      void'(emit_frame((scen[frame_word + 2] >> 8) & 'hFF, inst, -1, scen[frame_word], scen[frame_word + 1],
                       scen[frame_word + 2] & 'hEF, scen[frame_word + 3]));
    inst_late[inst]--;
  endtask

  initial begin
    forever begin
      @(posedge core_clk);
      repeat (spawn_inst.size()) begin
        fork
          scenario_thread();
        join_none
      end
      repeat (late_inst.size()) begin
        fork
          late_thread();
        join_none
      end
    end
  end

  // aborts of scenario commands once the host has been quiet for a while
  function automatic void plan_scenario_aborts();
    int inst;
    int flags;
    int quiet_since;
    foreach (active[index]) begin
      inst = active[index];
      if (inst_scen[inst] < 0 || inst_abort_wanted[inst] || inst_state[inst] == S_VOID) continue;
      flags = scen[scen_command_word[inst_scen[inst]] + 1];
      if (!(flags & C_ABORT) || inst_state[inst] == S_QUEUED) continue;
      if (inst_xrdys[inst] < scen_burst_word[inst_scen[inst]].size()) continue;
      if (inst_threads[inst] != 0 || inst_frames_pending[inst] != 0) continue;
      quiet_since = inst_last_tx[inst] > inst_activity[inst] ? inst_last_tx[inst] : inst_activity[inst];
      if (cyc - quiet_since > 800) inst_abort_wanted[inst] = 1'b1;
    end
  endfunction

  task automatic scenario_issue();
    int start = cyc;
    int word;
    int flags;
    int tag;
    int length;
    int inst;
    int event_word;
    logic [31:0] value;
    logic [31:0] alternative;
    for (int command = 0; command < scen_commands && !finishing; command++) begin
      word = scen_command_word[command];
      flags = scen[word + 1];
      tag = flags & 'h7F;
      length = scen[word + 2];
      while (cyc < start + int'(scen[word + 3])) @(posedge core_clk);
      if (flags & C_DUPLICATE) begin
        inst = tag_inst[tag];
        if (inst < 0 || inst_state[inst] != S_OPEN) begin
          fail($sformatf("scenario command %0d: tag %0d is not open for the second command", command, tag));
          continue;
        end
        inst_read_block[inst] = 1'b1;
        push_command(inst, 1'b0, 1'b1, length);
        continue;
      end
      while (!tag_free(tag) && !finishing) @(posedge core_clk);
      inst = new_instance(tag, length, flags[8], flags[9], scen[word + 6]);
      inst_scen[inst] = command;
      inst_activity[inst] = cyc;
      tag_inst[tag] = inst;
      inst_read_delay[inst] = scen[word + 4] & 'hFFFF;
      if ((scen[word + 4] >> 16) != 'hFFFF) inst_read_limit[inst] = scen[word + 4] >> 16;
      inst_credit_flags[inst] = scen[word + 5];
      if (scen[word + 5] & CREDIT_EARLY) early_credit_inst = inst;
      event_word = scen_event_word[command];
      for (int index = 0; index < int'(scen[event_word]); index++) begin
        value = scen[event_word + 1 + 2 * index];
        alternative = scen[event_word + 2 + 2 * index];
        inst_expect[inst].push_back({alternative == 32'hFFFFFFFF ? 8'hFF : 8'h00, alternative[23:0], value});
        if (value[31:28] == EV_ERROR) begin
          inst_err_allowed[inst][value[25:24]] = 1'b1;
          inst_err_required[inst][value[25:24]] = 1'b1;
        end
      end
      if (flags & C_ABORT_ONLY) begin
        inst_abort_only[inst] = 1'b1;
        inst_abort_wanted[inst] = 1'b1;
        inst_abort_sent[inst] = 1'b1;
        push_command(inst, 1'b1, 1'b0, 0);
      end else begin
        inst_refuse[inst] = command_refused(inst);
        push_command(inst, 1'b0, 1'b0, length);
      end
    end
    scen_issued_all = 1'b1;
  endtask

  task automatic check_scenario_counters();
    int word = scen_final_word + 1;
    snapshot();
    for (int lane = 0; lane < 8; lane++) begin
      expect_counter($sformatf("LANE_FRAMES%0d", lane), snap_frames[lane], scen[word + lane]);
      expect_counter($sformatf("LANE_CRC%0d", lane), snap_crc[lane], scen[word + 8 + lane]);
      expect_counter($sformatf("LANE_DROP%0d", lane), snap_drop[lane], scen[word + 16 + lane]);
      expect_counter($sformatf("LANE_OVF%0d", lane), snap_overflow[lane], scen[word + 24 + lane]);
    end
    expect_counter("OFFSET_ERR", snap_offset, scen[word + 32]);
    expect_counter("GUARD_ERR", snap_guard, scen[word + 33]);
    expect_counter("LATE_BEATS", snap_late, scen[word + 34]);
    expect_counter("DROP_CRED", snap_drop_credit, scen[word + 35]);
    expect_counter("FREE_SEGS", snap_free, scen[word + 36]);
    expect_counter("DROP_CRED (bench count)", snap_drop_credit, exp_drop_credit);
  endtask

  bit xrdy_force = 1'b0;
  int xrdy_force_value = 0;
  bit credit_block = 1'b0;
  int credit_force = -1;
  bit credit_taken = 1'b0;
  int last_credit_cycle = 0;
  bit read_cancel = 1'b0;
  int cmd_not_before = 0;

  // command port
  typedef struct packed {
    logic abort;
    logic duplicate;
    logic protect;
    logic port;
    logic [6:0] tag;
    logic [23:0] length;
    logic [15:0] inst;
  } command_t;

  command_t cmd_queue [$];
  command_t cmd_current;
  int last_cmd_cycle = -1;

  // read requests
  typedef struct packed {
    logic [6:0] tag;
    logic [15:0] inst;
    logic [7:0] segs;
    logic nothing;
  } read_t;

  read_t read_queue [$];
  read_t read_current;
  read_t read_served [$];
  int stream_beat = 0;
  int stream_seg_done = 0;
  int stream_seg_id = -1;

  // segments held by the back end
  bit seg_out [256];
  int seg_owner [256];
  int credit_seg [$];
  int credit_due [$];
  int recent_credit_cycle [$];
  int exp_drop_credit = 0;
  int intended_drop_credit = 0;
  int early_credit_inst = -1;

  // activity
  int last_progress = 0;
  int beats_streamed = 0;
  int events_seen = 0;
  int xrdys_seen = 0;
  int max_first_latency = 0;
  int first_checks = 0;
  bit in_core_reset = 1'b1;
  int core_release_cycle = 0;
  int core_assert_cycle = 0;
  bit core_ready_seen = 1'b0;
  int core_ready_cycle = 0;
  int xrdy_ready_low_cycle = 0;
  bit reset_window = 1'b1;
  bit cred_ready_at_release = 1'b0;
  bit read_ready_at_release = 1'b0;
  int last_read_cycle = -1;

  // event log
  bit event_log_on = 1'b0;
  int log_inst [$];
  int log_kind [$];
  int log_code [$];
  int log_bytes [$];

  function automatic void push_command(int inst, bit abort, bit duplicate, int length);
    command_t command;
    command.abort = abort;
    command.duplicate = duplicate;
    command.protect = inst_prot[inst];
    command.port = inst_port[inst];
    command.tag = 7'(inst_tag[inst]);
    command.length = 24'(length);
    command.inst = 16'(inst);
    cmd_queue.push_back(command);
  endfunction

  function automatic bit command_refused(int inst);
    int tag = inst_tag[inst];
    int length = inst_len[inst];
    if (length == 0 || length % 4 != 0) return 1'b1;
    if (inst_prot[inst] && length % 520 != 0) return 1'b1;
    return 1'b0;
  endfunction

  // segments that are not available: an upper bound
  function automatic int used_upper(int exclude);
    int total = 0;
    int inst;
    foreach (active[index]) begin
      inst = active[index];
      if (inst == exclude) continue;
      if (inst_state[inst] == S_ABORTED || inst_abort_taken[inst] || inst_state[inst] == S_VOID) total += inst_out[inst];
      else if (inst_state[inst] == S_OPEN || inst_state[inst] == S_CLOSED)
        total += ceil_segments(inst_asked[inst]) - inst_segs_credited[inst];
      if (inst_state[inst] == S_OPEN && inst_xrdys[inst] == 0)
        total += ceil_segments(inst_len[inst] < 128 * max_burst_allowed() ? inst_len[inst] : 128 * max_burst_allowed());
    end
    foreach (recent_credit_cycle[index]) if (cyc - recent_credit_cycle[index] < 3) total++;
    return total;
  endfunction

  // segments promised or allocated: a lower bound
  function automatic int used_lower();
    int total = 0;
    int inst;
    foreach (active[index]) begin
      inst = active[index];
      if (inst_state[inst] == S_OPEN && !inst_abort_taken[inst])
        total += ceil_segments(inst_asked[inst]) - inst_segs_credited[inst];
      else
        total += inst_out[inst];
    end
    return total;
  endfunction

  // transfer-readies
  function automatic void on_xrdy(int tag, bit port, int offset, int length);
    int inst = tag_inst[tag];
    int burst;
    int lane;
    int previous;
    int used;
    xrdys_seen++;
    if (inst < 0 || inst_state[inst] != S_OPEN) begin
      fail($sformatf("transfer-ready for tag %0d, which has no open command", tag));
      return;
    end
    if (port != inst_port[inst]) fail($sformatf("transfer-ready for tag %0d on port %0d", tag, port));
    if (offset != inst_asked[inst])
      fail($sformatf("tag %0d transfer-ready offset %0d, expected %0d", tag, offset, inst_asked[inst]));
    if (length <= 0 || offset + length > inst_len[inst])
      fail($sformatf("tag %0d transfer-ready length %0d at %0d of %0d", tag, length, offset, inst_len[inst]));
    if (length > 128 * max_burst_allowed(xrdy_offer_cycle))
      fail($sformatf("tag %0d transfer-ready length %0d over MAX_BURST %0d", tag, length,
                     max_burst_allowed(xrdy_offer_cycle)));
    if (offset + length != inst_len[inst] && length % 128 != 0)
      fail($sformatf("tag %0d transfer-ready length %0d not whole segments", tag, length));
    if (inst_xrdys[inst] > 0) begin
      previous = inst_xburst[inst][inst_xburst[inst].size() - 1];
      if (!burst_delivered[previous])
        fail($sformatf("tag %0d next transfer-ready before its previous burst was sent", tag));
      if (port_open[port] >= PORT_OPEN_LIMIT)
        fail($sformatf("tag %0d next burst with %0d bursts of port %0d still open", tag, port_open[port], port));
    end else begin
      inst_first_seen[inst] = 1'b1;
      if (inst_cmd_cycle[inst] >= 0 && cyc - inst_cmd_cycle[inst] > max_first_latency && inst_first_deadline[inst] >= 0)
        max_first_latency = cyc - inst_cmd_cycle[inst];
    end
    burst = burst_count;
    burst_count++;
    if (burst >= MAX_BURSTS) begin
      fail("burst table full");
      finishing = 1'b1;
      return;
    end
    burst_inst[burst] = inst;
    burst_frames_left[burst] = 0;
    burst_delivered[burst] = 1'b0;
    // a burst issued after its tag's abort was taken is closed by that abort
    burst_open[burst] = !inst_abort_taken[inst];
    if (burst_open[burst]) port_open[port]++;
    inst_xend[inst].push_back(offset + length);
    inst_xburst[inst].push_back(burst);
    inst_asked[inst] = offset + length;
    inst_xrdys[inst]++;
    inst_xrdy_cycle[inst] = cyc;
    used = used_lower();
    if (used > 256) fail($sformatf("%0d segments promised or held, more than the buffer", used));
    last_progress = cyc;
    if (inst_scen[inst] >= 0) scenario_burst(inst, burst, inst_xrdys[inst] - 1, offset, length);
    else if (inst_hold[inst]) begin
      held_inst.push_back(inst);
      held_burst.push_back(burst);
      held_offset.push_back(offset);
      held_length.push_back(length);
    end else plan_burst(inst, burst, offset, length, inst_lane_force[inst] >= 0 ? inst_lane_force[inst] : pick_lane(port));
  endfunction

  // events
  function automatic void retire_check(int inst);
    if (inst_state[inst] == S_OPEN && inst_done[inst] &&
        inst_segs_streamed[inst] == ceil_segments(inst_len[inst])) begin
      inst_state[inst] = S_CLOSED;
      inst_finish_cycle[inst] = cyc;
    end
  endfunction

  function automatic void on_event(int tag, int kind, int code, int bytes);
    int inst = tag_inst[tag];
    logic [63:0] expected;
    int want;
    int alternative;
    if (directed_event(tag, kind, code, bytes)) return;
    events_seen++;
    last_progress = cyc;
    if (event_log_on) begin
      log_inst.push_back(inst);
      log_kind.push_back(kind);
      log_code.push_back(code);
      log_bytes.push_back(bytes);
    end
    if (inst < 0) begin
      fail($sformatf("event kind %0d for tag %0d, which never had a command", kind, tag));
      return;
    end
    if (kind != EV_ERROR && code != 0) fail($sformatf("tag %0d event kind %0d with code %0d", tag, kind, code));
    if (inst_scen[inst] >= 0 && inst_state[inst] != S_VOID) begin
      if (inst_expect[inst].size() == 0) begin
        fail($sformatf("tag %0d unexpected event kind %0d code %0d bytes %0d", tag, kind, code, bytes));
      end else begin
        expected = inst_expect[inst].pop_front();
        want = expected[23:0];
        alternative = expected[55:32];
        if (kind != int'(expected[31:28]) || (kind == EV_ERROR && code != int'(expected[25:24])) ||
            (expected[63:56] != 8'hFF && bytes != want && bytes != alternative))
          fail($sformatf("tag %0d event kind %0d code %0d bytes %0d, expected kind %0d code %0d bytes %0d",
                         tag, kind, code, bytes, expected[31:28], expected[25:24], want));
      end
    end
    case (kind)
      EV_READY: begin
        if (inst_state[inst] != S_OPEN || inst_done[inst])
          fail($sformatf("tag %0d READY without an open command", tag));
        else if (inst_readies[inst] >= inst_xrdys[inst])
          fail($sformatf("tag %0d READY with no burst open", tag));
        else begin
          if (bytes != inst_xend[inst][inst_readies[inst]])
            fail($sformatf("tag %0d READY bytes %0d, burst ends at %0d", tag, bytes,
                           inst_xend[inst][inst_readies[inst]]));
          inst_readies[inst]++;
          inst_segs_ready[inst] = bytes / 128;
          inst_ready_cycle[inst] = cyc;
        end
      end
      EV_DONE: begin
        if (inst_state[inst] != S_OPEN || inst_done[inst])
          fail($sformatf("tag %0d DONE without an open command", tag));
        else begin
          if (bytes != inst_len[inst] || inst_readies[inst] != inst_xrdys[inst] || inst_asked[inst] != inst_len[inst])
            fail($sformatf("tag %0d DONE bytes %0d of %0d after %0d of %0d READY", tag, bytes, inst_len[inst],
                           inst_readies[inst], inst_xrdys[inst]));
          inst_done[inst] = 1'b1;
          inst_segs_ready[inst] = ceil_segments(inst_len[inst]);
          inst_ready_cycle[inst] = cyc;
          retire_check(inst);
        end
      end
      EV_ERROR: begin
        if (code <= 2) irq_event(code == 0 ? 2 : code == 1 ? 1 : 5);
        if (code > 2) fail($sformatf("tag %0d ERROR code %0d", tag, code));
        else if (inst_state[inst] == S_QUEUED && inst_refuse[inst] && code == 2) begin
          inst_state[inst] = S_REFUSED;
          inst_finish_cycle[inst] = cyc;
          inst_err_seen[inst][2] = 1'b1;
        end else if (inst_state[inst] != S_OPEN) begin
          fail($sformatf("tag %0d ERROR code %0d without an open command", tag, code));
        end else if (!inst_err_allowed[inst][code]) begin
          fail($sformatf("tag %0d unexpected ERROR code %0d at %0d", tag, code, bytes));
        end else if (inst_err_seen[inst][code]) begin
          fail($sformatf("tag %0d second ERROR of code %0d", tag, code));
        end else begin
          inst_err_seen[inst][code] = 1'b1;
          if (inst_scen[inst] < 0 && inst_err_bytes[inst][code] >= 0 && bytes != inst_err_bytes[inst][code] &&
              bytes != inst_err_alt[inst][code])
            fail($sformatf("tag %0d ERROR code %0d bytes %0d, expected %0d", tag, code, bytes,
                           inst_err_bytes[inst][code]));
          if (abort_on_error && code != 2) inst_abort_wanted[inst] = 1'b1;
        end
      end
      EV_ABORTED: begin
        if (!inst_abort_taken[inst] || inst_state[inst] == S_ABORTED || inst_state[inst] == S_REFUSED)
          fail($sformatf("tag %0d ABORTED without an abort", tag));
        else begin
          inst_state[inst] = S_ABORTED;
          inst_finish_cycle[inst] = cyc;
        end
      end
    endcase
  endfunction

  // stream
  function automatic void on_beat(logic [255:0] data, logic [31:0] keep, logic last, int id, int user);
    read_t request;
    int inst;
    int segment;
    int base;
    int beats_in_seg;
    logic [31:0] want_keep;
    bit seg_last;
    beats_streamed++;
    last_progress = cyc;
    if (stale_beat(data, last, id, user)) return;
    while (read_served.size() > 0 && read_served[0].segs == 0) void'(read_served.pop_front());
    if (read_served.size() == 0) begin
      fail($sformatf("stream beat for tag %0d with no read request", id));
      return;
    end
    request = read_served[0];
    inst = request.inst;
    if (id != request.tag) fail($sformatf("stream tid %0d, request is for tag %0d", id, request.tag));
    segment = inst_segs_streamed[inst];
    base = 128 * segment + 32 * stream_beat;
    beats_in_seg = (inst_len[inst] - 128 * segment + 31) / 32;
    if (beats_in_seg > 4) beats_in_seg = 4;
    if (stream_beat == 0) begin
      stream_seg_id = user;
      if (seg_out[user])
        fail($sformatf("segment %0d streamed for tag %0d while tag %0d still holds it", user, id,
                       inst_tag[seg_owner[user]]));
    end else if (user != stream_seg_id) begin
      fail($sformatf("tag %0d segment id changed from %0d to %0d inside a segment", id, stream_seg_id, user));
    end
    for (int index = 0; index < 32; index++) want_keep[index] = base + index < inst_len[inst];
    if (keep != want_keep) fail($sformatf("tag %0d offset %0d tkeep %h, expected %h", id, base, keep, want_keep));
    for (int index = 0; index < 32; index++) begin
      if (want_keep[index] && data[8 * index +: 8] !== expected_byte(inst, base + index)) begin
        fail($sformatf("tag %0d byte %0d is %h, expected %h", id, base + index, data[8 * index +: 8],
                       expected_byte(inst, base + index)));
        break;
      end
    end
    seg_last = stream_beat + 1 == beats_in_seg;
    if (last != (seg_last && stream_seg_done + 1 == request.segs))
      fail($sformatf("tag %0d tlast %0d at offset %0d", id, last, base));
    stream_beat++;
    if (seg_last) begin
      stream_beat = 0;
      stream_seg_done++;
      inst_segs_streamed[inst]++;
      seg_out[user] = 1'b1;
      seg_owner[user] = inst;
      inst_out[inst]++;
      if (inst_first_seg[inst] < 0) inst_first_seg[inst] = user;
      if (!credit_hold) begin
        credit_seg.push_back(user);
        credit_due.push_back(cyc + (inst_credit_delay[inst] >= 0 ? inst_credit_delay[inst] : urange(0, credit_delay_max)));
      end
      retire_check(inst);
      if (stream_seg_done == request.segs) begin
        stream_seg_done = 0;
        void'(read_served.pop_front());
      end
    end
  endfunction

  function automatic void on_credit(int segment);
    int inst;
    last_progress = cyc;
    if (!seg_out[segment]) begin
      exp_drop_credit++;
      irq_event(4);
      return;
    end
    inst = seg_owner[segment];
    seg_out[segment] = 1'b0;
    inst_out[inst]--;
    inst_segs_credited[inst]++;
    recent_credit_cycle.push_back(cyc);
    if ((inst_credit_flags[inst] & CREDIT_TWICE) && segment == inst_first_seg[inst]) begin
      inst_credit_flags[inst] &= ~CREDIT_TWICE;
      credit_seg.push_back(segment);
      credit_due.push_back(cyc + 2);
      intended_drop_credit++;
    end
  endfunction

  // reads the back end may ask for now
  function automatic void plan_reads();
    int inst;
    int count;
    read_t request;
    foreach (active[index]) begin
      inst = active[index];
      if (inst_state[inst] != S_OPEN || inst_abort_wanted[inst] || inst_abort_sent[inst] || inst_read_block[inst]) continue;
      count = inst_segs_ready[inst] - inst_segs_asked[inst];
      if (inst_segs_asked[inst] + count > inst_read_limit[inst]) count = inst_read_limit[inst] - inst_segs_asked[inst];
      if (count <= 0 && !(zero_read_rate > 0 && chance(zero_read_rate) && inst_segs_ready[inst] > 0)) continue;
      if (cyc - inst_ready_cycle[inst] < inst_read_delay[inst]) continue;
      if (count > 255) count = 255;
      if (read_random_chunks && count > 1) count = urange(1, count);
      if (count < 0) count = 0;
      request.tag = 7'(inst_tag[inst]);
      request.inst = 16'(inst);
      request.segs = 8'(count);
      request.nothing = 1'b0;
      inst_segs_asked[inst] += count;
      read_queue.push_back(request);
    end
  endfunction

  function automatic bit reads_outstanding(int inst);
    return inst_segs_asked[inst] != inst_segs_streamed[inst];
  endfunction

  // aborts the back end wants
  function automatic void plan_aborts();
    int inst;
    foreach (active[index]) begin
      inst = active[index];
      if (inst_abort_sent[inst] || (inst_state[inst] != S_OPEN && inst_state[inst] != S_CLOSED)) continue;
      if (inst_abort_wanted[inst] && !reads_outstanding(inst)) begin
        inst_abort_sent[inst] = 1'b1;
        push_command(inst, 1'b1, 1'b0, 0);
      end
    end
  endfunction

  // clean-up of the active list
  function automatic void retire();
    int inst;
    for (int index = active.size() - 1; index >= 0; index--) begin
      inst = active[index];
      if (inst_finished(inst) && inst_out[inst] == 0 && inst_threads[inst] == 0 &&
          inst_frames_pending[inst] == 0 && cyc - inst_finish_cycle[inst] > REUSE_GAP + 10)
        active.delete(index);
    end
    while (recent_credit_cycle.size() > 0 && cyc - recent_credit_cycle[0] > 3) void'(recent_credit_cycle.pop_front());
  endfunction

  // core clock: every port in one place, credits before beats
  logic xrdy_pending = 1'b0;
  logic [6:0] xrdy_tag_q;
  logic xrdy_port_q;
  logic [23:0] xrdy_offset_q;
  logic [23:0] xrdy_length_q;
  logic evt_pending = 1'b0;
  logic [34:0] evt_q;
  logic axis_pending = 1'b0;
  logic [255:0] axis_data_q;
  logic [31:0] axis_keep_q;
  logic [15:0] axis_side_q;
  bit reset_between = 1'b0;

  realtime core_assert_time = 0;

  always @(negedge core_rst_n) begin
    reset_between = 1'b1;
    core_assert_time = $realtime;
  end

  function automatic void check_outputs_stable();
    bit exempt = reset_between || !core_rst_n;
    if (xrdy_pending && !exempt && (xrdy_valid !== 1'b1 || xrdy_tag !== xrdy_tag_q || xrdy_port !== xrdy_port_q ||
                                    xrdy_offset !== xrdy_offset_q || xrdy_length !== xrdy_length_q))
      fail("xrdy_valid dropped or a field changed before the transfer");
    if (evt_pending && !exempt &&
        (be_evt_valid !== 1'b1 || {be_evt_tag, be_evt_kind, be_evt_code, be_evt_bytes} !== evt_q[34:0]))
      fail("be_evt_valid dropped or a field changed before the transfer");
    if (axis_pending && !exempt && (be_axis_tvalid !== 1'b1 || be_axis_tdata !== axis_data_q ||
                                    be_axis_tkeep !== axis_keep_q ||
                                    {be_axis_tlast, be_axis_tid, be_axis_tuser} !== axis_side_q))
      fail("be_axis_tvalid dropped or a field changed before the transfer");
    if (xrdy_valid === 1'b1 && !xrdy_pending) xrdy_offer_cycle = cyc;
    xrdy_pending = xrdy_valid === 1'b1 && xrdy_ready !== 1'b1;
    xrdy_tag_q = xrdy_tag;
    xrdy_port_q = xrdy_port;
    xrdy_offset_q = xrdy_offset;
    xrdy_length_q = xrdy_length;
    evt_pending = be_evt_valid === 1'b1 && be_evt_ready !== 1'b1;
    evt_q = {be_evt_tag, be_evt_kind, be_evt_code, be_evt_bytes};
    axis_pending = be_axis_tvalid === 1'b1 && be_axis_tready !== 1'b1;
    axis_data_q = be_axis_tdata;
    axis_keep_q = be_axis_tkeep;
    axis_side_q = {be_axis_tlast, be_axis_tid, be_axis_tuser};
    reset_between = 1'b0;
  endfunction

  function automatic void check_reset_quiet();
    bit any_valid = xrdy_valid === 1'b1 || be_evt_valid === 1'b1 || be_axis_tvalid === 1'b1;
    bit any_ready = cmd_ready === 1'b1 || be_rd_ready === 1'b1 || be_cred_ready === 1'b1;
    bit offered = cmd_valid || be_cred_valid || be_rd_valid;
    // a pulse shorter than three edges still leaves those edges void
    if (core_rst_n !== 1'b1 || cyc - core_assert_cycle < 3) begin
      // the specification lets the first three edges after the assertion
      // still transfer; such transfers are void
      if (cyc - core_assert_cycle >= 3 && ((xrdy_valid === 1'b1 && xrdy_ready) || (be_evt_valid === 1'b1 && be_evt_ready) ||
          (be_axis_tvalid === 1'b1 && be_axis_tready) || (cmd_ready === 1'b1 && cmd_valid) ||
          (be_rd_ready === 1'b1 && be_rd_valid) || (be_cred_ready === 1'b1 && be_cred_valid)))
        fail($sformatf("transfer %0d cycles after core_rst_n was asserted: valid %b%b%b ready %b%b%b",
                       cyc - core_assert_cycle, xrdy_valid, be_evt_valid, be_axis_tvalid, cmd_ready, be_rd_ready,
                       be_cred_ready));
      else if ((any_valid || any_ready) && cyc - core_assert_cycle >= 3)
        fail($sformatf("core port still active %0d cycles into the core reset", cyc - core_assert_cycle));
      in_core_reset = 1'b1;
      return;
    end
    if (in_core_reset) begin
      if (any_ready) begin
        in_core_reset = 1'b0;
        core_ready_cycle = cyc;
        cred_ready_at_release = be_cred_ready === 1'b1;
        read_ready_at_release = be_rd_ready === 1'b1;
        if (cyc - core_release_cycle > 80)
          fail($sformatf("core ports ready %0d cycles after the reset release", cyc - core_release_cycle));
      end else if (any_valid) begin
        fail("core output valid before the core ports became ready after reset");
      end else if (cyc - core_release_cycle > 80 && offered) begin
        fail("core ports not ready 80 cycles after the reset release");
        in_core_reset = 1'b0;
      end else if (cyc - core_release_cycle > 150) begin
        in_core_reset = 1'b0;
        core_ready_cycle = cyc;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    bit live;
    bit tready_pick;
    live = core_rst_n === 1'b1 && cyc - core_assert_cycle >= 3;
    cyc <= cyc + 1;
    check_reset_quiet();
    check_outputs_stable();

    // credits first, so a credit in the cycle of a segment's last beat finds it not out
    if (be_cred_valid && be_cred_ready === 1'b1 && live) begin
      on_credit(be_cred_seg);
      credit_taken = 1'b1;
      last_credit_cycle = cyc;
    end
    if (be_axis_tvalid === 1'b1 && be_axis_tready && live)
      on_beat(be_axis_tdata, be_axis_tkeep, be_axis_tlast, be_axis_tid, be_axis_tuser);
    if (be_evt_valid === 1'b1 && be_evt_ready && live)
      on_event(be_evt_tag, be_evt_kind, be_evt_code, be_evt_bytes);
    if (xrdy_valid === 1'b1 && xrdy_ready && live)
      on_xrdy(xrdy_tag, xrdy_port, xrdy_offset, xrdy_length);
    check_first_deadlines();

    // command port
    if (cmd_valid && cmd_ready === 1'b1 && live) begin
      on_command(cmd_current);
      cmd_valid <= 1'b0;
    end
    if ((!cmd_valid || (cmd_ready === 1'b1 && live)) && cmd_queue.size() > 0 && !finishing && cyc >= cmd_not_before) begin
      cmd_current = cmd_queue.pop_front();
      cmd_valid <= 1'b1;
      cmd_abort <= cmd_current.abort;
      cmd_tag <= cmd_current.tag;
      cmd_length <= cmd_current.length;
      cmd_port <= cmd_current.port;
      cmd_protect <= cmd_current.protect;
    end

    // read port; a core reset withdraws the request on offer
    if (read_cancel) begin
      be_rd_valid <= 1'b0;
      read_cancel = 1'b0;
    end else begin
      if (be_rd_valid && be_rd_ready === 1'b1 && live) begin
        if (read_current.segs != 0 && !read_current.nothing) read_served.push_back(read_current);
        last_read_cycle = cyc;
        be_rd_valid <= 1'b0;
      end
      if (live && !in_core_reset) begin
        plan_reads();
        plan_aborts();
      end
      if ((!be_rd_valid || (be_rd_ready === 1'b1 && live)) && read_queue.size() > 0) begin
        read_current = read_queue.pop_front();
        be_rd_valid <= 1'b1;
        be_rd_tag <= read_current.tag;
        be_rd_segs <= read_current.segs;
      end
    end

    // ready signals
    xrdy_ready <= xrdy_force ? xrdy_force_value[0] : chance(xrdy_ready_rate);
    // a directed count of beats, then tready held low
    tready_pick = chance(tready_rate);
    if (tready_beats >= 0) begin
      if (be_axis_tvalid === 1'b1 && be_axis_tready && tready_beats > 0) tready_beats--;
      tready_pick = tready_beats > 0;
    end
    be_axis_tready <= tready_pick;
    be_evt_ready <= chance(evt_ready_rate);
    retire();
  end

  // credit port, driven at the falling edge so that a credit can meet the last beat of its segment
  always @(negedge core_clk) begin
    int pick;
    bit offered;
    int beats_left;
    offered = be_cred_valid;
    if (credit_taken) begin
      credit_taken = 1'b0;
      offered = 1'b0;
      be_cred_valid <= 1'b0;
    end
    if (!offered && credit_force >= 0) begin
      be_cred_valid <= 1'b1;
      be_cred_seg <= 8'(credit_force);
      credit_force = -1;
      offered = 1'b1;
    end
    if (!offered && !credit_block && early_credit_inst >= 0 && be_axis_tvalid === 1'b1 && be_axis_tready &&
        read_served.size() > 0 && read_served[0].inst == early_credit_inst) begin
      beats_left = (inst_len[early_credit_inst] - 128 * inst_segs_streamed[early_credit_inst] + 31) / 32;
      if (beats_left > 4) beats_left = 4;
      if (stream_beat + 1 == beats_left) begin
        be_cred_valid <= 1'b1;
        be_cred_seg <= be_axis_tuser;
        intended_drop_credit++;
        early_credit_inst = -1;
        offered = 1'b1;
      end
    end
    if (!offered && !credit_block && credit_seg.size() > 0) begin
      pick = rnd() % credit_seg.size();
      if (credit_due[pick] <= cyc) begin
        be_cred_valid <= 1'b1;
        be_cred_seg <= 8'(credit_seg[pick]);
        credit_seg.delete(pick);
        credit_due.delete(pick);
      end
    end
  end

  function automatic void on_command(command_t command);
    int inst = command.inst;
    last_progress = cyc;
    last_cmd_cycle = cyc;
    if (command.abort) begin
      inst_abort_taken[inst] = 1'b1;
      foreach (inst_xburst[inst][index]) begin
        if (burst_open[inst_xburst[inst][index]]) begin
          burst_open[inst_xburst[inst][index]] = 1'b0;
          port_open[inst_port[inst]]--;
        end
      end
      if (inst_abort_only[inst]) inst_state[inst] = S_OPEN;
      return;
    end
    if (command.duplicate) begin
      inst_read_block[inst] = 1'b0;
      if (inst_state[inst] != S_OPEN || inst_done[inst])
        fail($sformatf("duplicate command for tag %0d sent when the tag was not open", inst_tag[inst]));
      return;
    end
    inst_cmd_cycle[inst] = cyc;
    if (inst_refuse[inst]) return;
    inst_state[inst] = S_OPEN;
    if (!xrdy_force && xrdy_ready_rate >= 1000 && used_upper(inst) < 256) inst_first_deadline[inst] = cyc + 6;
  endfunction

  function automatic void check_first_deadlines();
    int inst;
    if (xrdy_ready !== 1'b1) xrdy_ready_low_cycle = cyc;
    foreach (active[index]) begin
      inst = active[index];
      if (inst_first_deadline[inst] == -2 && (inst_first_seen[inst] || (xrdy_valid === 1'b1 && xrdy_tag == inst_tag[inst]))) begin
        note($sformatf("tag %0d: first transfer-ready offered %0d cycles after its command", inst_tag[inst],
                       cyc - inst_cmd_cycle[inst]));
        inst_first_deadline[inst] = -1;
      end
      if (inst_first_deadline[inst] < 0) continue;
      if (inst_first_seen[inst] || (xrdy_valid === 1'b1 && xrdy_tag == inst_tag[inst])) begin
        first_checks++;
        if (cyc - inst_cmd_cycle[inst] > max_first_latency) max_first_latency = cyc - inst_cmd_cycle[inst];
        inst_first_deadline[inst] = -1;
      end else if (xrdy_ready_low_cycle > inst_cmd_cycle[inst] || !core_rst_n) begin
        inst_first_deadline[inst] = -1;
      end else if (cyc >= inst_first_deadline[inst]) begin
        fail($sformatf("tag %0d: no transfer-ready within 6 cycles of its command, %0d segments in use at most",
                       inst_tag[inst], used_upper(inst)));
        inst_first_deadline[inst] = -2;
      end
    end
  endfunction

  // apb master
  bit apb_busy = 1'b0;
  int snap_free;
  int snap_drop_credit;
  int snap_offset;
  int snap_guard;
  int snap_late;
  int snap_frames [8];
  int snap_crc [8];
  int snap_drop [8];
  int snap_overflow [8];

  // one process drives the apb bus, and every caller hands it a request
  bit apb_request = 1'b0;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_wdata;
  logic [3:0] apb_request_strobe;
  bit apb_request_immediate;
  logic [31:0] apb_result_data;
  logic apb_result_error;
  int apb_result_waits = 0;
  realtime apb_result_time = 0;
  int apb_accesses = 0;
  realtime apb_release_time = -1000;

  always @(posedge apb_rst_n) apb_release_time = $realtime;

  initial forever begin
    int waited;
    bit reset_seen;
    realtime started;
    wait (apb_request);
    // most accesses follow the previous one directly, and every fourth leaves the bus idle for a cycle
    if (!apb_request_immediate && apb_accesses % 4 == 0) @(posedge apb_clk);
    apb_accesses++;
    started = $realtime;
    reset_seen = apb_rst_n !== 1'b1;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= apb_request_write;
    apb_paddr <= apb_request_address;
    apb_pwdata <= apb_request_write ? apb_request_wdata : 32'(rnd());
    apb_pstrb <= apb_request_write ? apb_request_strobe : 4'h0;
    apb_pprot <= 3'(rnd());
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    @(posedge apb_clk);
    waited = 0;
    while (apb_pready !== 1'b1) begin
      @(posedge apb_clk);
      waited++;
      if (apb_rst_n !== 1'b1) reset_seen = 1'b1;
      if (waited > 4000) begin
        fail($sformatf("APB access to %h never completed", apb_request_address));
        break;
      end
    end
    if (apb_rst_n !== 1'b1) reset_seen = 1'b1;
    // the APB side leaves reset through a synchronizer and two retiming flops after the release
    if (started >= apb_release_time && started - apb_release_time < 80.0) reset_seen = 1'b1;
    if ((waited != 0) != negated("apbwait") && !reset_seen && !(apb_request_write && apb_request_address == 12'h018))
      fail($sformatf("APB %0s of %h took %0d wait states; only a SNAPSHOT write may add them",
                     apb_request_write ? "write" : "read", apb_request_address, waited));
    apb_result_data = apb_prdata;
    apb_result_error = apb_pslverr;
    apb_result_waits = waited;
    apb_result_time = $realtime;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_request = 1'b0;
  end

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, logic [3:0] strobe,
                            bit immediate, output logic [31:0] rdata, output logic error);
    while (apb_busy) @(posedge apb_clk);
    apb_busy = 1'b1;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_request_strobe = strobe;
    apb_request_immediate = immediate;
    apb_request = 1'b1;
    wait (!apb_request);
    rdata = apb_result_data;
    error = apb_result_error;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           bit expect_error = 1'b0);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, address, data, strobe, 1'b0, rdata, error);
    if (error !== expect_error) fail($sformatf("APB write %h: pslverr %b, expected %b", address, error, expect_error));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    logic error;
    apb_access(1'b0, address, 32'h0, 4'h0, 1'b0, data, error);
    if (error !== expect_error) fail($sformatf("APB read %h: pslverr %b, expected %b", address, error, expect_error));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] want,
                            bit expect_error = 1'b0);
    logic [31:0] data;
    apb_read(address, data, expect_error);
    if ((data & mask) !== (want & mask))
      fail($sformatf("APB %h reads %h, expected %h under mask %h", address, data, want, mask));
  endtask

  // snapshot registers: FREE_SEGS, DROP_CRED, OFFSET_ERR, GUARD_ERR, LATE_BEATS, then four a lane
  localparam int SNAP_REGS = 37;
  logic [31:0] snap_value [SNAP_REGS];
  int snap_waits = 0;

  function automatic logic [11:0] snap_address(int index);
    if (index < 5) return 12'(12'h020 + 4 * index);
    return 12'(12'h100 + 16 * ((index - 5) / 4) + 4 * ((index - 5) % 4));
  endfunction

  task automatic read_snapshot_registers();
    logic [31:0] data;
    for (int index = 0; index < SNAP_REGS; index++) begin
      apb_read(snap_address(index), data);
      snap_value[index] = data;
    end
    snap_free = snap_value[0][8:0];
    snap_drop_credit = snap_value[1][15:0];
    snap_offset = snap_value[2][15:0];
    snap_guard = snap_value[3][15:0];
    snap_late = snap_value[4][15:0];
    for (int lane = 0; lane < 8; lane++) begin
      snap_frames[lane] = snap_value[5 + 4 * lane][15:0];
      snap_crc[lane] = snap_value[6 + 4 * lane][15:0];
      snap_drop[lane] = snap_value[7 + 4 * lane][15:0];
      snap_overflow[lane] = snap_value[8 + 4 * lane][15:0];
    end
  endtask

  task automatic snapshot_write();
    apb_write(12'h018, 32'h1);
    snap_waits = apb_result_waits;
  endtask

  task automatic snapshot();
    snapshot_write();
    read_snapshot_registers();
    note($sformatf("snapshot: free %0d dropped credits %0d offset %0d guard %0d late %0d", snap_free,
                   snap_drop_credit, snap_offset, snap_guard, snap_late));
  endtask

  function automatic void expect_counter(string name, int seen, int want);
    if ((seen & 'hFFFF) != (want & 'hFFFF)) fail($sformatf("%s is %0d, expected %0d", name, seen, want));
  endfunction

  // the value crosses to the core by handshake; give it the 16 apb_clk cycles that a reset value gets
  task automatic write_max_burst(int value);
    apb_write(12'h008, 32'(value));
    set_max_burst(value);
    repeat (16) @(posedge apb_clk);
  endtask

  // known answers from the reference model
  logic [31:0] kat [KAT_WORDS];

  task automatic check_known_answers();
    logic [15:0] no_guard [$];
    int word = 1;
    int count;
    int length;
    logic [15:0] state;
    logic [31:0] crc;
    logic [15:0] guard;
    logic [31:0] value;
    int frame_words;
    int checked = 0;
    int inst;
    int unsigned saved_seed;
    for (int index = 0; index < KAT_WORDS; index++) kat[index] = 'x;
    $readmemh("tests/cases/kat.hex", kat);
    if (kat[0] !== 32'h4B415401) begin
      fail("tests/cases/kat.hex missing or not a known-answer file");
      return;
    end
    count = kat[word++];
    state = 16'hFFFF;
    for (int index = 0; index < count; index++) begin
      value = scramble_next(state);
      if (value !== kat[word++]) fail($sformatf("scrambler word %0d is %h, model gives %h", index, value, kat[word - 1]));
      checked++;
    end
    count = kat[word++];
    for (int index = 0; index < count; index++) begin
      length = kat[word];
      crc = 32'hFFFFFFFF;
      guard = 16'h0;
      for (int offset = 0; offset < length; offset++) begin
        crc = crc32_byte(crc, pattern_byte(9, 77, 2, offset));
        guard = crc16_byte(guard, pattern_byte(9, 77, 2, offset));
      end
      if (~crc !== kat[word + 1]) fail($sformatf("CRC-32 of %0d bytes is %h, model gives %h", length, ~crc, kat[word + 1]));
      if (32'(guard) !== kat[word + 2]) fail($sformatf("guard CRC of %0d bytes is %h, model gives %h", length, guard, kat[word + 2]));
      word += 3;
      checked += 2;
    end
    count = kat[word++];
    for (int index = 0; index < count; index++) begin
      value = mix(kat[word], kat[word + 1], kat[word + 2], kat[word + 3]);
      if (value !== kat[word + 4]) fail($sformatf("pattern word %0d is %h, model gives %h", index, value, kat[word + 4]));
      word += 5;
      checked++;
    end
    count = kat[word++];
    for (int index = 0; index < count; index++) begin
      build_frame(kat[word], kat[word + 1], kat[word + 2], kat[word + 3], kat[word + 4], kat[word + 5][0], 9,
                  kat[word], 2, 1'b0, no_guard, 1'b0, fwords);
      frame_words = kat[word + 6];
      word += 7;
      if (fwords.size() != frame_words) fail($sformatf("frame %0d has %0d dwords, model gives %0d", index, fwords.size(), frame_words));
      for (int dword = 0; dword < frame_words; dword++) begin
        if (dword < fwords.size() && fwords[dword] !== {kat[word][0], kat[word + 1]})
          fail($sformatf("frame %0d dword %0d is %h, model gives %h", index, dword, fwords[dword], kat[word + 1]));
        word += 2;
      end
      checked++;
    end
    count = kat[word++];
    // the model's guard vector uses seed 9 and command 2
    saved_seed = seed;
    seed = 9;
    inst_count = 2;
    inst = new_instance(77, 3 * 520, 1'b0, 1'b1, 32'h2);
    seed = saved_seed;
    for (int index = 0; index < count; index++) begin
      if (32'(inst_guard[inst][index]) !== kat[word]) fail($sformatf("guard of interval %0d is %h, model gives %h", index, inst_guard[inst][index], kat[word]));
      word++;
      checked++;
    end
    active.delete();
    inst_count = 0;
    if (kat[word] !== 32'h4B41540F) fail("known-answer file ends early");
    note($sformatf("%0d known answers match the reference model", checked));
  endtask

  // random commands
  int port_busy [2];

  function automatic int free_tag();
    int start = rnd() % 128;
    int tag;
    for (int index = 0; index < 128; index++) begin
      tag = (start + index) % 128;
      if (tag_free(tag)) return tag;
    end
    return -1;
  endfunction

  function automatic int open_on_port(bit port);
    int count = 0;
    foreach (active[index])
      if (inst_port[active[index]] == port && (inst_state[active[index]] == S_QUEUED ||
          (inst_state[active[index]] == S_OPEN && !inst_done[active[index]])))
        count++;
    return count;
  endfunction

  int protect_rate = 0;
  int guard_error_rate = 0;
  int offset_error_rate = 0;
  int refuse_rate = 0;
  int second_command_rate = 0;
  int random_abort_rate = 0;
  int min_length = 1024;
  bit workload_lengths = 1'b0;
  int max_length = 16384;

  function automatic int random_command(bit port, int length = -1, bit protect = 0, bit hold = 0);
    int tag = free_tag();
    int inst;
    int intervals;
    logic [31:0] bad = '0;
    int interval;
    if (tag < 0) return -1;
    if (length < 0 && workload_lengths) begin
      protect = protect_rate > 0 && chance(protect_rate);
      length = (protect ? 4160 : 4096) * urange(1, 8);
    end else if (length < 0) begin
      protect = protect_rate > 0 && chance(protect_rate);
      if (protect) length = 520 * urange(1, max_length / 520 > 1 ? max_length / 520 : 1);
      else if (chance(150)) length = 4 * urange(1, 64);
      else length = 4 * urange(min_length / 4, max_length / 4);
    end
    if (protect && guard_error_rate > 0 && chance(guard_error_rate)) begin
      intervals = length / 520 < 32 ? length / 520 : 32;
      for (int pick = 0; pick < 2; pick++) begin
        interval = rnd() % intervals;
        if ((interval + 1) % 16 != 0) bad[interval] = 1'b1;
      end
    end
    inst = new_instance(tag, length, port, protect, bad);
    tag_inst[tag] = inst;
    inst_hold[inst] = hold;
    inst_lane_force[inst] = -1;
    if (bad != 0) begin
      inst_err_allowed[inst][1] = 1'b1;
      inst_err_required[inst][1] = 1'b1;
    end
    if (offset_error_rate > 0 && chance(offset_error_rate)) inst_err_allowed[inst][0] = 1'b1;
    inst_read_delay[inst] = read_delay_max > 0 ? urange(0, read_delay_max) : 0;
    inst_refuse[inst] = command_refused(inst);
    push_command(inst, 1'b0, 1'b0, length);
    return inst;
  endfunction

  function automatic void refused_command(bit port);
    int tag = free_tag();
    int inst;
    int length;
    if (tag < 0) return;
    case (rnd() % 3)
      0: length = 0;
      1: length = 4 * urange(1, 100) + urange(1, 3);
      default: length = 512;
    endcase
    inst = new_instance(tag, length, port, length == 512, '0);
    tag_inst[tag] = inst;
    inst_lane_force[inst] = -1;
    inst_refuse[inst] = 1'b1;
    inst_err_allowed[inst][2] = 1'b1;
    push_command(inst, 1'b0, 1'b0, length);
  endfunction

  function automatic void second_command();
    int inst;
    foreach (active[index]) begin
      inst = active[index];
      if (inst_state[inst] == S_OPEN && !inst_done[inst] && !inst_dup_sent[inst] && !inst_abort_wanted[inst] &&
          !inst_err_seen[inst][2] && inst_scen[inst] < 0) begin
        inst_dup_sent[inst] = 1'b1;
        inst_read_block[inst] = 1'b1;
        inst_err_allowed[inst][2] = 1'b1;
        inst_err_required[inst][2] = 1'b1;
        push_command(inst, 1'b0, 1'b1, 4 * urange(1, 1000));
        return;
      end
    end
  endfunction

  function automatic void random_abort();
    int inst;
    foreach (active[index]) begin
      inst = active[index];
      if (inst_state[inst] == S_OPEN && !inst_abort_wanted[inst] && inst_scen[inst] < 0 && !inst_read_block[inst]) begin
        inst_abort_wanted[inst] = 1'b1;
        inst_random_abort[inst] = 1'b1;
        return;
      end
    end
  endfunction

  bit traffic_stop = 1'b0;

  task automatic traffic(int stop_cycle, int per_port);
    while (cyc < stop_cycle && !finishing && !traffic_stop) begin
      for (int port = 0; port < 2; port++)
        if (!port_busy[port] && open_on_port(port) < per_port && cmd_queue.size() < 4) void'(random_command(port));
      if (refuse_rate > 0 && chance(refuse_rate)) refused_command(rnd() & 1);
      if (second_command_rate > 0 && chance(second_command_rate)) second_command();
      if (random_abort_rate > 0 && chance(random_abort_rate)) random_abort();
      repeat (urange(1, 8)) @(posedge core_clk);
    end
  endtask

  task automatic max_burst_changes(int stop_cycle);
    int values [8] = '{0, 1, 2, 3, 8, 16, 64, 100};
    while (cyc < stop_cycle && !finishing) begin
      repeat (urange(1500, 4000)) @(posedge core_clk);
      if (cyc < stop_cycle) write_max_burst(values[rnd() % 8]);
    end
    write_max_burst(8);
  endtask

  // waits until every command has finished and every segment is back
  bit drain_request = 1'b0;
  int drain_limit = 0;

  task automatic drain(int limit);
    while (drain_request) @(posedge core_clk);
    drain_limit = limit;
    drain_request = 1'b1;
    wait (!drain_request);
  endtask

  initial forever begin
    int start;
    int limit;
    bit busy;
    int inst;
    wait (drain_request);
    start = cyc;
    limit = drain_limit;
    busy = 1'b1;
    while (busy && !finishing) begin
      @(posedge core_clk);
      busy = cmd_queue.size() > 0 || cmd_valid || read_queue.size() > 0 || be_rd_valid || read_served.size() > 0 ||
             credit_seg.size() > 0 || be_cred_valid || held_inst.size() > 0;
      foreach (active[index]) begin
        inst = active[index];
        if (!inst_finished(inst) || inst_out[inst] != 0 || inst_threads[inst] != 0 || inst_late[inst] != 0) busy = 1'b1;
      end
      for (int lane = 0; lane < 8; lane++) if (txq[lane].size() > 0) busy = 1'b1;
      if (cyc - start > limit) begin
        foreach (active[index]) begin
          inst = active[index];
          if (!inst_finished(inst) || inst_out[inst] != 0 || inst_threads[inst] != 0 || inst_late[inst] != 0)
            note($sformatf("tag %0d: state %0d length %0d asked %0d bursts %0d readies %0d done %0d streamed %0d out %0d abort %0d%0d%0d",
                           inst_tag[inst], inst_state[inst], inst_len[inst], inst_asked[inst], inst_xrdys[inst],
                           inst_readies[inst], inst_done[inst], inst_segs_streamed[inst], inst_out[inst],
                           inst_abort_wanted[inst], inst_abort_sent[inst], inst_abort_taken[inst]));
        end
        note($sformatf("queues: commands %0d%0d reads %0d%0d%0d credits %0d%0d held %0d lanes %0d %0d %0d %0d %0d %0d %0d %0d",
                       cmd_queue.size(), cmd_valid, read_queue.size(), be_rd_valid, read_served.size(),
                       credit_seg.size(), be_cred_valid, held_inst.size(), txq[0].size(), txq[1].size(),
                       txq[2].size(), txq[3].size(), txq[4].size(), txq[5].size(), txq[6].size(), txq[7].size()));
        fail($sformatf("traffic did not drain within %0d cycles", limit));
        break;
      end
    end
    repeat (200) @(posedge core_clk);
    drain_request = 1'b0;
  end

  // what every command must have shown by the end
  function automatic void check_instances();
    int inst;
    for (inst = 0; inst < inst_count; inst++) begin
      if (inst_state[inst] == S_VOID) continue;
      if (inst_scen[inst] >= 0 && inst_expect[inst].size() != 0)
        fail($sformatf("tag %0d still expects %0d events, next kind %0d", inst_tag[inst], inst_expect[inst].size(),
                       inst_expect[inst][0][31:28]));
      if (inst_state[inst] == S_CLOSED && (inst_err_required[inst] & ~inst_err_seen[inst]) != 0 &&
          !inst_lost_frames[inst])
        fail($sformatf("tag %0d completed without its ERROR (codes %b)", inst_tag[inst],
                       inst_err_required[inst] & ~inst_err_seen[inst]));
      if (inst_refuse[inst] && inst_state[inst] != S_REFUSED)
        fail($sformatf("tag %0d: refused command gave no ERROR", inst_tag[inst]));
    end
  endfunction

  function automatic int errors_seen(int code);
    int count = 0;
    for (int inst = inst_floor; inst < inst_count; inst++) if (inst_err_seen[inst][code] && inst_state[inst] != S_VOID) count++;
    return count;
  endfunction

  bit loose_reset = 1'b0;
  int inst_floor = 0;

  task automatic check_counters_bench();
    snapshot();
    for (int lane = 0; lane < 8; lane++) begin
      expect_counter($sformatf("LANE_OVF%0d", lane), snap_overflow[lane], 0);
      if (loose_lane_mask[lane]) begin
        if (snap_frames[lane] > exp_lane_frames[lane])
          fail($sformatf("LANE_FRAMES%0d is %0d, more than the %0d good frames sent", lane, snap_frames[lane], exp_lane_frames[lane]));
        continue;
      end
      expect_counter($sformatf("LANE_FRAMES%0d", lane), snap_frames[lane], exp_lane_frames[lane]);
      if (snap_crc[lane] < exp_lane_crc[lane] || snap_drop[lane] < exp_lane_drop[lane] ||
          snap_crc[lane] + snap_drop[lane] < exp_lane_crc[lane] + exp_lane_drop[lane] + exp_lane_either[lane] ||
          snap_crc[lane] + snap_drop[lane] > exp_lane_crc[lane] + exp_lane_drop[lane] + exp_lane_either[lane] + (loose_reset ? 1 : 0))
        fail($sformatf("lane %0d CRC %0d drop %0d, expected CRC %0d drop %0d and %0d cut frames", lane, snap_crc[lane],
                       snap_drop[lane], exp_lane_crc[lane], exp_lane_drop[lane], exp_lane_either[lane]));
    end
    expect_counter("FREE_SEGS", snap_free, 256);
    expect_counter("DROP_CRED", snap_drop_credit, exp_drop_credit);
    if (snap_offset < errors_seen(0))
      fail($sformatf("OFFSET_ERR %0d below the %0d tags with an offset error", snap_offset, errors_seen(0)));
    if (snap_guard < errors_seen(1) || snap_guard > exp_guard_frames)
      fail($sformatf("GUARD_ERR %0d, expected %0d to %0d", snap_guard, errors_seen(1), exp_guard_frames));
    if (!loose_reset && offset_error_rate == 0 && snap_offset != 0) fail($sformatf("OFFSET_ERR %0d with no offset errors sent", snap_offset));
  endtask

  // resets

  task automatic void_everything();
    int inst;
    epoch++;
    inst_floor = inst_count;
    foreach (active[index]) begin
      inst = active[index];
      if (inst_state[inst] != S_QUEUED || inst_abort_only[inst]) begin
        inst_state[inst] = S_VOID;
        inst_finish_cycle[inst] = cyc;
        inst_out[inst] = 0;
        inst_threads[inst] = 0;
        inst_late[inst] = 0;
        inst_frames_pending[inst] = 0;
        inst_first_deadline[inst] = -1;
      end
    end
    for (int segment = 0; segment < 256; segment++) seg_out[segment] = 1'b0;
    for (int burst = 0; burst < burst_count; burst++) burst_open[burst] = 1'b0;
    port_open[0] = 0;
    port_open[1] = 0;
    for (int lane = 0; lane < 8; lane++) begin
      txq[lane].delete();
      lane_current[lane] = -1;
      lane_history[lane].delete();
      exp_lane_frames[lane] = 0;
      exp_lane_crc[lane] = 0;
      exp_lane_drop[lane] = 0;
      exp_lane_either[lane] = 0;
    end
    credit_seg.delete();
    credit_due.delete();
    read_queue.delete();
    read_served.delete();
    stream_beat = 0;
    stream_seg_done = 0;
    held_inst.delete();
    held_burst.delete();
    held_offset.delete();
    held_length.delete();
    spawn_inst.delete();
    spawn_burst.delete();
    spawn_index.delete();
    late_inst.delete();
    late_word.delete();
    exp_drop_credit = 0;
    exp_guard_frames = 0;
    recent_credit_cycle.delete();
    read_cancel = 1'b1;
  endtask

  task automatic core_reset_in_traffic();
    int waited = 0;
    int kept = -1;
    int release_cycle;
    int inst;
    int pending;
    int victim = -1;
    read_t request;
    logic [31:0] data;
    port_busy[0] = 1;
    port_busy[1] = 1;
    while ((cmd_queue.size() > 0 || cmd_valid) && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    // a transfer-ready waiting for xrdy_ready
    xrdy_force_value = 0;
    xrdy_force = 1'b1;
    pending = random_command(0, 8192);
    waited = 0;
    while (xrdy_valid !== 1'b1 && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    if (xrdy_valid !== 1'b1) fail("no transfer-ready pending before the core reset");
    // one credit held back and offered through the reset
    credit_block = 1'b1;
    @(negedge core_clk);
    for (int segment = 0; segment < 256 && kept < 0; segment++) if (seg_out[segment]) kept = segment;
    if (kept < 0) kept = 77;
    xrdy_force_value = 1;
    @(posedge core_clk);
    #0.575;
    core_rst_n = 1'b0;
    core_assert_cycle = cyc;
    note($sformatf("core reset asserted 50 ps before an edge with a transfer-ready pending, credit %0d held", kept));
    foreach (active[index])
      if (inst_state[active[index]] == S_OPEN && inst_tag[active[index]] != inst_tag[pending]) victim = active[index];
    void_everything();
    credit_force = kept;
    credit_block = 1'b0;

    // every tag is closed by the reset, so the tags of the voided commands may be used at once; the read
    // request's tag is kept back, so that no command opens it while that request is served
    foreach (active[index]) begin
      if (inst_state[active[index]] != S_VOID || active[index] == victim) continue;
      inst_finish_cycle[active[index]] = cyc - REUSE_GAP - 1;
      inst_last_tx[active[index]] = cyc - REUSE_GAP - 1;
    end

    // read request offered through the reset, for a tag that the reset closed
    if (victim < 0) begin
      fail("no open command to take a read request through the core reset");
    end else begin
      request.tag = 7'(inst_tag[victim]);
      request.inst = 16'(victim);
      request.segs = 8'd1;
      request.nothing = 1'b1;
      read_queue.push_back(request);
    end

    // the APB side keeps its registers while the core domain is in reset
    repeat (40) @(posedge core_clk);
    apb_expect(12'h004, 32'h0000FF01, 32'h0000FF01);
    apb_expect(12'h008, 32'h7F, 32'h4);
    apb_expect(12'h010, 32'h3F, 32'h15);
    xrdy_force = 1'b0;
    port_busy[0] = 0;
    port_busy[1] = 0;

    // the tag whose transfer-ready was pending opens again in the first ready cycle
    inst = directed_command(inst_tag[pending], 4096, 1'b1, -1);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    core_release_cycle = cyc;
    in_core_reset = 1'b1;
    waited = 0;
    while (in_core_reset && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (2) @(posedge core_clk);
    if (credit_force >= 0 || be_cred_valid) fail("credit offered across the core reset was not taken in the first ready cycle");
    if (!cred_ready_at_release) fail("be_cred_ready was 0 in the first ready cycle after the core reset");
    else if (last_credit_cycle != core_ready_cycle)
      fail($sformatf("held credit taken %0d cycles after the first ready cycle", last_credit_cycle - core_ready_cycle));
    if (victim >= 0 && !read_ready_at_release) fail("be_rd_ready was 0 in the first ready cycle after the core reset");
    else if (victim >= 0 && last_read_cycle != core_ready_cycle)
      fail($sformatf("read request offered across the core reset taken %0d cycles after the first ready cycle",
                     last_read_cycle - core_ready_cycle));
    if (inst_cmd_cycle[inst] != core_ready_cycle)
      fail($sformatf("tag %0d, open at the core reset: command taken in cycle %0d, first ready cycle %0d",
                     inst_tag[inst], inst_cmd_cycle[inst], core_ready_cycle));
    // the APB side sees the core ready through STATUS, a few apb_clk cycles after the core ports
    waited = 0;
    do begin
      apb_read(12'h014, data);
      waited++;
    end while (data[0] !== 1'b1 && waited < 20);
    if (data[0] !== 1'b1) fail("STATUS.CORE_READY not set after the core reset");
    apb_write(12'h018, 32'h1);
    apb_read(12'h024, data);
    expect_counter("DROP_CRED after the credit held across the core reset", data[15:0], 1);
    apb_expect(12'h004, 32'h0000FF01, 32'h0000FF01);
    apb_expect(12'h008, 32'h7F, 32'h4);
    apb_expect(12'h010, 32'h3F, 32'h15);
    note($sformatf("core ports ready %0d cycles after the release; command, credit and read request taken then",
                   core_ready_cycle - core_release_cycle));
  endtask

  task automatic rx_reset_in_traffic(int lane);
    int resend [$];
    logic [63:0] rest [$];
    logic [63:0] entry;
    int frame;
    int inst;
    #0.37;
    rx_rst_n[lane] = 1'b0;
    lane_pause[lane] = 1'b1;
    loose_lane_mask[lane] = 1'b1;
    // the frame on the line and those sent shortly before may be lost
    foreach (lane_history[lane][index]) if (cyc - frame_done_cycle[lane_history[lane][index]] < 200) resend.push_back(lane_history[lane][index]);
    if (lane_current[lane] >= 0) begin
      resend.push_back(lane_current[lane]);
      while (txq[lane].size() > 0) begin
        entry = txq[lane].pop_front();
        if (entry[63:62] == 2'b10 && entry[31:0] == lane_current[lane]) begin
          frame_delivered(lane, entry[31:0]);
          break;
        end
      end
    end
    repeat (20) @(posedge rx_clk[lane]);
    rx_rst_n[lane] <= 1'b1;
    repeat (8) @(posedge rx_clk[lane]);
    rest = txq[lane];
    txq[lane].delete();
    foreach (resend[index]) begin
      frame = resend[index];
      inst = frame_inst[frame];
      inst_lost_frames[inst] = 1'b1;
      if (inst_state[inst] == S_VOID || (frame_flags[frame] & (F_CORRUPT | F_TYPE | F_BADLEN | F_OFFSET))) continue;
      void'(emit_frame(lane, inst, -1, frame_offset[frame], frame_length[frame], 0, 0));
    end
    foreach (rest[index]) txq[lane].push_back(rest[index]);
    lane_pause[lane] = 1'b0;
    note($sformatf("lane %0d receive reset, %0d frames sent again", lane, resend.size()));
  endtask

  task automatic lane_snapshot(int lane, output int counts [4]);
    logic [31:0] data;
    snapshot_write();
    for (int index = 0; index < 4; index++) begin
      apb_read(snap_address(5 + 4 * lane + index), data);
      counts[index] = data[15:0];
    end
  endtask

  // one lane's receive reset while the other lanes carry traffic. Frame A is committed and still being
  // read out when the reset falls inside frame B, which is sent again from the eighth edge after the release.
  task automatic rx_reset_alone(int lane);
    bit port = lane / 4;
    int start;
    int inst_a;
    int inst_b;
    int frame_b;
    int earlier [4];
    int later [4];
    int expected [4];
    int either;
    logic [63:0] entry;
    logic [63:0] rest [$];
    logic [32:0] words [$];
    logic [15:0] no_guard [$];

    // the lane to itself
    lane_reserved[lane] = 1'b1;
    start = cyc;
    while (txq[lane].size() > 0 || lane_current[lane] >= 0) begin
      @(posedge core_clk);
      if (overdue(start, 8000, $sformatf("lane %0d idle before its receive reset", lane))) return;
    end
    repeat (100) @(posedge core_clk);
    lane_snapshot(lane, earlier);
    expected = '{exp_lane_frames[lane], exp_lane_crc[lane], exp_lane_drop[lane], 0};
    either = exp_lane_either[lane];

    // frames A and B back to back
    inst_a = free_tag();
    if (inst_a >= 0) inst_a = directed_command(inst_a, 1024, port, lane, 1'b1);
    inst_b = free_tag();
    if (inst_b >= 0) inst_b = directed_command(inst_b, 1024, port, lane, 1'b1);
    if (inst_a < 0 || inst_b < 0) begin
      fail($sformatf("lane %0d: no free tag for the receive reset", lane));
      lane_reserved[lane] = 1'b0;
      return;
    end
    wait_xrdys(inst_a, 1);
    wait_xrdys(inst_b, 1);
    if (finishing) return;
    send_held(inst_a, lane, 1024, 1024);
    send_held(inst_b, lane, 1024, 1024);
    frame_b = frame_count - 1;
    inst_hold[inst_a] = 1'b0;
    inst_hold[inst_b] = 1'b0;
    start = cyc;
    while (lane_current[lane] != frame_b) begin
      @(posedge rx_clk[lane]);
      if (overdue(start, 4000, $sformatf("lane %0d frame B on the line", lane))) return;
    end
    repeat (24) @(posedge rx_clk[lane]);
    if (lane_current[lane] != frame_b || inst_readies[inst_a] != 0)
      fail($sformatf("lane %0d: frame A written or frame B ended before the receive reset", lane));

    // reset inside B; from the next edge the PHY carries a good DATA frame with wrong data at B's
    // offset, a frame of another type and a frame with a bad CRC
    #0.3;
    rx_rst_n[lane] = 1'b0;
    lane_pause[lane] = 1'b1;
    build_frame(inst_tag[inst_b], frame_offset[frame_b], 64, 1, rnd(), descramble_on, seed, inst_tag[inst_b], inst_b,
                1'b0, no_guard, 1'b1, words);
    foreach (words[index]) phy_override[lane].push_back(words[index]);
    build_frame(inst_tag[inst_b], frame_offset[frame_b], 32, 2, rnd(), descramble_on, seed, inst_tag[inst_b], inst_b,
                1'b0, no_guard, 1'b0, words);
    foreach (words[index]) phy_override[lane].push_back(words[index]);
    build_frame(inst_tag[inst_b], frame_offset[frame_b], 32, 1, rnd(), descramble_on, seed, inst_tag[inst_b], inst_b,
                1'b0, no_guard, 1'b0, words);
    words[8] = words[8] ^ 33'h1;
    foreach (words[index]) phy_override[lane].push_back(words[index]);
    entry = 64'(phy_override[lane].pop_front());
    phy_valid[lane] <= 1'b1;
    phy_prim[lane] <= entry[32];
    phy_data[lane] <= entry[31:0];
    while (txq[lane].size() > 0) begin
      entry = txq[lane].pop_front();
      if (entry[63:62] == 2'b10 && entry[31:0] == frame_b) begin
        frame_delivered(lane, frame_b);
        break;
      end
    end
    exp_lane_frames[lane]--;
    rest = txq[lane];
    txq[lane].delete();

    // B again, its SOF on the eighth edge after the release
    repeat (80) @(posedge rx_clk[lane]);
    if (phy_override[lane].size() > 0) fail($sformatf("lane %0d: frames for the receive reset not all sent", lane));
    void'(emit_frame(lane, inst_b, -1, frame_offset[frame_b], frame_length[frame_b], 0, 0));
    foreach (rest[index]) txq[lane].push_back(rest[index]);
    #0.1;
    rx_release_due[lane] = 1'b1;
    lane_pause[lane] = 1'b0;

    start = cyc;
    while (!inst_done[inst_a]) begin
      @(posedge core_clk);
      if (overdue(start, 6000, $sformatf("lane %0d: frame A, committed before the receive reset, reaching the top",
                                         lane)))
        return;
    end
    while (!inst_done[inst_b]) begin
      @(posedge core_clk);
      if (overdue(start, 6000, $sformatf("lane %0d: frame B, sent again from the eighth edge, reaching the top", lane)))
        return;
    end
    while (txq[lane].size() > 0 || lane_current[lane] >= 0) begin
      @(posedge core_clk);
      if (overdue(start, 10000, $sformatf("lane %0d idle after its receive reset", lane))) return;
    end
    repeat (100) @(posedge core_clk);

    // the lane counts A and B's second copy, and nothing sent during the reset
    lane_snapshot(lane, later);
    expected = '{exp_lane_frames[lane] - expected[0], exp_lane_crc[lane] - expected[1],
                 exp_lane_drop[lane] - expected[2], 0};
    either = exp_lane_either[lane] - either;
    for (int index = 0; index < 4; index++) later[index] = (later[index] - earlier[index]) & 'hFFFF;
    if (later[0] != expected[0] || later[3] != 0 || later[1] < expected[1] || later[2] < expected[2] ||
        later[1] + later[2] > expected[1] + expected[2] + either)
      fail($sformatf("lane %0d counted %0d frames, %0d CRC, %0d drop, %0d overflow; expected %0d, %0d, %0d, 0 (%0d cut)",
                     lane, later[0], later[1], later[2], later[3], expected[0], expected[1], expected[2], either));
    lane_reserved[lane] = 1'b0;
    note($sformatf("lane %0d receive reset: committed frame sent, frames in reset ignored, eighth-edge SOF taken", lane));
  endtask

  // the first burst of a new command of 4 KB on each port; returns the longest
  task automatic first_bursts(output int longest);
    int insts [2];
    longest = 0;
    for (int port = 0; port < 2; port++) insts[port] = random_command(port, 4096);
    for (int port = 0; port < 2; port++) begin
      if (insts[port] < 0) continue;
      wait_xrdys(insts[port], 1);
      if (inst_xrdys[insts[port]] > 0 && inst_xend[insts[port]][0] > longest) longest = inst_xend[insts[port]][0];
    end
  endtask

  task automatic apb_reset_in_traffic();
    logic [31:0] data;
    logic error;
    logic [31:0] earlier [SNAP_REGS];
    int start;
    int longest;
    write_max_burst(16);
    apb_write(12'h010, 32'h3F);

    // no new commands for a while, so that bursts are sized by MAX_BURST rather than by the space left
    port_busy[0] = 1;
    port_busy[1] = 1;
    start = cyc;
    while (used_upper(-1) > 256 - 48 && cyc - start < 4000) @(posedge core_clk);
    first_bursts(longest);
    if (longest <= 1024)
      fail($sformatf("no burst over 8 segments before the APB reset; the longest was %0d bytes", longest));
    repeat (300) @(posedge core_clk);
    apb_read(12'h00C, data);
    repeat (3) @(posedge apb_clk);
    if (data[5:0] != 0 && apb_irq !== 1'b1)
      fail($sformatf("apb_irq is 0 with IRQ_STATUS %h and every source enabled", data[5:0]));
    snapshot();
    earlier = snap_value;
    while (apb_busy) @(posedge apb_clk);
    apb_busy = 1'b1;
    #3.3;
    apb_rst_n = 1'b0;
    // an access on offer through the reset must not complete
    apb_psel <= 1'b1;
    apb_penable <= 1'b1;
    apb_pwrite <= 1'b0;
    apb_paddr <= 12'h000;
    for (int edge_count = 1; edge_count <= 6; edge_count++) begin
      @(posedge apb_clk);
      if (edge_count >= 4 && apb_pready !== negated("apbreset"))
        fail($sformatf("apb_pready is 1 after %0d apb_clk edges of the APB reset", edge_count - 1));
    end
    if (apb_irq !== 1'b0) fail("apb_irq is 1 in the APB reset");
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_busy = 1'b0;
    apb_rst_n <= 1'b1;
    // a transfer-ready first offered later than 16 apb_clk cycles and 6 core cycles after the release
    // must keep to the reset MAX_BURST
    set_max_burst(8, 16 * 8 + 6);
    apb_access(1'b0, 12'h000, 32'h0, 4'h0, 1'b1, data, error);
    if (data !== 32'h57424101 || error !== 1'b0)
      fail($sformatf("ID read offered right after the APB reset gave %h, pslverr %b", data, error));
    apb_expect(12'h004, 32'h0000FF01, 32'h0000FF01);
    apb_expect(12'h008, 32'h7F, 32'h8);
    apb_expect(12'h010, 32'h3F, 32'h0);
    while (cyc - max_burst_cycle < max_burst_grace) @(posedge core_clk);
    first_bursts(longest);
    if (longest != 1024)
      fail($sformatf("longest first burst after the APB reset %0d bytes, expected 1024 by the reset MAX_BURST", longest));
    port_busy[0] = 0;
    port_busy[1] = 0;

    // the counters run on through the APB reset; only the snapshot copies are cleared
    snapshot();
    for (int index = 1; index < SNAP_REGS; index++)
      if (snap_value[index][15:0] < earlier[index][15:0])
        fail($sformatf("counter at %h fell from %0d to %0d across the APB reset", snap_address(index),
                       earlier[index][15:0], snap_value[index][15:0]));
    note("APB reset in traffic done");
  endtask

  // short resets of lane 4 with a dword on every rx_clk4 edge
  localparam int EB_DEPTH = 48;

  realtime core_edge_time = 0;

  always @(posedge core_clk) core_edge_time = $realtime;

  function automatic bit lane_dword(int lane);
    return phy_valid[lane] === 1'b1 &&
           !(phy_prim[lane] === 1'b1 && phy_data[lane] inside {PRIM_ALIGN0, PRIM_ALIGN1, PRIM_ALIGN2, PRIM_ALIGN3});
  endfunction

  // a short reset can let the elastic buffer's write side run before the reset read pointer is back on
  // its side. With the old read pointer EB_DEPTH entries past its reset value, the first dword after the
  // release then finds the buffer full and is counted as an overflow. Whether the reset value comes back
  // in time depends on where the reset falls between core_clk and rx_clk4 edges, so each trial empties
  // the buffer with a long receive reset, sends a counted run of dwords and places the reset at a set
  // phase of both clocks against the last counted dword.
  task automatic short_reset_trial(int trial, bit receive, int count, ref int ovf [8]);
    string name = receive ? "one-cycle rx_rst_n4 pulse" : "one-cycle core reset";
    int sampled = 0;
    int missing = 0;
    int stray = 0;
    int start;
    int want;
    real low;
    real offset;
    realtime last_edge;
    realtime fall;
    int counted = -1;
    string wrong = "";
    logic [31:0] data;
    logic [32:0] words [$];
    logic [15:0] no_guard [$];

    // buffer emptied, then the lane silent
    apb_write(12'h00C, 32'h08);
    @(posedge rx_clk[4]);
    #0.3;
    rx_rst_n[4] = 1'b0;
    repeat (20) @(posedge rx_clk[4]);
    rx_rst_n[4] <= 1'b1;
    repeat (12) begin
      @(posedge rx_clk[4]);
      if (lane_dword(4)) stray++;
    end

    // the run starts on the rx_clk4 edge that puts the edge of its last counted dword a third of a core
    // period or less ahead of a core_clk edge for a core reset, or behind one for a receive reset. A dword
    // within 30 ps of either end of that window races the synchronizers, so the loop waits until the slow
    // wander of rx_clk4 against core_clk has moved it clear.
    low = receive ? 0.03 : 0.863;
    start = cyc;
    do begin
      @(posedge rx_clk[4]);
      if (lane_dword(4)) stray++;
      offset = $realtime - core_edge_time + (count + 1) * 1.667;
      offset -= 1.25 * $floor(offset / 1.25);
      if (overdue(start, 2000, $sformatf("trial %0d: rx_clk4 phase", trial))) return;
    end while (offset < low || offset > low + 0.357);

    // one frame, cut by the reset and sent on to its end
    #0.1;
    build_frame(trial, 0, 4 * (count + 24), 1, rnd(), descramble_on, seed, trial, 0, 1'b0, no_guard, 1'b0, words);
    foreach (words[index]) phy_override[4].push_back(words[index]);
    start = cyc;
    while (sampled < count + 28) begin
      @(posedge rx_clk[4]);
      if (lane_dword(4)) sampled++;
      else if (sampled > 0) missing++;
      if (overdue(start, 400, $sformatf("trial %0d: dwords on lane 4", trial))) return;
      if (sampled != count - 1) continue;

      // a core reset spans the first core_clk edge after the last counted dword, a receive reset falls
      // between that dword's rx_clk4 edge and the core_clk edge before it
      last_edge = core_edge_time + 1.25 * $floor(($realtime + 1.667 - core_edge_time) / 1.25);
      fall = receive ? (last_edge + $realtime + 1.667) / 2 : last_edge + 0.625;
      #(fall - $realtime);
      if (receive) begin
        rx_rst_n[4] = 1'b0;
      end else begin
        core_rst_n = 1'b0;
        core_assert_cycle = cyc;
        void_everything();
      end
      @(posedge rx_clk[4]);
      if (lane_dword(4)) sampled++;
      else missing++;
      counted = sampled;
      #(fall + (receive ? 1.667 : 1.25) - $realtime);
      if (receive) begin
        rx_rst_n[4] = 1'b1;
      end else begin
        core_rst_n = 1'b1;
        core_release_cycle = cyc;
        in_core_reset = 1'b1;
      end
    end

    // every edge from the first dword until well after the write side's release, which comes by the
    // 16th rx_clk4 edge after the lane's receive reset reaches it, carries a dword
    if (counted != count || missing != 0 || stray != 0)
      fail($sformatf("trial %0d, %s: %0d dwords on lane 4 up to the reset (%0d wanted), %0d stray before them, %0d edges without one",
                     trial, name, counted, count, stray, missing));
    if (!receive) begin
      start = cyc;
      while (in_core_reset) begin
        @(posedge core_clk);
        if (overdue(start, 300, $sformatf("trial %0d: core ports ready", trial))) return;
      end
      do begin
        apb_read(12'h014, data);
      end while (data[0] !== 1'b1 && !overdue(start, 600, $sformatf("trial %0d: STATUS.CORE_READY", trial)));
    end
    while (phy_override[4].size() > 0) @(posedge rx_clk[4]);

    // the reset clears the counters, a receive reset keeps them
    snapshot_write();
    for (int lane = 0; lane < 8; lane++) begin
      apb_read(12'(12'h10C + 16 * lane), data);
      want = receive ? ovf[lane] : 0;
      if (data[15:0] != want) wrong = {wrong, $sformatf(" LANE_OVF%0d %0d, expected %0d;", lane, data[15:0], want)};
      ovf[lane] = data[15:0];
    end
    apb_read(12'h00C, data);
    if (data[3]) wrong = {wrong, " IRQ_STATUS bit 3 set;"};
    if (wrong != "")
      fail($sformatf("trial %0d, %s at dword %0d on lane 4 since its buffer was emptied:%s", trial, name, count,
                     wrong.substr(0, wrong.len() - 2)));
  endtask

  // the read pointer stops two entries short of the dwords counted before a core reset and three short
  // of those counted up to a receive reset, so the middle count of each sweep leaves it exactly EB_DEPTH
  // entries on. The counts either side cover a lag one entry different.
  task automatic short_resets();
    int ovf [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
    int trial = 1;
    lane_pause[4] = 1'b1;
    for (int count = EB_DEPTH + 1; count <= EB_DEPTH + 3; count++) begin
      short_reset_trial(trial, 1'b0, count, ovf);
      trial++;
    end
    for (int count = EB_DEPTH + 2; count <= EB_DEPTH + 4; count++) begin
      short_reset_trial(trial, 1'b1, count, ovf);
      trial++;
    end
    lane_pause[4] = 1'b0;
    note($sformatf("%0d one-cycle resets of lane 4 with a dword on every rx_clk4 edge through them", trial - 1));
  endtask

  // one test a run
  task automatic test_workload();
    int start;
    int window = 20000;
    longint total = 0;
    real figure;
    real least;
    xrdy_ready_rate = 1000;
    tready_rate = 1000;
    evt_ready_rate = 1000;
    credit_delay_max = 3;
    align_rate = 4;
    protect_rate = 200;
    workload_lengths = 1'b1;
    fork
      traffic(window + 2500, 12);
    join_none
    repeat (2000) @(posedge core_clk);
    for (int lane = 0; lane < 8; lane++) lane_dwords[lane] = 0;
    lane_counting = 1'b1;
    start = cyc;
    repeat (window) @(posedge core_clk);
    lane_counting = 1'b0;
    for (int lane = 0; lane < 8; lane++) total += lane_dwords[lane];
    figure = 4.0 * total / (cyc - start);
    note($sformatf("workload window, cycles %0d to %0d: %0.3f bytes a cycle", start, cyc, figure));
    for (int lane = 0; lane < 8; lane++)
      note($sformatf("lane %0d busy %0.2f%% of the window", lane, 100.0 * lane_dwords[lane] * 1.667 / 1.25 / (cyc - start)));
    note($sformatf("%0d dwords over %0d core cycles, %0d transfer-readies, %0d events, %0d beats", total, cyc - start,
                   xrdys_seen, events_seen, beats_streamed));
    if (figure < 23.9) fail($sformatf("line_bytes_per_cycle %0.3f under the specification's 23.9", figure));
    // the longest commands would take a lane alone for many cycles, so the rest are aborted
    while (cyc < window + 2500) @(posedge core_clk);
    foreach (active[index])
      if (inst_state[active[index]] == S_OPEN && !inst_done[active[index]]) inst_abort_wanted[active[index]] = 1'b1;
    drain(20000);
    check_counters_bench();

    // three windows with a back end that reads burst by burst; the line figure is the least window
    begin_part(1, 1'b0);
    throughput_windows(least);
    $display("FIGURE line_bytes_per_cycle %0.3f", figure < least ? figure : least);
  endtask

  task automatic random_knobs();
    xrdy_ready_rate = 850;
    tready_rate = 800;
    evt_ready_rate = 850;
    credit_delay_max = 300;
    read_delay_max = 100;
    read_random_chunks = 1'b1;
    zero_read_rate = 2;
    align_rate = 10;
    other_rate = 5;
    crc_rate = 25;
    duplicate_rate = 25;
    junk_rate = 15;
    cut_rate = 10;
    outside_rate = 20;
    phy_gap_rate = 20;
    small_frame_rate = 300;
    abort_on_error = 1'b1;
    protect_rate = 300;
    guard_error_rate = 300;
    offset_error_rate = 100;
    refuse_rate = 4;
    second_command_rate = 4;
    random_abort_rate = 3;
    min_length = 4;
    max_length = 12288;
  endtask

  task automatic test_random();
    random_knobs();
    branches_done = 0;
    fork
      begin
        traffic(13000, 10);
        branches_done++;
      end
      begin
        max_burst_changes(11000);
        branches_done++;
      end
    join_none
    wait (branches_done == 2);
    drain(40000);
    check_counters_bench();
  endtask

  task automatic test_backpressure();
    random_knobs();
    tready_rate = 350;
    evt_ready_rate = 500;
    xrdy_ready_rate = 700;
    credit_delay_max = 2500;
    read_delay_max = 400;
    crc_rate = 10;
    random_abort_rate = 1;
    write_max_burst(16);
    traffic(11000, 12);
    drain(60000);
    check_counters_bench();
  endtask

  task automatic test_resets();
    random_knobs();
    max_length = 4096;
    crc_rate = 10;
    refuse_rate = 0;
    second_command_rate = 0;
    random_abort_rate = 0;

    // receive resets and the APB reset; every other domain carries on
    branches_done = 0;
    fork
      begin
        traffic(max_cycles, 8);
        branches_done++;
      end
      begin
        repeat (3000) @(posedge core_clk);
        rx_reset_in_traffic(5);
        for (int lane = 0; lane < 8 && !finishing; lane++) begin
          repeat (300) @(posedge core_clk);
          rx_reset_alone(lane);
        end
        repeat (1000) @(posedge core_clk);
        apb_reset_in_traffic();
        repeat (1000) @(posedge core_clk);
        traffic_stop = 1'b1;
        branches_done++;
      end
    join_none
    wait (branches_done == 2);
    drain(40000);
    check_counters_bench();

    // the core reset
    traffic_stop = 1'b0;
    write_max_burst(4);
    apb_write(12'h010, 32'h15);
    branches_done = 0;
    fork
      begin
        traffic(cyc + 4500, 8);
        branches_done++;
      end
      begin
        repeat (2000) @(posedge core_clk);
        core_reset_in_traffic();
        loose_reset = 1'b1;
        branches_done++;
      end
    join_none
    wait (branches_done == 2);
    drain(40000);
    check_counters_bench();

    short_resets();
  endtask

  task automatic irq_expect(int bit_index, string what);
    int waited = 0;
    logic [31:0] data;
    while (apb_irq !== 1'b1 && waited < 9) begin
      @(posedge apb_clk);
      waited++;
    end
    if (apb_irq !== 1'b1) fail($sformatf("apb_irq not raised within 8 apb_clk cycles of a %s", what));
    apb_expect(12'h00C, 32'h3F, 32'(1 << bit_index));
    apb_write(12'h00C, 32'(1 << bit_index));
    apb_expect(12'h00C, 32'h3F, 32'h0);
    repeat (2) @(posedge apb_clk);
    if (apb_irq !== 1'b0) fail($sformatf("apb_irq still 1 after clearing the %s bit", what));
  endtask

  // a source's event is timed from the port: the credit handshake, the ERROR event, or the
  // delivery of the frame's EOF, which the lane's capture, elastic buffer and CRC check still
  // have to pass (50 ns allowed for them)
  function automatic void irq_arm(int source);
    irq_anchor[source] = -1;
    irq_armed[source] = 1'b1;
  endfunction

  task automatic irq_source(int source, realtime allowance, string what);
    logic [31:0] data;
    logic [5:0] own = 6'(1 << (negated("irq") ? (source + 1) % 6 : source));
    int start = cyc;
    apb_write(12'h010, 32'(6'h3F & ~own));
    // set alone and on time, with apb_irq low while the source is masked
    do begin
      apb_read(12'h00C, data);
      if ((data[5:0] & ~own) != 0)
        fail($sformatf("IRQ_STATUS %h after a %s, which sets bit %0d alone", data[5:0], what, source));
      if (apb_irq !== 1'b0) fail($sformatf("apb_irq is 1 after a %s with its source masked", what));
      if (!data[source] && irq_anchor[source] >= 0 && apb_result_time > irq_anchor[source] + allowance + 80.0) begin
        fail($sformatf("IRQ_STATUS bit %0d still clear %0.1f ns after a %s", source,
                       apb_result_time - irq_anchor[source], what));
        break;
      end
      if (cyc - start > 8000) begin
        fail($sformatf("no %s set IRQ_STATUS bit %0d", what, source));
        break;
      end
    end while (!data[source]);
    irq_armed[source] = 1'b0;
    if (irq_anchor[source] >= 0)
      note($sformatf("IRQ_STATUS bit %0d read set %0.1f ns after the %s", source, apb_result_time - irq_anchor[source],
                     what));
    repeat (12) @(posedge apb_clk);
    apb_expect(12'h00C, 32'h3F, 32'(own));
    if (apb_irq !== 1'b0) fail($sformatf("apb_irq raised by IRQ_STATUS bit %0d, which is not enabled", source));
    // apb_irq follows IRQ_ENABLE
    apb_write(12'h010, 32'(own));
    repeat (3) @(posedge apb_clk);
    if (apb_irq !== 1'b1) fail($sformatf("apb_irq is 0 with IRQ_STATUS bit %0d set and enabled", source));
    // writes of 0, and of 1 under a cleared strobe, leave the bit set
    apb_write(12'h00C, 32'(6'h3F & ~own));
    apb_write(12'h00C, 32'h3F, 4'hE);
    apb_expect(12'h00C, 32'h3F, 32'(own));
    if (apb_irq !== 1'b1) fail($sformatf("apb_irq fell after writes that do not clear IRQ_STATUS bit %0d", source));
    apb_write(12'h010, 32'(6'h3F & ~own));
    repeat (3) @(posedge apb_clk);
    if (apb_irq !== 1'b0) fail($sformatf("apb_irq stays 1 after IRQ_ENABLE bit %0d was cleared", source));
    apb_write(12'h010, 32'h3F);
    repeat (3) @(posedge apb_clk);
    if (apb_irq !== 1'b1) fail($sformatf("apb_irq is 0 after IRQ_ENABLE bit %0d was set again", source));
    apb_write(12'h00C, 32'(own));
    apb_expect(12'h00C, 32'h3F, 32'h0);
    if (apb_irq !== 1'b0) fail($sformatf("apb_irq still 1 after IRQ_STATUS bit %0d was cleared", source));
    apb_write(12'h010, 32'h0);
  endtask

  // snapshot registers hold the counts of the last SNAPSHOT write and nothing later
  task automatic check_snapshot_lanes(string when);
    for (int lane = 0; lane < 8; lane++) begin
      expect_counter($sformatf("LANE_FRAMES%0d %s", lane, when), snap_frames[lane], exp_lane_frames[lane]);
      expect_counter($sformatf("LANE_CRC%0d %s", lane, when), snap_crc[lane], exp_lane_crc[lane]);
      expect_counter($sformatf("LANE_DROP%0d %s", lane, when), snap_drop[lane], exp_lane_drop[lane]);
      expect_counter($sformatf("LANE_OVF%0d %s", lane, when), snap_overflow[lane], 0);
    end
  endtask

  task automatic expect_snapshot_unchanged(logic [31:0] earlier [SNAP_REGS], string when);
    for (int index = 0; index < SNAP_REGS; index++)
      if (snap_value[index] !== earlier[index])
        fail($sformatf("snapshot register %h reads %h %s, %h before", snap_address(index), snap_value[index], when,
                       earlier[index]));
  endtask

  task automatic snapshot_consistency();
    logic [31:0] copy_one [SNAP_REGS];
    logic [31:0] copy_two [SNAP_REGS];
    logic [31:0] data;
    int inst;
    int tag;
    int late;
    int held [$];
    int spare;
    drain(20000);
    write_max_burst(8);
    abort_on_error = 1'b0;
    credit_hold = 1'b1;
    inst = directed_command(free_tag(), 512, 1'b0, 2);
    wait_closed(inst);
    credit_hold = 1'b0;
    for (int segment = 0; segment < 256; segment++) if (seg_out[segment]) held.push_back(segment);
    for (spare = 0; spare < 256 && seg_out[spare]; spare++);
    repeat (20) @(posedge core_clk);
    snapshot();
    if (snap_waits == 0)
      fail("SNAPSHOT write answered in its first access cycle, before the copy could reach the core domain");
    check_snapshot_lanes("after a SNAPSHOT write");
    expect_counter("FREE_SEGS with four segments out", snap_free, 256 - held.size());
    expect_counter("DROP_CRED", snap_drop_credit, exp_drop_credit);
    copy_one = snap_value;
    // counted events with no SNAPSHOT write
    tag = free_tag();
    late = new_instance(tag, 36, 1'b0, 1'b0, '0);
    tag_inst[tag] = late;
    inst_state[late] = S_VOID;
    wait_credit_taken(spare);
    wait_credit_taken(held.pop_front());
    void'(emit_frame(7, late, -1, 28, 8, 0, 0));
    void'(emit_frame(1, late, -1, 0, 16, F_CORRUPT, 0));
    void'(emit_frame(4, late, -1, 0, 16, F_TYPE, 6));
    inst = directed_command(free_tag(), 2 * 520, 1'b0, 3, 1'b1, 1'b1, 32'h1);
    inst_err_allowed[inst][0] = 1'b1;
    inst_err_required[inst][0] = 1'b1;
    inst_err_bytes[inst][0] = 1024;
    inst_err_alt[inst][0] = 1024;
    wait_xrdys(inst, 1);
    send_held(inst, 3, 520, 504);
    wait_xrdys(inst, 2);
    void'(emit_frame(3, inst, -1, 1056, 32, F_OFFSET, 0));
    send_held(inst, 3, 16, 16);
    wait_closed(inst);
    while (inst_out[inst] != 0 || txq[1].size() > 0 || txq[4].size() > 0 || txq[7].size() > 0) @(posedge core_clk);
    repeat (100) @(posedge core_clk);
    read_snapshot_registers();
    expect_snapshot_unchanged(copy_one, "with no SNAPSHOT write since");
    // the next SNAPSHOT write takes every event above
    snapshot();
    if (snap_waits == 0) fail("SNAPSHOT write answered in its first access cycle");
    check_snapshot_lanes("after the second SNAPSHOT write");
    expect_counter("FREE_SEGS after one credit", snap_free, 256 - held.size());
    expect_counter("DROP_CRED after a credit of a free segment", snap_drop_credit, copy_one[1][15:0] + 1);
    expect_counter("OFFSET_ERR after one beat at a wrong offset", snap_offset, copy_one[2][15:0] + 1);
    expect_counter("GUARD_ERR after one frame with a bad guard", snap_guard, copy_one[3][15:0] + 1);
    expect_counter("LATE_BEATS after a frame of two beats for a closed tag", snap_late,
                   copy_one[4][15:0] + (negated("snapshot") ? 3 : 2));
    copy_two = snap_value;
    snapshot();
    expect_snapshot_unchanged(copy_two, "after a SNAPSHOT write with no event since the previous one");
    // an event just before the write is in its copy
    wait_credit_taken(spare);
    repeat (8) @(posedge core_clk);
    snapshot_core();
    expect_counter("DROP_CRED of a credit 8 cycles before the SNAPSHOT write", snap_drop_credit, copy_two[1][15:0] + 1);
    // the copy is complete when apb_pready rises, so a credit right after it is not in the copy
    snapshot_write();
    credit_force = spare;
    while (credit_force >= 0 || be_cred_valid) @(posedge core_clk);
    repeat (8) @(posedge core_clk);
    apb_read(12'h024, data);
    expect_counter("DROP_CRED of a credit after the SNAPSHOT write completed", data[15:0], copy_two[1][15:0] + 1);
    snapshot_core();
    expect_counter("DROP_CRED at the next SNAPSHOT write", snap_drop_credit, copy_two[1][15:0] + 2);
    foreach (held[index]) wait_credit_taken(held[index]);
    apb_write(12'h00C, 32'h3F);
  endtask

  task automatic wait_credit_taken(int segment);
    credit_force = segment;
    while (credit_force >= 0 || be_cred_valid) @(posedge core_clk);
  endtask

  task automatic run_one(bit port, int length, bit protect = 0);
    int inst = random_command(port, length, protect);
    drain(20000);
  endtask

  task automatic test_apb();
    logic [31:0] data;
    int inst;
    int waited;
    logic [11:0] unlisted [6] = '{12'h01C, 12'h034, 12'h0FC, 12'h180, 12'h200, 12'hFFC};
    // reset values
    apb_expect(12'h000, 32'hFFFFFFFF, 32'h57424101);
    apb_expect(12'h004, 32'h0000FF01, 32'h0000FF01);
    apb_expect(12'h008, 32'h7F, 32'h8);
    apb_expect(12'h00C, 32'h3F, 32'h0);
    apb_expect(12'h010, 32'h3F, 32'h0);
    apb_expect(12'h014, 32'h1, 32'h1);
    apb_expect(12'h020, 32'h1FF, 32'h0);
    apb_expect(12'h100, 32'hFFFF, 32'h0);
    foreach (unlisted[index]) apb_expect(unlisted[index], 32'hFFFFFFFF, 32'h0, 1'b1);
    apb_write(12'h034, 32'hFFFFFFFF, 4'hF, 1'b1);
    snapshot();
    expect_counter("FREE_SEGS at idle", snap_free, 256);
    // strobes
    apb_write(12'h008, 32'h00000003, 4'h1);
    apb_write(12'h008, 32'hFFFFFF7F, 4'h2);
    apb_expect(12'h008, 32'h7F, 32'h3);
    set_max_burst(3);
    apb_write(12'h010, 32'h3F);
    apb_expect(12'h010, 32'h3F, 32'h3F);
    apb_write(12'h010, 32'h0, 4'hE);
    apb_expect(12'h010, 32'h3F, 32'h3F);
    // traffic under MAX_BURST 3 and both descrambling settings
    run_one(0, 4096);
    run_one(1, 520 * 4, 1);
    apb_write(12'h004, 32'h0000FF00, 4'h1);
    apb_expect(12'h004, 32'h0000FF01, 32'h0000FF00);
    repeat (40) @(posedge apb_clk);
    descramble_on = 1'b0;
    run_one(0, 3000);
    run_one(1, 2048);
    apb_write(12'h004, 32'h0000FF01);
    repeat (40) @(posedge apb_clk);
    descramble_on = 1'b1;
    // interrupts: dropped credit, command error, CRC, offset and guard errors, each masked first
    apb_write(12'h010, 32'h0);
    apb_write(12'h00C, 32'h3F);
    irq_arm(4);
    credit_force = 33;
    irq_source(4, 5.0, "credit for a segment that is not out");
    exp_drop_credit_note();
    irq_arm(5);
    refused_command(0);
    irq_source(5, 5.0, "refused command");
    irq_arm(0);
    crc_rate = 1000;
    inst = random_command(1, 256);
    irq_source(0, 50.0, "frame with a CRC error");
    crc_rate = 0;
    drain(20000);
    irq_arm(2);
    offset_error_rate = 1000;
    small_frame_rate = 1000;
    abort_on_error = 1'b1;
    inst = random_command(0, 4096);
    irq_source(2, 5.0, "frame with a wrong offset");
    drain(20000);
    if (!inst_err_seen[inst][0]) fail("no offset error to raise its interrupt");
    offset_error_rate = 0;
    small_frame_rate = 0;
    irq_arm(1);
    guard_error_rate = 1000;
    protect_rate = 1000;
    inst = random_command(1, 520 * 8, 1);
    irq_source(1, 5.0, "guard error");
    drain(20000);
    if (!inst_err_seen[inst][1]) fail("no guard error to raise its interrupt");
    guard_error_rate = 0;
    protect_rate = 0;
    // a source whose bit was cleared sets it again at its next event
    irq_arm(5);
    refused_command(0);
    irq_source(5, 5.0, "second refused command");
    irq_arm(2);
    offset_error_rate = 1000;
    small_frame_rate = 1000;
    inst = random_command(0, 1024);
    irq_source(2, 5.0, "second frame with a wrong offset");
    drain(20000);
    if (!inst_err_seen[inst][0]) fail("no second offset error to raise its interrupt");
    offset_error_rate = 0;
    small_frame_rate = 0;
    snapshot_consistency();
    // a disabled lane discards its frames
    apb_write(12'h004, 32'h0000FB01);
    repeat (40) @(posedge apb_clk);
    loose_lane_mask[2] = 1'b1;
    inst = random_command(0, 1024);
    inst_lane_force[inst] = 2;
    repeat (1500) @(posedge core_clk);
    if (inst_readies[inst] != 0) fail("a disabled lane delivered a frame");
    apb_write(12'h004, 32'h0000FF01);
    repeat (40) @(posedge apb_clk);
    if (inst_xrdys[inst] > 0) void'(emit_frame(2, inst, -1, 0, inst_xend[inst][0], 0, 0));
    drain(20000);
    // core registers and configuration while the core domain is in reset;
    // asserted between core_clk edges so that the edge count is exact
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_assert_cycle = cyc;
    void_everything();
    repeat (16) @(posedge apb_clk);
    apb_expect(12'h014, 32'hFFFFFFFF, 32'h0, 1'b0);
    apb_expect(12'h020, 32'hFFFFFFFF, 32'h0, 1'b1);
    apb_write(12'h018, 32'h1, 4'hF, 1'b1);
    apb_write(12'h008, 32'h2);
    set_max_burst(2);
    apb_expect(12'h008, 32'h7F, 32'h2);
    repeat (8) @(posedge apb_clk);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    core_release_cycle = cyc;
    in_core_reset = 1'b1;
    while (in_core_reset) @(posedge core_clk);
    waited = 0;
    do begin
      apb_read(12'h014, data);
      waited++;
    end while (data[0] !== 1'b1 && waited < 20);
    if (data[0] !== 1'b1) fail("STATUS.CORE_READY not set after the core reset");
    run_one(0, 2048);
    run_one(1, 1040, 1'b1);
    check_counters_bench();

    begin_part(1, 1'b1);
    snapshot_at_core_reset();
  endtask

  task automatic exp_drop_credit_note();
    note($sformatf("credits dropped so far by the bench's count: %0d", exp_drop_credit));
  endtask

  task automatic test_latency();
    int insts [$];
    int inst;
    int checks;
    int credit_cycle;
    int segment;
    int held [$];
    int held_hold [$];
    xrdy_ready_rate = 1000;
    credit_delay_max = 2;
    // first bursts of port 0 up to its open-burst limit, then one more and one on port 1
    for (int index = 0; index < PORT_OPEN_LIMIT; index++) begin
      insts.push_back(random_command(0, 8192, 0, 1));
      repeat (3) @(posedge core_clk);
    end
    repeat (100) @(posedge core_clk);
    foreach (insts[index]) if (!inst_first_seen[insts[index]]) fail("a first burst of port 0 was never issued");
    checks = first_checks;
    insts.push_back(random_command(0, 4096, 0, 1));
    repeat (30) @(posedge core_clk);
    insts.push_back(random_command(1, 4096, 0, 1));
    repeat (300) @(posedge core_clk);
    if (first_checks < checks + 2) fail("the first-burst latency check of the command past the limit did not run");
    foreach (insts[index]) if (inst_xrdys[insts[index]] != 1) fail($sformatf("tag %0d has %0d bursts while none was written", inst_tag[insts[index]], inst_xrdys[insts[index]]));
    foreach (insts[index]) begin
      inst_hold[insts[index]] = 1'b0;
      release_held(insts[index]);
    end
    drain(40000);
    // fill the buffer, then give back one segment just before a command
    credit_hold = 1'b1;
    for (int index = 0; index < 8; index++) begin
      insts.push_back(random_command(index & 1, 4096));
    end
    while (used_lower() < 256 || read_served.size() > 0 || read_queue.size() > 0 || be_rd_valid) begin
      @(posedge core_clk);
      if (finishing) return;
    end
    repeat (300) @(posedge core_clk);
    snapshot();
    expect_counter("FREE_SEGS with every segment held", snap_free, 0);
    for (int candidate = 0; candidate < 256; candidate++) if (seg_out[candidate]) held.push_back(candidate);
    wait_credit_taken(held.pop_front());
    repeat (20) @(posedge core_clk);
    snapshot();
    expect_counter("FREE_SEGS after one credit", snap_free, 1);
    for (int round = 0; round < 3; round++) begin
      segment = held.pop_front();
      cmd_not_before = 1 << 30;
      credit_force = segment;
      while (credit_force >= 0 || be_cred_valid) @(posedge core_clk);
      credit_cycle = last_credit_cycle;
      cmd_not_before = credit_cycle + 2;
      inst = random_command(round & 1, 2048, 0, 1);
      while (inst_cmd_cycle[inst] < 0) @(posedge core_clk);
      if (inst_cmd_cycle[inst] != credit_cycle + 3)
        fail($sformatf("latency command taken %0d cycles after the credit, not 3", inst_cmd_cycle[inst] - credit_cycle));
      repeat (8) @(posedge core_clk);
      if (!inst_first_seen[inst]) fail("no transfer-ready within 6 cycles of a command that a credit 3 cycles before made room for");
      else if (inst_xend[inst][0] != (round == 0 ? 256 : 128))
        fail($sformatf("first burst %0d bytes with %0d segments available", inst_xend[inst][0], round == 0 ? 2 : 1));
      held_hold.push_back(inst);
    end
    cmd_not_before = 0;
    credit_hold = 1'b0;
    foreach (held[index]) begin
      credit_seg.push_back(held[index]);
      credit_due.push_back(cyc + index);
    end
    foreach (insts[index]) begin
      inst_hold[insts[index]] = 1'b0;
      release_held(insts[index]);
    end
    for (int index = 0; index < inst_count; index++) if (inst_hold[index]) begin
      inst_hold[index] = 1'b0;
      release_held(index);
    end
    drain(40000);
    // light traffic
    for (int index = 0; index < 30; index++) begin
      void'(random_command(rnd() & 1, 4 * urange(1, 1024)));
      repeat (urange(5, 200)) @(posedge core_clk);
    end
    drain(40000);
    note($sformatf("%0d first-burst latencies checked, longest %0d cycles", first_checks, max_first_latency));
    if (first_checks < 20) fail("too few first-burst latency checks ran");
    check_counters_bench();

    begin_part(1, 1'b0);
    fairness_loads();

    begin_part(2, 1'b0);
    shared_segments();
  endtask

  task automatic test_scenario(string name);
    if (!load_scenario({"tests/cases/", name, ".hex"})) return;
    scenario_mode = 1'b1;
    write_max_burst(scen_max_burst);
    repeat (50) @(posedge core_clk);
    scenario_issue();
    while (!scen_issued_all && !finishing) @(posedge core_clk);
    drain(60000);
    check_scenario_counters();
    case (name)
      "errors": aborts_after_scenario();
      "guard": directed_after_scenario(0);
      "lanes": begin
        directed_after_scenario(1);
        begin_part(1, 1'b1);
        write_max_burst(8);
        offset_past_wrap();
      end
      default: ;
    endcase
  endtask

  // directed cases after a scenario, checked against the counters the scenario left
  task automatic directed_after_scenario(bit lanes);
    int base [5];
    int guard_frames = exp_guard_frames;
    base = '{snap_free, snap_drop_credit, snap_offset, snap_guard, snap_late};
    if (lanes) begin
      merge_last_beats();
      lane_fields();
    end else begin
      guard_all_lanes();
      guard_every_tag();
    end
    drain(20000);
    snapshot();
    check_snapshot_lanes("after the directed cases");
    expect_counter("FREE_SEGS after the directed cases", snap_free, 256);
    expect_counter("DROP_CRED after the directed cases", snap_drop_credit, exp_drop_credit);
    expect_counter("OFFSET_ERR after the directed cases", snap_offset,
                   base[2] + (lanes ? 8 * 21 : 0) + (negated("fields") ? 1 : 0));
    expect_counter("GUARD_ERR after the directed cases", snap_guard, base[3] + exp_guard_frames - guard_frames);
    expect_counter("LATE_BEATS after the directed cases", snap_late, base[4]);
  endtask

  // directed tests
  function automatic int directed_command(int tag, int length, bit port, int lane, bit hold = 1'b0,
                                          bit protect = 1'b0, logic [31:0] bad = '0);
    int inst = new_instance(tag, length, port, protect, bad);
    tag_inst[tag] = inst;
    inst_hold[inst] = hold;
    inst_lane_force[inst] = lane;
    if (bad != 0) begin
      inst_err_allowed[inst][1] = 1'b1;
      inst_err_required[inst][1] = 1'b1;
    end
    inst_refuse[inst] = command_refused(inst);
    push_command(inst, 1'b0, 1'b0, length);
    return inst;
  endfunction

  function automatic void directed_read(int inst, int segs);
    read_t request;
    request.tag = 7'(inst_tag[inst]);
    request.inst = 16'(inst);
    request.segs = 8'(segs);
    request.nothing = 1'b0;
    inst_segs_asked[inst] += segs;
    read_queue.push_back(request);
  endfunction

  function automatic void count_guard_frame(int inst, int position, int size);
    int bad_at;
    if (!inst_prot[inst]) return;
    for (int interval = 0; interval < 32; interval++) begin
      bad_at = interval * 520 + 513;
      if (inst_bad[inst][interval] && bad_at >= position && bad_at < position + size) begin
        exp_guard_frames++;
        if (inst_err_bytes[inst][1] < 0) begin
          inst_err_bytes[inst][1] = position + size;
          inst_err_alt[inst][1] = (position + size - 1) / 32 * 32 > position ? (position + size - 1) / 32 * 32 : position;
        end
      end
    end
  endfunction

  // held burst sent as chosen frames
  function automatic void send_held(int inst, int lane, int first_size, int rest_size, int repeat_index = -1);
    int position;
    int stop;
    int size;
    int frame = 0;
    for (int index = 0; index < held_inst.size(); index++) begin
      if (held_inst[index] != inst) continue;
      position = held_offset[index];
      stop = position + held_length[index];
      while (position < stop) begin
        size = frame == 0 ? first_size : rest_size;
        if (size > stop - position) size = stop - position;
        count_guard_frame(inst, position, size);
        void'(emit_frame(lane, inst, held_burst[index], position, size, 0, 0));
        if (frame == repeat_index) void'(emit_frame(lane, inst, -1, position, size, 0, 0));
        position += size;
        frame++;
      end
      held_inst.delete(index);
      held_burst.delete(index);
      held_offset.delete(index);
      held_length.delete(index);
      return;
    end
    fail($sformatf("tag %0d has no held burst to send", inst_tag[inst]));
  endfunction

  // held burst sent as frames whose sizes repeat a pattern; gives the last frame
  function automatic int send_held_pattern(int inst, int lane, int pattern [$]);
    int position;
    int stop;
    int size;
    int frame = -1;
    int count = 0;
    for (int index = 0; index < held_inst.size(); index++) begin
      if (held_inst[index] != inst) continue;
      position = held_offset[index];
      stop = position + held_length[index];
      while (position < stop) begin
        size = pattern[count % pattern.size()];
        if (size > stop - position) size = stop - position;
        count_guard_frame(inst, position, size);
        frame = emit_frame(lane, inst, held_burst[index], position, size, 0, 0);
        position += size;
        count++;
      end
      held_inst.delete(index);
      held_burst.delete(index);
      held_offset.delete(index);
      held_length.delete(index);
      return frame;
    end
    fail($sformatf("tag %0d has no held burst to send", inst_tag[inst]));
    return -1;
  endfunction

  // last beats of eight tags, one a lane, reach the merge in the same cycles, frame after frame
  // one protected interval on every tag, sent as two frames, so that each tag keeps its running
  // guard CRC between the frames while fifteen other tags update theirs
  task automatic guard_every_tag();
    int insts [32];
    int pattern [$] = '{260};
    int tag;
    int start;
    write_max_burst(8);
    for (int round = 0; round < 4 && !finishing; round++) begin
      for (int index = 0; index < 32; index++) begin
        tag = 32 * ((round + 2) % 4) + index;
        start = cyc;
        while (!tag_free(tag)) begin
          @(posedge core_clk);
          if (overdue(start, 2 * REUSE_GAP, $sformatf("tag %0d free", tag))) return;
        end
        insts[index] = directed_command(tag, 520, 1'(index % 8 / 4), index % 8, 1'b1, 1'b1);
      end
      for (int index = 0; index < 32; index++) wait_xrdys(insts[index], 1);
      for (int index = 0; index < 32; index++) void'(send_held_pattern(insts[index], index % 8, pattern));
      for (int index = 0; index < 32; index++) wait_closed(insts[index]);
    end
    note("one protected interval in two frames on every tag checked");
  endtask

  task automatic merge_last_beats();
    int insts [8];
    int pattern [$];
    write_max_burst(8);
    for (int round = 0; round < 3 && !finishing; round++) begin
      case (round)
        0: pattern = '{32};
        1: pattern = '{36, 60, 28, 100, 4, 12};
        default: pattern = '{96, 8, 64, 20, 44};
      endcase
      for (int lane = 0; lane < 8; lane++) insts[lane] = directed_command(8 * round + lane, 1024, lane / 4, lane, 1'b1);
      for (int lane = 0; lane < 8; lane++) wait_xrdys(insts[lane], 1);
      for (int lane = 0; lane < 8; lane++) void'(send_held_pattern(insts[lane], lane, pattern));
      for (int lane = 0; lane < 8; lane++) wait_closed(insts[lane]);
    end
    note("last beats of eight lanes merged in the same cycles");
  endtask

  // every lane: runs of short frames queue descriptors, and a frame whose offset differs from a
  // written or expected one in a single bit (2 to 23) is an offset error
  task automatic lane_fields();
    int insts [8];
    int pattern [$] = '{4, 8, 4, 12, 16, 4, 4, 20, 24, 4, 28, 32, 36, 40, 44, 48, 52, 56, 60, 64};
    int offset;
    write_max_burst(8);
    for (int lane = 0; lane < 8; lane++) begin
      insts[lane] = directed_command(16 + lane, 2048, lane / 4, lane, 1'b1);
      inst_err_allowed[insts[lane]][0] = 1'b1;
      inst_err_required[insts[lane]][0] = 1'b1;
      inst_err_bytes[insts[lane]][0] = 1024;
      inst_err_alt[insts[lane]][0] = 1024;
    end
    for (int lane = 0; lane < 8; lane++) wait_xrdys(insts[lane], 1);
    for (int lane = 0; lane < 8; lane++) void'(send_held_pattern(insts[lane], lane, pattern));
    for (int lane = 0; lane < 8; lane++) wait_xrdys(insts[lane], 2);
    for (int lane = 0; lane < 8; lane++) begin
      for (int bit_index = 2; bit_index < 24; bit_index++) begin
        if (bit_index == 10) continue;
        offset = bit_index < 10 ? 1024 + (1 << bit_index) : 1 << bit_index;
        void'(emit_frame(lane, insts[lane], -1, offset, 4, F_OFFSET, 0));
      end
      void'(send_held_pattern(insts[lane], lane, pattern));
    end
    for (int lane = 0; lane < 8; lane++) wait_closed(insts[lane]);
    note("short frames and single-bit offset errors on every lane checked");
  endtask

  // guard contexts of all eight lanes requested together, frame after frame, and guard state
  // carried across bursts of one segment
  task automatic guard_all_lanes();
    int insts [8];
    int last [8];
    int pattern [$] = '{40, 36, 44, 52, 28};
    int latency;
    int longest = 0;
    write_max_burst(8);
    for (int lane = 0; lane < 8; lane++)
      insts[lane] = directed_command(20 + lane, 2 * 520, lane / 4, lane, 1'b1, 1'b1,
                                     lane == 1 || lane == 4 ? 32'h1 : 32'h0);
    for (int lane = 0; lane < 8; lane++) wait_xrdys(insts[lane], 1);
    for (int lane = 0; lane < 8; lane++) last[lane] = send_held_pattern(insts[lane], lane, pattern);
    // no lane waits long for its guard contexts and grants while the others ask too
    for (int lane = 0; lane < 8; lane++) begin
      wait_readies(insts[lane], 1);
      latency = inst_ready_cycle[insts[lane]] - frame_done_cycle[last[lane]];
      if (latency > longest) longest = latency;
      if (latency > (negated("guardwait") ? 0 : 400))
        fail($sformatf("lane %0d: READY %0d cycles after the burst's last frame, with every lane busy", lane, latency));
    end
    note($sformatf("READY at most %0d cycles after a burst's last frame on eight busy lanes", longest));
    for (int lane = 0; lane < 8; lane++) wait_xrdys(insts[lane], 2);
    pattern = '{16};
    for (int lane = 0; lane < 8; lane++) void'(send_held_pattern(insts[lane], lane, pattern));
    for (int lane = 0; lane < 8; lane++) wait_closed(insts[lane]);
    write_max_burst(1);
    for (int lane = 0; lane < 8; lane++) begin
      insts[lane] = directed_command(30 + lane, 2 * 520, lane / 4, lane, 1'b0, 1'b1,
                                     lane == 2 || lane == 7 ? 32'h1 : 32'h0);
    end
    for (int lane = 0; lane < 8; lane++) wait_closed(insts[lane]);
    write_max_burst(8);
    note("guard contexts of eight lanes at once, and across one-segment bursts, checked");
  endtask

  function automatic bit has_held(int inst);
    foreach (held_inst[index]) if (held_inst[index] == inst) return 1'b1;
    return 1'b0;
  endfunction

  // bounded waits
  function automatic bit overdue(int start, int limit, string what);
    if (finishing) return 1'b1;
    if (cyc - start <= limit) return 1'b0;
    fail($sformatf("%s: still waiting after %0d cycles", what, limit));
    finishing = 1'b1;
    return 1'b1;
  endfunction

  task automatic wait_xrdys(int inst, int count);
    int start = cyc;
    while (inst_xrdys[inst] < count) begin
      @(posedge core_clk);
      if (overdue(start, 3000, $sformatf("tag %0d transfer-ready %0d", inst_tag[inst], count))) return;
    end
  endtask

  task automatic wait_readies(int inst, int count);
    int start = cyc;
    while (inst_readies[inst] < count) begin
      @(posedge core_clk);
      if (overdue(start, 3000, $sformatf("tag %0d READY %0d", inst_tag[inst], count))) return;
    end
  endtask

  task automatic wait_closed(int inst);
    int start = cyc;
    while (inst_state[inst] != S_CLOSED) begin
      @(posedge core_clk);
      if (overdue(start, 8000, $sformatf("tag %0d completion", inst_tag[inst]))) return;
    end
  endtask

  task automatic snapshot_core();
    logic [31:0] data;
    snapshot_write();
    for (int index = 0; index < 5; index++) begin
      apb_read(snap_address(index), data);
      snap_value[index] = data;
    end
    snap_free = snap_value[0][8:0];
    snap_drop_credit = snap_value[1][15:0];
    snap_offset = snap_value[2][15:0];
    snap_guard = snap_value[3][15:0];
    snap_late = snap_value[4][15:0];
  endtask

  task automatic read_counter(logic [11:0] address, output int value);
    logic [31:0] data;
    apb_write(12'h018, 32'h1);
    apb_read(address, data);
    value = address == 12'h020 ? data[8:0] : data[15:0];
  endtask

  function automatic string event_trace(int inst);
    string trace = "";
    string names [4] = '{"READY", "DONE", "ERROR", "ABORTED"};
    foreach (log_inst[index]) begin
      if (log_inst[index] != inst) continue;
      if (trace != "") trace = {trace, " "};
      trace = {trace, names[log_kind[index]]};
      if (log_kind[index] == EV_ERROR) trace = {trace, $sformatf("%0d", log_code[index])};
    end
    return trace;
  endfunction

  function automatic void expect_trace(int inst, string want);
    string seen = event_trace(inst);
    if (seen != want) fail($sformatf("tag %0d events %s, expected %s", inst_tag[inst], seen, want));
  endfunction

  task automatic hold_events_around(int frame, int after);
    int start = cyc;
    evt_ready_rate = 0;
    while (!frame_done[frame]) begin
      @(posedge core_clk);
      if (overdue(start, 3000, "frame delivery")) break;
    end
    repeat (after) @(posedge core_clk);
    evt_ready_rate = 1000;
  endtask

  // guard error with READY and DONE
  task automatic one_beat_events();
    int last;
    int middle;
    int other;
    int frame;
    event_log_on = 1'b1;
    last = directed_command(10, 2 * 520, 0, 0, 1'b1, 1'b1, 32'h2);
    middle = directed_command(11, 2 * 520, 1, 5, 1'b1, 1'b1, 32'h1);
    wait_xrdys(last, 1);
    wait_xrdys(middle, 1);
    send_held(last, 0, 1024, 1024);
    frame = frame_count;
    send_held(middle, 5, 1024, 1024);
    hold_events_around(frame, 90);
    wait_xrdys(last, 2);
    wait_xrdys(middle, 2);
    frame = frame_count;
    send_held(last, 0, 16, 16);
    other = directed_command(12, 64, 1, 6);
    send_held(middle, 5, 16, 16);
    hold_events_around(frame, 90);
    wait_closed(last);
    wait_closed(middle);
    wait_closed(other);
    expect_trace(last, "READY ERROR1 READY DONE");
    expect_trace(middle, "ERROR1 READY READY DONE");
    expect_trace(other, "READY DONE");
    event_log_on = 1'b0;
    note("guard errors on the last beat of a burst and of a command checked");
  endtask

  // back-to-back beats of one tag
  // Frames off the block grid give a 24-byte beat followed at once by an 8-byte beat.
  task automatic back_to_back_beats();
    int inst = directed_command(14, 2048, 0, 3, 1'b1);
    wait_xrdys(inst, 1);
    send_held(inst, 3, 1024, 1024);
    wait_xrdys(inst, 2);
    send_held(inst, 3, 8, 32, 5);
    wait_closed(inst);
  endtask

  // tail credited before the next burst
  task automatic tail_credit_command(int tag, int lane, int first_delay);
    int inst = directed_command(tag, 1040, lane / 4, lane, 1'b1);
    int start;
    inst_read_block[inst] = 1'b1;
    for (int burst = 1; burst <= 8 && !finishing; burst++) begin
      wait_xrdys(inst, burst);
      send_held(inst, lane, 128, 128);
      wait_readies(inst, burst);
      inst_credit_delay[inst] = (first_delay + burst - 1) % 21;
      directed_read(inst, 1);
      start = cyc;
      while (inst_segs_credited[inst] < burst) begin
        @(posedge core_clk);
        if (overdue(start, 2000, $sformatf("tag %0d credit of segment %0d", tag, burst - 1))) return;
      end
    end
    inst_hold[inst] = 1'b0;
    inst_read_block[inst] = 1'b0;
    inst_credit_delay[inst] = -1;
    wait_xrdys(inst, 9);
    if (has_held(inst)) send_held(inst, lane, 16, 16);
    wait_closed(inst);
  endtask

  // tail read at a chosen cycle
  // A negative point measures the delay from the transfer-ready to the burst's READY instead.
  task automatic tail_read_point(int inst, int burst, int segs, int point, output int latency);
    int start;
    wait_xrdys(inst, burst + 1);
    start = inst_xrdy_cycle[inst];
    latency = -1;
    if (point < 0) begin
      wait_readies(inst, burst + 1);
      latency = inst_ready_cycle[inst] - start;
      directed_read(inst, segs);
      return;
    end
    wait_readies(inst, burst);
    if (cyc > start + point) note($sformatf("tag %0d read %0d cycles late", inst_tag[inst], cyc - start - point));
    while (cyc < start + point) @(posedge core_clk);
    directed_read(inst, segs);
  endtask

  // tail read sweep
  task automatic tail_sweep_command(int tag, int lane, int first_point);
    int inst = directed_command(tag, 1040, lane / 4, lane);
    int latency;
    int measured;
    inst_read_block[inst] = 1'b1;
    tail_read_point(inst, 1, 1, -1, latency);
    note($sformatf("tag %0d: READY %0d cycles after the transfer-ready of a 128-byte burst", tag, latency));
    for (int burst = 2; burst <= 8 && !finishing; burst++)
      tail_read_point(inst, burst, 1, latency - 30 + first_point + 4 * (burst - 2), measured);
    inst_read_block[inst] = 1'b0;
    wait_closed(inst);
  endtask

  task automatic tail_sweep();
    write_max_burst(1);
    branches_done = 0;
    fork
      begin
        tail_sweep_command(23, 1, 0);
        branches_done++;
      end
      begin
        tail_sweep_command(24, 2, 1);
        branches_done++;
      end
      begin
        tail_sweep_command(25, 4, 2);
        branches_done++;
      end
      begin
        tail_sweep_command(26, 7, 3);
        branches_done++;
      end
    join_none
    wait (branches_done == 4);
  endtask

  // head advance sweep
  // A lane gives a full beat every fourth cycle at best, so the request moves in steps of
  // 9 cycles over the 16 beats of the next burst.
  task automatic head_advance_command(int tag, int lane, int first_point);
    int inst = directed_command(tag, 2560, lane / 4, lane);
    int latency;
    int unused;
    inst_read_block[inst] = 1'b1;
    tail_read_point(inst, 1, 4, -1, latency);
    note($sformatf("tag %0d: READY %0d cycles after the transfer-ready of a 512-byte burst", tag, latency));
    for (int burst = 2; burst <= 4 && !finishing; burst++)
      tail_read_point(inst, burst, 4, latency - 72 + first_point + 18 * (burst - 2), unused);
    inst_read_block[inst] = 1'b0;
    wait_closed(inst);
  endtask

  task automatic head_advance_sweep();
    write_max_burst(4);
    branches_done = 0;
    fork
      begin
        head_advance_command(27, 2, 0);
        branches_done++;
      end
      begin
        repeat (140) @(posedge core_clk);
        head_advance_command(28, 6, 9);
        branches_done++;
      end
    join_none
    wait (branches_done == 2);
    write_max_burst(8);
  endtask

  // abort with a frame in flight
  task automatic abort_in_flight();
    int inst;
    int renewed;
    int frame;
    int late_before;
    int written = -1;
    int late_want;
    int late_now;
    int start;
    int busy [$];
    read_counter(12'h030, late_before);
    event_log_on = 1'b1;
    inst = directed_command(40, 2048, 0, 0, 1'b1);
    for (int lane = 1; lane < 8; lane++) busy.push_back(directed_command(40 + lane, 2048, lane / 4, lane));
    wait_xrdys(inst, 1);
    frame = frame_count;
    send_held(inst, 0, 1024, 1024);
    start = cyc;
    while (!frame_done[frame]) begin
      @(posedge core_clk);
      if (overdue(start, 2000, "frame of the tag to abort")) return;
    end
    repeat (60) @(posedge core_clk);
    inst_abort_wanted[inst] = 1'b1;
    inst_abort_sent[inst] = 1'b1;
    push_command(inst, 1'b1, 1'b0, 0);
    start = cyc;
    while (inst_state[inst] != S_ABORTED) begin
      @(posedge core_clk);
      if (overdue(start, 2000, "ABORTED")) return;
    end
    foreach (log_inst[index]) if (log_inst[index] == inst && log_kind[index] == EV_ABORTED) written = log_bytes[index];
    event_log_on = 1'b0;
    if (written < 0 || written % 32 != 0 || written >= 1024) begin
      fail($sformatf("ABORTED with %0d bytes written of a 1024-byte frame still in flight", written));
      return;
    end
    late_want = 32 - written / 32;
    note($sformatf("abort with %0d of 32 beats written", written / 32));
    // late beats, then a late frame
    repeat (300) @(posedge core_clk);
    read_counter(12'h030, late_now);
    expect_counter("LATE_BEATS after the abort", late_now - late_before, late_want);
    frame = emit_frame(0, inst, -1, 0, 64, 0, 0);
    start = cyc;
    while (!frame_done[frame]) begin
      @(posedge core_clk);
      if (overdue(start, 2000, "late frame")) return;
    end
    repeat (150) @(posedge core_clk);
    read_counter(12'h030, late_now);
    expect_counter("LATE_BEATS after the late frame", late_now - late_before, late_want + 2);
    renewed = directed_command(40, 256, 0, 0);
    wait_closed(renewed);
    foreach (busy[index]) wait_closed(busy[index]);
  endtask

  // allocations and a push in one bank
  task automatic push_and_prefetch();
    int bank = 1;
    int fills [$];
    int spare [$];
    int free_now;
    int x;
    int y;
    int release_cycle;
    int latency = -1;
    int target;
    int start;
    int held;
    int free_read;
    write_max_burst(8);
    credit_hold = 1'b1;
    for (int lane = 0; lane < 8; lane++) fills.push_back(directed_command(50 + lane, 4096, lane / 4, lane));
    foreach (fills[index]) wait_closed(fills[index]);
    held = 0;
    for (int segment = 0; segment < 256; segment++) begin
      if (seg_out[segment]) held++;
      if (seg_out[segment] && segment >> 6 == bank) spare.push_back(segment);
    end
    if (held != 256) begin
      fail($sformatf("%0d segments out after filling the buffer, expected 256", held));
      return;
    end
    free_now = 0;
    for (int point = 0; point <= 12 && !finishing; point++) begin
      while (free_now < 2) begin
        wait_credit_taken(spare.pop_front());
        free_now++;
      end
      repeat (4) @(posedge core_clk);
      if (point == 1) begin
        read_counter(12'h020, free_read);
        expect_counter("FREE_SEGS with two segments of one bank free", free_read, 2);
      end
      x = directed_command(60 + 2 * point, 32, 0, 0, 1'b1);
      y = directed_command(61 + 2 * point, 32, 1, 4, 1'b1);
      wait_xrdys(x, 1);
      wait_xrdys(y, 1);
      release_cycle = cyc;
      send_held(x, 0, 32, 32);
      send_held(y, 4, 32, 32);
      free_now -= 2;
      if (point > 0) begin
        target = release_cycle + latency - 13 + point;
        while (cyc < target - 1) @(posedge core_clk);
        credit_force = spare.pop_front();
        free_now++;
      end
      wait_closed(x);
      wait_closed(y);
      if (point == 0) begin
        latency = inst_ready_cycle[x] - release_cycle;
        note($sformatf("DONE of a 32-byte command %0d cycles after its frame was queued", latency));
      end
      if (inst_first_seg[x] >> 6 != bank || inst_first_seg[y] >> 6 != bank)
        fail($sformatf("segments %0d and %0d allocated outside bank %0d, the only bank with free segments",
                       inst_first_seg[x], inst_first_seg[y], bank));
      spare.push_back(inst_first_seg[x]);
      spare.push_back(inst_first_seg[y]);
    end
    credit_hold = 1'b0;
    for (int segment = 0; segment < 256; segment++) begin
      if (seg_out[segment]) begin
        credit_seg.push_back(segment);
        credit_due.push_back(cyc);
      end
    end
    start = cyc;
    while (credit_seg.size() > 0 || be_cred_valid) begin
      @(posedge core_clk);
      if (overdue(start, 2000, "credits of the filled buffer")) return;
    end
    repeat (10) @(posedge core_clk);
    read_counter(12'h020, free_read);
    expect_counter("FREE_SEGS after the bank sweep", free_read, 256);
  endtask

  // credit and read request held across a core reset
  task automatic credit_across_reset();
    int inst;
    int segment;
    int start;
    int reads = 0;
    bit status_low = 1'b0;
    bit status_done = 1'b0;
    read_t request;
    logic [31:0] data;
    credit_hold = 1'b1;
    inst = directed_command(30, 256, 0, 1);
    wait_closed(inst);
    segment = inst_first_seg[inst];
    apb_write(12'h00C, 32'h3F);
    apb_write(12'h010, 32'h10);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_assert_cycle = cyc;
    void_everything();
    credit_hold = 1'b0;
    credit_force = segment;
    request.tag = 7'(inst_tag[inst]);
    request.inst = 16'(inst);
    request.segs = 8'd1;
    request.nothing = 1'b1;
    read_queue.push_back(request);
    repeat (2) @(posedge core_clk);
    core_rst_n <= 1'b1;
    core_release_cycle = cyc;
    in_core_reset = 1'b1;
    fork
      begin
        do begin
          apb_read(12'h014, data);
          reads++;
          if (data[0] === 1'b0) status_low = 1'b1;
          // an access whose setup is sampled at the third apb_clk edge after the
          // assertion or later reads 0, so a 1 ends at most 30 ns after it
          if (data[0] === 1'b1 && in_core_reset && apb_result_time - core_assert_time > 30.0)
            fail("STATUS.CORE_READY read 1 before the core ports were ready");
        end while (!(status_low && data[0] === 1'b1) && reads < 30);
        if (data[0] !== 1'b1) fail("STATUS.CORE_READY not set after the core reset");
        if (!status_low) fail("STATUS.CORE_READY never read 0 while the core domain was in reset");
        note($sformatf("STATUS.CORE_READY read %0s then 1 after %0d reads", status_low ? "0" : "never 0", reads));
        status_done = 1'b1;
      end
    join_none
    start = cyc;
    while (in_core_reset) begin
      @(posedge core_clk);
      if (overdue(start, 200, "core ports ready after the reset")) return;
    end
    repeat (2) @(posedge core_clk);
    if (!cred_ready_at_release) fail("be_cred_ready was 0 in the first ready cycle after the core reset");
    if (credit_force >= 0 || be_cred_valid) fail("credit held across the core reset still offered");
    else if (last_credit_cycle != core_ready_cycle)
      fail($sformatf("held credit taken %0d cycles after the first ready cycle", last_credit_cycle - core_ready_cycle));
    if (!read_ready_at_release) fail("be_rd_ready was 0 in the first ready cycle after the core reset");
    else if (last_read_cycle != core_ready_cycle)
      fail($sformatf("read request held across the core reset taken %0d cycles after the first ready cycle",
                     last_read_cycle - core_ready_cycle));
    note($sformatf("core ports ready %0d cycles after the release, credit and read request taken in that cycle",
                   core_ready_cycle - core_release_cycle));
    while (!status_done) @(posedge core_clk);
    irq_expect(4, "credit held across the core reset");
    apb_write(12'h010, 32'h0);
    snapshot_core();
    expect_counter("DROP_CRED after the credit held across the core reset", snap_drop_credit, 1);
    expect_counter("FREE_SEGS after the core reset", snap_free, 256);
  endtask

  task automatic test_models();
    credit_delay_max = 0;
    align_rate = 0;
    write_max_burst(8);
    one_beat_events();
    back_to_back_beats();
    write_max_burst(1);
    branches_done = 0;
    fork
      begin
        tail_credit_command(20, 0, 0);
        branches_done++;
      end
      begin
        tail_credit_command(21, 3, 8);
        branches_done++;
      end
      begin
        tail_credit_command(22, 5, 16);
        branches_done++;
      end
    join_none
    wait (branches_done == 3);
    tail_sweep();
    head_advance_sweep();
    abort_in_flight();
    abort_with_credits(35, 4096, 5, 12, 0);
    abort_with_credits(37, 2048, 1, 5, 1);
    abort_with_credits(38, 2048, 6, 9, 3);
    read_before_data();
    read_waits_behind_stall();
    drain(20000);
    check_counters_bench();
    credit_across_reset();
    fill_after_reset();
  endtask

  // credits of out segments, and of segments that are not out, while an abort releases the rest
  task automatic abort_with_credits(int tag, int length, int lane, int streamed, int delay);
    int inst;
    int held [$];
    int stray [$];
    int start;
    int dropped = exp_drop_credit;
    write_max_burst(8);
    apb_write(12'h00C, 32'h3F);
    credit_hold = 1'b1;
    inst = directed_command(tag, length, lane / 4, lane);
    inst_read_limit[inst] = streamed;
    start = cyc;
    while (!inst_done[inst] || inst_segs_streamed[inst] < streamed || read_queue.size() > 0 || be_rd_valid) begin
      @(posedge core_clk);
      if (overdue(start, 4000, $sformatf("tag %0d written with %0d segments streamed", tag, streamed))) return;
    end
    credit_hold = 1'b0;
    for (int segment = 0; segment < 256; segment++) begin
      if (seg_out[segment]) held.push_back(segment);
      else if (segment % 37 == tag % 37) stray.push_back(segment);
    end
    inst_abort_wanted[inst] = 1'b1;
    inst_abort_sent[inst] = 1'b1;
    push_command(inst, 1'b1, 1'b0, 0);
    while (!inst_abort_taken[inst]) begin
      @(posedge core_clk);
      if (overdue(start, 6000, $sformatf("abort of tag %0d", tag))) return;
    end
    // one credit a cycle, from the given cycle after the abort
    repeat (delay) @(posedge core_clk);
    for (int index = 0; index < held.size() || index < stray.size(); index++) begin
      if (index < held.size()) begin
        credit_seg.push_back(held[index]);
        credit_due.push_back(cyc);
      end
      if (index < stray.size()) begin
        credit_seg.push_back(stray[index]);
        credit_due.push_back(cyc);
      end
    end
    while (inst_state[inst] != S_ABORTED || credit_seg.size() > 0 || be_cred_valid) begin
      @(posedge core_clk);
      if (overdue(start, 8000, $sformatf("ABORTED and credits of tag %0d", tag))) return;
    end
    repeat (20) @(posedge core_clk);
    snapshot_core();
    expect_counter("FREE_SEGS after an abort with credits", snap_free, negated("abortcredits") ? 255 : 256);
    expect_counter("DROP_CRED after an abort with credits", snap_drop_credit, exp_drop_credit);
    if (exp_drop_credit - dropped != stray.size())
      fail($sformatf("%0d of %0d credits for segments that were not out counted as dropped by the bench",
                     exp_drop_credit - dropped, stray.size()));
    apb_expect(12'h00C, 32'h10, 32'h10);
    apb_write(12'h00C, 32'h3F);
    note($sformatf("abort of tag %0d with %0d credits of out segments and %0d of others", tag, held.size(),
                   stray.size()));
  endtask

  // reads that reach the read engine before their segments are written
  task automatic read_before_data();
    int inst;
    int start = cyc;
    write_max_burst(4);
    inst = directed_command(36, 1024, 1'b0, 2, 1'b1);
    inst_read_block[inst] = 1'b1;
    while (inst_cmd_cycle[inst] < 0) begin
      @(posedge core_clk);
      if (overdue(start, 2000, "command of tag 36")) return;
    end
    // before any byte of the tag
    directed_read(inst, 4);
    wait_xrdys(inst, 1);
    repeat (60) @(posedge core_clk);
    send_held(inst, 2, 512, 512);
    while (inst_segs_streamed[inst] < 4) begin
      @(posedge core_clk);
      if (overdue(start, 4000, "first read of tag 36")) return;
    end
    // every written segment streamed, and the next request waits on the empty chain
    directed_read(inst, 4);
    wait_xrdys(inst, 2);
    repeat (60) @(posedge core_clk);
    send_held(inst, 2, 200, 312);
    inst_read_block[inst] = 1'b0;
    wait_closed(inst);
    write_max_burst(8);
  endtask

  // a request one segment longer than the written data, whose last written segment is held on the
  // stream while the rest of the command arrives
  task automatic read_waits_behind_stall();
    int inst;
    int start = cyc;
    write_max_burst(2);
    inst = directed_command(39, 288, 1'b0, 3, 1'b1);
    inst_read_block[inst] = 1'b1;
    wait_xrdys(inst, 1);
    send_held(inst, 3, 128, 128);
    wait_readies(inst, 1);
    tready_beats = 4;
    directed_read(inst, 3);
    while (tready_beats > 0) begin
      @(posedge core_clk);
      if (overdue(start, 3000, "first segment of tag 39")) return;
    end
    repeat (20) @(posedge core_clk);
    wait_xrdys(inst, 2);
    send_held(inst, 3, 32, 32);
    while (!inst_done[inst]) begin
      @(posedge core_clk);
      if (overdue(start, 4000, "DONE of tag 39")) return;
    end
    repeat (40) @(posedge core_clk);
    if (inst_segs_streamed[inst] != 1)
      fail($sformatf("tag 39: %0d segments streamed after four beats, expected 1", inst_segs_streamed[inst]));
    tready_beats = -1;
    start = cyc;
    while (inst_segs_streamed[inst] < 3) begin
      @(posedge core_clk);
      if (overdue(start, 400, "third segment of tag 39, written while the second was held on the stream")) return;
    end
    inst_read_block[inst] = 1'b0;
    wait_closed(inst);
    write_max_burst(8);
  endtask

  // the free chains built after a core reset hand out every segment once
  task automatic fill_after_reset();
    int insts [$];
    int held = 0;
    int want;
    int start;
    credit_hold = 1'b1;
    write_max_burst(8);
    for (int lane = 0; lane < 8; lane++) insts.push_back(directed_command(50 + lane, 4096, lane / 4, lane));
    foreach (insts[index]) wait_closed(insts[index]);
    for (int segment = 0; segment < 256; segment++) if (seg_out[segment]) held++;
    want = negated("fill") ? 255 : 256;
    if (held != want)
      fail($sformatf("%0d segments out after filling the buffer after a core reset, expected %0d", held, want));
    snapshot_core();
    expect_counter("FREE_SEGS with the buffer full after a core reset", snap_free, 0);
    credit_hold = 1'b0;
    for (int segment = 0; segment < 256; segment++) begin
      if (seg_out[segment]) begin
        credit_seg.push_back(segment);
        credit_due.push_back(cyc);
      end
    end
    start = cyc;
    while (credit_seg.size() > 0 || be_cred_valid) begin
      @(posedge core_clk);
      if (overdue(start, 2000, "credits of the full buffer")) return;
    end
    repeat (10) @(posedge core_clk);
    snapshot_core();
    expect_counter("FREE_SEGS after the full buffer came back", snap_free, 256);
  endtask

  // elastic-buffer overflow
  bit flood_on = 1'b0;
  int keeper_tag = 0;
  bit [7:0] flood_lanes = '0;
  int keeper_inst [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
  int flood_inst = -1;
  int flood_overflows [8];
  int flood_sent [8];
  int flood_seen [8];
  bit flood_feeding = 1'b0;

  // short frames back to back on the flooded lanes, until 40 after each lane's first overflow
  task automatic flood_feed();
    while (flood_feeding && !finishing) begin
      for (int lane = 0; lane < 8; lane++)
        if (flood_lanes[lane] && (flood_seen[lane] < 0 || flood_sent[lane] < flood_seen[lane] + 40) &&
            flood_sent[lane] < 1500 && txq[lane].size() < 40) begin
          void'(emit_frame(lane, flood_inst, -1, 28, 8, 0, 0));
          flood_sent[lane]++;
        end
      @(posedge core_clk);
    end
  endtask

  task automatic keep_lane_busy(int lane);
    int inst = -1;
    while (flood_on && !finishing) begin
      if ((inst < 0 || inst_state[inst] == S_CLOSED) && !flood_lanes[lane]) begin
        inst = directed_command(keeper_tag % 48, 2048, lane / 4, lane);
        keeper_inst[lane] = inst;
        keeper_tag++;
      end
      @(posedge core_clk);
    end
    if (inst >= 0) wait_closed(inst);
  endtask

  // lane overflow counters, LANE_FRAMES, LANE_CRC and LANE_DROP of the flooded lanes, and LATE_BEATS
  task automatic overflow_counts(int lane_a, int lane_b, output int ovf [8], output int counts [2][3],
                                 output int late);
    logic [31:0] data;
    int lanes [2] = '{lane_a, lane_b};
    snapshot_write();
    for (int lane = 0; lane < 8; lane++) begin
      apb_read(12'(12'h10C + 16 * lane), data);
      ovf[lane] = data[15:0];
    end
    foreach (lanes[index]) begin
      for (int field = 0; field < 3; field++) begin
        apb_read(12'(12'h100 + 16 * lanes[index] + 4 * field), data);
        counts[index][field] = data[15:0];
      end
    end
    apb_read(12'h030, data);
    late = data[15:0];
  endtask

  // two lanes of different ports and pairs flood at once. A counter that takes a lane number with
  // one bit wrong then shows up on a lane that did not flood.
  task automatic overflow_round(int lane_a, int lane_b, ref int recovery [$]);
    int lanes [2] = '{lane_a, lane_b};
    int sent [2] = '{0, 0};
    int seen [2] = '{-1, -1};
    int ovf_before [8];
    int ovf_after [8];
    int counts_before [2][3];
    int counts_after [2][3];
    int late_before;
    int late_after;
    int good_total = 0;
    int start;
    int settled;
    logic [31:0] data;
    foreach (lanes[index]) begin
      flood_lanes[lanes[index]] = 1'b1;
      // the keeper's command takes its later bursts to the next lane of the port
      if (keeper_inst[lanes[index]] >= 0)
        inst_lane_force[keeper_inst[lanes[index]]] = 4 * (lanes[index] / 4) + (lanes[index] + 1) % 4;
    end
    // frames the keepers queued on the two lanes are counted before the flood
    foreach (lanes[index]) while (txq[lanes[index]].size() > 0) @(posedge core_clk);
    repeat (300) @(posedge core_clk);
    overflow_counts(lane_a, lane_b, ovf_before, counts_before, late_before);
    apb_write(12'h00C, 32'h3F);
    start = cyc;
    foreach (lanes[index]) begin
      flood_sent[lanes[index]] = 0;
      flood_seen[lanes[index]] = -1;
    end
    flood_feeding = 1'b1;
    fork
      flood_feed();
    join_none
    while (!finishing) begin
      snapshot_write();
      foreach (lanes[index]) begin
        apb_read(12'(12'h10C + 16 * lanes[index]), data);
        if (flood_seen[lanes[index]] < 0 && data[15:0] != ovf_before[lanes[index]])
          flood_seen[lanes[index]] = flood_sent[lanes[index]];
      end
      sent = '{flood_sent[lane_a], flood_sent[lane_b]};
      seen = '{flood_seen[lane_a], flood_seen[lane_b]};
      if ((sent[0] >= 1500 || (seen[0] >= 0 && sent[0] >= seen[0] + 40)) &&
          (sent[1] >= 1500 || (seen[1] >= 0 && sent[1] >= seen[1] + 40)))
        break;
    end
    flood_feeding = 1'b0;
    note($sformatf("lanes %0d and %0d: %0d and %0d frames of 8 bytes in %0d cycles, overflow seen after %0d and %0d",
                   lane_a, lane_b, sent[0], sent[1], cyc - start, seen[0], seen[1]));
    // the stores still hold committed frames, so wait until LATE_BEATS settles
    foreach (lanes[index]) while (txq[lanes[index]].size() > 0) @(posedge core_clk);
    late_after = -1;
    do begin
      settled = late_after;
      repeat (150) @(posedge core_clk);
      snapshot_write();
      apb_read(12'h030, data);
      late_after = data[15:0];
    end while (late_after != settled && !finishing);
    overflow_counts(lane_a, lane_b, ovf_after, counts_after, late_after);
    for (int lane = 0; lane < 8; lane++) begin
      if (lane == lane_a || lane == lane_b) begin
        if (ovf_after[lane] == ovf_before[lane])
          fail($sformatf("LANE_OVF%0d stays %0d after a run of short frames on lane %0d", lane, ovf_after[lane], lane));
      end else if ((ovf_after[lane] != ovf_before[lane]) != negated("overflow")) begin
        fail($sformatf("LANE_OVF%0d went from %0d to %0d while lanes %0d and %0d overflowed", lane, ovf_before[lane],
                       ovf_after[lane], lane_a, lane_b));
      end
    end
    foreach (lanes[index]) begin
      int good = counts_after[index][0] - counts_before[index][0];
      int bad = counts_after[index][1] - counts_before[index][1] + counts_after[index][2] - counts_before[index][2];
      note($sformatf("lane %0d: %0d of %0d short frames good, %0d bad, %0d overflows", lanes[index], good, sent[index],
                     bad, ovf_after[lanes[index]] - ovf_before[lanes[index]]));
      if (good < 0 || good >= sent[index])
        fail($sformatf("lane %0d counts %0d good short frames of %0d sent", lanes[index], good, sent[index]));
      if (bad <= 0) fail($sformatf("no bad frame on lane %0d although dwords were lost", lanes[index]));
      if (good + bad > sent[index])
        fail($sformatf("lane %0d counts %0d frames, more than the %0d sent", lanes[index], good + bad, sent[index]));
      good_total += good;
      exp_lane_frames[lanes[index]] = counts_after[index][0];
      exp_lane_crc[lanes[index]] = counts_after[index][1];
      exp_lane_drop[lanes[index]] = counts_after[index][2];
      flood_overflows[lanes[index]] = ovf_after[lanes[index]];
    end
    expect_counter("LATE_BEATS, two for each good short frame", late_after - late_before, 2 * good_total);
    // the overflow bit is set, and the CRC bit may be set by the frames that lost dwords
    apb_read(12'h00C, data);
    if (data[3] !== 1'b1) fail("IRQ_STATUS shows no elastic-buffer overflow after the runs of short frames");
    if (data[5:4] != 2'b00 || data[2:1] != 2'b00)
      fail($sformatf("IRQ_STATUS %h after elastic-buffer overflows, which set bits 3 and 0 only", data[5:0]));
    if (lane_a == 0) irq_enable_overflow();
    apb_write(12'h00C, 32'h3F);
    apb_expect(12'h00C, 32'h3F, 32'h0);
    // the lanes take frames again
    foreach (lanes[index]) begin
      recovery.push_back(directed_command(112 + lanes[index], 256 + 128 * lanes[index], lanes[index] / 4,
                                          lanes[index]));
      flood_lanes[lanes[index]] = 1'b0;
    end
  endtask

  // interrupt against IRQ_ENABLE
  task automatic irq_enable_overflow();
    apb_expect(12'h00C, 32'h08, 32'h08);
    if (apb_irq !== 1'b0) fail("apb_irq is 1 with IRQ_ENABLE at 0");
    apb_write(12'h00C, 32'h37);
    apb_expect(12'h00C, 32'h3F, 32'h08);
    apb_write(12'h010, 32'h37);
    repeat (3) @(posedge apb_clk);
    if (apb_irq !== 1'b0) fail("apb_irq is 1 with only the overflow bit set and not enabled");
    apb_write(12'h010, 32'h08);
    repeat (3) @(posedge apb_clk);
    if (apb_irq !== 1'b1) fail("apb_irq is 0 with the overflow bit set and enabled");
    apb_write(12'h010, 32'h00);
    repeat (3) @(posedge apb_clk);
    if (apb_irq !== 1'b0) fail("apb_irq stays 1 after IRQ_ENABLE was cleared");
    apb_write(12'h010, 32'h08);
    repeat (3) @(posedge apb_clk);
    if (apb_irq !== 1'b1) fail("apb_irq is 0 after the overflow bit was enabled again");
    apb_write(12'h00C, 32'h08);
    repeat (3) @(posedge apb_clk);
    if (apb_irq !== 1'b0) fail("apb_irq stays 1 after the overflow bit was cleared");
    apb_expect(12'h00C, 32'h3F, 32'h0);
    apb_write(12'h010, 32'h0);
  endtask

  task automatic test_overflow();
    int recovery [$];
    apb_write(12'h010, 32'h0);
    apb_write(12'h00C, 32'h3F);
    flood_inst = new_instance(127, 4, 1'b0, 1'b0, '0);
    inst_state[flood_inst] = S_VOID;
    flood_on = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      fork
        automatic int busy_lane = lane;
        keep_lane_busy(busy_lane);
      join_none
    end
    repeat (400) @(posedge core_clk);
    overflow_round(0, 5, recovery);
    overflow_round(1, 4, recovery);
    overflow_round(2, 7, recovery);
    overflow_round(3, 6, recovery);
    flood_on = 1'b0;
    foreach (recovery[index]) wait_closed(recovery[index]);
    drain(20000);
    snapshot();
    // a flood can end inside a frame that lost its EOF, which the recovery frame's SOF then ends as bad
    for (int lane = 0; lane < 8; lane++) begin
      expect_counter($sformatf("LANE_OVF%0d", lane), snap_overflow[lane], flood_overflows[lane]);
      expect_counter($sformatf("LANE_FRAMES%0d", lane), snap_frames[lane], exp_lane_frames[lane]);
      if (snap_crc[lane] < exp_lane_crc[lane] || snap_drop[lane] < exp_lane_drop[lane] ||
          snap_crc[lane] + snap_drop[lane] > exp_lane_crc[lane] + exp_lane_drop[lane] + 1)
        fail($sformatf("lane %0d CRC %0d drop %0d, expected CRC %0d drop %0d and at most one frame cut by a SOF",
                       lane, snap_crc[lane], snap_drop[lane], exp_lane_crc[lane], exp_lane_drop[lane]));
    end
    expect_counter("OFFSET_ERR", snap_offset, 0);
    expect_counter("GUARD_ERR", snap_guard, 0);
    expect_counter("DROP_CRED", snap_drop_credit, exp_drop_credit);
    expect_counter("FREE_SEGS", snap_free, 256);
    push_and_prefetch();
    drain(20000);
    snapshot();
    expect_counter("DROP_CRED at the end", snap_drop_credit, exp_drop_credit);
    expect_counter("OFFSET_ERR at the end", snap_offset, 0);
    for (int lane = 0; lane < 8; lane++)
      expect_counter($sformatf("LANE_FRAMES%0d at the end", lane), snap_frames[lane], exp_lane_frames[lane]);
  endtask

`include "wba_tb_directed.svh"

  // watchdog
  int max_cycles = 200000;

  always @(posedge core_clk) begin
    if (cyc > max_cycles && !finishing) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", max_cycles));
      finishing = 1'b1;
    end
    if (scenario_mode) plan_scenario_aborts();
  end

  always @(posedge core_clk) begin
    if (finishing) begin
      check_instances_on_exit();
    end
  end

  function automatic void check_instances_on_exit();
    if (exit_done) return;
    exit_done = 1'b1;
    $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  // each test runs in its own process, which keeps every simulation routine to a moderate size
  int test_number = -1;
  bit test_done = 1'b0;

  initial begin wait (test_number == 0); test_workload(); test_done = 1'b1; end
  initial begin wait (test_number == 1); test_random(); test_done = 1'b1; end
  initial begin wait (test_number == 2); test_backpressure(); test_done = 1'b1; end
  initial begin wait (test_number == 3); test_resets(); test_done = 1'b1; end
  initial begin wait (test_number == 4); test_apb(); test_done = 1'b1; end
  initial begin wait (test_number == 5); test_latency(); test_done = 1'b1; end
  initial begin wait (test_number == 6); test_scenario(test_name); test_done = 1'b1; end
  initial begin wait (test_number == 7); test_models(); test_done = 1'b1; end
  initial begin wait (test_number == 8); test_overflow(); test_done = 1'b1; end

  initial begin
    string plus;
    for (int index = 0; index < 128; index++) tag_inst[index] = -1;
    for (int lane = 0; lane < 8; lane++) begin
      lane_current[lane] = -1;
      phy_data[lane] = PRIM_ALIGN0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("negate=%s", negate));
    if ($value$plusargs("period_ns=%s", plus)) period_ns = plus.atoreal();
    restart_random(0);
    $display("test %s seed %0d, clock periods core 1.25 ns, rx 1.667 ns, apb 10 ns (period_ns %0.3f given)",
             test_name, seed, period_ns);
    check_known_answers();
    // resets: asserted from time 0, released on each domain's own clock
    repeat (10) @(posedge apb_clk);
    apb_rst_n <= 1'b1;
    for (int lane = 0; lane < 8; lane++) rx_rst_n[lane] = 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    core_release_cycle = cyc;
    while (in_core_reset && !finishing) @(posedge core_clk);
    note($sformatf("core ports ready %0d cycles after the reset release", core_ready_cycle - core_release_cycle));
    repeat (20) @(posedge core_clk);
    case (test_name)
      "workload": begin max_cycles = 140000; test_number = 0; end
      "random": begin max_cycles = 50000; test_number = 1; end
      "backpressure": begin max_cycles = 60000; test_number = 2; end
      "resets": begin max_cycles = 90000; test_number = 3; end
      "apb": begin max_cycles = 95000; test_number = 4; end
      "latency": begin max_cycles = 100000; test_number = 5; end
      "errors": begin max_cycles = 85000; test_number = 6; end
      "guard": begin max_cycles = 25000; test_number = 6; end
      "lanes": begin max_cycles = 75000; test_number = 6; end
      "tail": begin max_cycles = 15000; test_number = 6; end
      "models": begin max_cycles = 40000; test_number = 7; end
      "overflow": begin max_cycles = 50000; test_number = 8; end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        test_done = 1'b1;
      end
    endcase
    wait (test_done);
    check_instances();
    note($sformatf("%0d commands, %0d transfer-readies, %0d events, %0d beats streamed", inst_count, xrdys_seen,
                   events_seen, beats_streamed));
    // $finish ends the run only after this time step, so the exit check is
    // turned off before it
    if (errors == 0) begin
      exit_done = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
    finishing = 1'b1;
  end

  `include "wba_tb_flow.svh"

endmodule
