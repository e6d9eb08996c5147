// Clock gate of the kit, whose Liberty gives its function only as a state table.
module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;
  reg enable;

  // The latch is open while the clock is low, so the enable can change only then.
  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
