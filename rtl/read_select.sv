module read_select
  import rdp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             stall,
  input  logic             in_valid,
  input  logic [2:0]       in_pass,
  input  select_t          in_select_a,
  input  select_t          in_select_b,
  input  logic [3:0][63:0] data_a,
  input  logic [3:0][63:0] data_b,
  output logic             out_valid,
  output logic [2:0]       pass,
  output logic [31:0]      cell_a,
  output logic [31:0]      neighbour_a,
  output logic [3:0]       weight_a,
  output logic [11:0]      fine_range_a,
  output logic [9:0]       fine_doppler_a,
  output logic [31:0]      cell_b,
  output logic [31:0]      neighbour_b,
  output logic [3:0]       weight_b,
  output logic [11:0]      fine_range_b,
  output logic [9:0]       fine_doppler_b
);

  typedef struct packed {
    logic [2:0] pass;
    select_t    select_a;
    select_t    select_b;
  } carry_t;

  // valids of the bank read, capture and select stages
  logic read_valid;
  logic capture_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (!stall) begin
      read_valid <= in_valid;
      capture_valid <= read_valid;
      out_valid <= capture_valid;
    end
  end

  // selects beside the bank read and the capture registers
  logic   read_clock;
  logic   capture_clock;
  carry_t read_carry;
  carry_t capture_carry;

  clock_gate u_read_gate (
    .clk      (clk),
    .enable   (in_valid & !stall),
    .scan_en  (scan_en),
    .gated_clk(read_clock)
  );

  clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (read_valid & !stall),
    .scan_en  (scan_en),
    .gated_clk(capture_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_carry <= '0;
    end else begin
      read_carry <= {in_pass, in_select_a, in_select_b};
    end
  end

  always_ff @(posedge capture_clock or negedge rst_n) begin
    if (!rst_n) begin
      capture_carry <= '0;
    end else begin
      capture_carry <= read_carry;
    end
  end

  // read mux
  function automatic logic [31:0] pick(logic [3:0][63:0] data, logic [1:0] bank, logic half);
    logic [63:0] word;
    word = data[bank];
    return half ? word[63:32] : word[31:0];
  endfunction

  logic select_clock;

  clock_gate u_select_gate (
    .clk      (clk),
    .enable   (capture_valid & !stall),
    .scan_en  (scan_en),
    .gated_clk(select_clock)
  );

  always_ff @(posedge select_clock or negedge rst_n) begin
    if (!rst_n) begin
      pass <= '0;
      cell_a <= '0;
      neighbour_a <= '0;
      weight_a <= '0;
      fine_range_a <= '0;
      fine_doppler_a <= '0;
      cell_b <= '0;
      neighbour_b <= '0;
      weight_b <= '0;
      fine_range_b <= '0;
      fine_doppler_b <= '0;
    end else begin
      pass <= capture_carry.pass;
      cell_a <= pick(data_a, capture_carry.select_a.cell_bank, capture_carry.select_a.cell_half);
      neighbour_a <= pick(data_a, capture_carry.select_a.neighbour_bank, capture_carry.select_a.neighbour_half);
      weight_a <= capture_carry.select_a.weight;
      fine_range_a <= capture_carry.select_a.fine_range;
      fine_doppler_a <= capture_carry.select_a.fine_doppler;
      cell_b <= pick(data_b, capture_carry.select_b.cell_bank, capture_carry.select_b.cell_half);
      neighbour_b <= pick(data_b, capture_carry.select_b.neighbour_bank, capture_carry.select_b.neighbour_half);
      weight_b <= capture_carry.select_b.weight;
      fine_range_b <= capture_carry.select_b.fine_range;
      fine_doppler_b <= capture_carry.select_b.fine_doppler;
    end
  end

endmodule
