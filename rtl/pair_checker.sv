module pair_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall,
  input  logic        in_valid,
  input  logic [11:0] phase_a,
  input  logic [11:0] phase_b,
  input  logic [2:0]  pass,
  input  logic [11:0] fine_range_a,
  input  logic [11:0] fine_range_b,
  input  logic [9:0]  fine_doppler_a,
  input  logic [9:0]  fine_doppler_b,
  input  logic [10:0] phase_tol,
  output logic        rec_valid,
  output logic [63:0] record
);

  // wrapped difference, read as signed 12 bit
  logic [11:0] difference;
  logic [11:0] distance;
  logic        accept;

  assign difference = phase_a - phase_b;
  assign distance = difference[11] ? -difference : difference;
  assign accept = in_valid & (distance <= {1'b0, phase_tol});

  // record register
  logic record_clock;

  clock_gate u_gate (
    .clk      (clk),
    .enable   (!stall & (in_valid | rec_valid)),
    .scan_en  (scan_en),
    .gated_clk(record_clock)
  );

  always_ff @(posedge record_clock or negedge rst_n) begin
    if (!rst_n) rec_valid <= 1'b0;
    else rec_valid <= accept;
  end

  always_ff @(posedge record_clock) begin
    record <= {1'b0, pass, fine_range_a, fine_range_b, fine_doppler_a, fine_doppler_b,
               difference, 4'b0000};
  end

endmodule
