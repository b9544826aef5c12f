module phase_unit #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  stall,
  input  logic                  in_valid,
  input  logic [31:0]           cell_data,
  input  logic [31:0]           neighbour_data,
  input  logic [3:0]            weight,
  input  logic [SIDE_WIDTH-1:0] side_in,
  output logic                  out_valid,
  output logic [11:0]           phase,
  output logic [SIDE_WIDTH-1:0] side_out
);

  localparam int STAGES = 8;
  // the largest x or y reached is about 76300, so 18 bits never overflow
  localparam int WIDTH = 18;

  // atan(2^-i) in 1/65536 turn, iteration 0 in the lowest bits
  localparam logic [191:0] ANGLE_TABLE = {
    16'd5, 16'd10, 16'd20, 16'd41, 16'd81, 16'd163,
    16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  function automatic logic [15:0] angle(int i);
    return ANGLE_TABLE[16*i +: 16];
  endfunction

  typedef struct packed {
    logic signed [WIDTH-1:0] x;
    logic signed [WIDTH-1:0] y;
    logic [15:0]             z;
  } vector_t;

  function automatic vector_t rotate(vector_t current, int shift, logic [15:0] turn);
    logic signed [WIDTH-1:0] x;
    logic signed [WIDTH-1:0] y;
    vector_t next;
    x = current.x;
    y = current.y;
    if (y[WIDTH-1]) begin
      next.x = x - (y >>> shift);
      next.y = y + (x >>> shift);
      next.z = current.z - turn;
    end else begin
      next.x = x + (y >>> shift);
      next.y = y - (x >>> shift);
      next.z = current.z + turn;
    end
    return next;
  endfunction

  // stage clock gates, a stage loads only when something moves through it
  logic [STAGES:1] stage_clock;

  for (genvar s = 1; s <= STAGES; s++) begin : gen_stage
    logic                  upstream;
    logic                  valid;
    logic [SIDE_WIDTH-1:0] side;

    if (s == 1) begin : gen_first
      assign upstream = in_valid;
      always_ff @(posedge stage_clock[s]) side <= side_in;
    end else begin : gen_next
      assign upstream = gen_stage[s-1].valid;
      always_ff @(posedge stage_clock[s]) side <= gen_stage[s-1].side;
    end

    clock_gate u_gate (
      .clk      (clk),
      .enable   (!stall & (upstream | valid)),
      .scan_en  (scan_en),
      .gated_clk(stage_clock[s])
    );

    always_ff @(posedge stage_clock[s] or negedge rst_n) begin
      if (!rst_n) valid <= 1'b0;
      else valid <= upstream;
    end
  end

  // stage 1: cell and neighbour difference
  logic signed [15:0] cell_i;
  logic signed [15:0] cell_q;
  logic signed [16:0] delta_i;
  logic signed [16:0] delta_q;
  logic [3:0]         cell_weight;

  always_ff @(posedge stage_clock[1]) begin
    cell_i <= cell_data[15:0];
    cell_q <= cell_data[31:16];
    delta_i <= 17'($signed(neighbour_data[15:0])) - 17'($signed(cell_data[15:0]));
    delta_q <= 17'($signed(neighbour_data[31:16])) - 17'($signed(cell_data[31:16]));
    cell_weight <= weight;
  end

  // stage 2: interpolation, (16 - w) * c + w * n = 16 * c + w * (n - c)
  logic signed [21:0] sum_i;
  logic signed [21:0] sum_q;
  logic signed [15:0] point_x;
  logic signed [15:0] point_y;

  assign sum_i = (22'(cell_i) <<< 4) + delta_i * $signed({1'b0, cell_weight});
  assign sum_q = (22'(cell_q) <<< 4) + delta_q * $signed({1'b0, cell_weight});

  always_ff @(posedge stage_clock[2]) begin
    point_x <= 16'(sum_i >>> 4);
    point_y <= 16'(sum_q >>> 4);
  end

  // stage 3: half-plane fold and iterations 0 and 1
  // z starts at 8 so that the final phase is a plain truncation of z
  logic signed [WIDTH-1:0] wide_x;
  logic signed [WIDTH-1:0] wide_y;
  vector_t                 folded;
  vector_t                 vector_1;

  assign wide_x = WIDTH'(point_x);
  assign wide_y = WIDTH'(point_y);
  assign folded = point_x[15] ? {-wide_x, -wide_y, 16'd32776} : {wide_x, wide_y, 16'd8};

  always_ff @(posedge stage_clock[3]) begin
    vector_1 <= rotate(rotate(folded, 0, angle(0)), 1, angle(1));
  end

  // stages 4 to 7: two iterations each
  vector_t vector_3;
  vector_t vector_5;
  vector_t vector_7;
  vector_t vector_9;

  always_ff @(posedge stage_clock[4]) vector_3 <= rotate(rotate(vector_1, 2, angle(2)), 3, angle(3));
  always_ff @(posedge stage_clock[5]) vector_5 <= rotate(rotate(vector_3, 4, angle(4)), 5, angle(5));
  always_ff @(posedge stage_clock[6]) vector_7 <= rotate(rotate(vector_5, 6, angle(6)), 7, angle(7));
  always_ff @(posedge stage_clock[7]) vector_9 <= rotate(rotate(vector_7, 8, angle(8)), 9, angle(9));

  // stage 8: iterations 10 and 11, only y of 10 and z of 11 are needed
  logic signed [WIDTH-1:0] y_10;
  logic [15:0]             z_10;
  logic [15:0]             z_11;

  assign y_10 = vector_9.y[WIDTH-1] ? vector_9.y + (vector_9.x >>> 10) : vector_9.y - (vector_9.x >>> 10);
  assign z_10 = vector_9.y[WIDTH-1] ? vector_9.z - angle(10) : vector_9.z + angle(10);
  assign z_11 = y_10[WIDTH-1] ? z_10 - angle(11) : z_10 + angle(11);

  always_ff @(posedge stage_clock[8]) phase <= 12'(z_11 >> 4);

  assign out_valid = gen_stage[STAGES].valid;
  assign side_out = gen_stage[STAGES].side;

endmodule
