module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_sampled;

  // the cell's latch is open while CLK is low and the enable comes from
  // registers on the rising edge, so sampling it on the falling edge is the same
  always @(negedge CLK) begin
    enable_sampled <= ENA | SE;
  end

  assign GCLK = CLK & enable_sampled;

endmodule
