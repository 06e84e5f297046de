`timescale 1ps/1ps

module tb_wba_lane #(
  parameter int EB_DEPTH = 32
);

  localparam int CORE_PERIOD = 1250;
  localparam int RX_PERIOD = 1667;
  localparam logic [31:0] SOF = 32'hBC171717;
  localparam logic [31:0] EOF = 32'hBCD5D5D5;
  localparam logic [31:0] ALIGNS [4] = '{32'hBC4A4A7B, 32'hBC070707, 32'hBC616161, 32'hBC7B7B7B};
  localparam logic [31:0] OTHER_PRIM = 32'hBC121212;

  typedef struct {
    int          tag;
    int          offset;
    int          length;
    bit          optional;
  } frame_t;

  logic         rx_clk = 1'b0;
  logic         core_clk = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         phy_valid = 1'b0;
  logic         phy_prim = 1'b0;
  logic [31:0]  phy_data = 32'h0;
  logic         beat_valid;
  logic         beat_ready = 1'b0;
  logic [255:0] beat_data;
  logic [31:0]  beat_mask;
  logic [6:0]   beat_tag;
  logic [19:0]  beat_block;
  logic         beat_first;
  logic         beat_last;
  logic [15:0]  beat_gcrc;
  logic         beat_gerr;
  logic         gctx_req;
  logic [6:0]   gctx_tag;
  logic         gctx_ack = 1'b0;
  logic         gctx_protect = 1'b0;
  logic [15:0]  gctx_crc = 16'h0;
  logic         lsts_frame;
  logic         lsts_crc_err;
  logic         lsts_drop;
  logic         lsts_eb_ovf;
  logic         lcfg_enable = 1'b1;
  logic         lcfg_descramble = 1'b1;
  logic [3:0]   scan_out;

  wba_lane #(
    .EB_DEPTH (EB_DEPTH)
  ) u_lane (
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_rst_n),
    .phy_valid       (phy_valid),
    .phy_prim        (phy_prim),
    .phy_data        (phy_data),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_mask       (beat_mask),
    .beat_tag        (beat_tag),
    .beat_block      (beat_block),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_gcrc       (beat_gcrc),
    .beat_gerr       (beat_gerr),
    .gctx_req        (gctx_req),
    .gctx_tag        (gctx_tag),
    .gctx_ack        (gctx_ack),
    .gctx_protect    (gctx_protect),
    .gctx_crc        (gctx_crc),
    .lsts_frame      (lsts_frame),
    .lsts_crc_err    (lsts_crc_err),
    .lsts_drop       (lsts_drop),
    .lsts_eb_ovf     (lsts_eb_ovf),
    .lcfg_enable     (lcfg_enable),
    .lcfg_descramble (lcfg_descramble),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (4'b0000),
    .scan_out        (scan_out)
  );

  always #(RX_PERIOD / 2) rx_clk = !rx_clk;

  initial begin
    #317;
    forever #(CORE_PERIOD / 2) core_clk = !core_clk;
  end

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // command data and tag state as the top keeps it
  logic [7:0]  command_data [128][4096];
  bit          tag_protect [128];
  logic [15:0] tag_crc [128];
  int          tag_base [128];

  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] value);
    logic [15:0] state;
    state = crc ^ {value, 8'h00};
    for (int i = 0; i < 8; i++) begin
      state = state[15] ? ((state << 1) ^ 16'h8BB7) : (state << 1);
    end
    return state;
  endfunction

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] state;
    state = crc ^ {24'h0, value};
    for (int i = 0; i < 8; i++) begin
      state = state[0] ? ((state >> 1) ^ 32'hEDB88320) : (state >> 1);
    end
    return state;
  endfunction

  // fills a command, protected commands get a correct guard in each interval
  task automatic make_command(input int tag, input int length, input bit protect, input int bad_interval);
    logic [15:0] guard;
    tag_protect[tag] = protect;
    tag_crc[tag] = 16'h0;
    tag_base[tag] = 0;
    for (int k = 0; k < length; k++) begin
      command_data[tag][k] = 8'($urandom);
    end
    if (protect) begin
      for (int base = 0; base + 520 <= length; base += 520) begin
        guard = 16'h0;
        for (int k = 0; k < 512; k++) begin
          guard = crc16_byte(guard, command_data[tag][base + k]);
        end
        if (base / 520 == bad_interval) begin
          guard = guard ^ 16'h0100;
        end
        command_data[tag][base + 512] = guard[15:8];
        command_data[tag][base + 513] = guard[7:0];
      end
    end
  endtask

  // phy stream, one entry {valid, prim, data} an rx_clk cycle
  logic [33:0] phy_queue [$];
  int          align_percent = 10;

  always_ff @(posedge rx_clk) begin
    logic [33:0] entry;
    if (phy_queue.size() != 0) begin
      entry = phy_queue.pop_front();
      phy_valid <= entry[33];
      phy_prim <= entry[32];
      phy_data <= entry[31:0];
    end else begin
      phy_valid <= 1'b1;
      phy_prim <= 1'b1;
      phy_data <= ALIGNS[$urandom_range(3)];
    end
  end

  task automatic push_dword(input bit prim, input logic [31:0] value);
    while ($urandom_range(99) < align_percent) begin
      if ($urandom_range(3) == 0) begin
        phy_queue.push_back({1'b0, 1'b0, 32'($urandom)});
      end else begin
        phy_queue.push_back({1'b1, 1'b1, ALIGNS[$urandom_range(3)]});
      end
    end
    phy_queue.push_back({1'b1, prim, value});
  endtask

  // expected traffic
  frame_t expected [$];
  int     expect_frame = 0;
  int     expect_crc = 0;
  int     expect_drop = 0;

  // builds, scrambles and queues one frame
  // corrupt: 0 none, 1 flip a bit, 2 cut short by a new SOF, 3 no EOF after the CRC
  task automatic send_frame(input int frame_type, input int tag, input int offset, input int length, input int corrupt, input bit scramble, input bit inside_prims);
    logic [7:0]  bytes [$];
    logic [31:0] words [$];
    logic [31:0] crc;
    logic [15:0] lfsr;
    logic [31:0] key;
    logic [31:0] value;
    int          victim;
    for (int k = 0; k < 24; k++) begin
      bytes.push_back(8'($urandom));
    end
    bytes[0] = 8'(frame_type);
    bytes[16] = 8'($urandom);
    bytes[17] = {1'($urandom), 7'(tag)};
    bytes[20] = 8'($urandom);
    bytes[21] = 8'(offset >> 16);
    bytes[22] = 8'(offset >> 8);
    bytes[23] = 8'(offset);
    for (int k = 0; k < length; k++) begin
      bytes.push_back(command_data[tag][offset - tag_base[tag] + k]);
    end
    crc = 32'hFFFFFFFF;
    foreach (bytes[k]) begin
      crc = crc32_byte(crc, bytes[k]);
    end
    for (int k = 0; k < bytes.size(); k += 4) begin
      words.push_back({bytes[k], bytes[k + 1], bytes[k + 2], bytes[k + 3]});
    end
    words.push_back(~crc);
    if (corrupt == 1) begin
      victim = $urandom_range(words.size() - 1);
      words[victim] = words[victim] ^ 32'h00010000;
    end
    lfsr = 16'hFFFF;
    push_dword(1'b1, SOF);
    foreach (words[k]) begin
      for (int i = 0; i < 32; i++) begin
        key[i] = lfsr[15];
        lfsr = lfsr[15] ? ((lfsr << 1) ^ 16'hA011) : (lfsr << 1);
      end
      value = scramble ? (words[k] ^ key) : words[k];
      if (inside_prims && ($urandom_range(9) == 0)) begin
        push_dword(1'b1, OTHER_PRIM);
      end
      if ((corrupt == 2) && (k == words.size() / 2)) begin
        break;
      end
      push_dword(1'b0, value);
    end
    if (corrupt < 2) begin
      push_dword(1'b1, EOF);
    end
  endtask

  task automatic expect_good(input int tag, input int offset, input int length, input bit optional);
    frame_t frame;
    frame.tag = tag;
    frame.offset = offset;
    frame.length = length;
    frame.optional = optional;
    expected.push_back(frame);
    if (!optional) begin
      expect_frame++;
    end
  endtask

  task automatic good_frame(input int tag, input int offset, input int length);
    send_frame(1, tag, offset, length, 0, lcfg_descramble, 1'b1);
    expect_good(tag, offset, length, 1'b0);
  endtask

  // guard context, answered as the top does
  int          grant_percent = 70;
  int          context_tag = 0;
  logic [15:0] context_crc = 16'h0;
  bit          frame_out = 1'b0;
  int          ack_delay = 0;
  int          requests = 0;
  logic        gctx_req_seen = 1'b0;

  task automatic context_model();
    if (gctx_req && !gctx_req_seen) begin
      requests++;
      if (gctx_ack) begin
        check(1'b0, "guard context request raised while acknowledge high");
      end
      if (frame_out) begin
        check(1'b0, "guard context request before the last beat of the previous frame");
      end
    end
    gctx_req_seen <= gctx_req;
    if (gctx_req && !gctx_ack) begin
      if (ack_delay < 2) begin
        ack_delay = ack_delay + 1 + int'($urandom_range(1));
      end else begin
        gctx_ack <= 1'b1;
        gctx_protect <= tag_protect[gctx_tag];
        gctx_crc <= tag_crc[gctx_tag];
        context_tag = int'(gctx_tag);
        context_crc = tag_crc[gctx_tag];
        frame_out = 1'b1;
        ack_delay = 0;
      end
    end else if (!gctx_req && gctx_ack) begin
      gctx_ack <= 1'b0;
      gctx_protect <= 1'($urandom);
      gctx_crc <= 16'($urandom);
    end
  endtask

  // beat scoreboard
  int          beat_index = 0;
  int          block_first = 0;
  int          block_last = 0;
  frame_t      current;
  bit          current_valid = 1'b0;
  int          beats_seen = 0;
  logic        held_valid = 1'b0;
  logic [255:0] held_data;
  logic [31:0] held_mask;

  function automatic logic [16:0] guard_model(input frame_t frame, input logic [15:0] crc_in);
    logic [15:0] crc;
    logic        error;
    logic [7:0]  high;
    int          position;
    crc = crc_in;
    error = 1'b0;
    high = 8'h0;
    for (int k = frame.offset; k < frame.offset + frame.length; k++) begin
      position = k % 520;
      if (position < 512) begin
        crc = crc16_byte(crc, command_data[frame.tag][k - tag_base[frame.tag]]);
      end else if (position == 512) begin
        high = command_data[frame.tag][k - tag_base[frame.tag]];
      end else if (position == 513) begin
        error = error || ({high, command_data[frame.tag][k - tag_base[frame.tag]]} != crc);
        crc = 16'h0;
      end
    end
    return {error, crc};
  endfunction

  task automatic check_beat();
    logic [31:0]  mask;
    logic [255:0] data;
    logic [255:0] byte_mask;
    logic [16:0]  guard;
    bit           ok;
    int           position;
    if (!current_valid) begin
      while ((expected.size() != 0) && expected[0].optional && ((expected[0].tag != int'(beat_tag)) || ((expected[0].offset / 32) != int'(beat_block)))) begin
        void'(expected.pop_front());
      end
      if (expected.size() == 0) begin
        check(1'b0, $sformatf("unexpected beat tag %0d block %0d", beat_tag, beat_block));
        return;
      end
      current = expected.pop_front();
      current_valid = 1'b1;
      block_first = current.offset / 32;
      block_last = (current.offset + current.length - 1) / 32;
      beat_index = 0;
      ok = frame_out && (context_tag == current.tag);
      check(ok, $sformatf("beat of tag %0d without its guard context", current.tag));
    end
    mask = '0;
    data = '0;
    byte_mask = '0;
    for (int i = 0; i < 32; i++) begin
      position = 32 * (block_first + beat_index) + i;
      if ((position >= current.offset) && (position < current.offset + current.length)) begin
        mask[i] = 1'b1;
        byte_mask[8*i +: 8] = 8'hFF;
        data[8*i +: 8] = command_data[current.tag][position - tag_base[current.tag]];
      end
    end
    ok = (int'(beat_tag) == current.tag);
    ok = ok && (int'(beat_block) == block_first + beat_index);
    ok = ok && (beat_mask == mask);
    ok = ok && ((beat_data & byte_mask) == data);
    ok = ok && (beat_first == (beat_index == 0));
    ok = ok && (beat_last == (block_first + beat_index == block_last));
    check(ok, $sformatf("beat %0d of tag %0d offset %0d length %0d: tag %0d block %0d mask %h first %b last %b", beat_index, current.tag, current.offset, current.length, beat_tag, beat_block, beat_mask, beat_first, beat_last));
    if (!ok) begin
      $display("  expected mask %h data %h", mask, data);
      $display("  received data %h", beat_data);
    end
    beat_index++;
    if (beat_last || (block_first + beat_index > block_last)) begin
      if (tag_protect[current.tag]) begin
        guard = guard_model(current, context_crc);
      end else begin
        guard = 17'h0;
      end
      check((beat_gcrc == guard[15:0]) && (beat_gerr == guard[16]), $sformatf("guard of tag %0d offset %0d: gcrc %h gerr %b, expected %h %b", current.tag, current.offset, beat_gcrc, beat_gerr, guard[15:0], guard[16]));
      tag_crc[current.tag] = beat_gcrc;
      current_valid = 1'b0;
      frame_out = 1'b0;
    end
  endtask

  // top side of the lane, one process so that the order within a cycle is fixed
  always @(posedge core_clk) begin
    if (core_rst_n && beat_valid && beat_ready) begin
      beats_seen++;
      check_beat();
    end
    if (core_rst_n) begin
      context_model();
    end
    if (held_valid && !(beat_valid && (beat_data == held_data) && (beat_mask == held_mask))) begin
      check(1'b0, "beat changed before its grant");
    end
    held_valid <= beat_valid && !beat_ready;
    held_data <= beat_data;
    held_mask <= beat_mask;
    beat_ready <= ($urandom_range(99) < grant_percent);
  end

  // status pulses
  int count_frame = 0;
  int count_crc = 0;
  int count_drop = 0;
  int count_overflow = 0;
  int frames_done = 0;
  int frames_mark = 0;

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      count_frame <= count_frame + int'(lsts_frame);
      count_crc <= count_crc + int'(lsts_crc_err);
      count_drop <= count_drop + int'(lsts_drop);
      count_overflow <= count_overflow + int'(lsts_eb_ovf);
    end
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  function automatic int required_frames();
    int count;
    count = 0;
    foreach (expected[k]) begin
      count += int'(!expected[k].optional);
    end
    return count;
  endfunction

  task automatic drain(input int limit);
    int cycles;
    cycles = 0;
    while (((phy_queue.size() != 0) || (required_frames() != 0) || current_valid) && (cycles < limit)) begin
      @(posedge core_clk);
      cycles++;
    end
    wait_core(200);
  endtask

  task automatic check_counts(input string phase);
    check(count_frame == expect_frame, $sformatf("%s: %0d frames committed, expected %0d", phase, count_frame, expect_frame));
    check(count_crc == expect_crc, $sformatf("%s: %0d CRC errors, expected %0d", phase, count_crc, expect_crc));
    check(count_drop == expect_drop, $sformatf("%s: %0d drops, expected %0d", phase, count_drop, expect_drop));
    check(required_frames() == 0, $sformatf("%s: %0d expected frames not delivered", phase, required_frames()));
  endtask

  initial begin
    int offset;
    int length;
    int base_frame;
    int base_crc;
    int base_drop;

    wait_core(10);
    @(negedge core_clk);
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_core(20);

    // protected commands
    make_command(3, 1040, 1'b1, -1);
    make_command(9, 520, 1'b1, -1);
    make_command(10, 520, 1'b1, 0);
    make_command(11, 1560, 1'b1, 1);
    good_frame(3, 0, 1024);
    good_frame(3, 1024, 16);
    good_frame(9, 0, 260);
    good_frame(9, 260, 256);
    good_frame(9, 516, 4);
    good_frame(10, 0, 256);
    good_frame(10, 256, 256);
    good_frame(10, 512, 8);
    offset = 0;
    while (offset < 1560) begin
      length = 4 * $urandom_range(1, 64);
      if (offset + length > 1560) begin
        length = 1560 - offset;
      end
      good_frame(11, offset, length);
      offset += length;
    end
    // high offsets, where every base-64 digit of offset/8 counts
    make_command(12, 1560, 1'b1, 2);
    tag_base[12] = 520 * 32000;
    offset = 0;
    while (offset < 1560) begin
      length = 4 * $urandom_range(1, 100);
      if (offset + length > 1560) begin
        length = 1560 - offset;
      end
      good_frame(12, tag_base[12] + offset, length);
      offset += length;
    end
    drain(40000);
    check_counts("protected");

    // unprotected frames at every dword alignment, with errors between
    make_command(20, 4096, 1'b0, -1);
    make_command(21, 4096, 1'b0, -1);
    for (int n = 0; n < 40; n++) begin
      offset = 4 * $urandom_range(0, 700);
      length = 4 * $urandom_range(1, 48);
      good_frame(20 + (n % 2), offset, length);
      case (n % 8)
        1: begin
          send_frame(1, 20, 64, 128, 1, 1'b1, 1'b1);
          expect_crc++;
        end
        3: begin
          send_frame(5, 21, 0, 64, 0, 1'b1, 1'b0);
          expect_drop++;
        end
        5: begin
          send_frame(1, 21, 0, 128, 2, 1'b1, 1'b0);
          expect_crc++;
        end
        6: begin
          send_frame(1, 21, 0, 128, 3, 1'b1, 1'b0);
          expect_crc++;
        end
        7: begin
          send_frame(1, 20, 0, 0, 0, 1'b1, 1'b0);
          expect_drop++;
        end
        default: begin
        end
      endcase
    end
    send_frame(1, 20, 0, 1028, 0, 1'b1, 1'b0);
    expect_drop++;
    good_frame(21, 1024, 1024);
    good_frame(21, 2048, 4);
    drain(40000);
    check_counts("unprotected");

    // descrambling off
    lcfg_descramble = 1'b0;
    wait_core(10);
    good_frame(20, 8, 100);
    good_frame(21, 28, 36);
    drain(20000);
    lcfg_descramble = 1'b1;
    check_counts("descrambling off");

    // lane disabled
    lcfg_enable = 1'b0;
    wait_core(10);
    send_frame(1, 20, 0, 64, 0, 1'b1, 1'b0);
    send_frame(1, 20, 0, 64, 1, 1'b1, 1'b0);
    drain(20000);
    lcfg_enable = 1'b1;
    wait_core(10);
    good_frame(21, 100 * 4, 60);
    drain(20000);
    check_counts("lane disabled");

    // back-to-back grants
    grant_percent = 100;
    align_percent = 0;
    for (int n = 0; n < 20; n++) begin
      good_frame(20, 4 * $urandom_range(0, 200), 4 * $urandom_range(1, 4));
    end
    drain(20000);
    check_counts("full grant");

    // receive reset in mid-frame, committed frames still go out
    grant_percent = 0;
    align_percent = 10;
    good_frame(20, 0, 200);
    wait (phy_queue.size() == 0);
    wait_core(100);
    send_frame(1, 21, 0, 800, 0, 1'b1, 1'b0);
    wait (phy_queue.size() < 100);
    rx_rst_n = 1'b0;
    wait_core(20);
    rx_rst_n = 1'b1;
    wait (phy_queue.size() == 0);
    wait_core(50);
    check(count_frame == expect_frame, "frame committed before the receive reset");
    grant_percent = 70;
    good_frame(21, 0, 96);
    drain(20000);
    check_counts("receive reset");

    // elastic buffer overflow with the beat bus stopped
    base_frame = count_frame;
    base_crc = count_crc;
    base_drop = count_drop;
    frames_mark = frames_done;
    grant_percent = 0;
    align_percent = 0;
    for (int n = 0; n < 12; n++) begin
      send_frame(1, 20, 1024 * (n % 3), 1024, 0, 1'b1, 1'b0);
      expect_good(20, 1024 * (n % 3), 1024, 1'b1);
    end
    wait (phy_queue.size() == 0);
    wait_core(100);
    grant_percent = 70;
    wait_core(1500);
    // a lone EOF closes the frame whose end was lost
    push_dword(1'b1, EOF);
    wait_core(1500);
    check(count_overflow > 0, "elastic buffer overflow reported");
    check(count_frame - base_frame == beats_seen_frames(), "frames committed during overflow are all delivered");
    expect_frame = count_frame;
    expect_crc = count_crc;
    expect_drop = count_drop;
    $display("overflow phase: %0d overflows, %0d frames kept, %0d CRC errors, %0d drops", count_overflow, count_frame - base_frame, count_crc - base_crc, count_drop - base_drop);
    align_percent = 10;
    good_frame(21, 40, 400);
    good_frame(21, 440, 4);
    drain(20000);
    check_counts("after overflow");

    // one-cycle core reset in mid-traffic
    grant_percent = 50;
    good_frame(20, 0, 400);
    good_frame(21, 0, 400);
    good_frame(20, 400, 400);
    send_frame(1, 21, 400, 800, 0, 1'b1, 1'b0);
    wait (phy_queue.size() < 100);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    expected.delete();
    current_valid = 1'b0;
    frame_out = 1'b0;
    wait (phy_queue.size() == 0);
    wait_core(500);
    check(!beat_valid, "no beat after the core reset");
    expect_frame = count_frame;
    expect_crc = count_crc;
    expect_drop = count_drop;
    make_command(22, 1040, 1'b1, -1);
    good_frame(22, 0, 520);
    good_frame(22, 520, 520);
    drain(20000);
    check_counts("core reset");

    check(requests > 0, "guard contexts requested");
    $display("%0d beats, %0d guard context requests", beats_seen, requests);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "lane test failed");
    end
    $finish;
  end

  // frames delivered in the overflow phase
  always_ff @(posedge core_clk) begin
    if (core_rst_n && beat_valid && beat_ready && beat_last) begin
      frames_done <= frames_done + 1;
    end
  end

  function automatic int beats_seen_frames();
    return frames_done - frames_mark;
  endfunction

  initial begin
    #400us;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "lane test timed out");
  end

endmodule
