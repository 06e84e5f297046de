module wba_lane #(
  parameter int EB_DEPTH = 48
) (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         phy_valid,
  input  logic         phy_prim,
  input  logic [31:0]  phy_data,
  input  logic         core_clk,
  input  logic         core_rst_n,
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
  output logic         gctx_req,
  output logic [6:0]   gctx_tag,
  input  logic         gctx_ack,
  input  logic         gctx_protect,
  input  logic [15:0]  gctx_crc,
  output logic         lsts_frame,
  output logic         lsts_crc_err,
  output logic         lsts_drop,
  output logic         lsts_eb_ovf,
  input  logic         lcfg_enable,
  input  logic         lcfg_descramble,
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  logic        core_reset_n;
  logic        enable_q;
  logic        descramble_q;
  logic        ack_q;
  logic        protect_q;
  logic [15:0] context_crc_q;

  logic        rx_reset_source_n;
  logic        rx_reset_n;
  logic        path_reset_source_n;
  logic        path_sync_n;
  logic        path_hold;
  logic        path_reset_n;

  logic        capture_valid;
  logic [32:0] capture_entry;
  logic        buffer_valid;
  logic [32:0] buffer_entry;
  logic        overflow_pulse;
  logic        stall;

  logic        framer_start;
  logic        framer_word;
  logic [31:0] framer_data;
  logic        framer_end;
  logic        framer_bad;
  logic        clear_start;
  logic        clear_word;
  logic [31:0] clear_data;
  logic        clear_end;
  logic        clear_bad;
  logic        checked_start;
  logic        checked_word;
  logic [31:0] checked_data;
  logic        checked_end;
  logic        checked_crc_ok;

  logic        payload_valid;
  logic [31:0] payload_data;
  logic        payload_odd;
  logic        result_valid;
  logic        result_commit;
  logic        result_crc_error;
  logic        result_drop;
  logic [6:0]  result_tag;
  logic [21:0] result_offset;
  logic [8:0]  result_length;

  logic        word_valid;
  logic [63:0] word_data;
  logic        word_low;
  logic        word_high;
  logic        word_first;
  logic        word_last;
  logic [6:0]  word_tag;
  logic [21:0] word_index;
  logic        word_pop;

  logic        guarded_valid;
  logic [63:0] guarded_data;
  logic        guarded_low;
  logic        guarded_high;
  logic        guarded_first;
  logic        guarded_last;
  logic [6:0]  guarded_tag;
  logic [21:0] guarded_index;
  logic [15:0] guarded_gcrc;
  logic        guarded_gerr;
  logic        packer_accept;
  logic        last_beat_sent;

  // input capture
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
    enable_q <= lcfg_enable;
    descramble_q <= lcfg_descramble;
    ack_q <= gctx_ack;
    protect_q <= gctx_protect;
    context_crc_q <= gctx_crc;
  end

  // receive side reset follows rx_rst_n and the lane's core reset. In scan
  // mode the flop-driven sources are masked so that shift cannot reset the
  // synchronizers.
  assign rx_reset_source_n = rx_rst_n && (core_reset_n || scan_mode);

  wba_reset_sync u_rx_reset_sync (
    .clk         (rx_clk),
    .rst_async_n (rx_reset_source_n),
    .rst_n       (rx_reset_n)
  );

  // the core side of the elastic buffer and the frame path leave reset only
  // after the receive side has, and a core reset holds them until the
  // receive side has been seen in reset.
  assign path_reset_source_n = rx_rst_n && (rx_reset_n || scan_mode);

  wba_reset_sync u_path_reset_sync (
    .clk         (core_clk),
    .rst_async_n (path_reset_source_n),
    .rst_n       (path_sync_n)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      path_hold <= 1'b1;
    end else if (!path_sync_n) begin
      path_hold <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    path_reset_n <= core_reset_n && path_sync_n && !path_hold;
  end

  // receive side
  wba_lane_capture u_capture (
    .rx_clk      (rx_clk),
    .rx_reset_n  (rx_reset_n),
    .phy_valid   (phy_valid),
    .phy_prim    (phy_prim),
    .phy_data    (phy_data),
    .write_valid (capture_valid),
    .write_entry (capture_entry)
  );

  wba_elastic_buffer #(
    .DEPTH (EB_DEPTH)
  ) u_elastic_buffer (
    .rx_clk          (rx_clk),
    .rx_reset_n      (rx_reset_n),
    .write_valid     (capture_valid),
    .write_entry     (capture_entry),
    .core_clk        (core_clk),
    .pointer_reset_n (path_sync_n),
    .path_reset_n    (path_reset_n),
    .read_enable     (!stall),
    .out_valid       (buffer_valid),
    .out_entry       (buffer_entry),
    .overflow_pulse  (overflow_pulse),
    .scan_en         (scan_en)
  );

  // frame path
  wba_framer u_framer (
    .clk         (core_clk),
    .reset_n     (path_reset_n),
    .in_valid    (buffer_valid),
    .in_entry    (buffer_entry),
    .frame_start (framer_start),
    .frame_word  (framer_word),
    .frame_data  (framer_data),
    .frame_end   (framer_end),
    .frame_bad   (framer_bad)
  );

  wba_descrambler u_descrambler (
    .clk       (core_clk),
    .reset_n   (path_reset_n),
    .enable    (descramble_q),
    .in_start  (framer_start),
    .in_word   (framer_word),
    .in_data   (framer_data),
    .in_end    (framer_end),
    .in_bad    (framer_bad),
    .out_start (clear_start),
    .out_word  (clear_word),
    .out_data  (clear_data),
    .out_end   (clear_end),
    .out_bad   (clear_bad)
  );

  wba_crc32_check u_crc32_check (
    .clk        (core_clk),
    .reset_n    (path_reset_n),
    .in_start   (clear_start),
    .in_word    (clear_word),
    .in_data    (clear_data),
    .in_end     (clear_end),
    .in_bad     (clear_bad),
    .out_start  (checked_start),
    .out_word   (checked_word),
    .out_data   (checked_data),
    .out_end    (checked_end),
    .out_crc_ok (checked_crc_ok)
  );

  wba_header_parser u_header_parser (
    .clk              (core_clk),
    .reset_n          (path_reset_n),
    .enable           (enable_q),
    .in_start         (checked_start),
    .in_word          (checked_word),
    .in_data          (checked_data),
    .in_end           (checked_end),
    .in_crc_ok        (checked_crc_ok),
    .payload_valid    (payload_valid),
    .payload_data     (payload_data),
    .payload_odd      (payload_odd),
    .result_valid     (result_valid),
    .result_commit    (result_commit),
    .result_crc_error (result_crc_error),
    .result_drop      (result_drop),
    .result_tag       (result_tag),
    .result_offset    (result_offset),
    .result_length    (result_length)
  );

  // store and read-out
  wba_frame_store u_frame_store (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .path_reset_n  (path_reset_n),
    .payload_valid (payload_valid),
    .payload_data  (payload_data),
    .payload_odd   (payload_odd),
    .result_valid  (result_valid),
    .result_commit (result_commit),
    .result_tag    (result_tag),
    .result_offset (result_offset),
    .result_length (result_length),
    .stall         (stall),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_low      (word_low),
    .word_high     (word_high),
    .word_first    (word_first),
    .word_last     (word_last),
    .word_tag      (word_tag),
    .word_index    (word_index),
    .word_pop      (word_pop),
    .scan_en       (scan_en)
  );

  wba_guard_check u_guard_check (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_low        (word_low),
    .word_high       (word_high),
    .word_first      (word_first),
    .word_last       (word_last),
    .word_tag        (word_tag),
    .word_index      (word_index),
    .word_pop        (word_pop),
    .context_req     (gctx_req),
    .context_tag     (gctx_tag),
    .context_ack     (ack_q),
    .context_protect (protect_q),
    .context_crc     (context_crc_q),
    .packer_accept   (packer_accept),
    .last_beat_sent  (last_beat_sent),
    .out_valid       (guarded_valid),
    .out_data        (guarded_data),
    .out_low         (guarded_low),
    .out_high        (guarded_high),
    .out_first       (guarded_first),
    .out_last        (guarded_last),
    .out_tag         (guarded_tag),
    .out_index       (guarded_index),
    .out_gcrc        (guarded_gcrc),
    .out_gerr        (guarded_gerr)
  );

  wba_beat_packer u_beat_packer (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .in_valid       (guarded_valid),
    .in_data        (guarded_data),
    .in_low         (guarded_low),
    .in_high        (guarded_high),
    .in_first       (guarded_first),
    .in_last        (guarded_last),
    .in_tag         (guarded_tag),
    .in_index       (guarded_index),
    .in_gcrc        (guarded_gcrc),
    .in_gerr        (guarded_gerr),
    .accept         (packer_accept),
    .last_beat_sent (last_beat_sent),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_mask      (beat_mask),
    .beat_tag       (beat_tag),
    .beat_block     (beat_block),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_gcrc      (beat_gcrc),
    .beat_gerr      (beat_gerr),
    .scan_en        (scan_en)
  );

  // status pulses
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      lsts_frame <= 1'b0;
      lsts_crc_err <= 1'b0;
      lsts_drop <= 1'b0;
      lsts_eb_ovf <= 1'b0;
    end else begin
      lsts_frame <= result_valid && result_commit && path_reset_n;
      lsts_crc_err <= result_valid && result_crc_error && path_reset_n;
      lsts_drop <= result_valid && result_drop && path_reset_n;
      lsts_eb_ovf <= overflow_pulse;
    end
  end

  assign scan_out = 4'b0000;

endmodule
