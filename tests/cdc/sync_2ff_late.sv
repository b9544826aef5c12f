module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  // Metastable first stage: when d changed within the window before an edge, the
  // stage takes at random the new value or the one before the change, as a flop that
  // resolves late or catches a short pulse.
  localparam realtime WINDOW = 5.0;

  logic meta;
  logic previous;
  realtime changed = -1.0e9;

  always @(posedge d or negedge d) begin
    previous = !d;
    changed = $realtime;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      q <= 1'b0;
    end else begin
      meta <= ($realtime - changed < WINDOW && $urandom_range(1) == 1) ? previous : d;
      q <= meta;
    end
  end

endmodule
