`timescale 1ns/1ps

module tb_scan;

`ifdef SCAN_LANE
  localparam int CHAINS = 4;
`else
  localparam int CHAINS = 41;
`endif

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  int                cycles;
  int                seed;
  logic [63:0]       state;

`ifdef SCAN_LANE
  // the lane has no clock mux, so scan_clk goes to both of its clock pins
  wba_lane dut (
    .rx_clk          (scan_clk),
    .rx_rst_n        (1'b1),
    .phy_valid       (1'b0),
    .phy_prim        (1'b0),
    .phy_data        (32'h0),
    .core_clk        (scan_clk),
    .core_rst_n      (1'b1),
    .beat_ready      (1'b0),
    .gctx_ack        (1'b0),
    .gctx_protect    (1'b0),
    .gctx_crc        (16'h0),
    .lcfg_enable     (1'b1),
    .lcfg_descramble (1'b1),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`else
  wba_top dut (
    .core_clk       (1'b0),
    .core_rst_n     (1'b1),
    .rx_clk0        (1'b0),
    .rx_clk1        (1'b0),
    .rx_clk2        (1'b0),
    .rx_clk3        (1'b0),
    .rx_clk4        (1'b0),
    .rx_clk5        (1'b0),
    .rx_clk6        (1'b0),
    .rx_clk7        (1'b0),
    .rx_rst_n0      (1'b1),
    .rx_rst_n1      (1'b1),
    .rx_rst_n2      (1'b1),
    .rx_rst_n3      (1'b1),
    .rx_rst_n4      (1'b1),
    .rx_rst_n5      (1'b1),
    .rx_rst_n6      (1'b1),
    .rx_rst_n7      (1'b1),
    .apb_clk        (1'b0),
    .apb_rst_n      (1'b1),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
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
    .cmd_abort      (1'b0),
    .cmd_tag        (7'h0),
    .cmd_length     (24'h0),
    .cmd_port       (1'b0),
    .cmd_protect    (1'b0),
    .xrdy_ready     (1'b0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'h0),
    .apb_pwdata     (32'h0),
    .apb_pstrb      (4'h0),
    .apb_pprot      (3'h0),
    .be_evt_ready   (1'b0),
    .be_rd_valid    (1'b0),
    .be_rd_tag      (7'h0),
    .be_rd_segs     (8'h0),
    .be_axis_tready (1'b0),
    .be_cred_valid  (1'b0),
    .be_cred_seg    (8'h0)
  );
`endif

  // one line a cycle: the bits driven for the next edge, then scan_out as
  // left by the last edge. The pattern is an xorshift of +seed.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "tb_scan: +cycles is not given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    state = 64'h9E3779B97F4A7C15 ^ 64'(seed);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      scan_in = state[CHAINS-1:0];
      #1 $display("cycle %0d in %b out %b", cycle, scan_in, scan_out);
      #4 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
    $display("tb_scan done");
    $finish;
  end

endmodule
