// The kit's Liberty gives the clock gate's latch as a statetable, which yosys does not
// turn into a model, so it is written here from that table.
module sg13g2_slgcp_1 (GCLK, GATE, SCE, CLK);
  output GCLK;
  input GATE, SCE, CLK;
  reg enable;

  always_latch
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
