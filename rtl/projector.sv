module projector
  import rdp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             peak_valid,
  input  logic [11:0]      fine_range,
  input  logic [9:0]       fine_doppler,
  input  logic [4:0]       dbin,
  input  logic [IDX_W-1:0] peak_index,
  input  logic             slope,
  input  logic [7:0]       coupling,
  output logic             ins_valid_a,
  output logic             ins_valid_b,
  output logic [KEY_W-1:0] ins_key,
  output logic [IDX_W-1:0] ins_idx,
  output logic [4:0]       ins_dbin,
  output logic             busy
);

  logic               product_valid;
  logic               product_clk;
  logic signed [17:0] product;
  logic signed [11:0] product_range;
  logic [IDX_W-1:0]   product_idx;
  logic [4:0]         product_dbin;
  logic               product_slope;

  // stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      ins_valid_a <= 1'b0;
      ins_valid_b <= 1'b0;
    end else begin
      product_valid <= peak_valid & ~clear;
      ins_valid_a <= product_valid & ~product_slope & ~clear;
      ins_valid_b <= product_valid & product_slope & ~clear;
    end
  end

  assign busy = product_valid | ins_valid_a | ins_valid_b;

  // doppler product
  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (peak_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= 18'(signed'({1'b0, coupling}) * signed'(fine_doppler));
    product_range <= fine_range;
    product_idx <= peak_index;
    product_dbin <= dbin;
    product_slope <= slope;
  end

  // rounded key
  logic               key_clk;
  logic signed [19:0] scaled_range;
  logic signed [19:0] product_wide;
  logic signed [19:0] half_unit;
  logic signed [19:0] moved;
  logic [KEY_W-1:0]   rounded;

  assign scaled_range = {{2{product_range[11]}}, product_range, 6'd0};
  // slope 0 subtracts the product as its complement plus one
  assign product_wide = 20'(product) ^ {20{~product_slope}};
  assign half_unit = {14'd0, 1'b1, 4'd0, ~product_slope};
  assign moved = scaled_range + product_wide + half_unit;
  assign rounded = KEY_W'(moved >>> 6);

  clock_gate u_key_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (key_clk)
  );

  always_ff @(posedge key_clk) begin
    ins_key <= rounded;
    ins_idx <= product_idx;
    ins_dbin <= product_dbin;
  end

endmodule
