`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real RING_PERIOD = 40.0;
  localparam real RESET_LENGTH = 3.0 * RING_PERIOD;
  localparam int CORE_CYCLES = 200;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  wire map_ready;
  wire tgt_valid;
  wire [63:0] tgt_data;
  wire ring_out;
  wire [7:0] scan_out;

  // functional mode, every input idle and the target side ready
  rdp u_dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .map_valid   (1'b0),
    .map_ready   (map_ready),
    .map_data    (32'd0),
    .map_slope   (1'b0),
    .map_frame   (1'b0),
    .tgt_valid   (tgt_valid),
    .tgt_ready   (1'b1),
    .tgt_data    (tgt_data),
    .clk_ring    (clk_ring),
    .rst_ring_n  (rst_ring_n),
    .ring_in     (1'b0),
    .ring_out    (ring_out),
    .ring_shift  (1'b0),
    .ring_capture(1'b0),
    .ring_update (1'b0),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(RING_PERIOD / 2) clk_ring = ~clk_ring;

  logic released = 1'b0;
  int core_edges = 0;
  int ring_edges = 0;
  int unknown = 0;

  task automatic report(string name, string value, string clock, int count);
    if (unknown < 10) begin
      $display("FAIL %s is %s at %s edge %0d after reset release (%0t)", name, value, clock, count, $realtime);
    end
    unknown++;
  endtask

  always @(posedge clk_core) begin
    if (released) begin
      core_edges++;
      if ($isunknown(map_ready)) report("map_ready", $sformatf("%b", map_ready), "clk_core", core_edges);
      if ($isunknown(tgt_valid)) report("tgt_valid", $sformatf("%b", tgt_valid), "clk_core", core_edges);
      if ($isunknown(scan_out)) report("scan_out", $sformatf("%b", scan_out), "clk_core", core_edges);
    end
  end

  always @(posedge clk_ring) begin
    if (released) begin
      ring_edges++;
      if ($isunknown(ring_out)) report("ring_out", $sformatf("%b", ring_out), "clk_ring", ring_edges);
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    released = 1'b1;
    repeat (CORE_CYCLES) @(posedge clk_core);
    #1;
    if (unknown) begin
      $display("xcheck: FAIL %0d unknown control outputs in %0d clk_core and %0d clk_ring edges",
        unknown, core_edges, ring_edges);
    end else begin
      $display("xcheck: PASS no unknown control output in %0d clk_core and %0d clk_ring edges, map_ready %b",
        core_edges, ring_edges, map_ready);
    end
    $finish;
  end

endmodule
