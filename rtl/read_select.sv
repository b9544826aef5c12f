module read_select
  import rdp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             stall,
  input  logic             in_valid,
  input  logic [2:0]       in_pass,
  input  select_t          in_select,
  input  logic [3:0][63:0] data,
  output logic             out_valid,
  output logic [2:0]       pass,
  output logic [31:0]      cell_data,
  output logic [31:0]      neighbour_data,
  output logic [3:0]       weight,
  output logic [11:0]      fine_range,
  output logic [9:0]       fine_doppler
);

  typedef struct packed {
    logic [2:0] pass;
    select_t    select;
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
      read_carry <= {in_pass, in_select};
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
  function automatic logic [31:0] pick(logic [3:0][63:0] words, logic [1:0] bank, logic half);
    logic [63:0] word;
    word = words[bank];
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
      cell_data <= '0;
      neighbour_data <= '0;
      weight <= '0;
      fine_range <= '0;
      fine_doppler <= '0;
    end else begin
      pass <= capture_carry.pass;
      cell_data <= pick(data, capture_carry.select.cell_bank, capture_carry.select.cell_half);
      neighbour_data <= pick(data, capture_carry.select.neighbour_bank, capture_carry.select.neighbour_half);
      weight <= capture_carry.select.weight;
      fine_range <= capture_carry.select.fine_range;
      fine_doppler <= capture_carry.select.fine_doppler;
    end
  end

endmodule
