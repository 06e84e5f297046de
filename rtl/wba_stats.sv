module wba_stats (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  // lane status pulses, lane N at bit N
  input  logic [7:0]   lane_frame,
  input  logic [7:0]   lane_crc_err,
  input  logic [7:0]   lane_drop,
  input  logic [7:0]   lane_eb_ovf,
  // core status and event pulses
  input  logic         core_ready,
  input  logic [8:0]   free_segs,
  input  logic         offset_err,
  input  logic         guard_err,
  input  logic         late_beat,
  input  logic         drop_cred,
  input  logic         cmd_err,
  output logic         ready_flag,
  output logic [5:0]   irq_event,
  // configuration from the register side
  input  logic         cfg_request,
  input  logic [15:0]  cfg_value,
  output logic         cfg_acknowledge,
  output logic         cfg_descramble,
  output logic [7:0]   cfg_lane_enable,
  output logic [6:0]   cfg_max_burst,
  // snapshot
  input  logic         snap_request,
  output logic         snap_acknowledge,
  input  logic         snap_hold,
  output logic [8:0]   snap_free_segs,
  output logic [15:0]  snap_drop_cred,
  output logic [15:0]  snap_offset_err,
  output logic [15:0]  snap_guard_err,
  output logic [15:0]  snap_late_beats,
  output logic [127:0] snap_lane_frames,
  output logic [127:0] snap_lane_crc,
  output logic [127:0] snap_lane_drop,
  output logic [127:0] snap_lane_ovf
);

  logic [7:0]        lane_frame_q;
  logic [7:0]        lane_crc_err_q;
  logic [7:0]        lane_drop_q;
  logic [7:0]        lane_eb_ovf_q;
  logic              core_ready_q;
  logic [8:0]        free_segs_q;
  logic              offset_err_q;
  logic              guard_err_q;
  logic              late_beat_q;
  logic              drop_cred_q;
  logic              cmd_err_q;

  logic [7:0][15:0]  frames_count;
  logic [7:0][15:0]  crc_count;
  logic [7:0][15:0]  drop_count;
  logic [7:0][15:0]  ovf_count;
  logic [15:0]       drop_cred_count;
  logic [15:0]       offset_err_count;
  logic [15:0]       guard_err_count;
  logic [15:0]       late_beat_count;

  logic              cfg_request_sync;
  logic              cfg_ack_q;
  logic              cfg_take;
  logic              snap_request_sync;
  logic              snap_ack_q;
  logic              snap_copy;
  logic              snap_hold_sync;

  // input capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_frame_q <= '0;
      lane_crc_err_q <= '0;
      lane_drop_q <= '0;
      lane_eb_ovf_q <= '0;
      core_ready_q <= 1'b0;
      free_segs_q <= '0;
      offset_err_q <= 1'b0;
      guard_err_q <= 1'b0;
      late_beat_q <= 1'b0;
      drop_cred_q <= 1'b0;
      cmd_err_q <= 1'b0;
    end else begin
      lane_frame_q <= lane_frame;
      lane_crc_err_q <= lane_crc_err;
      lane_drop_q <= lane_drop;
      lane_eb_ovf_q <= lane_eb_ovf;
      core_ready_q <= core_ready;
      free_segs_q <= free_segs;
      offset_err_q <= offset_err;
      guard_err_q <= guard_err;
      late_beat_q <= late_beat;
      drop_cred_q <= drop_cred;
      cmd_err_q <= cmd_err;
    end
  end

  assign ready_flag = core_ready_q;

  // interrupt events, bit order of IRQ_STATUS
  assign irq_event[0] = |lane_crc_err_q;
  assign irq_event[1] = guard_err_q;
  assign irq_event[2] = offset_err_q;
  assign irq_event[3] = |lane_eb_ovf_q;
  assign irq_event[4] = drop_cred_q;
  assign irq_event[5] = cmd_err_q;

  // lane counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_count <= '0;
      crc_count <= '0;
      drop_count <= '0;
      ovf_count <= '0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        if (lane_frame_q[n]) begin
          frames_count[n] <= frames_count[n] + 16'd1;
        end
        if (lane_crc_err_q[n]) begin
          crc_count[n] <= crc_count[n] + 16'd1;
        end
        if (lane_drop_q[n]) begin
          drop_count[n] <= drop_count[n] + 16'd1;
        end
        if (lane_eb_ovf_q[n]) begin
          ovf_count[n] <= ovf_count[n] + 16'd1;
        end
      end
    end
  end

  // core counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_cred_count <= '0;
      offset_err_count <= '0;
      guard_err_count <= '0;
      late_beat_count <= '0;
    end else begin
      if (drop_cred_q) begin
        drop_cred_count <= drop_cred_count + 16'd1;
      end
      if (offset_err_q) begin
        offset_err_count <= offset_err_count + 16'd1;
      end
      if (guard_err_q) begin
        guard_err_count <= guard_err_count + 16'd1;
      end
      if (late_beat_q) begin
        late_beat_count <= late_beat_count + 16'd1;
      end
    end
  end

  // configuration copy
  wba_sync u_sync_cfg_request (
    .clk (clk),
    .d   (cfg_request),
    .q   (cfg_request_sync)
  );

  assign cfg_take = cfg_request_sync ^ cfg_ack_q;

  // the copy belongs to the register state, so it is reset with the APB
  // domain and kept through a core reset, and the lanes and the core see the
  // programmed values from the first cycle after a core reset
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      cfg_ack_q <= 1'b0;
      cfg_descramble <= 1'b1;
      cfg_lane_enable <= 8'hff;
      cfg_max_burst <= 7'd8;
    end else if (cfg_take) begin
      cfg_ack_q <= cfg_request_sync;
      cfg_descramble <= cfg_value[0];
      cfg_lane_enable <= cfg_value[8:1];
      cfg_max_burst <= cfg_value[15:9];
    end
  end

  assign cfg_acknowledge = cfg_ack_q;

  // snapshot, four-phase
  wba_sync u_sync_snap_request (
    .clk (clk),
    .d   (snap_request),
    .q   (snap_request_sync)
  );

  assign snap_copy = rst_n && snap_request_sync && !snap_ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_ack_q <= 1'b0;
    end else begin
      snap_ack_q <= snap_request_sync;
    end
  end

  assign snap_acknowledge = snap_ack_q;

  // the snapshot registers keep their copy through the assertion of either
  // reset and clear while the register side holds snap_hold at 0, which it
  // does only once it reads them no more
  wba_sync u_sync_snap_hold (
    .clk (clk),
    .d   (snap_hold),
    .q   (snap_hold_sync)
  );

  always_ff @(posedge clk) begin
    if (!snap_hold_sync) begin
      snap_free_segs <= '0;
      snap_drop_cred <= '0;
      snap_offset_err <= '0;
      snap_guard_err <= '0;
      snap_late_beats <= '0;
      snap_lane_frames <= '0;
      snap_lane_crc <= '0;
      snap_lane_drop <= '0;
      snap_lane_ovf <= '0;
    end else if (snap_copy) begin
      snap_free_segs <= free_segs_q;
      snap_drop_cred <= drop_cred_count;
      snap_offset_err <= offset_err_count;
      snap_guard_err <= guard_err_count;
      snap_late_beats <= late_beat_count;
      snap_lane_frames <= frames_count;
      snap_lane_crc <= crc_count;
      snap_lane_drop <= drop_count;
      snap_lane_ovf <= ovf_count;
    end
  end

endmodule
