module wba_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  // APB4 slave
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,
  // interrupt events, already in this domain
  input  logic [5:0]   irq_event,
  // core domain state
  input  logic         core_ready,
  output logic         cfg_request,
  output logic [15:0]  cfg_value,
  input  logic         cfg_acknowledge,
  output logic         snap_request,
  input  logic         snap_acknowledge,
  output logic         snap_hold,
  input  logic [8:0]   snap_free_segs,
  input  logic [15:0]  snap_drop_cred,
  input  logic [15:0]  snap_offset_err,
  input  logic [15:0]  snap_guard_err,
  input  logic [15:0]  snap_late_beats,
  input  logic [127:0] snap_lane_frames,
  input  logic [127:0] snap_lane_crc,
  input  logic [127:0] snap_lane_drop,
  input  logic [127:0] snap_lane_ovf
);

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_MAX_BURST  = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00c;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_STATUS     = 12'h014;
  localparam logic [11:0] ADDR_SNAPSHOT   = 12'h018;
  localparam logic [11:0] ADDR_FREE_SEGS  = 12'h020;
  localparam logic [11:0] ADDR_DROP_CRED  = 12'h024;
  localparam logic [11:0] ADDR_OFFSET_ERR = 12'h028;
  localparam logic [11:0] ADDR_GUARD_ERR  = 12'h02c;
  localparam logic [11:0] ADDR_LATE_BEATS = 12'h030;
  localparam logic [31:0] BLOCK_ID        = 32'h57424101;

  logic        ctrl_descramble;
  logic [7:0]  ctrl_lane_enable;
  logic [6:0]  max_burst;
  logic [5:0]  irq_status;
  logic [5:0]  irq_enable;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        irq_q;

  logic        core_ready_sync;
  logic        core_up;
  logic        snap_hold_q;
  logic        cfg_acknowledge_sync;
  logic        snap_acknowledge_sync;
  logic        cfg_request_q;
  logic [15:0] cfg_value_q;
  logic        cfg_pending_q;
  logic        cfg_busy;
  logic        cfg_start;
  logic        snap_request_q;

  logic        respond;
  logic        commit;
  logic        write_commit;
  logic        lane_space;
  logic        core_register;
  logic        listed;
  logic        snapshot_write;
  logic        snapshot_done;
  logic [31:0] register_value;
  logic [31:0] counter_value;
  logic [2:0]  lane_index;
  logic [5:0]  irq_clear;

  // synchronizers
  wba_sync u_sync_core_ready (
    .clk (clk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  wba_sync u_sync_cfg_acknowledge (
    .clk (clk),
    .d   (cfg_acknowledge),
    .q   (cfg_acknowledge_sync)
  );

  wba_sync u_sync_snap_acknowledge (
    .clk (clk),
    .d   (snap_acknowledge),
    .q   (snap_acknowledge_sync)
  );

  // the core reset also arrives through its own synchronizer on this clock,
  // so reads of the core domain stop from the third edge after its assertion
  // instead of waiting for core_ready to fall and cross
  assign core_up = core_ready_sync && core_rst_n;

  // the core side clears the snapshot registers only while snap_hold is 0,
  // and it falls one cycle after the last edge that can read them, at either
  // reset, so no read meets them changing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_hold_q <= 1'b0;
    end else begin
      snap_hold_q <= core_up;
    end
  end

  assign snap_hold = snap_hold_q;

  // address decode
  assign lane_space = (paddr[11:7] == 5'b00010) && (paddr[1:0] == 2'b00);
  assign lane_index = paddr[6:4];

  always_comb begin
    listed = 1'b1;
    core_register = 1'b0;
    case (paddr)
      ADDR_ID,
      ADDR_CTRL,
      ADDR_MAX_BURST,
      ADDR_IRQ_STATUS,
      ADDR_IRQ_ENABLE,
      ADDR_STATUS: begin
        core_register = 1'b0;
      end
      ADDR_SNAPSHOT,
      ADDR_FREE_SEGS,
      ADDR_DROP_CRED,
      ADDR_OFFSET_ERR,
      ADDR_GUARD_ERR,
      ADDR_LATE_BEATS: begin
        core_register = 1'b1;
      end
      default: begin
        listed = lane_space;
        core_register = lane_space;
      end
    endcase
  end

  // snapshot copies, read only while the core side is up
  always_comb begin
    counter_value = '0;
    if (lane_space) begin
      case (paddr[3:2])
        2'd0: counter_value[15:0] = snap_lane_frames[lane_index*16 +: 16];
        2'd1: counter_value[15:0] = snap_lane_crc[lane_index*16 +: 16];
        2'd2: counter_value[15:0] = snap_lane_drop[lane_index*16 +: 16];
        default: counter_value[15:0] = snap_lane_ovf[lane_index*16 +: 16];
      endcase
    end else begin
      case (paddr)
        ADDR_FREE_SEGS: counter_value[8:0] = snap_free_segs;
        ADDR_DROP_CRED: counter_value[15:0] = snap_drop_cred;
        ADDR_OFFSET_ERR: counter_value[15:0] = snap_offset_err;
        ADDR_GUARD_ERR: counter_value[15:0] = snap_guard_err;
        ADDR_LATE_BEATS: counter_value[15:0] = snap_late_beats;
        default: counter_value = '0;
      endcase
    end
  end

  always_comb begin
    register_value = '0;
    case (paddr)
      ADDR_ID: register_value = BLOCK_ID;
      ADDR_CTRL: register_value = {16'd0, ctrl_lane_enable, 7'd0, ctrl_descramble};
      ADDR_MAX_BURST: register_value = {25'd0, max_burst};
      ADDR_IRQ_STATUS: register_value = {26'd0, irq_status};
      ADDR_IRQ_ENABLE: register_value = {26'd0, irq_enable};
      ADDR_STATUS: register_value = {31'd0, core_up};
      default: register_value = '0;
    endcase
  end

  // every access is answered from flops one cycle after it is seen, which is
  // the access phase when the setup phase was seen; an access phase whose
  // setup phase fell in reset gets one wait state
  assign respond = psel && (!penable || !pready_q);
  assign commit = psel && penable && pready_q;
  assign write_commit = commit && pwrite;

  assign snapshot_write = pwrite && (paddr == ADDR_SNAPSHOT) && core_up;
  assign snapshot_done = snap_request_q && snap_acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else if (respond) begin
      if (snapshot_write) begin
        pready_q <= snapshot_done;
        pslverr_q <= 1'b0;
        prdata_q <= '0;
      end else if (!listed || (core_register && !core_up)) begin
        pready_q <= 1'b1;
        pslverr_q <= 1'b1;
        prdata_q <= '0;
      end else begin
        pready_q <= 1'b1;
        pslverr_q <= 1'b0;
        prdata_q <= pwrite ? 32'd0 : (core_register ? counter_value : register_value);
      end
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end
  end

  // the request rises only after the previous acknowledge has fallen, and
  // falls when the copy is acknowledged or when the core side is found in
  // reset, which ends the access with an error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_request_q <= 1'b0;
    end else if (snap_request_q) begin
      if (snap_acknowledge_sync || !core_up) begin
        snap_request_q <= 1'b0;
      end
    end else if (respond && snapshot_write && !snap_acknowledge_sync) begin
      snap_request_q <= 1'b1;
    end
  end

  assign snap_request = snap_request_q;

  // register writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_descramble <= 1'b1;
      ctrl_lane_enable <= 8'hff;
      max_burst <= 7'd8;
      irq_enable <= '0;
    end else if (write_commit) begin
      if (paddr == ADDR_CTRL) begin
        if (pstrb[0]) begin
          ctrl_descramble <= pwdata[0];
        end
        if (pstrb[1]) begin
          ctrl_lane_enable <= pwdata[15:8];
        end
      end
      if (paddr == ADDR_MAX_BURST && pstrb[0]) begin
        max_burst <= pwdata[6:0];
      end
      if (paddr == ADDR_IRQ_ENABLE && pstrb[0]) begin
        irq_enable <= pwdata[5:0];
      end
    end
  end

  // an event wins over a clear in the same cycle
  assign irq_clear = (write_commit && paddr == ADDR_IRQ_STATUS && pstrb[0]) ? pwdata[5:0] : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_q <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      irq_q <= |(irq_status & irq_enable);
    end
  end

  // configuration handshake, one transfer in flight
  assign cfg_busy = cfg_request_q ^ cfg_acknowledge_sync;
  assign cfg_start = cfg_pending_q && !cfg_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_pending_q <= 1'b1;
      cfg_request_q <= 1'b0;
      cfg_value_q <= {7'd8, 8'hff, 1'b1};
    end else begin
      if (write_commit && (paddr == ADDR_CTRL || paddr == ADDR_MAX_BURST)) begin
        cfg_pending_q <= 1'b1;
      end else if (cfg_start) begin
        cfg_pending_q <= 1'b0;
      end
      if (cfg_start) begin
        cfg_request_q <= !cfg_request_q;
        cfg_value_q <= {max_burst, ctrl_lane_enable, ctrl_descramble};
      end
    end
  end

  assign cfg_request = cfg_request_q;
  assign cfg_value = cfg_value_q;

  assign prdata = prdata_q;
  assign pready = pready_q;
  assign pslverr = pslverr_q;
  assign irq = irq_q;

endmodule
