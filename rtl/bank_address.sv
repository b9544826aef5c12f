module bank_address
  import rdp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        stall,
  input  logic                        cand_valid,
  input  logic [2:0]                  cand_pass,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]                 list_a,
  input  logic [47:0]                 list_b,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                  read_a,
  output logic [3:0][BANK_ADDR_W-1:0] addr_a,
  output logic [3:0]                  read_b,
  output logic [3:0][BANK_ADDR_W-1:0] addr_b,
  output logic                        valid,
  output logic [2:0]                  pass,
  output select_t                     select_a,
  output select_t                     select_b
);

  // list read in flight
  logic       list_valid;
  logic [2:0] list_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= 1'b0;
      list_pass <= '0;
      valid <= 1'b0;
    end else if (!stall) begin
      list_valid <= cand_valid;
      list_pass <= cand_pass;
      valid <= list_valid;
    end
  end

  // stage register, the peak record without its magnitude
  typedef struct packed {
    logic signed [4:0] doppler_offset;
    logic signed [4:0] range_offset;
    logic [4:0]        doppler_bin;
    logic [6:0]        range_bin;
  } place_t;

  localparam int PLACE_W = $bits(place_t);

  logic   stage_clock;
  place_t place_a;
  place_t place_b;

  clock_gate u_gate (
    .clk      (clk),
    .enable   (list_valid & !stall),
    .scan_en  (scan_en),
    .gated_clk(stage_clock)
  );

  always_ff @(posedge stage_clock or negedge rst_n) begin
    if (!rst_n) begin
      pass <= '0;
      place_a <= '0;
      place_b <= '0;
    end else begin
      pass <= list_pass;
      place_a <= list_a[PLACE_W-1:0];
      place_b <= list_b[PLACE_W-1:0];
    end
  end

  // cell and neighbour locations
  // A neighbour beyond bin 0 or 31 is replaced by the edge cell itself.
  for (genvar m = 0; m < 2; m++) begin : g_map
    place_t                      peak;
    logic [4:0]                  bin;
    logic [4:0]                  neighbour;
    logic                        upward;
    logic [4:0]                  offset;
    logic [3:0]                  read;
    logic [3:0][BANK_ADDR_W-1:0] addr;
    select_t                     select;

    assign peak = (m == 0) ? place_a : place_b;
    assign bin = peak.doppler_bin;
    assign offset = peak.doppler_offset;
    assign upward = !offset[4];

    always_comb begin
      if (upward) begin
        neighbour = (bin == 5'd31) ? bin : bin + 5'd1;
      end else begin
        neighbour = (bin == 5'd0) ? bin : bin - 5'd1;
      end
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic cell_here;

      assign cell_here = bin[2:1] == 2'(b);
      assign read[b] = valid & !stall & (cell_here | (neighbour[2:1] == 2'(b)));
      assign addr[b] = cell_here ? {peak.range_bin, bin[4:3]} : {peak.range_bin, neighbour[4:3]};
    end

    assign select.cell_bank = bin[2:1];
    assign select.cell_half = bin[0];
    assign select.neighbour_bank = neighbour[2:1];
    assign select.neighbour_half = neighbour[0];
    assign select.weight = upward ? offset[3:0] : 4'(-offset);
    assign select.fine_range = {1'b0, peak.range_bin, 4'b0000} + {{7{peak.range_offset[4]}}, peak.range_offset};
    assign select.fine_doppler = {1'b0, bin, 4'b0000} + {{5{offset[4]}}, offset};
  end

  assign read_a = g_map[0].read;
  assign addr_a = g_map[0].addr;
  assign read_b = g_map[1].read;
  assign addr_b = g_map[1].addr;
  assign select_a = g_map[0].select;
  assign select_b = g_map[1].select;

endmodule
