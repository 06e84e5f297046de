module wba_write_path (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          core_ready,

  input  logic          mb_valid,
  output logic          mb_ready,
  input  logic [255:0]  mb_data,
  input  logic [31:0]   mb_mask,
  input  logic [6:0]    mb_tag,
  input  logic [19:0]   mb_block,
  input  logic          mb_first,
  input  logic          mb_last,
  input  logic [15:0]   mb_gcrc,
  input  logic          mb_gerr,

  input  logic          gen_op_valid,
  input  logic [1:0]    gen_op_kind,
  input  logic [6:0]    gen_op_tag,
  input  logic [23:0]   gen_op_length,
  input  logic          gen_op_port,
  input  logic          gen_op_protect,
  output logic          gen_op_take,
  input  logic [6:0]    burst_limit,
  input  logic [2:0]    xrdy_count,

  input  logic          re_op_valid,
  input  logic [1:0]    re_op_kind,
  input  logic [6:0]    re_op_tag,
  input  logic [7:0]    re_op_head,
  output logic          re_op_take,
  input  logic          re_set_empty,
  input  logic          re_close,
  input  logic [6:0]    re_mod_tag,
  output logic [6:0]    probe_tag,
  input  logic          probe_streaming,

  input  logic [3:0]    evq_count,
  output logic          evq_room,

  output logic          tt_read,
  output logic [6:0]    tt_raddr,
  input  logic [61:0]   tt_rdata,
  output logic          tt_write,
  output logic [6:0]    tt_waddr,
  output logic [63:0]   tt_wdata,

  input  logic [3:0]    bank_has_free,
  input  logic [23:0]   bank_free_index,
  output logic [3:0]    alloc_spec,
  output logic [3:0]    alloc_pop,

  output logic          append_valid,
  output logic [7:0]    append_seg,
  output logic [7:0]    append_next,

  output logic          bank_wr_valid,
  output logic [1:0]    bank_wr_bank,
  output logic [7:0]    bank_wr_row,
  output logic [3:0]    bank_wr_words,
  output logic [255:0]  bank_wr_data,
  output logic          bank_rmw_valid,
  output logic [1:0]    bank_rmw_bank,
  output logic [7:0]    bank_rmw_row,
  output logic [1:0]    bank_rmw_slice,
  input  logic [1023:0] bank_rdata,
  output logic [3:0]    bank_busy,

  output logic          upd_valid,
  output logic [2:0]    upd_kind,
  output logic [6:0]    upd_tag,
  output logic [1:0]    upd_tstate,
  output logic          upd_empty,
  output logic [7:0]    upd_head,
  output logic [7:0]    upd_tail,
  output logic [6:0]    upd_x_low,
  output logic [23:0]   upd_rem,
  output logic          upd_opened,
  output logic          check_valid,
  output logic [6:0]    check_tag,

  output logic          iss_valid,
  output logic          iss_first,
  output logic [6:0]    iss_tag,
  output logic          iss_port,
  output logic [23:0]   iss_offset,
  output logic [23:0]   iss_length,
  output logic [6:0]    iss_segs,
  output logic [6:0]    abort_return,
  output logic          flush_push,
  output logic [6:0]    flush_tag,
  output logic          abort_resolved,

  output logic          ev_push,
  output logic [6:0]    ev_tag,
  output logic [23:0]   ev_bytes,
  output logic          ev_err,
  output logic [1:0]    ev_code,
  output logic          ev_ready,
  output logic          ev_done,
  output logic          ev_aborted,

  output logic [127:0]  tag_wait_first,
  output logic [127:0]  tag_wait_next,
  output logic [127:0]  tag_port_vec,
  output logic [1:0]    port_below_limit,

  input  logic [6:0]    gx_tag,
  output logic          gx_protect,
  output logic [15:0]   gx_crc,
  output logic [4:0]    hold_valid,
  output logic [34:0]   hold_tag,

  output logic          cnt_offset_err,
  output logic          cnt_guard_err,
  output logic          cnt_late_beat,
  output logic          cnt_cmd_err
);

  localparam logic [2:0] OP_BEAT   = 3'd0;
  localparam logic [2:0] OP_OPEN   = 3'd1;
  localparam logic [2:0] OP_ABORT  = 3'd2;
  localparam logic [2:0] OP_BURST  = 3'd3;
  localparam logic [2:0] OP_SNAP   = 3'd4;
  localparam logic [2:0] OP_HEAD   = 3'd5;
  localparam logic [2:0] OP_ABDONE = 3'd6;

  localparam logic [1:0] T_CLOSED   = 2'd0;
  localparam logic [1:0] T_OPEN     = 2'd1;
  localparam logic [1:0] T_ABORTING = 2'd2;

  localparam logic [1:0] B_NONE       = 2'd0;
  localparam logic [1:0] B_WAIT_FIRST = 2'd1;
  localparam logic [1:0] B_BURST      = 2'd2;
  localparam logic [1:0] B_WAIT_NEXT  = 2'd3;

  localparam int EVQ_DEPTH = 8;
  localparam int XQ_DEPTH  = 4;

  // byte range of the incoming beat, decoded before the skid buffer
  logic [4:0] in_first;
  logic [4:0] in_last;
  logic [3:0] in_words;

  // first and last valid byte, as a tree of halves; the top bit of each half
  // is not needed for the lowest index, nor the bottom bit for the highest
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [4:0] low_index(input logic [31:0] m);
    logic [15:0] m16;
    logic [7:0]  m8;
    logic [2:0]  m4;
    low_index[4] = m[15:0] == 16'd0;
    m16 = low_index[4] ? m[31:16] : m[15:0];
    low_index[3] = m16[7:0] == 8'd0;
    m8 = low_index[3] ? m16[15:8] : m16[7:0];
    low_index[2] = m8[3:0] == 4'd0;
    m4 = low_index[2] ? m8[6:4] : m8[2:0];
    low_index[1] = m4[1:0] == 2'd0;
    low_index[0] = low_index[1] ? !m4[2] : !m4[0];
  endfunction

  function automatic logic [4:0] high_index(input logic [31:0] m);
    logic [15:0] m16;
    logic [7:0]  m8;
    logic [2:0]  m4;
    high_index[4] = m[31:16] != 16'd0;
    m16 = high_index[4] ? m[31:16] : m[15:0];
    high_index[3] = m16[15:8] != 8'd0;
    m8 = high_index[3] ? m16[15:8] : m16[7:0];
    high_index[2] = m8[7:4] != 4'd0;
    m4 = high_index[2] ? m8[7:5] : m8[3:1];
    high_index[1] = m4[2:1] != 2'd0;
    high_index[0] = high_index[1] ? m4[2] : m4[0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  assign in_first = low_index(mb_mask);
  assign in_last = high_index(mb_mask);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      in_words[j] = |mb_mask[8*j +: 8];
    end
  end

  // input skid buffer
  logic [316:0] fifo_entry [2];
  logic         fifo_wr_ptr;
  logic         fifo_rd_ptr;
  logic [1:0]   fifo_count;
  logic         fifo_push;
  logic         fifo_pop;
  logic [1:0]   fifo_count_next;
  logic [316:0] head_beat;

  assign fifo_push = mb_valid && mb_ready;
  assign fifo_count_next = fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pop};
  assign head_beat = fifo_entry[fifo_rd_ptr];

  for (genvar i = 0; i < 2; i++) begin : g_fifo
    logic         entry_clk;
    logic [316:0] entry;

    wba_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_push && (fifo_wr_ptr == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {mb_gerr, mb_gcrc, mb_last, mb_first, mb_block, mb_tag, mb_mask == 32'd0, in_words, in_last, in_first, mb_data};
    end

    assign fifo_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_wr_ptr <= 1'b0;
      fifo_rd_ptr <= 1'b0;
      fifo_count <= 2'd0;
      mb_ready <= 1'b0;
    end else begin
      if (fifo_push) begin
        fifo_wr_ptr <= !fifo_wr_ptr;
      end
      if (fifo_pop) begin
        fifo_rd_ptr <= !fifo_rd_ptr;
      end
      fifo_count <= fifo_count_next;
      mb_ready <= core_ready && (fifo_count_next <= 2'd1);
    end
  end

  // head beat fields
  logic [255:0] h_data;
  logic [4:0]   first_index;
  logic [4:0]   last_index;
  logic [3:0]   head_words;
  logic         h_mask_zero;
  logic [6:0]   h_tag;
  logic [19:0]  h_block;
  logic         h_first;
  logic         h_last;
  logic [15:0]  h_gcrc;
  logic         h_gerr;

  assign {h_gerr, h_gcrc, h_last, h_first, h_block, h_tag, h_mask_zero, head_words, last_index, first_index, h_data} = head_beat;

  // a frame's bytes run past offset 2^24, beyond any command, so beat offsets
  // keep bit 24 and such a beat is never written or taken as a duplicate
  logic [19:0] end_block;
  logic [4:0]  end_low;
  logic        head_rmw;

  assign end_block = (last_index == 5'd31) ? h_block + 20'd1 : h_block;
  assign end_low = last_index + 5'd1;
  assign head_rmw = h_first && (first_index[2:0] != 3'd0);

  // pipeline registers
  logic         s2_valid;
  logic [2:0]   s2_kind;
  logic [6:0]   s2_tag;
  logic [23:0]  s2_arg;
  logic         s2_port;
  logic         s2_protect;
  logic [24:0]  s2_s;
  logic [24:0]  s2_e;
  logic [5:0]   s2_len;
  logic         s2_alloc_cand;
  logic         s2_rmw;
  logic [3:0]   s2_words;
  logic         s2_mask_zero;
  logic         s2_last;
  logic [15:0]  s2_gcrc;
  logic         s2_gerr;
  logic [255:0] s2_data;

  logic         s3_valid;
  logic [2:0]   s3_kind;
  logic [6:0]   s3_tag;
  logic [23:0]  s3_arg;
  logic         s3_port;
  logic         s3_protect;
  logic         s3_len_ok;
  logic [24:0]  s3_s;
  logic [24:0]  s3_e;
  logic [5:0]   s3_len;
  logic         s3_alloc_cand;
  logic         s3_rmw;
  logic [3:0]   s3_words;
  logic         s3_mask_zero;
  logic         s3_last;
  logic [15:0]  s3_gcrc;
  logic         s3_gerr;
  logic [255:0] s3_data;
  logic [65:0]  s3_tbl_read;
  logic [13:0]  s3_flp_read;
  logic         s3_fwd1;

  logic         s4_valid;
  logic [2:0]   s4_kind;
  logic [6:0]   s4_tag;
  logic [65:0]  s4_tbl;
  logic [13:0]  s4_flp;
  logic         s4_tbl_dirty;
  logic         s4_crc_we;
  logic [15:0]  s4_crc;
  logic         s4_write;
  logic         s4_last;
  logic [7:0]   s4_seg;
  logic [1:0]   s4_row_low;
  logic [3:0]   s4_words;
  logic         s4_rmw;
  logic [4:0]   s4_first;
  logic [255:0] s4_data;
  logic         s4_append;
  logic [7:0]   s4_append_seg;
  logic         s4_ev_err;
  logic [1:0]   s4_ev_code;
  logic         s4_ev_ready;
  logic         s4_ev_done;
  logic         s4_ev_aborted;
  logic [23:0]  s4_ev_bytes;
  logic         s4_iss;
  logic         s4_iss_port;
  logic [23:0]  s4_iss_offset;
  logic [23:0]  s4_iss_length;
  logic [6:0]   s4_iss_segs;
  logic [6:0]   s4_abort_return;
  logic         s4_flush;
  logic         s4_resolved;
  logic         s4_port_inc;
  logic         s4_port_dec;
  logic         s4_port;
  logic         s4_offset_err;
  logic         s4_guard_err;
  logic         s4_late;
  logic         s4_cmd_err;

  logic         s5_valid;
  logic [6:0]   s5_tag;
  logic [65:0]  s5_tbl;

  // admission
  logic [4:0] evq_need;
  logic       evq_ok;
  logic       xrdy_ok;
  logic [2:0] burst_inflight;
  logic       s2_burst;
  logic       s3_burst;
  logic       s4_burst;
  logic       gen_is_cmd;
  logic       gen_is_burst;
  logic       gen_ok;
  logic       re_ok;
  logic       beat_ok;
  logic       admit;
  logic [2:0] admit_kind;
  logic [6:0] admit_tag;

  assign s2_burst = s2_valid && (s2_kind == OP_OPEN || s2_kind == OP_BURST);
  assign s3_burst = s3_valid && (s3_kind == OP_OPEN || s3_kind == OP_BURST);
  assign s4_burst = s4_valid && (s4_kind == OP_OPEN || s4_kind == OP_BURST);
  assign burst_inflight = {2'b0, s2_burst} + {2'b0, s3_burst} + {2'b0, s4_burst};
  assign xrdy_ok = ({1'b0, xrdy_count} + {1'b0, burst_inflight}) < 4'(XQ_DEPTH);
  assign gen_is_cmd = gen_op_kind != 2'd2;
  assign gen_is_burst = (gen_op_kind == 2'd0) || (gen_op_kind == 2'd2);

  // one event queue place is kept for the command register: the command
  // port is ready only while that place is free, so a taken command never
  // waits here for the back end
  assign evq_need = {1'b0, evq_count} + {4'b0, s2_valid} + {4'b0, s3_valid} + {4'b0, s4_valid};
  assign evq_ok = evq_need < 5'(EVQ_DEPTH - 1);
  assign evq_room = evq_ok;

  // a burst op waits a cycle behind another, so that the burst limit it
  // sees already holds the previous reservation
  assign gen_ok = core_ready && gen_op_valid && (gen_is_cmd || evq_ok) && (!gen_is_burst || (!s2_burst && xrdy_ok));
  assign re_ok = core_ready && re_op_valid && evq_ok;

  // a read-modify-write beat needs an empty slot ahead of it, so that its
  // bank read in stage 3 never meets a bank write in stage 4
  assign beat_ok = core_ready && (fifo_count != 2'd0) && evq_ok && (!head_rmw || !s2_valid);

  assign gen_op_take = gen_ok;
  assign re_op_take = re_ok && !gen_ok;
  assign fifo_pop = beat_ok && !gen_ok && !re_ok;
  assign admit = gen_ok || re_ok || beat_ok;

  always_comb begin
    if (gen_ok) begin
      admit_tag = gen_op_tag;
      case (gen_op_kind)
        2'd0: admit_kind = OP_OPEN;
        2'd1: admit_kind = OP_ABORT;
        default: admit_kind = OP_BURST;
      endcase
    end else if (re_ok) begin
      admit_tag = re_op_tag;
      case (re_op_kind)
        2'd0: admit_kind = OP_SNAP;
        2'd1: admit_kind = OP_HEAD;
        default: admit_kind = OP_ABDONE;
      endcase
    end else begin
      admit_tag = h_tag;
      admit_kind = OP_BEAT;
    end
  end

  assign tt_read = admit;
  assign tt_raddr = admit_tag;

  // stage 1 to stage 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= admit;
    end
  end

  always_ff @(posedge clk) begin
    s2_kind <= admit_kind;
    s2_tag <= admit_tag;
    s2_arg <= gen_ok ? gen_op_length : {16'd0, re_op_head};
    s2_port <= gen_op_port;
    s2_protect <= gen_op_protect;
    s2_s <= {h_block, first_index};
    s2_e <= {end_block, end_low};
    s2_len <= {1'b0, last_index} - {1'b0, first_index} + 6'd1;
    s2_alloc_cand <= (h_block[1:0] == 2'd0) && (first_index == 5'd0);
    s2_rmw <= head_rmw;
    s2_words <= head_words;
    s2_mask_zero <= h_mask_zero;
    s2_last <= h_last;
    s2_gcrc <= h_gcrc;
    s2_gerr <= h_gerr;
    s2_data <= h_data;
  end

  // per-tag state in flops
  logic [1:0]  tag_tstate  [128];
  logic [1:0]  tag_bstate  [128];
  logic        tag_empty   [128];
  logic        tag_protect [128];
  logic        tag_port    [128];
  logic [6:0]  tag_res     [128];
  logic [15:0] tag_crc     [128];

  // stage 2 flop read, merged with a read engine update of the same cycle
  logic [13:0] s2_flp_read;
  logic [1:0]  s2_tstate;
  logic        s2_empty;

  always_comb begin
    s2_tstate = tag_tstate[s2_tag];
    s2_empty = tag_empty[s2_tag];
    if (re_close && re_mod_tag == s2_tag) begin
      s2_tstate = T_CLOSED;
    end
    if (re_set_empty && re_mod_tag == s2_tag) begin
      s2_empty = 1'b1;
    end
    s2_flp_read = {tag_res[s2_tag], tag_port[s2_tag], tag_protect[s2_tag], s2_empty, tag_bstate[s2_tag], s2_tstate};
  end

  // protected length check: 520 = 8 * 65 and 64 = -1 mod 65
  logic [5:0]        len_digit0;
  logic [5:0]        len_digit1;
  logic [5:0]        len_digit2;
  logic [2:0]        len_digit3;
  logic signed [8:0] len_residue;
  logic              len_mult520;
  logic              s2_len_ok;

  assign len_digit0 = s2_arg[8:3];
  assign len_digit1 = s2_arg[14:9];
  assign len_digit2 = s2_arg[20:15];
  assign len_digit3 = s2_arg[23:21];
  assign len_residue = $signed({3'b0, len_digit0}) + $signed({3'b0, len_digit2}) - $signed({3'b0, len_digit1}) - $signed({6'b0, len_digit3});
  assign len_mult520 = (s2_arg[2:0] == 3'd0) && (len_residue == 9'sd0 || len_residue == 9'sd65 || len_residue == -9'sd65);
  assign s2_len_ok = (s2_arg != 24'd0) && (s2_arg[1:0] == 2'd0) && (!s2_protect || len_mult520);

  // forward selects; updates two and three stages ahead are taken here, so
  // stage 3 only has to pick the update of the op just ahead of it
  logic [65:0] read_tbl;
  logic fwd1_next;
  logic fwd2_next;
  logic fwd3_next;

  assign fwd1_next = s3_valid && (s3_tag == s2_tag);
  assign fwd2_next = s4_valid && (s4_tag == s2_tag);
  assign fwd3_next = s5_valid && (s5_tag == s2_tag);
  assign read_tbl = {tt_rdata[61], tt_rdata[60], tt_rdata[59:38], 2'b00, tt_rdata[37:16], 2'b00, tt_rdata[15:8], tt_rdata[7:0]};

  // stage 2 to stage 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_kind <= s2_kind;
    s3_tag <= s2_tag;
    s3_arg <= s2_arg;
    s3_port <= s2_port;
    s3_protect <= s2_protect;
    s3_len_ok <= s2_len_ok;
    s3_s <= s2_s;
    s3_e <= s2_e;
    s3_len <= s2_len;
    s3_alloc_cand <= s2_alloc_cand;
    s3_rmw <= s2_rmw;
    s3_words <= s2_words;
    s3_mask_zero <= s2_mask_zero;
    s3_last <= s2_last;
    s3_gcrc <= s2_gcrc;
    s3_gerr <= s2_gerr;
    s3_data <= s2_data;
    s3_tbl_read <= fwd2_next ? s4_tbl : (fwd3_next ? s5_tbl : read_tbl);
    s3_flp_read <= fwd2_next ? s4_flp : s2_flp_read;
    s3_fwd1 <= fwd1_next;
  end

  // beats of a closed tag still in the read engine's stream
  logic s3_streaming;

  assign probe_tag = s2_tag;

  always_ff @(posedge clk) begin
    s3_streaming <= probe_streaming;
  end

  // stage 3: current state of the tag, forwarded from stage 4 only
  logic [65:0] cur_tbl;
  logic [13:0] cur_flp;

  assign cur_tbl = s3_fwd1 ? s4_tbl : s3_tbl_read;
  assign cur_flp = s3_fwd1 ? s4_flp : s3_flp_read;

  logic [7:0]  cur_head;
  logic [7:0]  cur_tail;
  logic [23:0] cur_x;
  logic [23:0] cur_rem;
  logic        cur_err_off;
  logic        cur_err_guard;
  logic [1:0]  cur_tstate;
  logic [1:0]  cur_bstate;
  logic        cur_empty;
  logic        cur_protect;
  logic        cur_port;
  logic [6:0]  cur_res;

  assign {cur_err_guard, cur_err_off, cur_rem, cur_x, cur_tail, cur_head} = cur_tbl;
  assign {cur_res, cur_port, cur_protect, cur_empty, cur_bstate, cur_tstate} = cur_flp;

  // bank choice in rotation among banks with a free segment
  logic [1:0] rot_bank;
  logic [1:0] chosen_bank;
  logic [7:0] new_seg;

  always_comb begin
    chosen_bank = rot_bank;
    for (int k = 3; k >= 0; k--) begin
      if (bank_has_free[2'(rot_bank + 2'(k) + 2'd1)]) begin
        chosen_bank = 2'(rot_bank + 2'(k) + 2'd1);
      end
    end
  end

  assign new_seg = {chosen_bank, bank_free_index[6*chosen_bank +: 6]};

  // burst sizing
  logic [23:0] size_rem;
  logic        size_fits;
  logic [6:0]  size_segs;
  logic [23:0] size_length;
  logic        limit_nonzero;

  assign size_rem = (s3_kind == OP_OPEN) ? s3_arg : cur_rem;
  assign size_fits = (size_rem[23:14] == 10'd0) && ((size_rem[13:7] < burst_limit) || ((size_rem[13:7] == burst_limit) && (size_rem[6:0] == 7'd0)));
  assign size_segs = size_fits ? size_rem[13:7] + {6'd0, size_rem[6:0] != 7'd0} : burst_limit;
  assign size_length = size_fits ? size_rem : {10'd0, burst_limit, 7'd0};
  assign limit_nonzero = burst_limit != 7'd0;

  // beat checks
  logic is_beat;
  logic beat_late;
  logic beat_match;
  logic beat_dup_pos;
  logic room_len;
  logic room_seg;
  logic beat_write;
  logic beat_dup;
  logic beat_offerr;
  logic beat_alloc;
  logic last_len;
  logic cmd_done;
  logic res_zero_after;
  logic burst_done;
  logic guard_err;

  assign is_beat = s3_valid && (s3_kind == OP_BEAT);
  assign beat_late = cur_tstate != T_OPEN;
  assign beat_match = s3_s == {1'b0, cur_x};
  assign beat_dup_pos = s3_e <= {1'b0, cur_x};
  assign room_len = (cur_rem[23:6] != 18'd0) || (cur_rem[5:0] >= s3_len);
  assign room_seg = (cur_x[6:0] != 7'd0) || (cur_res != 7'd0);
  assign beat_write = is_beat && !beat_late && !s3_mask_zero && beat_match && room_len && room_seg && (cur_bstate == B_BURST);
  assign beat_dup = is_beat && !beat_late && !beat_write && (s3_mask_zero || beat_dup_pos);
  assign beat_offerr = is_beat && !beat_late && !beat_write && !beat_dup;
  assign beat_alloc = beat_write && s3_alloc_cand;
  assign last_len = (cur_rem[23:6] == 18'd0) && (cur_rem[5:0] == s3_len);
  assign cmd_done = beat_write && last_len;
  assign res_zero_after = beat_alloc ? (cur_res == 7'd1) : (cur_res == 7'd0);
  assign burst_done = beat_write && (last_len || ((s3_e[6:0] == 7'd0) && res_zero_after));
  assign guard_err = beat_write && s3_last && s3_gerr;

  // stage 3 update
  logic [65:0] n_tbl;
  logic [13:0] n_flp;
  logic [7:0]  n_head;
  logic [7:0]  n_tail;
  logic [23:0] n_x;
  logic [23:0] n_rem;
  logic        n_err_off;
  logic        n_err_guard;
  logic [1:0]  n_tstate;
  logic [1:0]  n_bstate;
  logic        n_empty;
  logic        n_protect;
  logic        n_port;
  logic [6:0]  n_res;
  logic        n_tbl_dirty;
  logic        n_crc_we;
  logic [15:0] n_crc;
  logic        n_append;
  logic        n_ev_err;
  logic [1:0]  n_ev_code;
  logic        n_ev_aborted;
  logic [23:0] n_ev_bytes;
  logic        n_iss;
  logic [23:0] n_iss_offset;
  logic        n_iss_port;
  logic [6:0]  n_abort_return;
  logic        n_flush;
  logic        n_resolved;
  logic        n_port_inc;
  logic        n_port_dec;
  logic        n_cmd_err;
  logic        open_ok;
  logic        burst_ok;

  assign open_ok = (cur_tstate == T_CLOSED) && s3_len_ok;
  assign burst_ok = (cur_tstate == T_OPEN) && limit_nonzero
                 && ((cur_bstate == B_WAIT_FIRST) || ((cur_bstate == B_WAIT_NEXT) && port_below_limit[cur_port]));

  always_comb begin
    n_head = cur_head;
    n_tail = cur_tail;
    n_x = cur_x;
    n_rem = cur_rem;
    n_err_off = cur_err_off;
    n_err_guard = cur_err_guard;
    n_tstate = cur_tstate;
    n_bstate = cur_bstate;
    n_empty = cur_empty;
    n_protect = cur_protect;
    n_port = cur_port;
    n_res = cur_res;
    n_tbl_dirty = 1'b0;
    n_crc_we = 1'b0;
    n_crc = s3_gcrc;
    n_append = 1'b0;
    n_ev_err = 1'b0;
    n_ev_code = 2'd0;
    n_ev_aborted = 1'b0;
    n_ev_bytes = cur_x;
    n_iss = 1'b0;
    n_iss_offset = cur_x;
    n_iss_port = cur_port;
    n_abort_return = 7'd0;
    n_flush = 1'b0;
    n_resolved = 1'b0;
    n_port_inc = 1'b0;
    n_port_dec = 1'b0;
    n_cmd_err = 1'b0;

    case (s3_kind)
      OP_BEAT: begin
        if (beat_write) begin
          n_tbl_dirty = 1'b1;
          n_x = s3_e[23:0];
          n_rem = cur_rem - {18'd0, s3_len};
          n_ev_bytes = s3_e[23:0];
          if (beat_alloc) begin
            n_tail = new_seg;
            n_empty = 1'b0;
            n_res = cur_res - 7'd1;
            n_append = !cur_empty;
            if (cur_empty) begin
              n_head = new_seg;
            end
          end
          if (burst_done) begin
            n_bstate = cmd_done ? B_NONE : B_WAIT_NEXT;
            n_port_dec = 1'b1;
          end
          if (s3_last) begin
            n_crc_we = 1'b1;
          end
          if (guard_err) begin
            n_err_guard = 1'b1;
            n_ev_err = !cur_err_guard;
            n_ev_code = 2'd1;
          end
        end
        if (beat_offerr) begin
          n_tbl_dirty = 1'b1;
          n_err_off = 1'b1;
          n_ev_err = !cur_err_off;
          n_ev_code = 2'd0;
        end
      end

      OP_OPEN: begin
        if (open_ok) begin
          n_tbl_dirty = 1'b1;
          n_tstate = T_OPEN;
          n_protect = s3_protect;
          n_port = s3_port;
          n_empty = 1'b1;
          n_x = 24'd0;
          n_rem = s3_arg;
          n_err_off = 1'b0;
          n_err_guard = 1'b0;
          n_crc_we = 1'b1;
          n_crc = 16'd0;
          n_iss_offset = 24'd0;
          n_iss_port = s3_port;
          if (limit_nonzero) begin
            n_iss = 1'b1;
            n_bstate = B_BURST;
            n_res = size_segs;
            n_port_inc = 1'b1;
          end else begin
            n_bstate = B_WAIT_FIRST;
            n_res = 7'd0;
          end
        end else begin
          n_cmd_err = 1'b1;
          n_ev_err = 1'b1;
          n_ev_code = 2'd2;
          n_ev_bytes = (cur_tstate == T_CLOSED) ? 24'd0 : cur_x;
        end
      end

      // while a tag aborts, its reservation count holds the further aborts
      // taken for it, each finished by a flush of its own
      OP_ABORT: begin
        if (cur_tstate == T_OPEN) begin
          n_tstate = T_ABORTING;
          n_bstate = B_NONE;
          n_res = 7'd0;
          n_abort_return = cur_res;
          n_port_dec = cur_bstate == B_BURST;
          n_flush = 1'b1;
        end else if (cur_tstate == T_ABORTING) begin
          n_res = cur_res + 7'd1;
        end else if (s3_streaming) begin
          // last segment still in the stream: flush an empty chain, so that
          // ABORTED follows its beats
          n_tstate = T_ABORTING;
          n_empty = 1'b1;
          n_res = 7'd0;
          n_flush = 1'b1;
        end else begin
          n_resolved = 1'b1;
          n_ev_aborted = 1'b1;
          n_ev_bytes = 24'd0;
        end
      end

      OP_BURST: begin
        if (burst_ok) begin
          n_iss = 1'b1;
          n_bstate = B_BURST;
          n_res = size_segs;
          n_port_inc = 1'b1;
        end
      end

      OP_HEAD: begin
        n_tbl_dirty = 1'b1;
        n_head = s3_arg[7:0];
      end

      OP_ABDONE: begin
        n_ev_aborted = 1'b1;
        n_empty = 1'b1;
        if (cur_res == 7'd0) begin
          n_tstate = T_CLOSED;
        end else begin
          n_res = cur_res - 7'd1;
          n_flush = 1'b1;
        end
      end

      default: begin
      end
    endcase
  end

  assign n_tbl = {n_err_guard, n_err_off, n_rem, n_x, n_tail, n_head};
  assign n_flp = {n_res, n_port, n_protect, n_empty, n_bstate, n_tstate};

  // allocator requests
  logic alloc_cand_now;

  assign alloc_cand_now = is_beat && s3_alloc_cand;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      alloc_spec[b] = alloc_cand_now && (chosen_bank == 2'(b));
      alloc_pop[b] = beat_alloc && (chosen_bank == 2'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rot_bank <= 2'd3;
    end else if (beat_alloc) begin
      rot_bank <= chosen_bank;
    end
  end

  // read-modify-write bank read
  assign bank_rmw_valid = is_beat && s3_rmw && !beat_late;
  assign bank_rmw_bank = cur_tail[7:6];
  assign bank_rmw_row = {cur_tail[5:0], s3_s[6:5]};
  assign bank_rmw_slice = s3_s[4:3];

  // stage 3 to stage 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_kind <= s3_kind;
    s4_tag <= s3_tag;
    s4_tbl <= n_tbl;
    s4_flp <= n_flp;
    s4_tbl_dirty <= n_tbl_dirty;
    s4_crc_we <= n_crc_we;
    s4_crc <= n_crc;
    s4_write <= beat_write;
    s4_last <= s3_last;
    s4_seg <= beat_alloc ? new_seg : cur_tail;
    s4_row_low <= s3_s[6:5];
    s4_words <= s3_words;
    s4_rmw <= s3_rmw;
    s4_first <= s3_s[4:0];
    s4_data <= s3_data;
    s4_append <= n_append;
    s4_append_seg <= cur_tail;
    s4_ev_err <= n_ev_err;
    s4_ev_code <= n_ev_code;
    s4_ev_ready <= burst_done;
    s4_ev_done <= cmd_done;
    s4_ev_aborted <= n_ev_aborted;
    s4_ev_bytes <= n_ev_bytes;
    s4_iss <= n_iss;
    s4_iss_port <= n_iss_port;
    s4_iss_offset <= n_iss_offset;
    s4_iss_length <= size_length;
    s4_iss_segs <= size_segs;
    s4_abort_return <= n_abort_return;
    s4_flush <= n_flush;
    s4_resolved <= n_resolved;
    s4_port_inc <= n_port_inc;
    s4_port_dec <= n_port_dec;
    s4_port <= n_iss_port;
    s4_offset_err <= beat_offerr;
    s4_guard_err <= guard_err;
    s4_late <= is_beat && beat_late;
    s4_cmd_err <= n_cmd_err;
    s5_tag <= s4_tag;
    s5_tbl <= s4_tbl;
  end

  // stage 4: per-tag flops; the fields that only stage 4 writes sit behind
  // one clock gate per tag, the state and chain-empty bits that the read
  // engine also writes keep plain enables
  logic [127:0] tag_hit;
  logic [127:0] re_hit;

  always_comb begin
    for (int t = 0; t < 128; t++) begin
      tag_hit[t] = s4_tag == 7'(t);
      re_hit[t] = re_mod_tag == 7'(t);
    end
  end

  for (genvar t = 0; t < 128; t++) begin : g_tag
    logic        fields_clk;
    logic        crc_clk;
    logic [10:0] fields;
    logic [15:0] crc;

    wba_clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (!rst_n || (s4_valid && s4_kind != OP_SNAP && tag_hit[t])),
      .test_enable (scan_en),
      .gated_clk   (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      if (!rst_n) begin
        fields <= {7'd0, 1'b0, 1'b0, B_NONE};
      end else begin
        fields <= {s4_flp[13:5], s4_flp[3:2]};
      end
    end

    wba_clock_gate u_crc_gate (
      .clk         (clk),
      .enable      (s4_valid && s4_crc_we && tag_hit[t]),
      .test_enable (scan_en),
      .gated_clk   (crc_clk)
    );

    always_ff @(posedge crc_clk) begin
      crc <= s4_crc;
    end

    assign tag_res[t] = fields[10:4];
    assign tag_port[t] = fields[3];
    assign tag_protect[t] = fields[2];
    assign tag_bstate[t] = fields[1:0];
    assign tag_crc[t] = crc;
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 128; t++) begin
      if (!rst_n) begin
        tag_tstate[t] <= T_CLOSED;
      end else if (re_close && re_hit[t]) begin
        tag_tstate[t] <= T_CLOSED;
      end else if (s4_valid && s4_kind != OP_SNAP && tag_hit[t]) begin
        tag_tstate[t] <= s4_flp[1:0];
      end
      if (re_set_empty && re_hit[t]) begin
        tag_empty[t] <= 1'b1;
      end else if (s4_valid && s4_kind != OP_SNAP && tag_hit[t]) begin
        tag_empty[t] <= s4_flp[4];
      end
    end
  end

  // stage 4: tag table
  assign tt_write = s4_valid && s4_tbl_dirty;
  assign tt_waddr = s4_tag;
  assign tt_wdata = {2'b00, s4_tbl[65], s4_tbl[64], s4_tbl[63:42], s4_tbl[39:18], s4_tbl[15:8], s4_tbl[7:0]};

  // stage 4: link append
  assign append_valid = s4_valid && s4_append;
  assign append_seg = s4_append_seg;
  assign append_next = s4_tbl[15:8];

  // stage 4: bank write with merge of the shared word
  logic [255:0] rmw_row;
  logic [255:0] merged_data;

  assign rmw_row = bank_rdata[256*s4_seg[7:6] +: 256];

  always_comb begin
    merged_data = s4_data;
    for (int i = 0; i < 32; i++) begin
      if (s4_rmw && (i[4:3] == s4_first[4:3]) && (i[2:0] < s4_first[2:0])) begin
        merged_data[8*i +: 8] = rmw_row[8*i +: 8];
      end
    end
  end

  assign bank_wr_valid = s4_valid && s4_write;
  assign bank_wr_bank = s4_seg[7:6];
  assign bank_wr_row = {s4_seg[5:0], s4_row_low};
  assign bank_wr_words = s4_words;
  assign bank_wr_data = merged_data;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_busy[b] = (bank_wr_valid && bank_wr_bank == 2'(b)) || (bank_rmw_valid && bank_rmw_bank == 2'(b));
    end
  end

  // stage 4: port burst counts
  logic [7:0] port_open [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_open[0] <= 8'd0;
      port_open[1] <= 8'd0;
    end else if (s4_valid) begin
      if (s4_port_inc && !s4_port_dec) begin
        port_open[s4_port] <= port_open[s4_port] + 8'd1;
      end else if (s4_port_dec && !s4_port_inc) begin
        port_open[s4_port] <= port_open[s4_port] - 8'd1;
      end
    end
  end

  // three open bursts a lane: a burst stays open through its last frame's
  // read-out, which can outlast a short next burst on the same lane
  assign port_below_limit[0] = port_open[0] < 8'd12;
  assign port_below_limit[1] = port_open[1] < 8'd12;

  // stage 4 outputs
  assign upd_valid = s4_valid;
  assign upd_kind = s4_kind;
  assign upd_tag = s4_tag;
  assign upd_tstate = s4_flp[1:0];
  assign upd_empty = s4_flp[4];
  assign upd_head = s4_tbl[7:0];
  assign upd_tail = s4_tbl[15:8];
  assign upd_x_low = s4_tbl[22:16];
  assign upd_rem = s4_tbl[63:40];
  assign upd_opened = s4_valid && (s4_kind == OP_OPEN) && !s4_cmd_err;
  assign check_valid = s3_valid;
  assign check_tag = s3_tag;

  assign iss_valid = s4_valid && s4_iss;
  assign iss_first = s4_kind == OP_OPEN;
  assign iss_tag = s4_tag;
  assign iss_port = s4_iss_port;
  assign iss_offset = s4_iss_offset;
  assign iss_length = s4_iss_length;
  assign iss_segs = s4_iss_segs;
  assign abort_return = s4_valid ? s4_abort_return : 7'd0;
  assign flush_push = s4_valid && s4_flush;
  assign flush_tag = s4_tag;
  assign abort_resolved = s4_valid && s4_resolved;

  assign ev_push = s4_valid && (s4_ev_err || s4_ev_ready || s4_ev_done || s4_ev_aborted);
  assign ev_tag = s4_tag;
  assign ev_bytes = s4_ev_bytes;
  assign ev_err = s4_ev_err;
  assign ev_code = s4_ev_code;
  assign ev_ready = s4_ev_ready;
  assign ev_done = s4_ev_done;
  assign ev_aborted = s4_ev_aborted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_offset_err <= 1'b0;
      cnt_guard_err <= 1'b0;
      cnt_late_beat <= 1'b0;
      cnt_cmd_err <= 1'b0;
    end else begin
      cnt_offset_err <= s4_valid && s4_offset_err;
      cnt_guard_err <= s4_valid && s4_guard_err;
      cnt_late_beat <= s4_valid && s4_late;
      cnt_cmd_err <= s4_valid && s4_cmd_err;
    end
  end

  // views for the generator and the guard context server
  always_comb begin
    for (int t = 0; t < 128; t++) begin
      tag_wait_first[t] = (tag_tstate[t] == T_OPEN) && (tag_bstate[t] == B_WAIT_FIRST);
      tag_wait_next[t] = (tag_tstate[t] == T_OPEN) && (tag_bstate[t] == B_WAIT_NEXT);
      tag_port_vec[t] = tag_port[t];
    end
  end

  // a tag that never opened has no guard state, so its crc reads as 0
  assign gx_protect = tag_protect[gx_tag];
  assign gx_crc = tag_protect[gx_tag] ? tag_crc[gx_tag] : 16'd0;

  // last beats that have not yet written their guard state
  assign hold_valid[0] = (fifo_count != 2'd0) && fifo_entry[fifo_rd_ptr][299];
  assign hold_tag[6:0] = fifo_entry[fifo_rd_ptr][277:271];
  assign hold_valid[1] = (fifo_count == 2'd2) && fifo_entry[!fifo_rd_ptr][299];
  assign hold_tag[13:7] = fifo_entry[!fifo_rd_ptr][277:271];
  assign hold_valid[2] = s2_valid && (s2_kind == OP_BEAT) && s2_last;
  assign hold_tag[20:14] = s2_tag;
  assign hold_valid[3] = s3_valid && (s3_kind == OP_BEAT) && s3_last;
  assign hold_tag[27:21] = s3_tag;
  assign hold_valid[4] = s4_valid && (s4_kind == OP_BEAT) && s4_last;
  assign hold_tag[34:28] = s4_tag;

endmodule
