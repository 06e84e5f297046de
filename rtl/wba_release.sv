module wba_release (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  input  logic        be_cred_valid,
  output logic        be_cred_ready,
  input  logic [7:0]  be_cred_seg,

  input  logic        streamed_valid,
  input  logic [7:0]  streamed_seg,

  input  logic        flush_valid,
  input  logic [7:0]  flush_seg,
  output logic        flush_take,

  output logic [3:0]  release_valid,
  output logic [23:0] release_index,
  input  logic [3:0]  release_space,
  output logic [1:0]  release_count,
  output logic        cnt_drop_cred
);

  logic [255:0] seg_out;
  logic         stream_q_valid;
  logic [7:0]   stream_q_seg;

  // credit stage 1: look the segment up
  logic       look_valid;
  logic [7:0] look_seg;
  logic       look_hit;
  logic       look_is_out;
  logic       look_leaves;
  logic       look_move;
  logic       look_valid_next;
  logic       handshake;

  // credit stage 2: enter the release queue of its bank
  logic       cred_held;
  logic [7:0] cred_seg;
  logic       cred_enqueue;
  logic       cred_free;

  // a credit that meets the last beat of its segment in one cycle finds the
  // segment not out, so the coincidence is caught at the handshake. A
  // segment streamed in the cycle before the lookup is not yet in seg_out
  // and is matched on its registered copy.
  assign handshake = be_cred_valid && be_cred_ready;
  assign look_is_out = (seg_out[look_seg] || (stream_q_valid && stream_q_seg == look_seg)) && !look_hit;
  assign cred_enqueue = cred_held && release_space[cred_seg[7:6]];
  assign cred_free = !cred_held || cred_enqueue;
  assign look_move = look_valid && look_is_out && cred_free;
  assign look_leaves = look_valid && (!look_is_out || cred_free);
  assign look_valid_next = (look_valid && !look_leaves) || handshake;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
      cred_held <= 1'b0;
      be_cred_ready <= 1'b0;
      cnt_drop_cred <= 1'b0;
    end else begin
      look_valid <= look_valid_next;
      cred_held <= (cred_held && !cred_enqueue) || look_move;
      be_cred_ready <= core_ready && !look_valid_next;
      cnt_drop_cred <= look_valid && !look_is_out;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake) begin
      look_seg <= be_cred_seg;
      look_hit <= streamed_valid && (streamed_seg == be_cred_seg);
    end else if (streamed_valid && streamed_seg == look_seg) begin
      look_hit <= 1'b1;
    end
    if (look_move) begin
      cred_seg <= look_seg;
    end
  end

  // out flags, cleared when the credit is found out. The last beat's
  // handshake is registered before it sets its flag, since be_axis_tready
  // arrives late and the flags are spread over the core.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_q_valid <= 1'b0;
    end else begin
      stream_q_valid <= streamed_valid;
    end
  end

  always_ff @(posedge clk) begin
    stream_q_seg <= streamed_seg;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_out <= 256'd0;
    end else begin
      if (stream_q_valid) begin
        seg_out[stream_q_seg] <= 1'b1;
      end
      if (look_move) begin
        seg_out[look_seg] <= 1'b0;
      end
    end
  end

  // release queues, credits first
  assign flush_take = flush_valid && release_space[flush_seg[7:6]] && !(cred_enqueue && (cred_seg[7:6] == flush_seg[7:6]));

  always_comb begin
    release_index = {4{cred_seg[5:0]}};
    for (int b = 0; b < 4; b++) begin
      release_valid[b] = 1'b0;
      if (cred_enqueue && cred_seg[7:6] == 2'(b)) begin
        release_valid[b] = 1'b1;
      end else if (flush_take && flush_seg[7:6] == 2'(b)) begin
        release_valid[b] = 1'b1;
        release_index[6*b +: 6] = flush_seg[5:0];
      end
    end
  end

  assign release_count = {1'b0, cred_enqueue} + {1'b0, flush_take};

endmodule
