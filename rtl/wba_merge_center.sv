module wba_merge_center (
  input  logic          clk,
  input  logic          rst_n,
  // from the four pair arbiters
  input  logic [3:0]    in_valid,
  output logic [3:0]    in_ready,
  input  logic [1335:0] in_beat,
  // merged beats to the write path
  output logic          mb_valid,
  input  logic          mb_ready,
  output logic [255:0]  mb_data,
  output logic [31:0]   mb_mask,
  output logic [6:0]    mb_tag,
  output logic [19:0]   mb_block,
  output logic          mb_first,
  output logic          mb_last,
  output logic [15:0]   mb_gcrc,
  output logic          mb_gerr,
  output logic [1:0]    place_last,
  output logic [13:0]   place_tag
);

  logic [333:0] head_beat;

  wba_merge_queue #(
    .SENDERS  (4),
    .WIDTH    (334),
    .LAST_BIT (316),
    .TAG_LSB  (288)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_beat    (in_beat),
    .in_grant   (in_ready),
    .out_valid  (mb_valid),
    .out_beat   (head_beat),
    .out_grant  (mb_ready),
    .place_last (place_last),
    .place_tag  (place_tag)
  );

  assign mb_data = head_beat[255:0];
  assign mb_mask = head_beat[287:256];
  assign mb_tag = head_beat[294:288];
  assign mb_block = head_beat[314:295];
  assign mb_first = head_beat[315];
  assign mb_last = head_beat[316];
  assign mb_gcrc = head_beat[332:317];
  assign mb_gerr = head_beat[333];

endmodule
