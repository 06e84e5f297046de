module wba_beat_packer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         in_valid,
  input  logic [63:0]  in_data,
  input  logic         in_low,
  input  logic         in_high,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [6:0]   in_tag,
  input  logic [21:0]  in_index,
  input  logic [15:0]  in_gcrc,
  input  logic         in_gerr,
  output logic         accept,
  output logic         last_beat_sent,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [255:0] beat_data,
  output logic [31:0]  beat_mask,
  output logic [6:0]   beat_tag,
  output logic [19:0]  beat_block,
  output logic         beat_first,
  output logic         beat_last,
  output logic [15:0]  beat_gcrc,
  output logic         beat_gerr,
  input  logic         scan_en
);

  logic [63:0]  slot_data [4];
  logic [3:0]   slot_clk;
  logic         build_valid;
  logic         build_complete;
  logic [31:0]  build_mask;
  logic [19:0]  build_block;
  logic [6:0]   build_tag;
  logic         build_first;
  logic         build_last;
  logic [15:0]  build_gcrc;
  logic         build_gerr;
  logic         take;
  logic         start_new;
  logic         move;
  logic [1:0]   slot;
  logic [31:0]  word_mask;

  logic         next_valid;
  logic         next_clk;
  logic [255:0] next_data;
  logic [31:0]  next_mask;
  logic [19:0]  next_block;
  logic [6:0]   next_tag;
  logic         next_first;
  logic         next_last;
  logic [15:0]  next_gcrc;
  logic         next_gerr;
  logic         out_load;
  logic         out_clk;

  // beat assembly, one 8-byte slot a word
  assign move = build_complete && !next_valid;
  assign accept = !build_complete || !next_valid;
  assign take = in_valid && accept;
  assign start_new = !build_valid || build_complete;
  assign slot = in_index[1:0];
  assign word_mask = {24'h0, {4{in_high}}, {4{in_low}}} << (8 * slot);

  for (genvar i = 0; i < 4; i++) begin : g_slot
    wba_clock_gate u_gate (
      .clk         (clk),
      .enable      (take && ((slot == 2'(i)) || start_new)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    // slots that the word does not fill are cleared at a new beat
    logic [63:0] value;

    always_ff @(posedge slot_clk[i]) begin
      value <= (slot == 2'(i)) ? in_data : 64'h0;
    end

    assign slot_data[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      build_valid <= 1'b0;
      build_complete <= 1'b0;
    end else if (take) begin
      build_valid <= 1'b1;
      build_complete <= (slot == 2'd3) || in_last;
    end else if (move) begin
      build_valid <= 1'b0;
      build_complete <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      build_mask <= start_new ? word_mask : (build_mask | word_mask);
      build_block <= in_index[21:2];
      build_tag <= in_tag;
      build_first <= start_new ? in_first : build_first;
      build_last <= in_last;
      build_gcrc <= in_gcrc;
      build_gerr <= in_gerr;
    end
  end

  // prefetched next beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_valid <= 1'b0;
    end else if (move) begin
      next_valid <= 1'b1;
    end else if (out_load) begin
      next_valid <= 1'b0;
    end
  end

  wba_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_data <= {slot_data[3], slot_data[2], slot_data[1], slot_data[0]};
    next_mask <= build_mask;
    next_block <= build_block;
    next_tag <= build_tag;
    next_first <= build_first;
    next_last <= build_last;
    next_gcrc <= build_gcrc;
    next_gerr <= build_gerr;
  end

  // output beat, reloaded in the cycle of its grant
  assign out_load = !beat_valid || beat_ready;
  assign last_beat_sent = beat_valid && beat_ready && beat_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else if (out_load) begin
      beat_valid <= next_valid;
    end
  end

  wba_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load && next_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    beat_data <= next_data;
    beat_mask <= next_mask;
    beat_tag <= next_tag;
    beat_block <= next_block;
    beat_first <= next_first;
    beat_last <= next_last;
    beat_gcrc <= next_gcrc;
    beat_gerr <= next_gerr;
  end

endmodule
