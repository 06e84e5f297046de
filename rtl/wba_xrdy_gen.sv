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

  // scan for tags waiting for a burst, eight tags a cycle in rotation
  logic [6:0] scan_pointer;
  logic       cand_valid;
  logic [6:0] cand_tag;
  logic [7:0] group_eligible;
  logic [7:0] group_masked;
  logic       group_found;
  logic [2:0] group_first;
  logic       cand_take;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      group_eligible[i] = tag_wait_first[{scan_pointer[6:3], 3'(i)}]
                       || (tag_wait_next[{scan_pointer[6:3], 3'(i)}] && port_below_limit[tag_port_vec[{scan_pointer[6:3], 3'(i)}]]);
      group_masked[i] = group_eligible[i] && (3'(i) >= scan_pointer[2:0]);
    end
    group_found = group_masked != 8'd0;
    group_first = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (group_masked[i]) begin
        group_first = 3'(i);
      end
    end
  end

  assign cand_take = gen_op_take && !cmd_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_pointer <= 7'd0;
      cand_valid <= 1'b0;
      cand_tag <= 7'd0;
    end else if (cand_take) begin
      cand_valid <= 1'b0;
      scan_pointer <= cand_tag + 7'd1;
    end else if (!cand_valid) begin
      if (group_found) begin
        cand_valid <= 1'b1;
        cand_tag <= {scan_pointer[6:3], group_first};
      end else begin
        scan_pointer <= {scan_pointer[6:3] + 4'd1, 3'd0};
      end
    end
  end

  // operation to the write path, commands first
  assign gen_op_valid = cmd_held || (cand_valid && burst_limit != 7'd0);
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
