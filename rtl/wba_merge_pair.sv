module wba_merge_pair (
  input  logic         clk,
  input  logic         rst_n,
  // even lane of the pair
  input  logic         even_valid,
  output logic         even_ready,
  input  logic [255:0] even_data,
  input  logic [31:0]  even_mask,
  input  logic [6:0]   even_tag,
  input  logic [19:0]  even_block,
  input  logic         even_first,
  input  logic         even_last,
  input  logic [15:0]  even_gcrc,
  input  logic         even_gerr,
  // odd lane of the pair
  input  logic         odd_valid,
  output logic         odd_ready,
  input  logic [255:0] odd_data,
  input  logic [31:0]  odd_mask,
  input  logic [6:0]   odd_tag,
  input  logic [19:0]  odd_block,
  input  logic         odd_first,
  input  logic         odd_last,
  input  logic [15:0]  odd_gcrc,
  input  logic         odd_gerr,
  // towards the centre
  output logic         out_valid,
  input  logic         out_ready,
  output logic [333:0] out_beat,
  output logic [1:0]   place_last,
  output logic [13:0]  place_tag
);

  logic [1:0]   lane_valid;
  logic [1:0]   lane_grant;
  logic [667:0] lane_beat;

  // beat fields, data in the low bits
  assign lane_beat[333:0] = {even_gerr, even_gcrc, even_last, even_first, even_block, even_tag, even_mask, even_data};
  assign lane_beat[667:334] = {odd_gerr, odd_gcrc, odd_last, odd_first, odd_block, odd_tag, odd_mask, odd_data};
  assign lane_valid = {odd_valid, even_valid};

  wba_merge_queue #(
    .SENDERS  (2),
    .WIDTH    (334),
    .LAST_BIT (316),
    .TAG_LSB  (288)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (lane_valid),
    .in_beat    (lane_beat),
    .in_grant   (lane_grant),
    .out_valid  (out_valid),
    .out_beat   (out_beat),
    .out_grant  (out_ready),
    .place_last (place_last),
    .place_tag  (place_tag)
  );

  assign even_ready = lane_grant[0];
  assign odd_ready = lane_grant[1];

endmodule
