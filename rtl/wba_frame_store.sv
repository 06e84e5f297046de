module wba_frame_store (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        path_reset_n,
  input  logic        payload_valid,
  input  logic [31:0] payload_data,
  input  logic        payload_odd,
  input  logic        result_valid,
  input  logic        result_commit,
  input  logic [6:0]  result_tag,
  input  logic [21:0] result_offset,
  input  logic [8:0]  result_length,
  output logic        stall,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_low,
  output logic        word_high,
  output logic        word_first,
  output logic        word_last,
  output logic [6:0]  word_tag,
  output logic [21:0] word_index,
  input  logic        word_pop,
  input  logic        scan_en
);

  localparam int DESCRIPTORS = 24;
  localparam int FIFO_DEPTH = 4;

  // room kept free for the dwords and frame ends that are already past the
  // elastic buffer when the stall takes effect.
  localparam logic [8:0] RING_STALL = 9'd244;
  localparam logic [4:0] QUEUE_STALL = 5'd22;

  logic [31:0] payload_swapped;
  logic [31:0] half_data;
  logic        half_valid;
  logic        sram_write;
  logic [7:0]  sram_write_addr;
  logic [63:0] sram_write_data;
  logic [8:0]  write_ptr;
  logic [8:0]  commit_ptr;
  logic [8:0]  read_ptr;
  logic [8:0]  ring_used;

  logic        queue_push;
  logic [37:0] queue_push_data;
  logic        queue_pop;
  logic [37:0] queue_head;
  logic [4:0]  queue_count;
  logic [7:0]  frame_words;

  logic        cursor_active;
  logic [7:0]  cursor_left;
  logic [21:0] cursor_index;
  logic        cursor_first;
  logic        cursor_low_first;
  logic        cursor_high_last;
  logic [6:0]  cursor_tag;
  logic        cursor_last;
  logic [2:0]  occupancy;
  logic        read_go;
  logic        sram_enable;
  logic [7:0]  sram_addr;
  logic [63:0] sram_read_data;
  logic        pending_valid;
  logic [32:0] pending_meta;
  logic [32:0] cursor_meta;

  logic [96:0] fifo_entry [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_clk;
  logic [1:0]  fifo_write_index;
  logic [FIFO_DEPTH-1:0] fifo_read_select;
  logic [2:0]  fifo_count;
  logic [96:0] fifo_head;

  // ring words hold the lowest command offset in bits 7:0
  assign payload_swapped = {payload_data[7:0], payload_data[15:8], payload_data[23:16], payload_data[31:24]};

  // payload write and commit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_ptr <= '0;
      commit_ptr <= '0;
      half_valid <= 1'b0;
      sram_write <= 1'b0;
    end else if (!path_reset_n) begin
      write_ptr <= commit_ptr;
      half_valid <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_write <= 1'b0;
      if (payload_valid && !payload_odd) begin
        half_valid <= 1'b1;
      end
      if (payload_valid && payload_odd) begin
        sram_write <= 1'b1;
        write_ptr <= write_ptr + 1'b1;
        half_valid <= 1'b0;
      end
      if (result_valid) begin
        half_valid <= 1'b0;
        if (!result_commit) begin
          write_ptr <= commit_ptr;
        end else if (half_valid) begin
          sram_write <= 1'b1;
          write_ptr <= write_ptr + 1'b1;
          commit_ptr <= write_ptr + 1'b1;
        end else begin
          commit_ptr <= write_ptr;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (payload_valid && !payload_odd) begin
      half_data <= payload_swapped;
    end
    sram_write_addr <= write_ptr[7:0];
    sram_write_data <= payload_valid ? {payload_swapped, half_data} : {32'h0, half_data};
  end

  // descriptors
  assign frame_words = result_length[8:1] + {7'd0, result_length[0] || result_offset[0]};
  assign queue_push = path_reset_n && result_valid && result_commit;
  assign queue_push_data = {result_tag, result_offset[21:1], frame_words, !result_offset[0], result_offset[0] == result_length[0]};

  wba_descriptor_queue #(
    .ENTRIES (DESCRIPTORS),
    .WIDTH   (38)
  ) u_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .push      (queue_push),
    .push_data (queue_push_data),
    .pop       (queue_pop),
    .head_data (queue_head),
    .count     (queue_count),
    .scan_en   (scan_en)
  );

  // framer stall
  assign ring_used = write_ptr - read_ptr;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stall <= 1'b1;
    end else begin
      stall <= (ring_used >= RING_STALL) || (queue_count >= QUEUE_STALL);
    end
  end

  // read cursor, one ring word a request
  assign cursor_last = (cursor_left == 8'd1);
  assign read_go = cursor_active && (occupancy != 3'(FIFO_DEPTH)) && !sram_write;
  assign queue_pop = (queue_count != 5'd0) && (!cursor_active || (read_go && cursor_last));
  assign cursor_meta = {cursor_tag, cursor_index, cursor_first, cursor_last, !cursor_last || cursor_high_last, !cursor_first || cursor_low_first};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cursor_active <= 1'b0;
      read_ptr <= '0;
    end else begin
      if (read_go) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (queue_pop) begin
        cursor_active <= 1'b1;
      end else if (read_go && cursor_last) begin
        cursor_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      cursor_tag <= queue_head[37:31];
      cursor_index <= {1'b0, queue_head[30:10]};
      cursor_left <= queue_head[9:2];
      cursor_low_first <= queue_head[1];
      cursor_high_last <= queue_head[0];
      cursor_first <= 1'b1;
    end else if (read_go) begin
      cursor_index <= cursor_index + 1'b1;
      cursor_left <= cursor_left - 1'b1;
      cursor_first <= 1'b0;
    end
  end

  // single-port frame store, writes first
  assign sram_enable = sram_write || read_go;
  assign sram_addr = sram_write ? sram_write_addr : read_ptr[7:0];

  wba_sram_256x64 u_sram (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (sram_write_data),
    .rdata  (sram_read_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    pending_meta <= cursor_meta;
  end

  // read data fifo, counted from the request on
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupancy <= '0;
    end else if (read_go && !word_pop) begin
      occupancy <= occupancy + 1'b1;
    end else if (word_pop && !read_go) begin
      occupancy <= occupancy - 1'b1;
    end
  end

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    wba_clock_gate u_gate (
      .clk         (clk),
      .enable      (pending_valid && (fifo_write_index == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (fifo_clk[i])
    );

    logic [96:0] value;

    always_ff @(posedge fifo_clk[i]) begin
      value <= {sram_read_data, pending_meta};
    end

    assign fifo_entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_write_index <= '0;
      fifo_read_select <= FIFO_DEPTH'(1);
      fifo_count <= '0;
    end else begin
      if (pending_valid) begin
        fifo_write_index <= fifo_write_index + 1'b1;
      end
      if (word_pop) begin
        fifo_read_select <= {fifo_read_select[FIFO_DEPTH-2:0], fifo_read_select[FIFO_DEPTH-1]};
      end
      if (pending_valid && !word_pop) begin
        fifo_count <= fifo_count + 1'b1;
      end else if (word_pop && !pending_valid) begin
        fifo_count <= fifo_count - 1'b1;
      end
    end
  end

  // one-hot read select keeps the head mux to one level in front of the guard crc
  always_comb begin
    fifo_head = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      fifo_head = fifo_head | (fifo_entry[i] & {97{fifo_read_select[i]}});
    end
  end
  assign word_valid = (fifo_count != 3'd0);
  assign word_data = fifo_head[96:33];
  assign word_tag = fifo_head[32:26];
  assign word_index = fifo_head[25:4];
  assign word_first = fifo_head[3];
  assign word_last = fifo_head[2];
  assign word_high = fifo_head[1];
  assign word_low = fifo_head[0];

endmodule
