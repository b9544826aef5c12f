bind clock_gate gate_pulses u_pulses (
  .clk    (clk),
  .enable (enable),
  .scan_en(scan_en)
);
