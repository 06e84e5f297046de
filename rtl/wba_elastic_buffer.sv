module wba_elastic_buffer #(
  parameter int DEPTH = 32
) (
  input  logic        rx_clk,
  input  logic        rx_reset_n,
  input  logic        write_valid,
  input  logic [32:0] write_entry,
  input  logic        core_clk,
  input  logic        pointer_reset_n,
  input  logic        path_reset_n,
  input  logic        read_enable,
  output logic        out_valid,
  output logic [32:0] out_entry,
  output logic        overflow_pulse,
  input  logic        scan_en
);

  localparam int ADDR_W = $clog2(DEPTH);
  localparam int PTR_W = ADDR_W + 1;

  // the pointers count over 2*DEPTH states taken from the middle of the
  // PTR_W-bit Gray code, so the wrap is a single-bit change for any even depth.
  localparam logic [PTR_W-1:0] PTR_FIRST = PTR_W'((1 << (PTR_W - 1)) - DEPTH);
  localparam logic [PTR_W-1:0] PTR_LAST = PTR_W'((1 << (PTR_W - 1)) + DEPTH - 1);
  localparam logic [PTR_W-1:0] PTR_SPAN = PTR_W'(DEPTH);
  localparam logic [ADDR_W-1:0] ADDR_LAST = ADDR_W'(DEPTH - 1);

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] value;
    value[PTR_W-1] = gray[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic [32:0]       storage [DEPTH];
  logic [DEPTH-1:0]  entry_clk;

  logic [PTR_W-1:0]  write_ptr;
  logic [ADDR_W-1:0] write_addr;
  logic [PTR_W-1:0]  write_gray;
  logic [PTR_W-1:0]  read_gray_rx;
  logic [PTR_W-1:0]  read_bin_rx;
  logic [PTR_W-1:0]  read_offset_rx;
  logic [PTR_W-1:0]  read_far_rx;
  logic              full;
  logic              write_go;
  logic              overflow;
  logic              overflow_toggle;
  logic [PTR_W-1:0]  write_ptr_next;

  logic [PTR_W-1:0]  read_ptr;
  logic [ADDR_W-1:0] read_addr;
  logic [PTR_W-1:0]  read_gray;
  logic [PTR_W-1:0]  write_gray_core;
  logic [PTR_W-1:0]  write_bin_core;
  logic              empty;
  logic              read_go;
  logic [PTR_W-1:0]  read_ptr_next;
  logic              overflow_sync;
  logic              overflow_seen;

  // write side. A reset of the write side also resets the read pointer, one
  // crossing later: the receive reset reaches the read side through the
  // lane's path reset synchronizer (at most four core_clk edges to the read
  // pointer's reset, one of them for a metastable sample), and the reset
  // pointer comes back through the two synchronizer flops, read_bin_rx and
  // read_far_rx (at most five rx_clk edges, again one for a metastable
  // sample). At the rated clocks (core_clk 800 MHz, rx_clk 600 MHz with its
  // down-spread) read_far_rx holds the reset pointer from the eighth rx_clk
  // edge after the receive reset's assertion, and for any core_clk of
  // 240 MHz or more from the fifteenth. So the write side stays in reset
  // through the fifteenth edge after the assertion however short the receive
  // reset is: reset_history holds the last RESET_HOLD + 1 samples of
  // rx_reset_n, and a fall anywhere among them holds the write side.
  localparam int RESET_HOLD = 14;

  logic [RESET_HOLD:0] reset_history;
  logic [RESET_HOLD:0] reset_window;
  logic                reset_fell;
  logic                write_reset_n;

  always_ff @(posedge rx_clk) begin
    reset_history <= {reset_history[RESET_HOLD-1:0], rx_reset_n};
  end

  assign reset_window = {reset_history[RESET_HOLD-1:0], rx_reset_n};
  assign reset_fell = |(reset_history & ~reset_window);
  assign write_reset_n = rx_reset_n && !reset_fell;

  assign full = (write_ptr == read_far_rx);
  assign write_go = write_valid && !full;
  assign overflow = write_valid && full;
  assign write_ptr_next = (write_ptr == PTR_LAST) ? PTR_FIRST : write_ptr + 1'b1;

  always_ff @(posedge rx_clk) begin
    if (!write_reset_n) begin
      write_ptr <= PTR_FIRST;
      write_addr <= '0;
      write_gray <= to_gray(PTR_FIRST);
      overflow_toggle <= 1'b0;
    end else begin
      if (write_go) begin
        write_ptr <= write_ptr_next;
        write_addr <= (write_addr == ADDR_LAST) ? '0 : write_addr + 1'b1;
        write_gray <= to_gray(write_ptr_next);
      end
      if (overflow) begin
        overflow_toggle <= !overflow_toggle;
      end
    end
  end

  // read pointer seen from the write side
  for (genvar i = 0; i < PTR_W; i++) begin : g_read_sync
    wba_sync u_sync (
      .clk (rx_clk),
      .d   (read_gray[i]),
      .q   (read_gray_rx[i])
    );
  end

  assign read_offset_rx = read_bin_rx - PTR_FIRST;

  always_ff @(posedge rx_clk) begin
    read_bin_rx <= from_gray(read_gray_rx);
    read_far_rx <= (read_offset_rx < PTR_SPAN) ? read_bin_rx + PTR_SPAN : read_bin_rx - PTR_SPAN;
  end

  // storage, one gated clock per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    wba_clock_gate u_gate (
      .clk         (rx_clk),
      .enable      (write_go && (write_addr == ADDR_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [32:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= write_entry;
    end

    assign storage[i] = value;
  end

  // write pointer seen from the read side
  for (genvar i = 0; i < PTR_W; i++) begin : g_write_sync
    wba_sync u_sync (
      .clk (core_clk),
      .d   (write_gray[i]),
      .q   (write_gray_core[i])
    );
  end

  always_ff @(posedge core_clk) begin
    write_bin_core <= from_gray(write_gray_core);
  end

  // read side
  assign empty = (read_ptr == write_bin_core);
  assign read_go = read_enable && path_reset_n && !empty;
  assign read_ptr_next = (read_ptr == PTR_LAST) ? PTR_FIRST : read_ptr + 1'b1;

  // the read pointer is reset only once the write side is in reset as
  // well, and the write side leaves reset only after the reset pointer has
  // reached it (above), so its jump never reaches a running write side.
  always_ff @(posedge core_clk) begin
    if (!pointer_reset_n) begin
      read_ptr <= PTR_FIRST;
      read_addr <= '0;
      read_gray <= to_gray(PTR_FIRST);
    end else if (read_go) begin
      read_ptr <= read_ptr_next;
      read_addr <= (read_addr == ADDR_LAST) ? '0 : read_addr + 1'b1;
      read_gray <= to_gray(read_ptr_next);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!path_reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= read_go;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_go) begin
      out_entry <= storage[read_addr];
    end
  end

  // overflow toggle to pulse
  wba_sync u_overflow_sync (
    .clk (core_clk),
    .d   (overflow_toggle),
    .q   (overflow_sync)
  );

  always_ff @(posedge core_clk) begin
    overflow_seen <= overflow_sync;
  end

  always_ff @(posedge core_clk) begin
    if (!path_reset_n) begin
      overflow_pulse <= 1'b0;
    end else begin
      overflow_pulse <= overflow_sync ^ overflow_seen;
    end
  end

endmodule
