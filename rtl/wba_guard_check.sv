module wba_guard_check (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_low,
  input  logic        word_high,
  input  logic        word_first,
  input  logic        word_last,
  input  logic [6:0]  word_tag,
  input  logic [21:0] word_index,
  output logic        word_pop,
  output logic        context_req,
  output logic [6:0]  context_tag,
  input  logic        context_ack,
  input  logic        context_protect,
  input  logic [15:0] context_crc,
  input  logic        packer_accept,
  input  logic        last_beat_sent,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_low,
  output logic        out_high,
  output logic        out_first,
  output logic        out_last,
  output logic [6:0]  out_tag,
  output logic [21:0] out_index,
  output logic [15:0] out_gcrc,
  output logic        out_gerr
);

  localparam logic [6:0] GUARD_WORD = 7'd64;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    ACTIVE
  } state_t;

  // guard CRC over the bytes of {data, crc}, byte 0 of the data first
  function automatic logic [15:0] crc16_serial(input logic [79:0] data_and_crc, input int byte_count);
    logic [15:0] state;
    state = data_and_crc[15:0];
    for (int b = 0; b < byte_count; b++) begin
      state[15:8] = state[15:8] ^ data_and_crc[16 + 8*b +: 8];
      for (int i = 0; i < 8; i++) begin
        state = {state[14:0], 1'b0} ^ ({16{state[15]}} & 16'h8BB7);
      end
    end
    return state;
  endfunction

  // parity terms of the linear update, for four and for eight bytes
  function automatic logic [16*80-1:0] crc16_terms(input int byte_count);
    logic [16*80-1:0] terms;
    logic [15:0]      column;
    terms = '0;
    for (int j = 0; j < 16 + 8*byte_count; j++) begin
      column = crc16_serial(80'd1 << j, byte_count);
      for (int i = 0; i < 16; i++) begin
        terms[80*i + j] = column[i];
      end
    end
    return terms;
  endfunction

  localparam logic [16*80-1:0] TERMS_HALF = crc16_terms(4);
  localparam logic [16*80-1:0] TERMS_FULL = crc16_terms(8);

  state_t      state;
  logic        frame_open;
  logic [1:0]  request_age;
  logic        protect;
  logic [15:0] crc;
  logic        gerr;
  logic [6:0]  position;
  logic [20:0] start_index;
  logic [8:0]  digit_sum;
  logic [6:0]  position_start;
  logic        advance;
  logic        take;
  logic [15:0] crc_low;
  logic [15:0] crc_both;
  logic [15:0] crc_high;
  logic [15:0] crc_data;
  logic [15:0] guard;
  logic        guard_word;
  logic        guard_error;
  logic [15:0] crc_after;

  // interval position, offset/8 mod 65 from the base-64 digits since
  // 64 = -1 mod 65. It takes three cycles, covered by the request wait below.
  // A frame's first word is below offset 2^24, so index bit 21 is left out.
  always_ff @(posedge clk) begin
    start_index <= word_index[20:0];
  end

  always_ff @(posedge clk) begin
    digit_sum <= 9'd130 + {3'd0, start_index[5:0]} + {3'd0, start_index[17:12]} - {3'd0, start_index[11:6]} - {6'd0, start_index[20:18]};
  end

  always_ff @(posedge clk) begin
    if (digit_sum >= 9'd195) begin
      position_start <= 7'(digit_sum - 9'd195);
    end else if (digit_sum >= 9'd130) begin
      position_start <= 7'(digit_sum - 9'd130);
    end else if (digit_sum >= 9'd65) begin
      position_start <= 7'(digit_sum - 9'd65);
    end else begin
      position_start <= 7'(digit_sum);
    end
  end

  // guard context exchange
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      context_req <= 1'b0;
      request_age <= '0;
    end else begin
      case (state)
        IDLE: begin
          request_age <= '0;
          if (word_valid && word_first && !frame_open && !context_ack) begin
            state <= REQUEST;
            context_req <= 1'b1;
          end
        end
        REQUEST: begin
          if (request_age != 2'd3) begin
            request_age <= request_age + 1'b1;
          end
          if (context_ack && request_age[1]) begin
            state <= ACTIVE;
            context_req <= 1'b0;
          end
        end
        default: begin
          if (take && word_last) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      context_tag <= word_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_open <= 1'b0;
    end else if ((state == REQUEST) && context_ack && request_age[1]) begin
      frame_open <= 1'b1;
    end else if (last_beat_sent) begin
      frame_open <= 1'b0;
    end
  end

  // guard crc over each 8-byte word
  assign advance = !out_valid || packer_accept;
  assign take = (state == ACTIVE) && word_valid && advance;
  assign word_pop = take;

  for (genvar i = 0; i < 16; i++) begin : g_crc
    assign crc_low[i] = ^({32'h0, word_data[31:0], crc} & TERMS_HALF[80*i +: 80]);
    assign crc_high[i] = ^({32'h0, word_data[63:32], crc} & TERMS_HALF[80*i +: 80]);
    assign crc_both[i] = ^({word_data, crc} & TERMS_FULL[80*i +: 80]);
  end
  assign crc_data = word_low ? (word_high ? crc_both : crc_low) : crc_high;
  assign guard = {word_data[7:0], word_data[15:8]};
  assign guard_word = (position == GUARD_WORD);
  assign guard_error = protect && guard_word && word_low && (guard != crc);
  assign crc_after = guard_word ? 16'h0000 : crc_data;

  always_ff @(posedge clk) begin
    if ((state == REQUEST) && context_ack && request_age[1]) begin
      protect <= context_protect;
      crc <= context_crc;
      gerr <= 1'b0;
      position <= position_start;
    end else if (take) begin
      crc <= crc_after;
      gerr <= gerr || guard_error;
      position <= guard_word ? 7'd0 : position + 1'b1;
    end
  end

  // word towards the beat packer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= take || (out_valid && !packer_accept);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      out_data <= {word_high ? word_data[63:32] : 32'h0, word_low ? word_data[31:0] : 32'h0};
      out_low <= word_low;
      out_high <= word_high;
      out_first <= word_first;
      out_last <= word_last;
      out_tag <= word_tag;
      out_index <= word_index;
      out_gcrc <= protect ? crc_after : 16'h0000;
      out_gerr <= gerr || guard_error;
    end
  end

endmodule
