// Own model of the ASAP7 clock gate

// The cell's Liberty describes it by a statetable, which Yosys leaves out of the models that it writes from the
// Liberty. The latch is open while CLK is low and takes ENA or SE, and GCLK is CLK and the latched value.
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
