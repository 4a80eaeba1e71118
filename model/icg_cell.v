// Clock gate cell model

// Stand in for the kit's LVT integrated clock gate in the project's own
// simulations, since the installed kit ships Verilog models for RVT cells only.
// Sign-off supplies its own cell models and never reads this file.
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latch;

  // Open the latch while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
