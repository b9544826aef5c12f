module rdp
  import rdp_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        map_valid,
  output logic        map_ready,
  input  logic [31:0] map_data,
  input  logic        map_slope,
  input  logic        map_frame,

  output logic        tgt_valid,
  input  logic        tgt_ready,
  output logic [63:0] tgt_data,

  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_in,
  output logic        ring_out,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,

  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  // Each synchronised reset is also sampled by the other domain.
  /* verilator lint_off SYNCASYNCNET */
  logic rst_core;
  logic rst_ring;
  /* verilator lint_on SYNCASYNCNET */

  reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .sync_rst_n(rst_core)
  );

  reset_sync u_reset_ring (
    .clk       (clk_ring),
    .rst_n     (rst_ring_n),
    .scan_mode (scan_mode),
    .sync_rst_n(rst_ring)
  );

  // settings ring and crossing
  logic        req;
  logic        ack;
  logic        wants_load;
  logic [63:0] staged;
  logic        sreq;
  logic        sack;
  status_t     status_hold;
  // the enable is read from the pending set, which becomes active in idle
  /* verilator lint_off UNUSEDSIGNAL */
  settings_t   active;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        pending_enable;
  logic        loaded;
  logic        apply;
  logic        frame_error;
  logic        eof_accepted;
  logic [1:0]  frame_count;
  logic        eof_overflow;
  logic        eof_dropped;

  ring_segment u_ring (
    .clk         (clk_ring),
    .rst_n       (rst_ring),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .ring_shift  (ring_shift),
    .ring_capture(ring_capture),
    .ring_update (ring_update),
    .core_rst_n  (rst_core),
    .staged      (staged),
    .req         (req),
    .ack         (ack),
    .wants_load  (wants_load),
    .status_hold (status_hold),
    .sreq        (sreq),
    .sack        (sack)
  );

  config_sync u_config (
    .clk           (clk_core),
    .rst_n         (rst_core),
    .scan_en       (scan_en),
    .ring_rst_n    (rst_ring),
    .req           (req),
    .staged        (staged),
    .ack           (ack),
    .wants_load    (wants_load),
    .apply         (apply),
    .active        (active),
    .pending_enable(pending_enable),
    .loaded        (loaded),
    .error         (frame_error),
    .eof_accepted  (eof_accepted),
    .eof_overflow  (eof_overflow),
    .eof_dropped   (eof_dropped),
    .frame_count   (frame_count),
    .status_hold   (status_hold),
    .sreq          (sreq),
    .sack          (sack)
  );

  // map input and sequencing
  logic              clear;
  logic              cell_valid;
  logic [31:0]       cell_data;
  logic [1:0][31:0]  cell_copies;
  logic [CELL_W-1:0] cell_index;
  logic              cell_start;
  logic              cell_end;
  logic              slope;
  logic              detector_idle;
  logic              projector_busy;
  logic              sorter_a_busy;
  logic              sorter_b_busy;
  logic [6:0]        peak_count;
  logic [7:0]        overflow_count;
  logic [3:0]        sweep_start;
  logic [6:0]        peaks_a;
  logic [6:0]        peaks_b;
  logic [7:0]        overflow_total;

  map_input u_map_input (
    .clk           (clk_core),
    .rst_n         (rst_core),
    .scan_en       (scan_en),
    .map_valid     (map_valid),
    .map_ready     (map_ready),
    .map_data      (map_data),
    .map_slope     (map_slope),
    .map_frame     (map_frame),
    .loaded        (loaded),
    .enable        (pending_enable),
    .apply         (apply),
    .clear         (clear),
    .error         (frame_error),
    .cell_valid    (cell_valid),
    .cell_data     (cell_data),
    .cell_copies   (cell_copies),
    .cell_index    (cell_index),
    .cell_start    (cell_start),
    .cell_end      (cell_end),
    .slope         (slope),
    .detector_idle (detector_idle),
    .projector_busy(projector_busy),
    .sorter_busy   (sorter_a_busy | sorter_b_busy),
    .peak_count    (peak_count),
    .overflow_count(overflow_count),
    .sweep_start   (sweep_start),
    .eof_accepted  (eof_accepted),
    .peaks_a       (peaks_a),
    .peaks_b       (peaks_b),
    .overflow_total(overflow_total)
  );

  // map banks
  logic [3:0]                  write_a;
  logic [3:0]                  write_b;
  logic [BANK_ADDR_W-1:0]      write_addr;
  logic [1:0][63:0]            write_data;
  logic [3:0]                  read_a;
  logic [3:0]                  read_b;
  logic [3:0][BANK_ADDR_W-1:0] addr_a;
  logic [3:0][BANK_ADDR_W-1:0] addr_b;
  logic [3:0][63:0]            data_a;
  logic [3:0][63:0]            data_b;
  logic [STALL_COPIES-1:0]     stall;

  map_writer u_writer (
    .clk        (clk_core),
    .rst_n      (rst_core),
    .scan_en    (scan_en),
    .cell_valid (cell_valid),
    .cell_data  (cell_data),
    .cell_copies(cell_copies),
    .cell_index (cell_index),
    .slope      (slope),
    .write_a    (write_a),
    .write_b    (write_b),
    .write_addr (write_addr),
    .write_data (write_data)
  );

  bank_group u_group_a (
    .clk       (clk_core),
    .rst_n     (rst_core),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .stall     (stall[STALL_GROUP_A]),
    .write_en  (write_a),
    .write_addr(write_addr),
    .write_data(write_data[0]),
    .read_en   (read_a),
    .read_addr (addr_a),
    .read_data (data_a)
  );

  bank_group u_group_b (
    .clk       (clk_core),
    .rst_n     (rst_core),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .stall     (stall[STALL_GROUP_B]),
    .write_en  (write_b),
    .write_addr(write_addr),
    .write_data(write_data[1]),
    .read_en   (read_b),
    .read_addr (addr_b),
    .read_data (data_b)
  );

  // detection
  logic             peak_valid;
  logic [47:0]      peak_record;
  logic [IDX_W-1:0] peak_index;
  logic [11:0]      fine_range;
  logic [9:0]       fine_doppler;
  logic [4:0]       dbin;

  peak_detector u_detector (
    .clk           (clk_core),
    .rst_n         (rst_core),
    .scan_en       (scan_en),
    .clear         (clear),
    .in_valid      (cell_valid),
    .in_data       (cell_data),
    .map_start     (cell_start),
    .map_end       (cell_end),
    .threshold     (active.threshold),
    .peak_valid    (peak_valid),
    .peak_record   (peak_record),
    .peak_index    (peak_index),
    .fine_range    (fine_range),
    .fine_doppler  (fine_doppler),
    .dbin          (dbin),
    .overflow_count(overflow_count),
    .peak_count    (peak_count),
    .idle          (detector_idle)
  );

  // peak lists
  logic             cand_valid;
  logic [2:0]       cand_pass;
  logic [IDX_W-1:0] cand_a_idx;
  logic [IDX_W-1:0] cand_b_idx;
  logic [47:0]      list_a;
  logic [47:0]      list_b;

  peak_list u_list_a (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .write_en  (peak_valid & !slope),
    .write_addr(peak_index),
    .write_data(peak_record),
    .read_en   (cand_valid & !stall[STALL_SWEEP]),
    .read_addr (cand_a_idx),
    .read_data (list_a)
  );

  peak_list u_list_b (
    .clk       (clk_core),
    .scan_mode (scan_mode),
    .write_en  (peak_valid & slope),
    .write_addr(peak_index),
    .write_data(peak_record),
    .read_en   (cand_valid & !stall[STALL_SWEEP]),
    .read_addr (cand_b_idx),
    .read_data (list_b)
  );

  // projection and sorting
  logic             ins_valid_a;
  logic             ins_valid_b;
  logic [KEY_W-1:0] ins_key;
  logic [IDX_W-1:0] ins_idx;
  logic [4:0]       ins_dbin;

  projector u_projector (
    .clk         (clk_core),
    .rst_n       (rst_core),
    .scan_en     (scan_en),
    .clear       (clear),
    .peak_valid  (peak_valid),
    .fine_range  (fine_range),
    .fine_doppler(fine_doppler),
    .dbin        (dbin),
    .peak_index  (peak_index),
    .slope       (slope),
    .coupling    (active.coupling),
    .ins_valid_a (ins_valid_a),
    .ins_valid_b (ins_valid_b),
    .ins_key     (ins_key),
    .ins_idx     (ins_idx),
    .ins_dbin    (ins_dbin),
    .busy        (projector_busy)
  );

  logic [PEAKS-1:0] a_select;
  logic [KEY_W-1:0] a_key;
  logic [IDX_W-1:0] a_idx;
  logic [4:0]       a_dbin;
  logic [IDX_W-1:0] a_count;
  logic [SORT_GROUPS-1:0][15:0] win_lo;
  logic [SORT_GROUPS-1:0][15:0] win_hi;
  logic [SORT_GROUPS-1:0][4:0]  win_dbin;
  logic [SORT_GROUPS-1:0]       win_half;
  logic [SORT_GROUPS-1:0][3:0]  win_tol_d;
  logic [PEAKS-1:0] match;
  logic [PEAKS-1:0] b_select;
  logic [IDX_W-1:0] b_idx;

  // sorter A is only walked, so its window compare is tied off
  /* verilator lint_off PINCONNECTEMPTY */
  key_sorter u_sorter_a (
    .clk      (clk_core),
    .rst_n    (rst_core),
    .scan_en  (scan_en),
    .clear    (clear),
    .ins_valid(ins_valid_a),
    .ins_key  (ins_key),
    .ins_idx  (ins_idx),
    .ins_dbin (ins_dbin),
    .count    (a_count),
    .rd_select(a_select),
    .rd_key   (a_key),
    .rd_idx   (a_idx),
    .rd_dbin  (a_dbin),
    .win_lo   ('0),
    .win_hi   ('0),
    .win_dbin ('0),
    .win_half ('0),
    .win_tol_d('0),
    .match    (),
    .busy     (sorter_a_busy)
  );

  key_sorter u_sorter_b (
    .clk      (clk_core),
    .rst_n    (rst_core),
    .scan_en  (scan_en),
    .clear    (clear),
    .ins_valid(ins_valid_b),
    .ins_key  (ins_key),
    .ins_idx  (ins_idx),
    .ins_dbin (ins_dbin),
    .count    (),
    .rd_select(b_select),
    .rd_key   (),
    .rd_idx   (b_idx),
    .rd_dbin  (),
    .win_lo   (win_lo),
    .win_hi   (win_hi),
    .win_dbin (win_dbin),
    .win_half (win_half),
    .win_tol_d(win_tol_d),
    .match    (match),
    .busy     (sorter_b_busy)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic        sweep_done;
  logic [12:0] cand_count;
  logic [12:0] dropped_count;

  pair_sweep u_sweep (
    .clk          (clk_core),
    .rst_n        (rst_core),
    .scan_en      (scan_en),
    .start        (sweep_start),
    .fold         (active.fold),
    .key_tol      (active.key_tol),
    .dop_tol      (active.doppler_tol),
    .a_select     (a_select),
    .a_key        (a_key),
    .a_idx        (a_idx),
    .a_dbin       (a_dbin),
    .a_count      (a_count),
    .win_lo       (win_lo),
    .win_hi       (win_hi),
    .win_dbin     (win_dbin),
    .win_half     (win_half),
    .win_tol_d    (win_tol_d),
    .match        (match),
    .b_select     (b_select),
    .b_idx        (b_idx),
    .stall        (stall[STALL_SWEEP]),
    .cand_valid   (cand_valid),
    .cand_pass    (cand_pass),
    .cand_a_idx   (cand_a_idx),
    .cand_b_idx   (cand_b_idx),
    .done         (sweep_done),
    .cand_count   (cand_count),
    .dropped_count(dropped_count)
  );

  // candidate pipeline
  logic       address_valid;
  logic [2:0] address_pass;
  select_t    select_a;
  select_t    select_b;

  bank_address u_bank_address (
    .clk       (clk_core),
    .rst_n     (rst_core),
    .scan_en   (scan_en),
    .stall     (stall[STALL_SWEEP]),
    .cand_valid(cand_valid),
    .cand_pass (cand_pass),
    .list_a    (list_a),
    .list_b    (list_b),
    .read_a    (read_a),
    .addr_a    (addr_a),
    .read_b    (read_b),
    .addr_b    (addr_b),
    .valid     (address_valid),
    .pass      (address_pass),
    .select_a  (select_a),
    .select_b  (select_b)
  );

  logic        select_valid;
  logic [2:0]  select_pass;
  logic [31:0] cell_a;
  logic [31:0] neighbour_a;
  logic [3:0]  weight_a;
  logic [11:0] fine_range_a;
  logic [9:0]  fine_doppler_a;
  logic [31:0] cell_b;
  logic [31:0] neighbour_b;
  logic [3:0]  weight_b;
  logic [11:0] fine_range_b;
  logic [9:0]  fine_doppler_b;

  // one read mux per map, each beside its bank group's channel mouths
  read_select u_select_a (
    .clk           (clk_core),
    .rst_n         (rst_core),
    .scan_en       (scan_en),
    .stall         (stall[STALL_GROUP_A]),
    .in_valid      (address_valid),
    .in_pass       (address_pass),
    .in_select     (select_a),
    .data          (data_a),
    .out_valid     (select_valid),
    .pass          (select_pass),
    .cell_data     (cell_a),
    .neighbour_data(neighbour_a),
    .weight        (weight_a),
    .fine_range    (fine_range_a),
    .fine_doppler  (fine_doppler_a)
  );

  // map B's valid and pass equal map A's
  /* verilator lint_off PINCONNECTEMPTY */
  read_select u_select_b (
    .clk           (clk_core),
    .rst_n         (rst_core),
    .scan_en       (scan_en),
    .stall         (stall[STALL_GROUP_B]),
    .in_valid      (address_valid),
    .in_pass       (3'd0),
    .in_select     (select_b),
    .data          (data_b),
    .out_valid     (),
    .pass          (),
    .cell_data     (cell_b),
    .neighbour_data(neighbour_b),
    .weight        (weight_b),
    .fine_range    (fine_range_b),
    .fine_doppler  (fine_doppler_b)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // phase units run in lockstep, so unit A's valid serves both
  localparam int SIDE_A_W = 3 + 12 + 10;
  localparam int SIDE_B_W = 12 + 10;

  logic                phase_valid;
  logic [11:0]         phase_a;
  logic [11:0]         phase_b;
  logic [SIDE_A_W-1:0] side_a;
  logic [SIDE_B_W-1:0] side_b;

  phase_unit #(
    .SIDE_WIDTH(SIDE_A_W)
  ) u_phase_a (
    .clk           (clk_core),
    .rst_n         (rst_core),
    .scan_en       (scan_en),
    .stall         (stall[STALL_GROUP_A]),
    .in_valid      (select_valid),
    .cell_data     (cell_a),
    .neighbour_data(neighbour_a),
    .weight        (weight_a),
    .side_in       ({select_pass, fine_range_a, fine_doppler_a}),
    .out_valid     (phase_valid),
    .phase         (phase_a),
    .side_out      (side_a)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  phase_unit #(
    .SIDE_WIDTH(SIDE_B_W)
  ) u_phase_b (
    .clk           (clk_core),
    .rst_n         (rst_core),
    .scan_en       (scan_en),
    .stall         (stall[STALL_GROUP_B]),
    .in_valid      (select_valid),
    .cell_data     (cell_b),
    .neighbour_data(neighbour_b),
    .weight        (weight_b),
    .side_in       ({fine_range_b, fine_doppler_b}),
    .out_valid     (),
    .phase         (phase_b),
    .side_out      (side_b)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic        rec_valid;
  logic [63:0] record;

  pair_checker u_checker (
    .clk           (clk_core),
    .rst_n         (rst_core),
    .scan_en       (scan_en),
    .stall         (stall[STALL_TARGET]),
    .in_valid      (phase_valid),
    .phase_a       (phase_a),
    .phase_b       (phase_b),
    .pass          (side_a[24:22]),
    .fine_range_a  (side_a[21:10]),
    .fine_range_b  (side_b[21:10]),
    .fine_doppler_a(side_a[9:0]),
    .fine_doppler_b(side_b[9:0]),
    .phase_tol     (active.phase_tol),
    .rec_valid     (rec_valid),
    .record        (record)
  );

  // target output
  target_output u_target (
    .clk           (clk_core),
    .rst_n         (rst_core),
    .scan_en       (scan_en),
    .clear         (clear),
    .cand_valid    (cand_valid),
    .retire        (phase_valid),
    .sweep_done    (sweep_done),
    .rec_valid     (rec_valid),
    .record        (record),
    .stall_copies  (stall),
    .peaks_a       (peaks_a),
    .peaks_b       (peaks_b),
    .cand_count    (cand_count),
    .dropped_count (dropped_count),
    .overflow_total(overflow_total),
    .frame_count   (frame_count),
    .tgt_valid     (tgt_valid),
    .tgt_ready     (tgt_ready),
    .tgt_data      (tgt_data),
    .eof_accepted  (eof_accepted),
    .eof_overflow  (eof_overflow),
    .eof_dropped   (eof_dropped)
  );

  // core state in reset
  // Judged only once the pin reset has reached the core, since a simulation
  // that starts with the reset low has no edge to clear the flops, and a
  // four-state one starts with the synchronised reset unknown. The condition is
  // part of each assertion, because an if around them changes the netlist.
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk_core) begin
    assert (rst_core_n !== 1'b0 || rst_core !== 1'b0 || active === SETTINGS_RESET);
    assert (rst_core_n !== 1'b0 || rst_core !== 1'b0
            || (u_detector.cell_valid | u_detector.cell_start | u_detector.cell_end) === 1'b0);
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
