module wba_shell_tb;

  localparam int BEAT_BITS = 334;

  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;

  always #0.625 clk_core = !clk_core;

  initial begin
    #0.37;
    forever #5 clk_apb = !clk_apb;
  end

  int passed = 0;
  int failed = 0;
  int case_errors = 0;
  string case_name;

  task automatic begin_case(input string name);
    case_name = name;
    case_errors = 0;
  endtask

  task automatic expect_true(input bit condition, input string what);
    if (!condition) begin
      case_errors++;
      if (case_errors <= 5) begin
        $display("  %s: %s", case_name, what);
      end
    end
  endtask

  task automatic end_case();
    if (case_errors == 0) begin
      passed++;
      $display("PASS %s", case_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", case_name, case_errors);
    end
  endtask

  // merge: eight lane models, four pairs, the centre and a sink

  logic                       merge_rst_n = 1'b0;
  logic [7:0]                 lane_valid = '0;
  logic [7:0]                 lane_ready;
  logic [7:0][BEAT_BITS-1:0]  lane_beat;
  logic [3:0]                 pair_valid;
  logic [3:0]                 pair_ready;
  logic [3:0][BEAT_BITS-1:0]  pair_beat;
  logic [9:0]                 mq_last_valid;
  logic [69:0]                mq_last_tag;
  logic                       mb_valid;
  logic                       mb_ready = 1'b0;
  logic [255:0]               mb_data;
  logic [31:0]                mb_mask;
  logic [6:0]                 mb_tag;
  logic [19:0]                mb_block;
  logic                       mb_first;
  logic                       mb_last;
  logic [15:0]                mb_gcrc;
  logic                       mb_gerr;

  for (genvar p = 0; p < 4; p++) begin : g_pair
    wba_merge_pair u_pair (
      .clk        (clk_core),
      .rst_n      (merge_rst_n),
      .even_valid (lane_valid[2*p]),
      .even_ready (lane_ready[2*p]),
      .even_data  (lane_beat[2*p][255:0]),
      .even_mask  (lane_beat[2*p][287:256]),
      .even_tag   (lane_beat[2*p][294:288]),
      .even_block (lane_beat[2*p][314:295]),
      .even_first (lane_beat[2*p][315]),
      .even_last  (lane_beat[2*p][316]),
      .even_gcrc  (lane_beat[2*p][332:317]),
      .even_gerr  (lane_beat[2*p][333]),
      .odd_valid  (lane_valid[2*p+1]),
      .odd_ready  (lane_ready[2*p+1]),
      .odd_data   (lane_beat[2*p+1][255:0]),
      .odd_mask   (lane_beat[2*p+1][287:256]),
      .odd_tag    (lane_beat[2*p+1][294:288]),
      .odd_block  (lane_beat[2*p+1][314:295]),
      .odd_first  (lane_beat[2*p+1][315]),
      .odd_last   (lane_beat[2*p+1][316]),
      .odd_gcrc   (lane_beat[2*p+1][332:317]),
      .odd_gerr   (lane_beat[2*p+1][333]),
      .out_valid  (pair_valid[p]),
      .out_ready  (pair_ready[p]),
      .out_beat   (pair_beat[p]),
      .place_last (mq_last_valid[2*p+1:2*p]),
      .place_tag  (mq_last_tag[14*p+13:14*p])
    );
  end

  wba_merge_center u_center (
    .clk        (clk_core),
    .rst_n      (merge_rst_n),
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

  // lane behaviour: percent chance of a beat each cycle, 100 streams
  int                   lane_rate [8];
  int                   ready_rate = 100;
  int unsigned          lane_sequence [8];
  logic [BEAT_BITS-1:0] in_merge [8][$];
  int                   lane_sent [8];
  int                   lane_received [8];
  int                   lane_wait [8];
  int                   lane_wait_max [8];
  int                   delivered = 0;
  int                   merge_errors = 0;
  int                   last_lane = -1;
  int                   pair_last_lane [4];
  int                   alternation_errors = 0;

  function automatic logic [BEAT_BITS-1:0] make_beat(input int lane, input int unsigned number);
    logic [BEAT_BITS-1:0] beat;
    for (int w = 0; w < (BEAT_BITS + 31) / 32; w++) begin
      beat[w*32 +: 32] = $urandom;
    end
    beat[7:0] = 8'(lane);
    beat[39:8] = number;
    return beat;
  endfunction

  always @(posedge clk_core) begin
    for (int l = 0; l < 8; l++) begin
      if (!merge_rst_n) begin
        lane_valid[l] <= 1'b0;
        lane_wait[l] = 0;
      end else if (lane_valid[l] && lane_ready[l]) begin
        in_merge[l].push_back(lane_beat[l]);
        lane_sent[l]++;
        lane_wait[l] = 0;
        if ($urandom_range(99) < lane_rate[l]) begin
          lane_beat[l] <= make_beat(l, lane_sequence[l]);
          lane_sequence[l]++;
        end else begin
          lane_valid[l] <= 1'b0;
        end
      end else if (lane_valid[l]) begin
        lane_wait[l]++;
        if (lane_wait[l] > lane_wait_max[l]) begin
          lane_wait_max[l] = lane_wait[l];
        end
      end else if ($urandom_range(99) < lane_rate[l]) begin
        lane_valid[l] <= 1'b1;
        lane_beat[l] <= make_beat(l, lane_sequence[l]);
        lane_sequence[l]++;
      end
    end
  end

  // the places must show exactly the last beats held in the merge, checked
  // between edges when both sides have settled
  always @(negedge clk_core) begin
    int tag_count [128];
    int held;

    if (merge_rst_n) begin
      for (int t = 0; t < 128; t++) begin
        tag_count[t] = 0;
      end
      held = 0;
      for (int l = 0; l < 8; l++) begin
        held += in_merge[l].size();
        foreach (in_merge[l][i]) begin
          if (in_merge[l][i][316]) begin
            tag_count[in_merge[l][i][294:288]]++;
          end
        end
      end
      for (int i = 0; i < 10; i++) begin
        if (mq_last_valid[i]) begin
          tag_count[mq_last_tag[7*i +: 7]]--;
        end
      end
      for (int t = 0; t < 128; t++) begin
        if (tag_count[t] != 0) begin
          merge_errors++;
          if (merge_errors < 5) begin
            $display("  merge places disagree on tag %0d at %0t", t, $time);
          end
        end
      end
      if (held > 10) begin
        merge_errors++;
      end
    end
  end

  // sink with stalls, and the scoreboard
  always @(posedge clk_core) begin
    logic [BEAT_BITS-1:0] got;
    logic [BEAT_BITS-1:0] want;
    int                   lane;

    if (merge_rst_n && mb_valid && mb_ready) begin
      got = {mb_gerr, mb_gcrc, mb_last, mb_first, mb_block, mb_tag, mb_mask, mb_data};
      lane = int'(mb_data[7:0]);
      if (lane > 7 || in_merge[lane].size() == 0) begin
        merge_errors++;
        if (merge_errors < 5) begin
          $display("  unexpected beat from lane %0d at %0t", lane, $time);
        end
      end else begin
        want = in_merge[lane].pop_front();
        if (got != want) begin
          merge_errors++;
          if (merge_errors < 5) begin
            $display("  lane %0d beat %0d arrived as %0d at %0t", lane, want[39:8], got[39:8], $time);
          end
        end
        lane_received[lane]++;
        if (pair_last_lane[lane / 2] == lane) begin
          alternation_errors++;
        end
        pair_last_lane[lane / 2] = lane;
        last_lane = lane;
      end
      delivered++;
    end

    if (!merge_rst_n) begin
      mb_ready <= 1'b0;
    end else begin
      mb_ready <= ($urandom_range(99) < ready_rate);
    end
  end

  task automatic merge_reset();
    @(posedge clk_core);
    merge_rst_n <= 1'b0;
    repeat (3) @(posedge clk_core);
    for (int l = 0; l < 8; l++) begin
      in_merge[l].delete();
      lane_sent[l] = 0;
      lane_received[l] = 0;
      lane_wait_max[l] = 0;
      lane_rate[l] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      pair_last_lane[p] = -1;
    end
    merge_errors = 0;
    alternation_errors = 0;
    merge_rst_n <= 1'b1;
    @(posedge clk_core);
  endtask

  task automatic merge_drain();
    for (int l = 0; l < 8; l++) begin
      lane_rate[l] = 0;
    end
    ready_rate = 100;
    repeat (40) @(posedge clk_core);
  endtask

  function automatic int merge_total_in_flight();
    int total = 0;
    for (int l = 0; l < 8; l++) begin
      total += in_merge[l].size();
    end
    return total;
  endfunction

  // sustained rate with the given lanes streaming and the sink always ready
  task automatic merge_rate_case(input string name, input logic [7:0] lanes);
    int start;
    begin_case(name);
    merge_reset();
    ready_rate = 100;
    for (int l = 0; l < 8; l++) begin
      lane_rate[l] = lanes[l] ? 100 : 0;
    end
    repeat (20) @(posedge clk_core);
    start = delivered;
    repeat (500) @(posedge clk_core);
    expect_true(delivered - start == 500, $sformatf("%0d beats in 500 cycles", delivered - start));
    merge_drain();
    expect_true(merge_errors == 0, "scoreboard errors");
    expect_true(merge_total_in_flight() == 0, "beats left in the merge");
    end_case();
  endtask

  task automatic merge_cases();
    int start;
    int counts [8];

    merge_rate_case("merge rate, all lanes streaming", 8'hff);
    merge_rate_case("merge rate, lane 5 alone", 8'h20);
    merge_rate_case("merge rate, lanes 2 and 3", 8'h0c);
    merge_rate_case("merge rate, lanes 0 and 6", 8'h41);

    // every lane gets one beat in eight, and a pair alternates its lanes
    begin_case("merge round robin, all lanes streaming");
    merge_reset();
    ready_rate = 100;
    for (int l = 0; l < 8; l++) begin
      lane_rate[l] = 100;
    end
    repeat (40) @(posedge clk_core);
    for (int l = 0; l < 8; l++) begin
      counts[l] = lane_received[l];
    end
    alternation_errors = 0;
    repeat (800) @(posedge clk_core);
    for (int l = 0; l < 8; l++) begin
      expect_true(lane_received[l] - counts[l] >= 99 && lane_received[l] - counts[l] <= 101,
                  $sformatf("lane %0d got %0d of 800", l, lane_received[l] - counts[l]));
    end
    expect_true(alternation_errors == 0, $sformatf("%0d beats out of pair order", alternation_errors));
    merge_drain();
    expect_true(merge_errors == 0, "scoreboard errors");
    end_case();

    // random valids with the sink always ready bound every wait
    begin_case("merge random valids, no stalls, bounded wait");
    merge_reset();
    ready_rate = 100;
    for (int l = 0; l < 8; l++) begin
      lane_rate[l] = 30 + 8 * l;
    end
    repeat (5000) @(posedge clk_core);
    merge_drain();
    for (int l = 0; l < 8; l++) begin
      expect_true(lane_wait_max[l] <= 16, $sformatf("lane %0d waited %0d cycles", l, lane_wait_max[l]));
      expect_true(lane_sent[l] == lane_received[l], $sformatf("lane %0d sent %0d received %0d", l, lane_sent[l], lane_received[l]));
    end
    expect_true(merge_errors == 0, "scoreboard errors");
    end_case();

    // random valids and random stalls
    for (int run = 0; run < 3; run++) begin
      begin_case($sformatf("merge random valids and stalls, run %0d", run));
      merge_reset();
      ready_rate = 40 + 25 * run;
      for (int l = 0; l < 8; l++) begin
        lane_rate[l] = $urandom_range(100);
      end
      repeat (6000) @(posedge clk_core);
      merge_drain();
      for (int l = 0; l < 8; l++) begin
        expect_true(lane_sent[l] == lane_received[l], $sformatf("lane %0d sent %0d received %0d", l, lane_sent[l], lane_received[l]));
      end
      expect_true(merge_errors == 0, "scoreboard errors");
      expect_true(merge_total_in_flight() == 0, "beats left in the merge");
      end_case();
    end

    // a beat offered in the first cycle after reset
    begin_case("merge first cycle after reset");
    @(posedge clk_core);
    merge_rst_n <= 1'b0;
    for (int l = 0; l < 8; l++) begin
      lane_rate[l] = 0;
    end
    repeat (3) @(posedge clk_core);
    for (int l = 0; l < 8; l++) begin
      in_merge[l].delete();
      lane_sent[l] = 0;
      lane_received[l] = 0;
    end
    merge_errors = 0;
    ready_rate = 100;
    @(negedge clk_core);
    merge_rst_n = 1'b1;
    lane_rate[4] = 100;
    lane_valid[4] = 1'b1;
    lane_beat[4] = make_beat(4, lane_sequence[4]);
    lane_sequence[4]++;
    repeat (30) @(posedge clk_core);
    lane_rate[4] = 0;
    merge_drain();
    expect_true(lane_sent[4] > 20 && lane_sent[4] == lane_received[4], $sformatf("sent %0d received %0d", lane_sent[4], lane_received[4]));
    expect_true(merge_errors == 0, "scoreboard errors");
    end_case();
  endtask

  // registers: resets, counters, crossings and the APB slave

  logic         core_rst_pin_n = 1'b0;
  logic         apb_rst_pin_n = 1'b0;
  logic         core_rst_sync_n;
  logic         apb_rst_sync_n;
  logic         cfg_rst_sync_n;

  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [3:0]   pstrb = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;

  logic [7:0]   lsts_frame = '0;
  logic [7:0]   lsts_crc_err = '0;
  logic [7:0]   lsts_drop = '0;
  logic [7:0]   lsts_eb_ovf = '0;
  logic         core_ready = 1'b0;
  logic [8:0]   free_segs = '0;
  logic         cnt_offset_err = 1'b0;
  logic         cnt_guard_err = 1'b0;
  logic         cnt_late_beat = 1'b0;
  logic         cnt_drop_cred = 1'b0;
  logic         cnt_cmd_err = 1'b0;

  logic         ready_flag;
  logic [5:0]   core_irq_event;
  logic [5:0]   apb_irq_event;
  logic         cfg_request;
  logic [15:0]  cfg_value;
  logic         cfg_acknowledge;
  logic         cfg_descramble;
  logic [7:0]   cfg_lane_enable;
  logic [6:0]   cfg_max_burst;
  logic         snap_request;
  logic         snap_acknowledge;
  logic [8:0]   snap_free_segs;
  logic [15:0]  snap_drop_cred;
  logic [15:0]  snap_offset_err;
  logic [15:0]  snap_guard_err;
  logic [15:0]  snap_late_beats;
  logic [127:0] snap_lane_frames;
  logic [127:0] snap_lane_crc;
  logic [127:0] snap_lane_drop;
  logic [127:0] snap_lane_ovf;

  wba_reset_sync u_rstsync_core (
    .clk         (clk_core),
    .rst_async_n (core_rst_pin_n),
    .rst_n       (core_rst_sync_n)
  );

  wba_reset_sync u_rstsync_apb (
    .clk         (clk_apb),
    .rst_async_n (apb_rst_pin_n),
    .rst_n       (apb_rst_sync_n)
  );

  wba_reset_sync u_rstsync_cfg (
    .clk         (clk_core),
    .rst_async_n (apb_rst_pin_n),
    .rst_n       (cfg_rst_sync_n)
  );

  wba_stats u_stats (
    .clk              (clk_core),
    .rst_n            (core_rst_sync_n),
    .cfg_rst_n        (cfg_rst_sync_n),
    .lane_frame       (lsts_frame),
    .lane_crc_err     (lsts_crc_err),
    .lane_drop        (lsts_drop),
    .lane_eb_ovf      (lsts_eb_ovf),
    .core_ready       (core_ready),
    .free_segs        (free_segs),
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

  wba_regs u_regs (
    .clk              (clk_apb),
    .rst_n            (apb_rst_sync_n),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .pwdata           (pwdata),
    .pstrb            (pstrb),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .irq              (irq),
    .irq_event        (apb_irq_event),
    .core_ready       (ready_flag),
    .cfg_request      (cfg_request),
    .cfg_value        (cfg_value),
    .cfg_acknowledge  (cfg_acknowledge),
    .snap_request     (snap_request),
    .snap_acknowledge (snap_acknowledge),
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

  // core model: ready 64 cycles after its reset ends
  int build_count = 0;

  always @(posedge clk_core) begin
    if (!core_rst_sync_n) begin
      build_count <= 0;
      core_ready <= 1'b0;
    end else if (build_count < 64) begin
      build_count <= build_count + 1;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // pready must stay low while the APB side is in reset, counted from the
  // synchronized reset and, separately, from the pin itself
  int reset_ready_errors = 0;
  int pin_ready_errors = 0;
  logic apb_flops_in_reset = 1'b1;
  int pin_reset_edges = 0;

  // the specification allows two apb_clk edges from the pin to the flops
  always @(posedge clk_apb) begin
    if (apb_rst_pin_n) begin
      pin_reset_edges <= 0;
    end else begin
      pin_reset_edges <= pin_reset_edges + 1;
    end
  end

  always @(posedge clk_apb) begin
    if (apb_flops_in_reset && pready) begin
      reset_ready_errors++;
    end
    apb_flops_in_reset <= !apb_rst_sync_n;
    if (!apb_rst_pin_n && pin_reset_edges >= 3 && pready) begin
      pin_ready_errors++;
    end
  end

  // dst pulse counter for the event crossing
  int event_seen [6];

  always @(posedge clk_apb) begin
    for (int b = 0; b < 6; b++) begin
      if (apb_rst_sync_n && apb_irq_event[b]) begin
        event_seen[b]++;
      end
    end
  end

  logic [31:0] read_data;
  logic        read_error;
  int          read_waits;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] rdata, output logic error,
                            output int waits);
    @(posedge clk_apb);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    pstrb = write ? strobe : 4'd0;
    @(posedge clk_apb);
    #1;
    penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge clk_apb);
      if (pready) begin
        break;
      end
      waits++;
      if (waits > 200) begin
        break;
      end
    end
    rdata = prdata;
    error = pslverr;
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input bit error_expected);
    apb_access(1'b1, address, data, strobe, read_data, read_error, read_waits);
    expect_true(read_waits <= 200, $sformatf("write %03h never ended", address));
    expect_true(read_error == error_expected, $sformatf("write %03h pslverr %0b", address, read_error));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input bit error_expected);
    apb_access(1'b0, address, 32'd0, 4'd0, read_data, read_error, read_waits);
    expect_true(read_waits == 0, $sformatf("read %03h took %0d wait states", address, read_waits));
    expect_true(read_error == error_expected, $sformatf("read %03h pslverr %0b", address, read_error));
    expect_true(read_data == expected, $sformatf("read %03h gave %08h, expected %08h", address, read_data, expected));
  endtask

  // kinds: 0 frame, 1 CRC error, 2 drop, 3 overflow
  task automatic pulse_lane(input int kind, input int lane, input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge clk_core);
      #0.3;
      case (kind)
        0: lsts_frame[lane] = 1'b1;
        1: lsts_crc_err[lane] = 1'b1;
        2: lsts_drop[lane] = 1'b1;
        default: lsts_eb_ovf[lane] = 1'b1;
      endcase
      @(posedge clk_core);
      #0.3;
      lsts_frame = '0;
      lsts_crc_err = '0;
      lsts_drop = '0;
      lsts_eb_ovf = '0;
    end
  endtask

  // kinds: 0 dropped credit, 1 offset error, 2 guard error, 3 late beat, 4 command error
  task automatic pulse_core(input int kind, input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge clk_core);
      #0.3;
      case (kind)
        0: cnt_drop_cred = 1'b1;
        1: cnt_offset_err = 1'b1;
        2: cnt_guard_err = 1'b1;
        3: cnt_late_beat = 1'b1;
        default: cnt_cmd_err = 1'b1;
      endcase
      @(posedge clk_core);
      #0.3;
      cnt_drop_cred = 1'b0;
      cnt_offset_err = 1'b0;
      cnt_guard_err = 1'b0;
      cnt_late_beat = 1'b0;
      cnt_cmd_err = 1'b0;
    end
  endtask

  task automatic wait_core_up();
    int limit = 0;
    while (!u_regs.core_up && limit < 1000) begin
      @(posedge clk_apb);
      limit++;
    end
  endtask

  task automatic snapshot_ok();
    apb_access(1'b1, 12'h018, 32'd0, 4'hf, read_data, read_error, read_waits);
    expect_true(!read_error, "snapshot pslverr");
    expect_true(read_waits > 0 && read_waits < 20, $sformatf("snapshot took %0d wait states", read_waits));
    $display("  snapshot took %0d wait states", read_waits);
  endtask

  task automatic register_cases();
    int cycles;
    int latency;
    int seen_before;
    logic [11:0] unlisted [9] = '{12'h01c, 12'h034, 12'h0fc, 12'h180, 12'h001, 12'h006, 12'h102, 12'hffc, 12'h800};

    // reset values and pready held low through reset
    begin_case("regs pready low in reset, access in the first cycle after it");
    psel = 1'b1;
    penable = 1'b1;
    paddr = 12'h000;
    repeat (6) @(posedge clk_apb);
    #1;
    apb_rst_pin_n = 1'b1;
    @(posedge apb_rst_sync_n);
    // setup phase in the first cycle out of reset
    #1;
    psel = 1'b1;
    penable = 1'b0;
    paddr = 12'h000;
    @(posedge clk_apb);
    #1;
    penable = 1'b1;
    @(posedge clk_apb);
    expect_true(pready && !pslverr && prdata == 32'h57424101, $sformatf("first access gave pready %0b data %08h", pready, prdata));
    #1;
    psel = 1'b0;
    penable = 1'b0;
    expect_true(reset_ready_errors == 0, "pready rose in reset");
    end_case();

    begin_case("regs reset values");
    core_rst_pin_n = 1'b1;
    apb_check(12'h000, 32'h57424101, 1'b0);
    apb_check(12'h004, 32'h0000ff01, 1'b0);
    apb_check(12'h008, 32'h00000008, 1'b0);
    apb_check(12'h00c, 32'h00000000, 1'b0);
    apb_check(12'h010, 32'h00000000, 1'b0);
    wait_core_up();
    apb_check(12'h014, 32'h00000001, 1'b0);
    apb_check(12'h018, 32'h00000000, 1'b0);
    for (int a = 12'h020; a <= 12'h030; a += 4) begin
      apb_check(12'(a), 32'd0, 1'b0);
    end
    for (int a = 12'h100; a < 12'h180; a += 4) begin
      apb_check(12'(a), 32'd0, 1'b0);
    end
    expect_true(cfg_descramble == 1'b1 && cfg_lane_enable == 8'hff && cfg_max_burst == 7'd8, "core-side configuration");
    end_case();

    begin_case("regs unlisted addresses");
    foreach (unlisted[i]) begin
      apb_check(unlisted[i], 32'd0, 1'b1);
      apb_write(unlisted[i], 32'hffffffff, 4'hf, 1'b1);
    end
    apb_check(12'h004, 32'h0000ff01, 1'b0);
    end_case();

    begin_case("regs pstrb and read-only registers");
    apb_write(12'h004, 32'hffff3c00, 4'b0010, 1'b0);
    apb_check(12'h004, 32'h00003c01, 1'b0);
    apb_write(12'h004, 32'h0000ff00, 4'b0001, 1'b0);
    apb_check(12'h004, 32'h00003c00, 1'b0);
    apb_write(12'h004, 32'h00005a01, 4'b1100, 1'b0);
    apb_check(12'h004, 32'h00003c00, 1'b0);
    apb_write(12'h008, 32'h0000007f, 4'b1110, 1'b0);
    apb_check(12'h008, 32'h00000008, 1'b0);
    apb_write(12'h008, 32'hffffffff, 4'b0001, 1'b0);
    apb_check(12'h008, 32'h0000007f, 1'b0);
    apb_write(12'h010, 32'h0000003f, 4'b0010, 1'b0);
    apb_check(12'h010, 32'h00000000, 1'b0);
    apb_write(12'h000, 32'h12345678, 4'hf, 1'b0);
    apb_check(12'h000, 32'h57424101, 1'b0);
    apb_write(12'h014, 32'h00000000, 4'hf, 1'b0);
    apb_check(12'h014, 32'h00000001, 1'b0);
    apb_write(12'h104, 32'h0000ffff, 4'hf, 1'b0);
    apb_check(12'h104, 32'h00000000, 1'b0);
    end_case();

    begin_case("regs configuration crossing");
    apb_write(12'h004, 32'h0000a500, 4'b0011, 1'b0);
    apb_write(12'h008, 32'h00000045, 4'b0001, 1'b0);
    repeat (12) @(posedge clk_apb);
    expect_true(cfg_descramble == 1'b0, "descramble");
    expect_true(cfg_lane_enable == 8'ha5, $sformatf("lane enable %02h", cfg_lane_enable));
    expect_true(cfg_max_burst == 7'h45, $sformatf("max burst %02h", cfg_max_burst));
    end_case();

    begin_case("regs snapshot of every counter");
    for (int l = 0; l < 8; l++) begin
      pulse_lane(0, l, 3 + l);
      pulse_lane(1, l, 10 + l);
      pulse_lane(2, l, 20 + l);
      pulse_lane(3, l, 30 + l);
    end
    pulse_core(0, 5);
    pulse_core(1, 6);
    pulse_core(2, 7);
    pulse_core(3, 8);
    free_segs = 9'h123;
    repeat (4) @(posedge clk_core);
    // copies stay at 0 until the snapshot
    apb_check(12'h104, 32'd0, 1'b0);
    apb_check(12'h020, 32'd0, 1'b0);
    snapshot_ok();
    apb_check(12'h020, 32'h123, 1'b0);
    apb_check(12'h024, 32'd5, 1'b0);
    apb_check(12'h028, 32'd6, 1'b0);
    apb_check(12'h02c, 32'd7, 1'b0);
    apb_check(12'h030, 32'd8, 1'b0);
    for (int l = 0; l < 8; l++) begin
      apb_check(12'(12'h100 + 16 * l), 32'(3 + l), 1'b0);
      apb_check(12'(12'h104 + 16 * l), 32'(10 + l), 1'b0);
      apb_check(12'(12'h108 + 16 * l), 32'(20 + l), 1'b0);
      apb_check(12'(12'h10c + 16 * l), 32'(30 + l), 1'b0);
    end
    // counting goes on, the copies hold until the next snapshot
    pulse_core(2, 2);
    pulse_lane(0, 7, 1);
    free_segs = 9'h0aa;
    repeat (4) @(posedge clk_core);
    apb_check(12'h02c, 32'd7, 1'b0);
    apb_check(12'h170, 32'd10, 1'b0);
    snapshot_ok();
    snapshot_ok();
    apb_check(12'h02c, 32'd9, 1'b0);
    apb_check(12'h170, 32'd11, 1'b0);
    apb_check(12'h020, 32'h0aa, 1'b0);
    end_case();

    begin_case("regs counter wraps at 16 bits");
    @(posedge clk_core);
    #0.3;
    cnt_late_beat = 1'b1;
    repeat (65536 + 3) @(posedge clk_core);
    #0.3;
    cnt_late_beat = 1'b0;
    repeat (4) @(posedge clk_core);
    snapshot_ok();
    apb_check(12'h030, 32'd11, 1'b0);
    end_case();

    begin_case("regs interrupt events and RW1C");
    repeat (10) @(posedge clk_apb);
    apb_write(12'h00c, 32'h0000003f, 4'b0001, 1'b0);
    apb_check(12'h00c, 32'h00000000, 1'b0);
    expect_true(!irq, "irq with nothing pending");
    for (int b = 0; b < 6; b++) begin
      @(posedge clk_core);
      #0.3;
      case (b)
        0: lsts_crc_err[3] = 1'b1;
        1: cnt_guard_err = 1'b1;
        2: cnt_offset_err = 1'b1;
        3: lsts_eb_ovf[6] = 1'b1;
        4: cnt_drop_cred = 1'b1;
        default: cnt_cmd_err = 1'b1;
      endcase
      @(posedge clk_core);
      #0.3;
      lsts_crc_err = '0;
      lsts_eb_ovf = '0;
      cnt_guard_err = 1'b0;
      cnt_offset_err = 1'b0;
      cnt_drop_cred = 1'b0;
      cnt_cmd_err = 1'b0;
      latency = 0;
      while (!u_regs.irq_status[b] && latency < 20) begin
        @(posedge clk_apb);
        latency++;
      end
      $display("  event %0d reached IRQ_STATUS after %0d apb cycles", b, latency);
      expect_true(latency <= 8, $sformatf("event %0d took %0d apb cycles", b, latency));
      expect_true(u_regs.irq_status == 6'((1 << (b + 1)) - 1), $sformatf("status %02h after event %0d", u_regs.irq_status, b));
    end
    repeat (3) @(posedge clk_apb);
    expect_true(!irq, "irq while nothing is enabled");
    apb_write(12'h010, 32'h00000010, 4'b0001, 1'b0);
    repeat (2) @(posedge clk_apb);
    expect_true(irq, "irq with drop credit enabled");
    apb_write(12'h00c, 32'h00000015, 4'b0010, 1'b0);
    apb_check(12'h00c, 32'h0000003f, 1'b0);
    apb_write(12'h00c, 32'h00000015, 4'b0001, 1'b0);
    apb_check(12'h00c, 32'h0000002a, 1'b0);
    repeat (2) @(posedge clk_apb);
    expect_true(!irq, "irq after its bit was cleared");
    apb_write(12'h010, 32'h00000020, 4'b0001, 1'b0);
    repeat (2) @(posedge clk_apb);
    expect_true(irq, "irq with command error enabled");
    apb_write(12'h00c, 32'h0000003f, 4'b0001, 1'b0);
    apb_check(12'h00c, 32'h00000000, 1'b0);
    repeat (2) @(posedge clk_apb);
    expect_true(!irq, "irq after clearing all");
    end_case();

    // a second event while the first toggle is still in flight
    begin_case("regs events back to back across the crossing");
    seen_before = event_seen[4];
    pulse_core(0, 1);
    pulse_core(0, 1);
    latency = 0;
    while (event_seen[4] < seen_before + 2 && latency < 30) begin
      @(posedge clk_apb);
      latency++;
    end
    expect_true(event_seen[4] == seen_before + 2, $sformatf("%0d events crossed", event_seen[4] - seen_before));
    $display("  second event crossed %0d apb cycles after it was raised", latency);
    expect_true(latency <= 8, $sformatf("second event took %0d apb cycles", latency));
    seen_before = event_seen[0];
    for (int i = 0; i < 40; i++) begin
      pulse_lane(1, i % 8, 1);
    end
    repeat (20) @(posedge clk_apb);
    expect_true(event_seen[0] - seen_before >= 2, "a burst of events crossed as fewer than two");
    apb_write(12'h00c, 32'h0000003f, 4'b0001, 1'b0);
    apb_check(12'h00c, 32'h00000000, 1'b0);
    end_case();

    // core reset: core registers refuse, STATUS reads 0, configuration is taken
    begin_case("regs core reset, configuration written during it");
    @(posedge clk_core);
    core_rst_pin_n = 1'b0;
    repeat (6) @(posedge clk_apb);
    apb_check(12'h014, 32'h00000000, 1'b0);
    apb_check(12'h020, 32'h00000000, 1'b1);
    apb_check(12'h104, 32'h00000000, 1'b1);
    apb_check(12'h018, 32'h00000000, 1'b1);
    apb_write(12'h018, 32'h00000000, 4'hf, 1'b1);
    apb_write(12'h124, 32'h00000000, 4'hf, 1'b1);
    expect_true(cfg_lane_enable == 8'ha5, "core-side configuration lost in core reset");
    apb_write(12'h004, 32'h00000f01, 4'b0011, 1'b0);
    apb_write(12'h008, 32'h00000003, 4'b0001, 1'b0);
    apb_check(12'h004, 32'h00000f01, 1'b0);
    apb_check(12'h000, 32'h57424101, 1'b0);
    repeat (4) @(posedge clk_apb);
    #1;
    core_rst_pin_n = 1'b1;
    @(posedge core_rst_sync_n);
    @(posedge clk_core);
    expect_true(cfg_descramble == 1'b1 && cfg_lane_enable == 8'h0f && cfg_max_burst == 7'd3, "configuration at core reset release");
    wait_core_up();
    // access in the first cycle after the core domain is up again
    apb_check(12'h014, 32'h00000001, 1'b0);
    apb_check(12'h02c, 32'h00000000, 1'b0);
    snapshot_ok();
    apb_check(12'h02c, 32'h00000000, 1'b0);
    apb_check(12'h170, 32'h00000000, 1'b0);
    apb_check(12'h020, 32'h000000aa, 1'b0);
    end_case();

    begin_case("regs snapshot cut short by a core reset");
    fork
      begin
        apb_access(1'b1, 12'h018, 32'd0, 4'hf, read_data, read_error, read_waits);
      end
      begin
        @(posedge clk_core);
        core_rst_pin_n = 1'b0;
      end
    join
    expect_true(read_error, "snapshot during core reset ended without pslverr");
    expect_true(read_waits < 20, $sformatf("%0d wait states", read_waits));
    #1;
    core_rst_pin_n = 1'b1;
    wait_core_up();
    snapshot_ok();
    apb_check(12'h020, 32'h000000aa, 1'b0);
    end_case();

    // apb reset: registers back to reset values, core side follows, counters kept
    begin_case("regs apb reset in traffic, access in the first cycle after it");
    pulse_core(1, 4);
    @(posedge clk_apb);
    #1;
    psel = 1'b1;
    pwrite = 1'b1;
    paddr = 12'h018;
    pstrb = 4'hf;
    @(posedge clk_apb);
    #1;
    penable = 1'b1;
    @(posedge clk_apb);
    #1;
    apb_rst_pin_n = 1'b0;
    repeat (3) @(posedge clk_apb);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    repeat (3) @(posedge clk_apb);
    #1;
    apb_rst_pin_n = 1'b1;
    cycles = 0;
    @(posedge apb_rst_sync_n);
    // setup phase in the first cycle out of reset
    #1;
    psel = 1'b1;
    penable = 1'b0;
    paddr = 12'h004;
    @(posedge clk_apb);
    #1;
    penable = 1'b1;
    @(posedge clk_apb);
    expect_true(pready && !pslverr && prdata == 32'h0000ff01, $sformatf("first access gave pready %0b data %08h", pready, prdata));
    #1;
    psel = 1'b0;
    penable = 1'b0;
    repeat (12) @(posedge clk_apb);
    expect_true(cfg_descramble == 1'b1 && cfg_lane_enable == 8'hff && cfg_max_burst == 7'd8, "core side after apb reset");
    apb_check(12'h008, 32'h00000008, 1'b0);
    apb_check(12'h010, 32'h00000000, 1'b0);
    expect_true(reset_ready_errors == 0, "pready rose in reset");
    snapshot_ok();
    apb_check(12'h028, 32'h00000004, 1'b0);
    end_case();

    begin_case("regs configuration within 16 apb cycles of apb reset release");
    apb_write(12'h008, 32'h00000011, 4'b0001, 1'b0);
    repeat (12) @(posedge clk_apb);
    expect_true(cfg_max_burst == 7'h11, "write did not cross");
    @(posedge clk_apb);
    #1;
    apb_rst_pin_n = 1'b0;
    repeat (4) @(posedge clk_apb);
    #1;
    apb_rst_pin_n = 1'b1;
    repeat (16) @(posedge clk_apb);
    expect_true(cfg_max_burst == 7'd8 && cfg_lane_enable == 8'hff && cfg_descramble, "reset configuration not taken");
    expect_true(u_regs.cfg_pending_q == 1'b0, "reset configuration not sent");
    end_case();

    begin_case("regs pready low from the third edge after apb_rst_n");
    expect_true(pin_ready_errors == 0, $sformatf("pready high in %0d cycles from the third edge of apb_rst_n", pin_ready_errors));
    end_case();
  endtask

  initial begin
    for (int l = 0; l < 8; l++) begin
      lane_rate[l] = 0;
      lane_sequence[l] = 0;
    end
    merge_cases();
    register_cases();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "shell unit test failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

endmodule
