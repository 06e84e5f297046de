`timescale 1ps/1ps

module tb_xcheck;

  localparam int CORE_PERIOD = 1250;
  localparam int RX_PERIOD = 1667;
  localparam int APB_PERIOD = 10000;

  logic         core_clk = 1'b0;
  logic [7:0]   rx_clk = '0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic [7:0]   rx_rst_n = '1;
  logic         apb_rst_n = 1'b1;

  logic         cmd_ready;
  logic         xrdy_valid;
  logic [6:0]   xrdy_tag;
  logic         xrdy_port;
  logic [23:0]  xrdy_offset;
  logic [23:0]  xrdy_length;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         be_evt_valid;
  logic [6:0]   be_evt_tag;
  logic [1:0]   be_evt_kind;
  logic [1:0]   be_evt_code;
  logic [23:0]  be_evt_bytes;
  logic         be_rd_ready;
  logic         be_axis_tvalid;
  logic [255:0] be_axis_tdata;
  logic [31:0]  be_axis_tkeep;
  logic         be_axis_tlast;
  logic [6:0]   be_axis_tid;
  logic [7:0]   be_axis_tuser;
  logic         be_cred_ready;
  logic [40:0]  scan_out;

  int           cycles;
  int           failures = 0;
  bit           core_checked = 1'b0;
  bit           apb_checked = 1'b0;
  bit           core_released = 1'b0;
  bit           apb_released = 1'b0;

  // clocks, the eight receive clocks spread in phase
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;

  for (genvar n = 0; n < 8; n++) begin : g_rx_clock
    initial begin
      #(n * 197);
      forever #(RX_PERIOD / 2) rx_clk[n] = ~rx_clk[n];
    end
  end

  // every input at its idle value, test mode off
  wba_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk0        (rx_clk[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_clk4        (rx_clk[4]),
    .rx_clk5        (rx_clk[5]),
    .rx_clk6        (rx_clk[6]),
    .rx_clk7        (rx_clk[7]),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_rst_n3      (rx_rst_n[3]),
    .rx_rst_n4      (rx_rst_n[4]),
    .rx_rst_n5      (rx_rst_n[5]),
    .rx_rst_n6      (rx_rst_n[6]),
    .rx_rst_n7      (rx_rst_n[7]),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (41'h0),
    .scan_out       (scan_out),
    .phy0_valid     (1'b0),
    .phy0_prim      (1'b0),
    .phy0_data      (32'h0),
    .phy1_valid     (1'b0),
    .phy1_prim      (1'b0),
    .phy1_data      (32'h0),
    .phy2_valid     (1'b0),
    .phy2_prim      (1'b0),
    .phy2_data      (32'h0),
    .phy3_valid     (1'b0),
    .phy3_prim      (1'b0),
    .phy3_data      (32'h0),
    .phy4_valid     (1'b0),
    .phy4_prim      (1'b0),
    .phy4_data      (32'h0),
    .phy5_valid     (1'b0),
    .phy5_prim      (1'b0),
    .phy5_data      (32'h0),
    .phy6_valid     (1'b0),
    .phy6_prim      (1'b0),
    .phy6_data      (32'h0),
    .phy7_valid     (1'b0),
    .phy7_prim      (1'b0),
    .phy7_data      (32'h0),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .cmd_abort      (1'b0),
    .cmd_tag        (7'h0),
    .cmd_length     (24'h0),
    .cmd_port       (1'b0),
    .cmd_protect    (1'b0),
    .xrdy_valid     (xrdy_valid),
    .xrdy_ready     (1'b1),
    .xrdy_tag       (xrdy_tag),
    .xrdy_port      (xrdy_port),
    .xrdy_offset    (xrdy_offset),
    .xrdy_length    (xrdy_length),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'h0),
    .apb_pwdata     (32'h0),
    .apb_pstrb      (4'h0),
    .apb_pprot      (3'h0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .be_evt_valid   (be_evt_valid),
    .be_evt_ready   (1'b1),
    .be_evt_tag     (be_evt_tag),
    .be_evt_kind    (be_evt_kind),
    .be_evt_code    (be_evt_code),
    .be_evt_bytes   (be_evt_bytes),
    .be_rd_valid    (1'b0),
    .be_rd_ready    (be_rd_ready),
    .be_rd_tag      (7'h0),
    .be_rd_segs     (8'h0),
    .be_axis_tvalid (be_axis_tvalid),
    .be_axis_tready (1'b1),
    .be_axis_tdata  (be_axis_tdata),
    .be_axis_tkeep  (be_axis_tkeep),
    .be_axis_tlast  (be_axis_tlast),
    .be_axis_tid    (be_axis_tid),
    .be_axis_tuser  (be_axis_tuser),
    .be_cred_valid  (1'b0),
    .be_cred_ready  (be_cred_ready),
    .be_cred_seg    (8'h0)
  );

  // control outputs: the handshakes, the APB response and the interrupt.
  // xrdy_port and be_axis_tlast are fields of a transfer, qualified by its
  // valid like the wide fields, and are only counted with them.
  localparam int OUTPUTS = 9;
  localparam int CORE_OUTPUTS = 6;
  localparam logic [OUTPUTS-1:0] LOW_IN_RESET = 9'b0_0111_1111;

  logic [OUTPUTS-1:0] control;
  int                 unknown [OUTPUTS];
  int                 samples [OUTPUTS];
  longint             first [OUTPUTS];
  int                 in_reset_failures = 0;
  int                 core_rises = 0;
  int                 apb_rises = 0;

  function automatic string name_of(int index);
    case (index)
      0: return "cmd_ready";
      1: return "xrdy_valid";
      2: return "be_evt_valid";
      3: return "be_rd_ready";
      4: return "be_axis_tvalid";
      5: return "be_cred_ready";
      6: return "apb_pready";
      7: return "apb_pslverr";
      default: return "apb_irq";
    endcase
  endfunction

  assign control = {apb_irq, apb_pslverr, apb_pready,
                    be_cred_ready, be_axis_tvalid, be_rd_ready,
                    be_evt_valid, xrdy_valid, cmd_ready};

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
      samples[i] = 0;
      first[i] = -1;
    end
  end

  function automatic void sample(int index);
    samples[index]++;
    if ($isunknown(control[index])) begin
      if (unknown[index] == 0) begin
        first[index] = $time;
      end
      unknown[index]++;
    end
  endfunction

  function automatic void expect_low(int index);
    if (control[index] !== 1'b0) begin
      in_reset_failures++;
      if (in_reset_failures <= 10) begin
        $display("XCHECK %0t ps: %s is %b in reset", $time, name_of(index), control[index]);
      end
    end
  endfunction

  always @(posedge core_clk) core_rises++;
  always @(posedge apb_clk) apb_rises++;

  // in reset: the valids and readies that the specification holds at 0 from
  // the third rising edge after assertion. After release: every control
  // output is 0 or 1 at every falling edge of its clock.
  always @(negedge core_clk) begin
    if (!core_released && !core_rst_n && core_rises >= 3) begin
      for (int i = 0; i < CORE_OUTPUTS; i++) begin
        if (LOW_IN_RESET[i]) begin
          expect_low(i);
        end
      end
      core_checked = 1'b1;
    end
    if (core_released) begin
      for (int i = 0; i < CORE_OUTPUTS; i++) begin
        sample(i);
      end
    end
  end

  always @(negedge apb_clk) begin
    if (!apb_released && !apb_rst_n && apb_rises >= 3) begin
      for (int i = CORE_OUTPUTS; i < OUTPUTS; i++) begin
        if (LOW_IN_RESET[i]) begin
          expect_low(i);
        end
      end
      apb_checked = 1'b1;
    end
    if (apb_released) begin
      for (int i = CORE_OUTPUTS; i < OUTPUTS; i++) begin
        sample(i);
      end
    end
  end

  function automatic int unknown_bits(logic [255:0] value);
    int count = 0;
    for (int i = 0; i < 256; i++) begin
      count += $isunknown(value[i]);
    end
    return count;
  endfunction

  // assertion is asynchronous, away from any edge, and each release follows
  // a rising edge of the reset's own clock
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "tb_xcheck: +cycles is not given");
    end
    #3300;
    core_rst_n = 1'b0;
    rx_rst_n = '0;
    apb_rst_n = 1'b0;
    core_rises = 0;
    apb_rises = 0;

    repeat (20) @(posedge apb_clk);
    #100 apb_rst_n = 1'b1;
    apb_released = 1'b1;
    repeat (3) @(posedge core_clk);
    #100 core_rst_n = 1'b1;
    core_released = 1'b1;
    for (int n = 0; n < 8; n++) begin
      @(posedge rx_clk[n]);
      #100 rx_rst_n[n] = 1'b1;
    end
    $display("tb_xcheck: all resets released at %0t ps", $time);

    repeat (cycles) @(posedge core_clk);
    #1;
    $display("tb_xcheck: %0d core_clk cycles after release, %0d apb_clk cycles",
             cycles, cycles * CORE_PERIOD / APB_PERIOD);
    $display("data outputs, unknown bits: xrdy fields %0d, be_evt fields %0d, tdata %0d, tkeep/tid/tuser %0d, prdata %0d, scan_out %0d",
             unknown_bits({xrdy_port, xrdy_tag, xrdy_offset, xrdy_length}),
             unknown_bits({be_evt_tag, be_evt_kind, be_evt_code, be_evt_bytes}),
             unknown_bits(be_axis_tdata),
             unknown_bits({be_axis_tlast, be_axis_tkeep, be_axis_tid, be_axis_tuser}),
             unknown_bits(apb_prdata), unknown_bits(scan_out));
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("output %s samples %5d unknown %5d first %0d ps", name_of(i), samples[i], unknown[i], first[i]);
      failures += (unknown[i] != 0) || (samples[i] == 0);
    end
    if (!core_checked || !apb_checked) begin
      $display("XCHECK the in-reset window was never sampled");
      failures++;
    end
    failures += in_reset_failures;
    if (failures == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL");
    end
    $finish;
  end

endmodule
