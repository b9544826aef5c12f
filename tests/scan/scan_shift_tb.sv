`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam int CHAINS = 8;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire map_ready;
  wire tgt_valid;
  wire [63:0] tgt_data;
  wire ring_out;

  // shift mode with both resets inactive and every functional input idle
  rdp u_dut (
    .clk_core    (clk_core),
    .rst_core_n  (1'b1),
    .map_valid   (1'b0),
    .map_ready   (map_ready),
    .map_data    (32'd0),
    .map_slope   (1'b0),
    .map_frame   (1'b0),
    .tgt_valid   (tgt_valid),
    .tgt_ready   (1'b0),
    .tgt_data    (tgt_data),
    .clk_ring    (clk_ring),
    .rst_ring_n  (1'b1),
    .ring_in     (1'b0),
    .ring_out    (ring_out),
    .ring_shift  (1'b0),
    .ring_capture(1'b0),
    .ring_update (1'b0),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) clk_core = ~clk_core;
  always #(PERIOD / 2) clk_ring = ~clk_ring;

  function automatic logic pattern(int step);
    return (step % 4) >= 2;
  endfunction

  int length [CHAINS];
  int longest = 0;
  int errors [CHAINS];
  int first_known [CHAINS];
  int value;
  int failed = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("FAIL chain %0d has no length", chain);
        $finish;
      end
      length[chain] = value;
      longest = length[chain] > longest ? length[chain] : longest;
      errors[chain] = 0;
      first_known[chain] = -1;
    end

    // The pattern bit applied before edge k + 1 leaves chain i after edge k + length[i].
    // Every flop starts unknown, so scan_out must stay unknown until exactly then.
    for (int edge_count = 0; edge_count <= longest + 16; edge_count++) begin
      if (edge_count > 0) begin
        @(negedge clk_core);
        for (int chain = 0; chain < CHAINS; chain++) begin
          logic expected;
          logic seen;
          seen = scan_out[chain];
          if (first_known[chain] < 0 && !$isunknown(seen)) begin
            first_known[chain] = edge_count;
          end
          if (edge_count < length[chain]) begin
            if (!$isunknown(seen)) begin
              if (errors[chain] == 0) begin
                $display("FAIL chain %0d: scan_out known (%b) after %0d edges, before its length %0d",
                  chain, seen, edge_count, length[chain]);
              end
              errors[chain]++;
            end
          end else begin
            expected = pattern(edge_count - length[chain]);
            if (seen !== expected) begin
              if (errors[chain] == 0) begin
                $display("FAIL chain %0d: scan_out %b after %0d edges, expected %b",
                  chain, seen, edge_count, expected);
              end
              errors[chain]++;
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(edge_count);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%s chain %0d: %0d flops, pattern out after %0d edges, %0d mismatches",
        errors[chain] ? "FAIL" : "PASS", chain, length[chain], first_known[chain], errors[chain]);
      failed += errors[chain] != 0;
    end
    if (failed) begin
      $display("scan_shift: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("scan_shift: all %0d chains passed", CHAINS);
    end
    $finish;
  end

endmodule

// Every scan flop of the netlist is mapped to one of these. The kit's models give Q no delay,
// so a flop behind several clock buffers, which sees its edge some delta cycles late, takes
// its neighbour's new value and the chain loses a bit. One nanosecond on Q removes that race.
module scan_flop_sdfrbpq_1 (output Q, input D, SCD, SCE, RESET_B, CLK);
  wire q_cell;
  sg13g2_sdfrbpq_1 u_cell (.Q(q_cell), .D(D), .SCD(SCD), .SCE(SCE), .RESET_B(RESET_B), .CLK(CLK));
  assign #1 Q = q_cell;
endmodule

module scan_flop_sdfrbpq_2 (output Q, input D, SCD, SCE, RESET_B, CLK);
  wire q_cell;
  sg13g2_sdfrbpq_2 u_cell (.Q(q_cell), .D(D), .SCD(SCD), .SCE(SCE), .RESET_B(RESET_B), .CLK(CLK));
  assign #1 Q = q_cell;
endmodule

module scan_flop_sdfrbp_1 (output Q, Q_N, input D, SCD, SCE, RESET_B, CLK);
  wire q_cell;
  wire q_n_cell;
  sg13g2_sdfrbp_1 u_cell (.Q(q_cell), .Q_N(q_n_cell), .D(D), .SCD(SCD), .SCE(SCE), .RESET_B(RESET_B), .CLK(CLK));
  assign #1 Q = q_cell;
  assign #1 Q_N = q_n_cell;
endmodule

module scan_flop_sdfrbp_2 (output Q, Q_N, input D, SCD, SCE, RESET_B, CLK);
  wire q_cell;
  wire q_n_cell;
  sg13g2_sdfrbp_2 u_cell (.Q(q_cell), .Q_N(q_n_cell), .D(D), .SCD(SCD), .SCE(SCE), .RESET_B(RESET_B), .CLK(CLK));
  assign #1 Q = q_cell;
  assign #1 Q_N = q_n_cell;
endmodule

module scan_flop_sdfbbp_1 (output Q, Q_N, input D, SCD, SCE, RESET_B, SET_B, CLK);
  wire q_cell;
  wire q_n_cell;
  sg13g2_sdfbbp_1 u_cell (.Q(q_cell), .Q_N(q_n_cell), .D(D), .SCD(SCD), .SCE(SCE), .RESET_B(RESET_B),
    .SET_B(SET_B), .CLK(CLK));
  assign #1 Q = q_cell;
  assign #1 Q_N = q_n_cell;
endmodule
