module map_writer
  import rdp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   cell_valid,
  input  logic [31:0]            cell_data,
  input  logic [1:0][31:0]       cell_copies,
  input  logic [CELL_W-1:0]      cell_index,
  input  logic                   slope,
  output logic [3:0]             write_a,
  output logic [3:0]             write_b,
  output logic [BANK_ADDR_W-1:0] write_addr,
  output logic [1:0][63:0]       write_data
);

  // even cell of the pair, one copy for each bank group
  logic even_clock;

  clock_gate u_gate (
    .clk      (clk),
    .enable   (cell_valid & !cell_index[0]),
    .scan_en  (scan_en),
    .gated_clk(even_clock)
  );

  for (genvar g = 0; g < 2; g++) begin : g_even
    logic [31:0] data_copy;

    always_ff @(posedge even_clock or negedge rst_n) begin
      if (!rst_n) begin
        data_copy <= '0;
      end else begin
        data_copy <= cell_data;
      end
    end

    assign write_data[g] = {cell_copies[g], data_copy};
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

endmodule
