module pair_sweep
  import rdp_pkg::*;
#(
  parameter int ENTRIES = PEAKS
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [3:0]         start,
  input  logic [13:0]        fold,
  input  logic [9:0]         key_tol,
  input  logic [3:0]         dop_tol,
  output logic [ENTRIES-1:0] a_select,
  input  logic [KEY_W-1:0]   a_key,
  input  logic [IDX_W-1:0]   a_idx,
  input  logic [4:0]         a_dbin,
  input  logic [IDX_W-1:0]   a_count,
  output logic [SORT_GROUPS-1:0][15:0] win_lo,
  output logic [SORT_GROUPS-1:0][15:0] win_hi,
  output logic [SORT_GROUPS-1:0][4:0]  win_dbin,
  output logic [SORT_GROUPS-1:0]       win_half,
  output logic [SORT_GROUPS-1:0][3:0]  win_tol_d,
  input  logic [ENTRIES-1:0] match,
  output logic [ENTRIES-1:0] b_select,
  input  logic [IDX_W-1:0]   b_idx,
  input  logic               stall,
  output logic               cand_valid,
  output logic [2:0]         cand_pass,
  output logic [IDX_W-1:0]   cand_a_idx,
  output logic [IDX_W-1:0]   cand_b_idx,
  output logic               done,
  output logic [12:0]        cand_count,
  output logic [12:0]        dropped_count
);

  localparam int LEVELS = $clog2(ENTRIES);
  localparam int SPAN = 1 << LEVELS;
  localparam int DROP_W = $clog2(ENTRIES);
  localparam int ALLOW_W = $clog2(CAND_BUDGET + CAND_RESERVE + 1);
  localparam logic [2:0] LAST_PASS = 3'(PASSES - 1);

  // Visits pass through fetch, read, window, queued and current stages, all
  // moved together on the last cycle of the current visit. That flag is a
  // register, so the one-cycle loop is the priority encoder and the step.
  logic running;
  logic draining;
  logic flushing;
  logic step;
  logic shift;
  logic finishing;
  logic last_cycle;

  logic       fetch_valid;
  logic [2:0] fetch_pass;
  logic       fetch_last;

  logic               read_valid;
  logic [2:0]         read_pass;
  logic [KEY_W-1:0]   read_key;
  logic signed [15:0] read_lo_adjust;
  logic signed [15:0] read_hi_adjust;
  logic [IDX_W-1:0]   read_a_idx;
  logic [4:0]         read_dbin;

  logic             window_valid;
  logic [2:0]       window_pass;
  logic [IDX_W-1:0] window_a_idx;

  logic               queued_valid;
  logic [2:0]         queued_pass;
  logic [IDX_W-1:0]   queued_a_idx;
  logic [ENTRIES-1:0] queued;

  logic               cur_valid;
  logic [2:0]         cur_pass;
  logic [IDX_W-1:0]   cur_a_idx;
  logic [ENTRIES-1:0] pending;

  logic               pick_valid;
  logic [2:0]         pick_pass;
  logic [IDX_W-1:0]   pick_a_idx;

  logic [IDX_W-1:0]   a_index;
  logic [ALLOW_W-1:0] allowance;
  logic [DROP_W-1:0]  drop_amount;
  logic [ENTRIES-1:0] dropped;

  // start copies: control and clock gates, visit stages, budget, counts
  logic start_control;
  logic start_visit;
  logic start_budget;
  logic start_count;

  assign {start_count, start_budget, start_visit, start_control} = start;

  assign step = running & ~stall;
  assign shift = step & last_cycle;
  assign finishing = shift & ~queued_valid & ~window_valid & ~read_valid & ~fetch_valid;

  // lowest pending match
  // Sklansky prefix OR, so below[i] is set when a lower bit is pending.
  logic [ENTRIES-1:0] prefix [LEVELS+1];
  logic [ENTRIES-1:0] below;
  logic [ENTRIES-1:1] lowest;
  logic [ENTRIES-1:0] remaining;

  assign prefix[0] = pending;

  for (genvar level = 0; level < LEVELS; level++) begin : g_prefix
    for (genvar i = 0; i < ENTRIES; i++) begin : g_bit
      if (((i >> level) & 1) == 1) begin : g_merge
        assign prefix[level+1][i] = prefix[level][i] | prefix[level][((i >> level) << level) - 1];
      end else begin : g_pass
        assign prefix[level+1][i] = prefix[level][i];
      end
    end
  end

  assign below = {prefix[LEVELS][ENTRIES-2:0], 1'b0};
  assign lowest = pending[ENTRIES-1:1] & ~below[ENTRIES-1:1];
  assign remaining = pending & below;

  // match census
  // Balanced trees tell whether the current vector holds any, at least
  // three, and the queued vector at least two matches.
  for (genvar level = 0; level < LEVELS; level++) begin : g_census
    logic [(SPAN >> level)-1:0] pending_some;
    logic [(SPAN >> level)-1:0] pending_several;
    logic [(SPAN >> level)-1:0] pending_many;
    logic [(SPAN >> level)-1:0] queued_some;
    logic [(SPAN >> level)-1:0] queued_several;

    for (genvar i = 0; i < (SPAN >> level); i++) begin : g_node
      if (level > 0) begin : g_merge
        logic left_some;
        logic left_several;
        logic right_some;
        logic right_several;

        assign left_some = g_census[level-1].pending_some[2*i];
        assign left_several = g_census[level-1].pending_several[2*i];
        assign right_some = g_census[level-1].pending_some[2*i+1];
        assign right_several = g_census[level-1].pending_several[2*i+1];
        assign pending_some[i] = left_some | right_some;
        assign pending_several[i] = left_several | right_several | (left_some & right_some);
        assign pending_many[i] = g_census[level-1].pending_many[2*i] | g_census[level-1].pending_many[2*i+1] | (left_several & right_some) | (left_some & right_several);
        assign queued_some[i] = g_census[level-1].queued_some[2*i] | g_census[level-1].queued_some[2*i+1];
        assign queued_several[i] = g_census[level-1].queued_several[2*i] | g_census[level-1].queued_several[2*i+1] | (g_census[level-1].queued_some[2*i] & g_census[level-1].queued_some[2*i+1]);
      end else if (i < ENTRIES) begin : g_leaf
        assign pending_some[i] = pending[i];
        assign pending_several[i] = 1'b0;
        assign pending_many[i] = 1'b0;
        assign queued_some[i] = queued[i];
        assign queued_several[i] = 1'b0;
      end else begin : g_pad
        assign pending_some[i] = 1'b0;
        assign pending_several[i] = 1'b0;
        assign pending_many[i] = 1'b0;
        assign queued_some[i] = 1'b0;
        assign queued_several[i] = 1'b0;
      end
    end
  end

  logic [1:0] top_some;
  logic [1:0] top_several;
  logic [1:0] top_many;
  logic [1:0] top_queued_some;
  logic [1:0] top_queued_several;
  logic       any;
  logic       many_pending;
  logic       several_queued;

  assign top_some = g_census[LEVELS-1].pending_some;
  assign top_several = g_census[LEVELS-1].pending_several;
  assign top_many = g_census[LEVELS-1].pending_many;
  assign top_queued_some = g_census[LEVELS-1].queued_some;
  assign top_queued_several = g_census[LEVELS-1].queued_several;
  assign any = |top_some;
  assign many_pending = (|top_many) | (top_several[0] & top_some[1]) | (top_some[0] & top_several[1]);
  assign several_queued = (|top_queued_several) | (&top_queued_some);

  // matches beyond the budget
  // The matches left at the end of a visit are registered before they are counted, so
  // that the prefix OR and the count tree take a cycle each. The count still reaches
  // dropped_count before done rises.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_tally
    logic [DROP_W-1:0] node [SPAN >> level];

    for (genvar i = 0; i < (SPAN >> level); i++) begin : g_node
      if (level > 0) begin : g_sum
        assign node[i] = g_tally[level-1].node[2*i] + g_tally[level-1].node[2*i+1];
      end else if (i < ENTRIES - 1) begin : g_leaf
        assign node[i] = DROP_W'(dropped[i+1]);
      end else begin : g_pad
        assign node[i] = '0;
      end
    end
  end

  // window offsets
  // The offsets are taken from the fetched pass and registered with read_key,
  // which leaves one add in the window stage. Settings stay fixed while the
  // sweep runs.
  logic signed [15:0] shift_offset;
  logic signed [15:0] lo_adjust;
  logic signed [15:0] hi_adjust;
  logic signed [15:0] read_key_wide;

  always_comb begin
    case (fetch_pass)
      3'd1: shift_offset = 16'(signed'({2'b0, fold}));
      3'd2: shift_offset = -16'(signed'({2'b0, fold}));
      3'd3: shift_offset = 16'(signed'({3'b0, fold[13:1]}));
      3'd4: shift_offset = -16'(signed'({3'b0, fold[13:1]}));
      default: shift_offset = 16'sd0;
    endcase
  end

  assign lo_adjust = shift_offset - 16'(signed'({6'b0, key_tol}));
  assign hi_adjust = shift_offset + 16'(signed'({6'b0, key_tol}));
  assign read_key_wide = 16'(signed'(read_key));
  assign fetch_last = (a_index + 1'b1) == a_count;

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      draining <= 1'b0;
      flushing <= 1'b0;
      done <= 1'b0;
    end else begin
      running <= start_control | (running & ~finishing);
      draining <= finishing | (draining & stall);
      flushing <= (draining & ~stall) | (flushing & stall);
      done <= flushing & ~stall;
    end
  end

  // stage clocks
  // Outside pairing the sweep is idle and its pending vector is empty. The pick
  // and count registers settle while it drains and flushes, which take at least
  // one unstalled edge each, and need no clock until the next start.
  logic visit_clock;
  logic shift_clock;
  logic pick_clock;
  logic count_clock;
  logic active;

  assign active = running | draining | flushing;

  clock_gate u_visit_gate (
    .clk      (clk),
    .enable   (start_control | step),
    .scan_en  (scan_en),
    .gated_clk(visit_clock)
  );

  clock_gate u_shift_gate (
    .clk      (clk),
    .enable   (shift),
    .scan_en  (scan_en),
    .gated_clk(shift_clock)
  );

  clock_gate u_pick_gate (
    .clk      (clk),
    .enable   (active & ~stall),
    .scan_en  (scan_en),
    .gated_clk(pick_clock)
  );

  clock_gate u_count_gate (
    .clk      (clk),
    .enable   (start_control | active),
    .scan_en  (scan_en),
    .gated_clk(count_clock)
  );

  // last cycle of the current visit
  // A visit ends when at most one match is left or the allowance runs out.
  // The flag is set one cycle ahead from the census and the allowance.
  always_ff @(posedge visit_clock or negedge rst_n) begin
    if (!rst_n) begin
      last_cycle <= 1'b1;
    end else if (start_control) begin
      last_cycle <= 1'b1;
    end else begin
      if (last_cycle) begin
        last_cycle <= ~several_queued;
      end else begin
        last_cycle <= ~many_pending | (allowance == ALLOW_W'(2));
      end
    end
  end

  // visit stages
  always_ff @(posedge visit_clock or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_pass <= '0;
      a_index <= '0;
      a_select <= ENTRIES'(1);
      read_valid <= 1'b0;
      window_valid <= 1'b0;
      queued_valid <= 1'b0;
      queued <= '0;
      cur_valid <= 1'b0;
      pending <= '0;
    end else if (start_visit) begin
      fetch_valid <= a_count != '0;
      fetch_pass <= '0;
      a_index <= '0;
      a_select <= ENTRIES'(1);
      read_valid <= 1'b0;
      window_valid <= 1'b0;
      queued_valid <= 1'b0;
      cur_valid <= 1'b0;
    end else begin
      if (last_cycle) begin
        read_valid <= fetch_valid;
        window_valid <= read_valid;
        queued_valid <= window_valid;
        queued <= window_valid ? match : '0;
        cur_valid <= queued_valid;
        pending <= queued;
        if (fetch_valid) begin
          if (fetch_last) begin
            a_index <= '0;
            a_select <= ENTRIES'(1);
            fetch_pass <= fetch_pass + 1'b1;
            fetch_valid <= fetch_pass != LAST_PASS;
          end else begin
            a_index <= a_index + 1'b1;
            a_select <= {a_select[ENTRIES-2:0], 1'b0};
          end
        end
      end else begin
        pending <= remaining;
      end
    end
  end

  // read and window registers are reset so that match is never unknown
  always_ff @(posedge shift_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_pass <= '0;
      read_key <= '0;
      read_lo_adjust <= '0;
      read_hi_adjust <= '0;
      read_dbin <= '0;
    end else begin
      if (fetch_valid) begin
        read_pass <= fetch_pass;
        read_key <= a_key;
        read_lo_adjust <= lo_adjust;
        read_hi_adjust <= hi_adjust;
        read_dbin <= a_dbin;
      end
    end
  end

  // window registers, one copy for each group of sorter B's entries
  // The window reaches every entry's compare in the cycle after it is registered, so each
  // group of eight entries gets its own copy beside it. Synthesis keeps the copies
  // (flow/synth.tcl).
  logic signed [15:0] next_lo;
  logic signed [15:0] next_hi;

  assign next_lo = read_key_wide + read_lo_adjust;
  assign next_hi = read_key_wide + read_hi_adjust;

  for (genvar g = 0; g < SORT_GROUPS; g++) begin : g_window
    logic [15:0] lo_copy;
    logic [15:0] hi_copy;
    logic [4:0]  dbin_copy;
    logic        half_copy;
    logic [3:0]  tol_copy;

    always_ff @(posedge shift_clock or negedge rst_n) begin
      if (!rst_n) begin
        lo_copy <= '0;
        hi_copy <= '0;
        dbin_copy <= '0;
        half_copy <= 1'b0;
        tol_copy <= '0;
      end else begin
        lo_copy <= next_lo;
        hi_copy <= next_hi;
        dbin_copy <= read_dbin;
        half_copy <= read_pass > 3'd2;
        tol_copy <= dop_tol;
      end
    end

    assign win_lo[g] = lo_copy;
    assign win_hi[g] = hi_copy;
    assign win_dbin[g] = dbin_copy;
    assign win_half[g] = half_copy;
    assign win_tol_d[g] = tol_copy;
  end

  always_ff @(posedge shift_clock) begin
    read_a_idx <= a_idx;
    window_pass <= read_pass;
    window_a_idx <= read_a_idx;
    queued_pass <= window_pass;
    queued_a_idx <= window_a_idx;
    cur_pass <= queued_pass;
    cur_a_idx <= queued_a_idx;
  end

  // budget
  logic [ALLOW_W-1:0] refill_used;
  logic [ALLOW_W-1:0] refill_unused;

  assign refill_used = allowance + ALLOW_W'(CAND_RESERVE - 1);
  assign refill_unused = allowance + ALLOW_W'(CAND_RESERVE);

  // allowed(v+1) = allowed(v) - emitted(v) + reserve, so one counter carries
  // the allowance of the current visit.
  always_ff @(posedge visit_clock or negedge rst_n) begin
    if (!rst_n) begin
      allowance <= '0;
    end else if (start_budget) begin
      allowance <= ALLOW_W'(CAND_BUDGET + CAND_RESERVE) - ALLOW_W'(PASSES * CAND_RESERVE) * ALLOW_W'(a_count);
    end else begin
      if (last_cycle) begin
        if (cur_valid) begin
          allowance <= any ? refill_used : refill_unused;
        end
      end else begin
        allowance <= allowance - 1'b1;
      end
    end
  end

  // pick and candidate output
  // Sorter B is read one cycle after the pick from the registered index. Its
  // entries take no insert while the sweep runs, so the late read returns the
  // entry that was picked.
  always_ff @(posedge pick_clock or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      b_select <= '0;
      cand_valid <= 1'b0;
    end else begin
      pick_valid <= any;
      b_select <= {lowest, pending[0]};
      cand_valid <= pick_valid;
    end
  end

  always_ff @(posedge pick_clock) begin
    pick_pass <= cur_pass;
    pick_a_idx <= cur_a_idx;
    cand_pass <= pick_pass;
    cand_a_idx <= pick_a_idx;
    cand_b_idx <= b_idx;
  end

  // counts
  logic [13:0] dropped_sum;

  assign dropped_sum = {1'b0, dropped_count} + 14'(drop_amount);

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
      drop_amount <= '0;
      cand_count <= '0;
      dropped_count <= '0;
    end else if (start_count) begin
      dropped <= '0;
      drop_amount <= '0;
      cand_count <= '0;
      dropped_count <= '0;
    end else begin
      dropped <= shift ? remaining : '0;
      drop_amount <= g_tally[LEVELS].node[0];
      if (step & any) begin
        cand_count <= cand_count + 1'b1;
      end
      dropped_count <= dropped_sum[13] ? 13'h1fff : dropped_sum[12:0];
    end
  end

endmodule
