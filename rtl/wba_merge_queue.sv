module wba_merge_queue #(
  parameter int SENDERS  = 2,
  parameter int WIDTH    = 334,
  parameter int LAST_BIT = 316,
  parameter int TAG_LSB  = 288
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [SENDERS-1:0]         in_valid,
  input  logic [SENDERS*WIDTH-1:0]   in_beat,
  output logic [SENDERS-1:0]         in_grant,
  output logic                       out_valid,
  output logic [WIDTH-1:0]           out_beat,
  input  logic                       out_grant,
  output logic [1:0]                 place_last,
  output logic [13:0]                place_tag
);

  localparam int INDEX_BITS = (SENDERS > 1) ? $clog2(SENDERS) : 1;

  logic [SENDERS-1:0]    grant_q;
  logic [INDEX_BITS-1:0] last_q;
  logic                  head_valid_q;
  logic                  tail_valid_q;
  logic [WIDTH-1:0]      head_q;
  logic [WIDTH-1:0]      tail_q;

  logic [SENDERS-1:0]    push_vector;
  logic                  push;
  logic                  pop;
  logic [WIDTH-1:0]      in_selected;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  room_next;
  logic [SENDERS-1:0]    waiting;
  logic [SENDERS-1:0]    pick;
  logic                  picked;
  logic [INDEX_BITS-1:0] pushed_index;
  logic [INDEX_BITS-1:0] candidate;

  // transfers of this cycle
  assign push_vector = in_valid & grant_q;
  assign push = |push_vector;
  assign pop = head_valid_q & out_grant;

  // the grant is one-hot, so it selects the incoming beat
  always_comb begin
    in_selected = '0;
    for (int i = 0; i < SENDERS; i++) begin
      if (grant_q[i]) begin
        in_selected = in_selected | in_beat[i*WIDTH +: WIDTH];
      end
    end
  end

  always_comb begin
    pushed_index = '0;
    for (int i = 0; i < SENDERS; i++) begin
      if (push_vector[i]) begin
        pushed_index = INDEX_BITS'(i);
      end
    end
  end

  // occupancy at the start of the next cycle
  assign count = {1'b0, head_valid_q} + {1'b0, tail_valid_q};
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // a grant for the next cycle needs a free place even if nothing is popped
  // then, because the pop of that cycle is not known yet
  assign room_next = (count_next != 2'd2);

  // a sender that is valid and not transferring now is certain to be valid
  // next cycle, and those go round robin after the last sender served; when
  // none waits, the sender that transfers now is granted again, since a
  // streaming sender may have its next beat ready
  assign waiting = in_valid & ~grant_q;

  always_comb begin
    pick = '0;
    picked = 1'b0;
    for (int k = 1; k <= SENDERS; k++) begin
      candidate = INDEX_BITS'((int'(last_q) + k) % SENDERS);
      if (!picked && waiting[candidate]) begin
        pick[candidate] = 1'b1;
        picked = 1'b1;
      end
    end
    if (!picked) begin
      pick = push_vector;
    end
  end

  // grant and round-robin state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      last_q <= '0;
    end else begin
      grant_q <= room_next ? pick : '0;
      if (push) begin
        last_q <= pushed_index;
      end
    end
  end

  // two places, the head always in head_q
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else begin
      head_valid_q <= (count_next != 2'd0);
      tail_valid_q <= (count_next == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (pop && tail_valid_q) begin
      head_q <= tail_q;
    end else if (push && (!head_valid_q || pop)) begin
      head_q <= in_selected;
    end
  end

  always_ff @(posedge clk) begin
    if (push && head_valid_q && !pop) begin
      tail_q <= in_selected;
    end
  end

  assign in_grant = grant_q;
  assign out_valid = head_valid_q;
  assign out_beat = head_q;

  assign place_last[0] = head_valid_q && head_q[LAST_BIT];
  assign place_last[1] = tail_valid_q && tail_q[LAST_BIT];
  assign place_tag[6:0] = head_q[TAG_LSB +: 7];
  assign place_tag[13:7] = tail_q[TAG_LSB +: 7];

endmodule
