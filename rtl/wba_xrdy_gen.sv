module wba_xrdy_gen (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_ready,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_abort,
  input  logic [6:0]   cmd_tag,
  input  logic [23:0]  cmd_length,
  input  logic         cmd_port,
  input  logic         cmd_protect,
  input  logic [6:0]   cfg_max_burst,

  output logic         gen_op_valid,
  output logic [1:0]   gen_op_kind,
  output logic [6:0]   gen_op_tag,
  output logic [23:0]  gen_op_length,
  output logic         gen_op_port,
  output logic         gen_op_protect,
  input  logic         gen_op_take,
  output logic [6:0]   burst_limit,
  output logic [2:0]   xrdy_count,

  input  logic [127:0] tag_wait_first,
  input  logic [127:0] tag_wait_next,
  input  logic [127:0] tag_port_vec,
  input  logic [1:0]   port_below_limit,
  input  logic         evq_room,

  input  logic         iss_valid,
  input  logic         iss_first,
  input  logic [6:0]   iss_tag,
  input  logic         iss_port,
  input  logic [23:0]  iss_offset,
  input  logic [23:0]  iss_length,
  input  logic [6:0]   iss_segs,
  input  logic [6:0]   abort_return,
  input  logic [1:0]   release_count,
  input  logic         abort_resolved,
  input  logic         abort_done,
  input  logic         flush_push,
  input  logic [6:0]   flush_tag,

  output logic         xrdy_valid,
  input  logic         xrdy_ready,
  output logic [6:0]   xrdy_tag,
  output logic         xrdy_port,
  output logic [23:0]  xrdy_offset,
  output logic [23:0]  xrdy_length,
  output logic [8:0]   stat_free_segs
);

  localparam logic [2:0] ABORT_SLOTS = 3'd4;

  // command register
  logic        cmd_held;
  logic        held_abort;
  logic [6:0]  held_tag;
  logic [23:0] held_length;
  logic        held_port;
  logic        held_protect;
  logic        cmd_take;
  logic        cmd_accept;
  logic        cmd_held_next;
  logic [2:0]  aborts_open;
  logic [2:0]  aborts_open_next;

  assign cmd_accept = cmd_valid && cmd_ready;
  assign cmd_take = gen_op_take && cmd_held;
  assign cmd_held_next = (cmd_held && !cmd_take) || cmd_accept;
  assign aborts_open_next = aborts_open + {2'b0, cmd_accept && cmd_abort} - {2'b0, abort_resolved} - {2'b0, abort_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_held <= 1'b0;
      cmd_ready <= 1'b0;
      aborts_open <= 3'd0;
    end else begin
      cmd_held <= cmd_held_next;
      aborts_open <= aborts_open_next;
      cmd_ready <= core_ready && !cmd_held_next && (aborts_open_next < ABORT_SLOTS) && evq_room;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_accept) begin
      held_abort <= cmd_abort;
      held_tag <= cmd_tag;
      held_length <= cmd_length;
      held_port <= cmd_port;
      held_protect <= cmd_protect;
    end
  end

  // burst limit: the least of MAX_BURST and the available segments
  logic [6:0] max_burst;
  logic [8:0] avail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_burst <= 7'd8;
    end else if (cfg_max_burst == 7'd0) begin
      max_burst <= 7'd1;
    end else if (cfg_max_burst > 7'd64) begin
      max_burst <= 7'd64;
    end else begin
      max_burst <= cfg_max_burst;
    end
  end

  logic [8:0] avail_next;

  assign avail_next = avail - (iss_valid ? {2'b0, iss_segs} : 9'd0) + {2'b0, abort_return} + {7'b0, release_count};

  // the limit follows the count of the same cycle, so a burst operation
  // two cycles behind the previous one already sees its reservation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avail <= 9'd256;
      burst_limit <= 7'd8;
    end else begin
      avail <= avail_next;
      if (avail_next >= 9'd64 || {2'b0, max_burst} < avail_next) begin
        burst_limit <= max_burst;
      end else begin
        burst_limit <= avail_next[6:0];
      end
    end
  end

  assign stat_free_segs = avail;

  // tags that can take a burst, registered for one port a cycle in turn
  logic         search_port;
  logic [127:0] ready_tags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_port <= 1'b0;
      ready_tags <= '0;
    end else begin
      search_port <= !search_port;
      for (int t = 0; t < 128; t++) begin
        ready_tags[t] <= (tag_port_vec[t] != search_port)
                      && (tag_wait_first[t] || (tag_wait_next[t] && port_below_limit[!search_port]));
      end
    end
  end

  // lowest set bit, as a tree
  function automatic logic [2:0] lowest8(input logic [7:0] bits);
    logic [1:0] low;
    logic [1:0] high;
    low = bits[0] ? 2'd0 : (bits[1] ? 2'd1 : (bits[2] ? 2'd2 : 2'd3));
    high = bits[4] ? 2'd0 : (bits[5] ? 2'd1 : (bits[6] ? 2'd2 : 2'd3));
    return (bits[3:0] != 4'd0) ? {1'b0, low} : {1'b1, high};
  endfunction

  function automatic logic [3:0] lowest16(input logic [15:0] bits);
    return (bits[7:0] != 8'd0) ? {1'b0, lowest8(bits[7:0])} : {1'b1, lowest8(bits[15:8])};
  endfunction

  // round robin of each port from the tag after its last one issued
  logic [6:0]  next_tag [2];
  logic [6:0]  search_from;
  logic [15:0] group_any;
  logic [2:0]  group_low [16];
  logic [7:0]  here_bits;
  logic [15:0] later_groups;
  logic [3:0]  later_group;
  logic [3:0]  first_group;
  logic        found;
  logic [6:0]  found_tag;

  assign search_from = next_tag[search_port];

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = ready_tags[8*g +: 8] != 8'd0;
      group_low[g] = lowest8(ready_tags[8*g +: 8]);
    end
    here_bits = ready_tags[8*search_from[6:3] +: 8] & (8'hFF << search_from[2:0]);
    later_groups = group_any & (16'hFFFE << search_from[6:3]);
    later_group = lowest16(later_groups);
    first_group = lowest16(group_any);
    found = group_any != 16'd0;
    if (here_bits != 8'd0) begin
      found_tag = {search_from[6:3], lowest8(here_bits)};
    end else if (later_groups != 16'd0) begin
      found_tag = {later_group, group_low[later_group]};
    end else begin
      found_tag = {first_group, group_low[first_group]};
    end
  end

  // one burst op of a port at a time: the taken tag and the port's count
  // reach ready_tags four cycles after the take (three to the write path's
  // update stage, one for the register), and a search of the port before then
  // could offer the same tag again or a tag its port has no room for
  logic       cand_valid;
  logic [6:0] cand_tag;
  logic       cand_port;
  logic       cand_take;
  logic [3:0] port_flight [2];
  logic [7:0] op_flight;
  logic       scarce;
  logic       cand_wait;
  logic       search_held;
  logic       search_load;

  assign cand_take = gen_op_take && !cmd_held;
  assign search_held = (port_flight[search_port] != 4'd0) || (cand_valid && (cand_port == search_port || !cand_take));
  assign search_load = found && !search_held;

  // a tag is passed only when its next burst is issued: an op that the write
  // path refuses leaves the pointer on that tag, and a first burst (offset 0)
  // leaves it alone, so that a tag that opened without a segment cannot carry
  // the pointer past one that waits while its port is full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_tag[0] <= 7'd0;
      next_tag[1] <= 7'd0;
      port_flight[0] <= 4'd0;
      port_flight[1] <= 4'd0;
      op_flight <= 8'd0;
      scarce <= 1'b0;
      cand_valid <= 1'b0;
    end else begin
      if (iss_valid && iss_offset != 24'd0) begin
        next_tag[iss_port] <= iss_tag + 7'd1;
      end
      port_flight[0] <= {port_flight[0][2:0], cand_take && !cand_port};
      port_flight[1] <= {port_flight[1][2:0], cand_take && cand_port};
      op_flight <= {op_flight[6:0], cand_take};
      scarce <= avail_next < 9'd16;
      if (search_load) begin
        cand_valid <= 1'b1;
      end else if (cand_take) begin
        cand_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_load) begin
      cand_tag <= found_tag;
      cand_port <= search_port;
    end
  end

  // with few segments left, a burst op waits until the one before it has
  // reached the write path's update stage, about six cycles after its take.
  // Offered earlier, it would see a segment that the op in flight takes and be
  // refused there, and the port whose candidate waits meanwhile would take
  // every freed segment.
  assign cand_wait = scarce && (op_flight != 8'd0);

  // operation to the write path, commands first
  assign gen_op_valid = cmd_held || (cand_valid && burst_limit != 7'd0 && !cand_wait);
  assign gen_op_kind = cmd_held ? (held_abort ? 2'd1 : 2'd0) : 2'd2;
  assign gen_op_tag = cmd_held ? held_tag : cand_tag;
  assign gen_op_length = held_length;
  assign gen_op_port = held_port;
  assign gen_op_protect = held_protect;

  // transfer-ready queue behind the port register; a first burst goes to
  // the port register ahead of queued next bursts, to keep its latency bound
  logic [55:0] queue [3];
  logic [2:0]  queue_void;
  logic [1:0]  queue_rd;
  logic [1:0]  queue_wr;
  logic [1:0]  queue_count;
  logic        out_load;
  logic        iss_direct;
  logic        head_void;
  logic        queue_pop;
  logic        queue_push;
  logic        out_take;
  logic [55:0] iss_entry;

  assign iss_entry = {iss_tag, iss_port, iss_offset, iss_length};
  assign out_load = !xrdy_valid || xrdy_ready;
  assign iss_direct = iss_valid && out_load && (iss_first || queue_count == 2'd0);
  assign head_void = queue_void[queue_rd];
  assign queue_pop = (queue_count != 2'd0) && (head_void || (out_load && !iss_direct));
  assign queue_push = iss_valid && !iss_direct;
  assign out_take = iss_direct || (queue_pop && !head_void);
  assign xrdy_count = {1'b0, queue_count} + {2'b0, xrdy_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xrdy_valid <= 1'b0;
      queue_rd <= 2'd0;
      queue_wr <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (out_load) begin
        xrdy_valid <= out_take;
      end
      if (queue_pop) begin
        queue_rd <= (queue_rd == 2'd2) ? 2'd0 : queue_rd + 2'd1;
      end
      if (queue_push) begin
        queue_wr <= (queue_wr == 2'd2) ? 2'd0 : queue_wr + 2'd1;
      end
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  // an abort voids the queued transfer-readies of its tag, which then leave
  // the queue without being offered; one already offered stays until taken
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (!rst_n) begin
        queue_void[i] <= 1'b0;
      end else if (queue_push && (queue_wr == 2'(i))) begin
        queue_void[i] <= 1'b0;
      end else if (flush_push && (queue[i][55:49] == flush_tag)) begin
        queue_void[i] <= 1'b1;
      end
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic        entry_clk;
    logic [55:0] entry;

    wba_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && (queue_wr == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= iss_entry;
    end

    assign queue[i] = entry;
  end

  logic out_clk;

  wba_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_take),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    {xrdy_tag, xrdy_port, xrdy_offset, xrdy_length} <= iss_direct ? iss_entry : queue[queue_rd];
  end

endmodule
