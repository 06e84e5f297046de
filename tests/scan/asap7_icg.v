// Liberty gives the ASAP7 clock gates as a statetable, which yosys cannot
// model. Each ICG cell is a wrapper around this latch and AND.
module asap7_icg_model (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
