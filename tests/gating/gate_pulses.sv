module gate_pulses (
  input logic clk,
  input logic enable,
  input logic scan_en
);

  // The wrapper's latch is open while clk is low, so the level just before a rising edge
  // decides whether that edge passes.
  longint unsigned pulses = 0;
  longint unsigned cycles = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable | scan_en) pulses <= pulses + 1;
  end

  final $display("gate_pulses %m pulses %0d cycles %0d", pulses, cycles);

endmodule
