package rdp_pkg;

  // sizing
  localparam int PEAKS = 48;
  localparam int IDX_W = 7;
  localparam int KEY_W = 14;
  localparam int MAG_W = 16;
  localparam int PASSES = 5;

  // sorter entries served by one copy of the broadcast and window registers
  localparam int SORT_GROUP = 8;
  localparam int SORT_GROUPS = (PEAKS + SORT_GROUP - 1) / SORT_GROUP;

  // candidate budget per frame, with a reserve for every later visit
  localparam int CAND_BUDGET = 52 * PEAKS;
  localparam int CAND_RESERVE = 8;

  // map geometry
  localparam int RANGE_BINS = 128;
  localparam int DOPPLER_BINS = 32;
  localparam int CELL_W = 12;
  localparam int BANK_ADDR_W = 9;
  localparam int LIST_ADDR_W = 8;

  // target record FIFO
  localparam int FIFO_DEPTH = 8;

  // copies of the pipeline stall, by the region that each one stops
  localparam int STALL_COPIES = 4;
  localparam int STALL_TARGET = 0;
  localparam int STALL_GROUP_A = 1;
  localparam int STALL_GROUP_B = 2;
  localparam int STALL_SWEEP = 3;

  // settings reset values
  localparam logic [15:0] THRESHOLD_RESET = 16'd2048;
  localparam logic [7:0] COUPLING_RESET = 8'd32;
  localparam logic [13:0] FOLD_RESET = 14'd512;
  localparam logic [9:0] KEY_TOL_RESET = 10'd16;
  localparam logic [3:0] DOPPLER_TOL_RESET = 4'd1;
  localparam logic [10:0] PHASE_TOL_RESET = 11'd256;
  localparam logic ENABLE_RESET = 1'b1;

  typedef struct packed {
    logic enable;
    logic [10:0] phase_tol;
    logic [3:0] doppler_tol;
    logic [9:0] key_tol;
    logic [13:0] fold;
    logic [7:0] coupling;
    logic [15:0] threshold;
  } settings_t;

  localparam settings_t SETTINGS_RESET = {
    ENABLE_RESET,
    PHASE_TOL_RESET,
    DOPPLER_TOL_RESET,
    KEY_TOL_RESET,
    FOLD_RESET,
    COUPLING_RESET,
    THRESHOLD_RESET
  };

  // peak list word
  typedef struct packed {
    logic [9:0] zero;
    logic [MAG_W-1:0] magnitude;
    logic signed [4:0] doppler_offset;
    logic signed [4:0] range_offset;
    logic [4:0] doppler_bin;
    logic [6:0] range_bin;
  } peak_t;

  // read selects and fine position of one peak, bank address to phase unit
  typedef struct packed {
    logic [1:0] cell_bank;
    logic       cell_half;
    logic [1:0] neighbour_bank;
    logic       neighbour_half;
    logic [3:0] weight;
    logic [11:0] fine_range;
    logic [9:0] fine_doppler;
  } select_t;

  // status snapshot, core to ring
  typedef struct packed {
    logic        copied;
    logic        loaded;
    logic        dropped;
    logic        overflow;
    logic [7:0]  errors;
    logic [15:0] frames;
  } status_t;

endpackage
