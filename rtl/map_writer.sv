module map_writer
  import rdp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   cell_valid,
  input  logic [31:0]            cell_data,
  input  logic [CELL_W-1:0]      cell_index,
  input  logic                   slope,
  output logic [3:0]             write_a,
  output logic [3:0]             write_b,
  output logic [BANK_ADDR_W-1:0] write_addr,
  output logic [63:0]            write_data
);

  // even cell of the pair
  logic        even_clock;
  logic [31:0] even_data;

  clock_gate u_gate (
    .clk      (clk),
    .enable   (cell_valid & !cell_index[0]),
    .scan_en  (scan_en),
    .gated_clk(even_clock)
  );

  always_ff @(posedge even_clock or negedge rst_n) begin
    if (!rst_n) begin
      even_data <= '0;
    end else begin
      even_data <= cell_data;
    end
  end

  // word write on the odd cell
  logic [3:0] bank_select;

  always_comb begin
    bank_select = '0;
    bank_select[cell_index[2:1]] = cell_valid & cell_index[0];
  end

  assign write_a = slope ? 4'b0000 : bank_select;
  assign write_b = slope ? bank_select : 4'b0000;
  assign write_addr = {cell_index[11:5], cell_index[4:3]};
  assign write_data = {cell_data, even_data};

endmodule
