module key_sorter
  import rdp_pkg::*;
#(
  parameter int ENTRIES = PEAKS
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               ins_valid,
  input  logic [KEY_W-1:0]   ins_key,
  input  logic [IDX_W-1:0]   ins_idx,
  input  logic [4:0]         ins_dbin,
  output logic [IDX_W-1:0]   count,
  input  logic [ENTRIES-1:0] rd_select,
  output logic [KEY_W-1:0]   rd_key,
  output logic [IDX_W-1:0]   rd_idx,
  output logic [4:0]         rd_dbin,
  input  logic [SORT_GROUPS-1:0][15:0] win_lo,
  input  logic [SORT_GROUPS-1:0][15:0] win_hi,
  input  logic [SORT_GROUPS-1:0][4:0]  win_dbin,
  input  logic [SORT_GROUPS-1:0]       win_half,
  input  logic [SORT_GROUPS-1:0][3:0]  win_tol_d,
  output logic [ENTRIES-1:0] match,
  output logic               busy
);

  logic               entry_valid [ENTRIES];
  logic [KEY_W-1:0]   entry_key [ENTRIES];
  logic [IDX_W-1:0]   entry_idx [ENTRIES];
  logic [4:0]         entry_dbin [ENTRIES];

  // broadcast registers, one copy for each group of entries
  // Each copy drives the compares and selects of its own eight entries, so the insert
  // loop starts at a register beside them. Synthesis keeps the copies (flow/synth.tcl).
  localparam int GROUPS = (ENTRIES + SORT_GROUP - 1) / SORT_GROUP;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic             valid_copy;
    logic [KEY_W-1:0] key_copy;
    logic [IDX_W-1:0] idx_copy;
    logic [4:0]       dbin_copy;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_copy <= 1'b0;
      end else begin
        valid_copy <= ins_valid & ~clear;
      end
    end

    always_ff @(posedge clk) begin
      key_copy <= ins_key;
      idx_copy <= ins_idx;
      dbin_copy <= ins_dbin;
    end

    // shared key comparator
    // The insertion compare (key > new key) also serves the low window edge
    // (key >= lo), so match is only valid while no insert is in flight.
    logic signed [15:0] bound;

    assign bound = valid_copy ? 16'(signed'(key_copy)) : signed'(win_lo[g]);

    // doppler window edges
    // With low = dA - tolD and high = dA + tolD taken modulo 32, a regular pass
    // needs dbin in [low, high] and a half pass needs dbin >= low after a borrow
    // or dbin <= high after a carry, so every entry uses the same two compares.
    logic [4:0] low_edge;
    logic [4:0] high_edge;
    logic       low_wrapped;
    logic       high_wrapped;

    assign {low_wrapped, low_edge} = {1'b0, win_dbin[g]} - {2'b0, win_tol_d[g]};
    assign {high_wrapped, high_edge} = {1'b0, win_dbin[g]} + {2'b0, win_tol_d[g]};

    // group clock
    // The group's entries are clocked in every insert and clear cycle, and each entry
    // keeps its value unless it loads. The gate's enable is then a registered term, where
    // an enable taken from the compares missed its setup at the gate, whose clock runs
    // ahead of its registers' by the gated subtree.
    logic gated_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (clear | valid_copy),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );
  end

  logic new_valid;

  assign new_valid = g_group[0].valid_copy;
  assign busy = new_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (new_valid) begin
      count <= count + 1'b1;
    end
  end

  // entry compares
  logic [ENTRIES-1:0] larger;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_compare
    localparam int G = i / SORT_GROUP;

    logic signed [15:0] key_wide;
    logic               above;
    logic               below_hi;
    logic               dop_above;
    logic               dop_below;
    logic               dop_ok;

    assign key_wide = 16'(signed'(entry_key[i]));
    assign above = signed'({key_wide, ~g_group[G].valid_copy}) > signed'({g_group[G].bound, 1'b0});
    assign below_hi = key_wide <= signed'(win_hi[G]);
    assign dop_above = entry_dbin[i] >= g_group[G].low_edge;
    assign dop_below = entry_dbin[i] <= g_group[G].high_edge;
    assign dop_ok = win_half[G] ? ((g_group[G].low_wrapped & dop_above) | (g_group[G].high_wrapped & dop_below)) : ((g_group[G].low_wrapped | dop_above) & (g_group[G].high_wrapped | dop_below));
    assign larger[i] = ~entry_valid[i] | above;
    assign match[i] = entry_valid[i] & above & below_hi & dop_ok;
  end

  // entry update
  // Entry i takes its lower neighbour when that one moves up, otherwise the
  // new key if it is the first larger entry.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    localparam int G = i / SORT_GROUP;

    logic             load;
    logic [KEY_W-1:0] next_key;
    logic [IDX_W-1:0] next_idx;
    logic [4:0]       next_dbin;
    logic             valid_q;
    logic [KEY_W-1:0] key_q;
    logic [IDX_W-1:0] idx_q;
    logic [4:0]       dbin_q;

    if (i == 0) begin : g_first
      assign load = clear | (g_group[G].valid_copy & larger[0]);
      assign next_key = g_group[G].key_copy;
      assign next_idx = g_group[G].idx_copy;
      assign next_dbin = g_group[G].dbin_copy;
    end else begin : g_other
      logic shift;

      assign shift = larger[i-1];
      assign load = clear | (g_group[G].valid_copy & (shift ? entry_valid[i-1] : larger[i]));
      assign next_key = shift ? entry_key[i-1] : g_group[G].key_copy;
      assign next_idx = shift ? entry_idx[i-1] : g_group[G].idx_copy;
      assign next_dbin = shift ? entry_dbin[i-1] : g_group[G].dbin_copy;
    end

    always_ff @(posedge g_group[G].gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else if (load) begin
        valid_q <= ~clear;
      end
    end

    always_ff @(posedge g_group[G].gated_clk) begin
      if (load) begin
        key_q <= next_key;
        idx_q <= next_idx;
        dbin_q <= next_dbin;
      end
    end

    assign entry_valid[i] = valid_q;
    assign entry_key[i] = key_q;
    assign entry_idx[i] = idx_q;
    assign entry_dbin[i] = dbin_q;
  end

  // read port
  // The select is one-hot from a register, so each entry drives one AND term
  // instead of the first level of a 48-way mux.
  always_comb begin
    rd_key = '0;
    rd_idx = '0;
    rd_dbin = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      rd_key = rd_key | (entry_key[i] & {KEY_W{rd_select[i]}});
      rd_idx = rd_idx | (entry_idx[i] & {IDX_W{rd_select[i]}});
      rd_dbin = rd_dbin | (entry_dbin[i] & {5{rd_select[i]}});
    end
  end

endmodule
