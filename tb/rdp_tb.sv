module rdp_tb;

  import rdp_pkg::PEAKS;
  import rdp_model::*;
  import rdp_scene::*;

  localparam real RING_PERIOD = 40.0;
  localparam real RESET_MIN = 3.0 * RING_PERIOD;
  localparam int CASE_WORDS = 512;
  localparam int PAIR_LIMIT = 64 * PEAKS;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic map_valid = 1'b0;
  wire map_ready;
  logic [31:0] map_data = '0;
  logic map_slope = 1'b0;
  logic map_frame = 1'b0;
  wire tgt_valid;
  logic tgt_ready = 1'b1;
  wire [63:0] tgt_data;
  logic ring_in = 1'b0;
  wire ring_out;
  logic ring_shift = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_update = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  rdp dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .map_valid(map_valid),
    .map_ready(map_ready),
    .map_data(map_data),
    .map_slope(map_slope),
    .map_frame(map_frame),
    .tgt_valid(tgt_valid),
    .tgt_ready(tgt_ready),
    .tgt_data(tgt_data),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "workload";
  int seed = 1;
  int sweep_step = 1;
  bit verbose = 1'b0;
  real period_ns = 8.333;
  real ring_phase = 0.0;
  random_source rng = new(1);

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("sweep_step=%d", sweep_step)) sweep_step = 1;
    verbose = $test$plusargs("verbose");
    rng = new(seed * 7919 + 17);
    ring_phase = real'(rng.range(0, 39999)) / 1000.0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.001;
    #(ring_phase);
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // failures and the end of a run
  int failures = 0;
  string fail_context = "";

  function automatic void fail(string message);
    failures++;
    if (fail_context != "") message = {message, " (", fail_context, ")"};
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures >= 20) begin
      $display("BENCH FAIL too many failures, stopping");
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (expected.size() != 0) fail($sformatf("%0d expected records never left the design", expected.size()));
    $display("records checked %0d, frames %0d, cells accepted %0d", records_accepted, eof_total, transfers);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  real watchdog_us = 20000.0;

  initial begin
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 20000.0;
    #(watchdog_us * 1000.0);
    fail("watchdog expired");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // scoreboard on tgt_*, protocol checks on map_* and reset
  longint core_cycle = 0;
  logic [63:0] expected [$];
  longint last_cell_cycle [$];
  int frames_waiting = 0;
  int cells_after_last = 0;
  int pair_cycles_max = 0;
  int eof_accepted = 0;
  int eof_total = 0;
  int records_accepted = 0;
  longint transfers = 0;
  longint eof_cycle = 0;
  longint first_cell_gap_min = 1000000;
  bit expect_first_cell = 1'b0;
  bit last_overflow = 1'b0;
  bit last_dropped = 1'b0;
  logic cell_last = 1'b0;
  bit hold_pending = 1'b0;
  logic [63:0] hold_data = '0;
  bit checks_on = 1'b0;
  real core_reset_time = 0.0;
  real ring_reset_time = 0.0;

  // records kept as they come instead of checked, for frames whose settings are learnt afterwards
  bit collecting = 1'b0;
  logic [63:0] collected [$];

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  function automatic void accept_record(logic [63:0] data);
    logic [63:0] want;
    int cycles;
    records_accepted++;
    if (collecting) begin
      collected.push_back(data);
      want = data;
    end else begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected record %h", data));
        return;
      end
      want = expected.pop_front();
      if (data !== want) fail($sformatf("record %0d is %h, expected %h", records_accepted, data, want));

      // after a miss, line up again at the next end-of-frame record
      if (data[63] && !want[63]) begin
        while (expected.size() != 0 && !want[63]) want = expected.pop_front();
      end else if (!data[63] && want[63]) begin
        expected.push_front(want);
      end
    end

    if (data[63]) begin
      if (verbose) $display("%0.3f ns: end of frame %h accepted", $realtime, data);
      eof_accepted++;
      eof_total++;
      last_overflow = want[9:2] != 0;
      last_dropped = want[22:10] != 0;
      eof_cycle = core_cycle;
      expect_first_cell = 1'b1;
      if (last_cell_cycle.size() == 0) begin
        fail("end-of-frame record start_count the frame's last cell");
      end else begin
        cycles = int'(core_cycle - last_cell_cycle.pop_front());
        if (verbose) $display("%0.3f ns: pairing took %0d cycles", $realtime, cycles);
        if (cycles > pair_cycles_max) pair_cycles_max = cycles;
      end
      if (frames_waiting > 0) frames_waiting--;
      cells_after_last = 0;
    end
  endfunction

  function automatic void note_cell();
    transfers++;
    if (expect_first_cell) begin
      if (core_cycle - eof_cycle < first_cell_gap_min) first_cell_gap_min = core_cycle - eof_cycle;
      expect_first_cell = 1'b0;
    end
    if (frames_waiting > 0) begin
      cells_after_last++;
      if (cells_after_last > 1) fail("a second cell was accepted between a frame's last cell and its end-of-frame record");
    end
    if (cell_last) begin
      last_cell_cycle.push_back(core_cycle);
      frames_waiting++;
      cells_after_last = 0;
    end
  endfunction

  always @(posedge clk_core) begin
    if (checks_on) begin
      if (!rst_core_n) begin
        // an assertion in this very time step is judged at the next edge
        if ($realtime > core_reset_time) begin
          if (map_ready) fail("map_ready high while rst_core_n is asserted");
          if (tgt_valid) fail("tgt_valid high while rst_core_n is asserted");
        end
        hold_pending = 1'b0;
      end else begin
        if (hold_pending && (!tgt_valid || tgt_data !== hold_data))
          fail("tgt_valid or tgt_data changed while tgt_valid was high and tgt_ready low");
        if (tgt_valid && tgt_ready) accept_record(tgt_data);
        hold_pending = tgt_valid && !tgt_ready;
        hold_data = tgt_data;
        if (map_valid && map_ready) note_cell();
      end
    end
  end

  always @(posedge clk_ring) begin
    if (checks_on && !rst_ring_n && $realtime > ring_reset_time && ring_out)
      fail("ring_out high while rst_ring_n is asserted");
  end

  // tgt_ready: held high, random stalls in bursts, or high once every ready_every cycles
  int stall_percent = 0;
  int stall_left = 0;
  int ready_every = 0;
  random_source ready_rng = new(5);

  always @(negedge clk_core) begin
    if (ready_every > 0) begin
      tgt_ready = core_cycle % ready_every == 0;
    end else if (stall_percent == 0) begin
      tgt_ready = 1'b1;
    end else if (stall_left > 0) begin
      stall_left--;
      tgt_ready = 1'b0;
    end else if (ready_rng.chance(stall_percent)) begin
      stall_left = ready_rng.chance(10) ? ready_rng.range(8, 60) : ready_rng.range(0, 3);
      tgt_ready = 1'b0;
    end else begin
      tgt_ready = 1'b1;
    end
  end

  // map stream source, driven at falling edges
  bit abort_stream = 1'b0;
  longint cells_sent = 0;
  int gap_percent = 0;
  random_source gap_rng = new(9);

  task automatic map_idle();
    map_valid = 1'b0;
    map_frame = 1'b0;
    cell_last = 1'b0;
  endtask

  task automatic send_cell(logic [31:0] data, bit slope, bit frame, bit last);
    map_valid = 1'b1;
    map_data = data;
    map_slope = slope;
    map_frame = frame;
    cell_last = last;
    do @(posedge clk_core); while (!map_ready && !abort_stream);
    @(negedge clk_core);
    map_idle();
    if (abort_stream) return;
    cells_sent++;
    if (gap_percent > 0 && gap_rng.chance(gap_percent)) repeat (gap_rng.range(1, 5)) @(negedge clk_core);
  endtask

  // frames: scene, model, expected records, stream
  frame_model model = new;
  scene frame_scene = new;
  logic [31:0] frame_cells [2][CELLS];
  int frames_pushed = 0;
  int frame_errors = 0;

  // settings as the ring should hold them and as the core should use them next
  logic [63:0] ring_staged = SETTINGS_DEFAULT;
  logic [63:0] core_pending = SETTINGS_DEFAULT;
  bit ring_refused = 1'b0;
  bit copied_expected = 1'b0;
  real settle_until = 0.0;

  function automatic void render_scene();
    for (int s = 0; s < 2; s++) begin
      for (int n = 0; n < CELLS; n++) frame_cells[s][n] = frame_scene.cell_value(s, n);
    end
  endfunction

  // compute the frame's records with the settings the core will apply at its first cell
  function automatic void expect_frame();
    for (int s = 0; s < 2; s++) begin
      for (int n = 0; n < CELLS; n++) model.cells[s][n] = frame_cells[s][n];
    end
    model.settings = decode_settings(core_pending);
    model.completed = frames_pushed;
    model.run();
    foreach (model.records[k]) expected.push_back(model.records[k]);
    if (verbose)
      $display("%0.3f ns: frame %0d expected: %0d records, end of frame %h, settings %h", $realtime, frames_pushed,
               model.records.size(), model.records[model.records.size() - 1], core_pending);
    frames_pushed++;
  endfunction

  task automatic wait_settled();
    while ($realtime < settle_until) @(negedge clk_core);
  endtask

  task automatic send_map_cells(int s, int first, int count, bit frame_first, bit frame_last);
    for (int n = first; n < first + count; n++) begin
      send_cell(frame_cells[s][n], s[0], frame_first && n == first, frame_last && n == CELLS - 1);
      if (abort_stream) return;
    end
  endtask

  task automatic send_frame(bit b_first);
    send_map_cells(b_first, 0, CELLS, 1'b1, 1'b0);
    if (abort_stream) return;
    send_map_cells(!b_first, 0, CELLS, 1'b0, 1'b1);
  endtask

  task automatic play_frame(bit b_first);
    wait_settled();
    abort_stream = 1'b0;
    expect_frame();
    send_frame(b_first);
  endtask

  task automatic wait_drain(int limit_cycles = 60000);
    int waited;
    waited = 0;
    while ((expected.size() != 0 || map_valid) && waited < limit_cycles) begin
      @(negedge clk_core);
      waited++;
    end
    if (expected.size() != 0)
      fail($sformatf("%0d expected records missing after %0d cycles", expected.size(), waited));
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // settings ring, driven at falling edges of clk_ring
  task automatic ring_clock(bit shift, bit capture, bit update, bit data);
    @(negedge clk_ring);
    ring_shift = shift;
    ring_capture = capture;
    ring_update = update;
    ring_in = data;
  endtask

  task automatic ring_release();
    ring_clock(1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  task automatic ring_shift_in(logic [95:0] value);
    for (int i = 0; i < 96; i++) ring_clock(1'b1, 1'b0, 1'b0, value[i]);
    ring_release();
  endtask

  // capture, then shift the 96 bits out, bit 0 first
  bit ring_abort = 1'b0;

  task automatic ring_read(output logic [95:0] value);
    ring_clock(1'b0, 1'b1, 1'b0, 1'b0);
    ring_clock(1'b1, 1'b0, 1'b0, 1'b0);
    for (int i = 0; i < 96; i++) begin
      @(negedge clk_ring);
      if (ring_abort) break;
      value[i] = ring_out;
    end
    ring_shift = 1'b0;
  endtask

  task automatic ring_update_pulse();
    ring_clock(1'b0, 1'b0, 1'b1, 1'b0);
    ring_release();
  endtask

  // write settings; accepted unless the bench knows that the ring must refuse
  task automatic ring_write(logic [63:0] value, bit accept = 1'b1);
    ring_shift_in({32'h0, value});
    if (accept) while ($realtime < settle_until) @(negedge clk_ring);
    ring_update_pulse();
    if (accept) begin
      ring_staged = value;
      core_pending = value;
      copied_expected = !copied_expected;
      settle_until = $realtime + 1500.0;
    end else begin
      ring_refused = 1'b1;
    end
  endtask

  // read back staged settings and status, and compare with what the bench expects
  task automatic ring_check(bit check_status, string where);
    logic [95:0] value;
    logic [31:0] status;
    bit refused_before;
    refused_before = ring_refused;
    ring_read(value);
    ring_refused = 1'b0;
    status = value[95:64];
    if (value[63:0] !== ring_staged)
      fail($sformatf("%s: staged settings %h, expected %h", where, value[63:0], ring_staged));
    if (status[27] !== refused_before)
      fail($sformatf("%s: status refused %b, expected %b", where, status[27], refused_before));
    if (status[29] !== !rst_core_n)
      fail($sformatf("%s: status core_reset %b", where, status[29]));
    if (status[31] !== 1'b0) fail($sformatf("%s: status bit 31 is %b", where, status[31]));
    if (check_status) begin
      if (status[15:0] !== 16'(eof_accepted))
        fail($sformatf("%s: status frames %0d, expected %0d", where, status[15:0], eof_accepted));
      if (status[23:16] !== 8'(frame_errors))
        fail($sformatf("%s: status errors %0d, expected %0d", where, status[23:16], frame_errors));
      if (status[24] !== last_overflow) fail($sformatf("%s: status overflow %b", where, status[24]));
      if (status[25] !== last_dropped) fail($sformatf("%s: status dropped %b", where, status[25]));
      if (status[26] !== 1'b1) fail($sformatf("%s: status loaded %b", where, status[26]));
      if (status[28] !== 1'b0) fail($sformatf("%s: status pending %b", where, status[28]));
      if (status[30] !== copied_expected)
        fail($sformatf("%s: status copied %b, expected %b", where, status[30], copied_expected));
    end
  endtask

  // resets
  task automatic clear_core_expectations();
    abort_stream = 1'b1;
    expected.delete();
    last_cell_cycle.delete();
    frames_waiting = 0;
    cells_after_last = 0;
    frames_pushed = 0;
    eof_accepted = 0;
    frame_errors = 0;
    last_overflow = 1'b0;
    last_dropped = 1'b0;
    hold_pending = 1'b0;
    expect_first_cell = 1'b0;
  endtask

  // core reset alone: the core reloads whatever the ring has staged
  task automatic core_reset(real length);
    clear_core_expectations();
    rst_core_n = 1'b0;
    core_reset_time = $realtime;
    #(length);
    rst_core_n = 1'b1;
    core_pending = ring_staged;
    copied_expected = 1'b1;
  endtask

  // ring reset alone: staging returns to defaults, the core keeps its settings
  task automatic ring_reset(real length);
    rst_ring_n = 1'b0;
    ring_reset_time = $realtime;
    ring_staged = SETTINGS_DEFAULT;
    ring_refused = 1'b0;
    #(length);
    rst_ring_n = 1'b1;
  endtask

  // a negative skew resets the ring first
  task automatic both_reset(real length, real skew);
    clear_core_expectations();
    ring_staged = SETTINGS_DEFAULT;
    ring_refused = 1'b0;
    core_pending = SETTINGS_DEFAULT;
    copied_expected = 1'b1;
    if (skew >= 0.0) begin
      rst_core_n = 1'b0;
      core_reset_time = $realtime;
      #(skew);
      rst_ring_n = 1'b0;
      ring_reset_time = $realtime;
      #(length);
      rst_core_n = 1'b1;
      #(skew);
      rst_ring_n = 1'b1;
    end else begin
      rst_ring_n = 1'b0;
      ring_reset_time = $realtime;
      #(-skew);
      rst_core_n = 1'b0;
      core_reset_time = $realtime;
      #(length);
      rst_ring_n = 1'b1;
      #(-skew);
      rst_core_n = 1'b1;
    end
  endtask

  task automatic random_phase(real span);
    #(real'(rng.range(0, int'(span * 1000.0) - 1)) / 1000.0);
  endtask

  // scenes
  function automatic logic [63:0] random_settings();
    settings_t s;
    s.threshold = rng.range(1200, 4000);
    s.coupling = rng.range(0, 255);
    s.fold = rng.chance(20) ? rng.range(0, 16383) : rng.range(0, 1200);
    s.key_tol = rng.chance(20) ? rng.range(0, 1023) : rng.range(0, 64);
    s.doppler_tol = rng.chance(30) ? rng.range(0, 15) : rng.range(0, 3);
    s.phase_tol = rng.chance(30) ? rng.range(0, 2047) : rng.range(64, 400);
    s.enable = 1'b1;
    return encode_settings(s);
  endfunction

  function automatic int random_scene(logic [63:0] settings_word, int pairs, int singles);
    settings_t s;
    int placed;
    s = decode_settings(settings_word);
    frame_scene.clear();
    frame_scene.add_noise(rng.range(0, s.threshold / 8), rng.next());
    placed = frame_scene.random_pairs(s, rng, pairs, singles, 15, s.threshold + 400, 20000);
    render_scene();
    return placed;
  endfunction

  // every cell drawn over the full range, peaks and saturation anywhere
  function automatic void wild_scene();
    for (int s = 0; s < 2; s++) begin
      for (int n = 0; n < CELLS; n++) begin
        frame_cells[s][n] = rng.next();
        if (rng.chance(1)) frame_cells[s][n] = 32'h8000_8000;
      end
    end
  endfunction

  task automatic play_random(logic [63:0] settings_word, int pairs, int singles, bit b_first);
    void'(random_scene(settings_word, pairs, singles));
    play_frame(b_first);
  endtask

  // settings for the next frame, through the ring when they differ
  task automatic use_settings(logic [63:0] value);
    if (value !== core_pending) ring_write(value);
  endtask

  // directed frames from tests/cases
  logic [79:0] case_words [0:CASE_WORDS-1];

  function automatic int signed_field(logic [7:0] field, int width);
    int value;
    value = int'(field) & ((1 << width) - 1);
    if (value >= (1 << (width - 1))) value -= 1 << width;
    return value;
  endfunction

  task automatic play_case(string file, int first_frame, int last_frame);
    logic [79:0] word;
    logic [71:0] p;
    logic [63:0] settings_word;
    int frame_index;
    int outer_count;
    int outer_dr;
    int outer_dd;
    int inner_count;
    int inner_dr;
    int inner_dd;
    int phase_step;
    int played;
    logic [71:0] expectations [$];
    for (int k = 0; k < CASE_WORDS; k++) case_words[k] = '1;
    $readmemh(file, case_words);
    settings_word = SETTINGS_DEFAULT;
    frame_index = 0;
    played = 0;
    outer_count = 1;
    outer_dr = 0;
    outer_dd = 0;
    inner_count = 1;
    inner_dr = 0;
    inner_dd = 0;
    phase_step = 0;
    expectations.delete();
    frame_scene.clear();
    for (int k = 0; k < CASE_WORDS; k++) begin
      word = case_words[k];
      p = word[71:0];
      if (word[79:72] == 8'h00 || word[79:72] == 8'hff) break;
      case (word[79:72])
        8'h01: begin
          settings_word = {p[3:0] != 0, p[14:4], p[19:16], p[29:20], p[45:32], p[55:48], p[71:56]};
        end
        8'h02: begin
          for (int i = 0; i < outer_count; i++) begin
            for (int j = 0; j < inner_count; j++) begin
              frame_scene.add_target(int'(p[68]), int'(p[67:60]) + i * outer_dr + j * inner_dr,
                                     (int'(p[59:52]) + i * outer_dd + j * inner_dd) & 31, int'(p[51:36]),
                                     int'(p[35:24]) + j * phase_step, signed_field(p[23:20], 4),
                                     signed_field(p[19:16], 4), 16 * signed_field(p[15:8], 8));
            end
          end
          outer_count = 1;
          outer_dr = 0;
          outer_dd = 0;
          inner_count = 1;
          inner_dr = 0;
          inner_dd = 0;
          phase_step = 0;
        end
        8'h03: frame_scene.set_cell(int'(p[68]), int'(p[67:60]), int'(p[59:52]), p[31:0]);
        8'h04: begin
          outer_count = int'(p[71:64]);
          outer_dr = signed_field(p[63:56], 8);
          outer_dd = signed_field(p[55:48], 8);
          inner_count = int'(p[47:40]);
          inner_dr = signed_field(p[39:32], 8);
          inner_dd = signed_field(p[31:24], 8);
          phase_step = int'(p[23:12]);
        end
        8'h05: frame_scene.add_noise(int'(p[71:56]), p[55:24]);
        8'h07: expectations.push_back(p);
        8'h06: begin
          if (frame_index >= first_frame && frame_index <= last_frame) begin
            render_scene();
            use_settings(settings_word);
            wait_settled();
            abort_stream = 1'b0;
            expect_frame();
            foreach (expectations[e]) begin
              if (expectations[e][7:0] == 8'h00 || int'(expectations[e][7:0]) == PEAKS)
                check_case(file, frame_index, expectations[e]);
            end
            send_frame(p[68]);
            wait_drain();
            played++;
          end
          frame_index++;
          expectations.delete();
          frame_scene.clear();
        end
        default: fail($sformatf("%s: word %0d has unknown kind %h", file, k, word[79:72]));
      endcase
    end
    if (played == 0) fail($sformatf("%s: no frame played (file missing or empty)", file));
    $display("case %s: %0d frames", file, played);
  endtask

  // a directed case states a few results worked out by hand, compared with the model first
  function automatic void check_case(string file, int frame_index, logic [71:0] e);
    if (e[71:56] != 16'hffff && int'(e[71:56]) != model.targets)
      fail($sformatf("%s frame %0d: model gives %0d targets, case states %0d", file, frame_index, model.targets,
                     e[71:56]));
    if (e[55:40] != 16'hffff && int'(e[55:40]) != model.candidates.size())
      fail($sformatf("%s frame %0d: model gives %0d candidates, case states %0d", file, frame_index,
                     model.candidates.size(), e[55:40]));
    if (e[39:24] != 16'hffff && int'(e[39:24]) != model.dropped)
      fail($sformatf("%s frame %0d: model gives %0d dropped, case states %0d", file, frame_index, model.dropped,
                     e[39:24]));
    if (e[23:16] != 8'hff && int'(e[23:16]) != model.peaks[0].size())
      fail($sformatf("%s frame %0d: model gives %0d peaks in A, case states %0d", file, frame_index,
                     model.peaks[0].size(), e[23:16]));
    if (e[15:8] != 8'hff && int'(e[15:8]) != model.peaks[1].size())
      fail($sformatf("%s frame %0d: model gives %0d peaks in B, case states %0d", file, frame_index,
                     model.peaks[1].size(), e[15:8]));
  endfunction

  // the reset pins first stay released for a few ring cycles, so that assertion is an edge for every flop
  task automatic power_up();
    #(5.0 * RING_PERIOD);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    core_reset_time = $realtime;
    ring_reset_time = $realtime;
    checks_on = 1'b1;
    #(RESET_MIN);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    copied_expected = 1'b1;
    // The ring leaves its reset on the second ring edge after the pin, and drops
    // a bit shifted in before that.
    repeat (3) @(negedge clk_ring);
  endtask

  function automatic void require_peaks(string where);
    if (model.peaks[0].size() < PEAKS || model.peaks[1].size() < PEAKS)
      fail($sformatf("%s: scene gave %0d and %0d peaks, fewer than %0d", where, model.peaks[0].size(),
                     model.peaks[1].size(), PEAKS));
  endfunction

  // tests
  task automatic test_workload();
    logic [63:0] settings_word;
    settings_word = SETTINGS_DEFAULT;
    for (int f = 0; f < 3; f++) begin
      void'(random_scene(settings_word, PEAKS + 4, 0));
      wait_settled();
      abort_stream = 1'b0;
      expect_frame();
      require_peaks("workload");
      send_frame(f[0]);
    end
    wait_drain();
    play_case("tests/cases/cluster.txt", 1, 1);
    require_peaks("workload clustered frame");

    // the candidate budget frame bounds the pairing time
    play_case("tests/cases/overflow.txt", 0, 0);
    require_peaks("workload budget frame");
    $display("FIGURE pair_cycles %0d", pair_cycles_max);
    if (pair_cycles_max > PAIR_LIMIT) fail($sformatf("pairing took %0d cycles, limit %0d", pair_cycles_max, PAIR_LIMIT));
  endtask

  task automatic test_random(bit stalls);
    logic [63:0] settings_word;
    if (stalls) begin
      stall_percent = 35;
      gap_percent = 20;
    end
    for (int f = 0; f < 6; f++) begin
      settings_word = random_settings();
      use_settings(settings_word);
      if (f == 3) begin
        wild_scene();
        play_frame(rng.range(0, 1));
      end else begin
        play_random(settings_word, rng.range(8, PEAKS + 24), rng.range(0, 30), rng.range(0, 1));
      end
      if (rng.chance(50)) wait_drain();
    end
    wait_drain();

    // the FIFO stays full while the sweep drains its last visits, which must not be repeated
    if (stalls) begin
      fail_context = "FIFO full while the sweep ends, no visit may be repeated";
      ready_every = 4;
      play_case("tests/cases/sweep_tail.txt", 0, 99);
      ready_every = 0;
      fail_context = "";
    end

    repeat (60) @(negedge clk_ring);
    ring_check(1'b1, "after random frames");
  endtask

  task automatic test_back_to_back();
    logic [63:0] next_settings;
    logic [63:0] off_settings;
    logic [63:0] on_settings;
    longint start_count;
    longint last_transfers;
    int eof_before;
    for (int f = 0; f < 5; f++) begin
      if (f == 2) begin
        // new settings written during this frame's map B, so the next frame's first cell waits in the skid
        next_settings = random_settings();
        void'(random_scene(core_pending, PEAKS + 8, 4));
        abort_stream = 1'b0;
        expect_frame();
        start_count = cells_sent;
        fork
          send_frame(f[0]);
          begin
            wait (cells_sent >= start_count + CELLS + rng.range(1, 1000));
            ring_write(next_settings);
          end
        join
        continue;
      end
      void'(random_scene(core_pending, rng.range(20, PEAKS + 8), 4));
      wait_settled();
      abort_stream = 1'b0;
      expect_frame();
      send_frame(f[0]);
    end
    $display("shortest gap from an end-of-frame record to the next cell: %0d cycles", first_cell_gap_min);

    // enable cleared during a frame: the next frame's first cell is held until enable is set again
    off_settings = random_settings();
    off_settings[63] = 1'b0;
    on_settings = off_settings | 64'h8000_0000_0000_0000;
    void'(random_scene(core_pending, PEAKS, 4));
    abort_stream = 1'b0;
    expect_frame();
    start_count = cells_sent;
    fork
      send_frame(1'b0);
      begin
        wait (cells_sent >= start_count + CELLS + rng.range(1, 1000));
        ring_write(off_settings);
      end
    join
    last_transfers = transfers;
    eof_before = eof_total;
    core_pending = on_settings;
    void'(random_scene(on_settings, PEAKS / 2, 4));
    expect_frame();
    fork
      send_frame(1'b1);
      begin
        wait (eof_total > eof_before);
        wait_core(600);
        if (transfers > last_transfers + 1) fail("cells were taken while enable was low");
        ring_write(on_settings);
      end
    join
    wait_drain();
  endtask

  task automatic test_ring();
    logic [63:0] s1;
    logic [63:0] s2;
    logic [63:0] s3;
    logic [95:0] value;
    logic [95:0] pattern;
    longint start_count;

    // reset values and the first load
    repeat (60) @(negedge clk_ring);
    ring_check(1'b1, "after power-up");

    // write, read back, capture clears refused
    s1 = random_settings();
    ring_write(s1);
    ring_check(1'b0, "after one write");

    // an update while the handshake is pending is refused and leaves staging alone
    s2 = random_settings();
    ring_shift_in({32'h0, s2});
    while ($realtime < settle_until) @(negedge clk_ring);
    ring_update_pulse();
    ring_staged = s2;
    core_pending = s2;
    copied_expected = !copied_expected;
    settle_until = $realtime + 1500.0;
    ring_clock(1'b1, 1'b0, 1'b0, 1'b1);
    ring_clock(1'b0, 1'b0, 1'b1, 1'b0);
    ring_release();
    ring_refused = 1'b1;
    repeat (40) @(negedge clk_ring);
    ring_check(1'b0, "after a refused update");
    ring_check(1'b0, "second capture after a refused update");

    // capture wins over shift and update, shift wins over update
    s3 = random_settings();
    ring_shift_in({32'h0, s3});
    ring_clock(1'b1, 1'b1, 1'b1, 1'b0);
    ring_clock(1'b1, 1'b0, 1'b0, 1'b0);
    for (int i = 0; i < 96; i++) begin
      @(negedge clk_ring);
      value[i] = ring_out;
    end
    ring_release();
    if (value[63:0] !== ring_staged) fail($sformatf("capture with shift and update: %h, expected %h", value[63:0],
                                                   ring_staged));
    ring_shift_in({32'h0, s3});
    ring_clock(1'b1, 1'b0, 1'b1, 1'b0);
    ring_release();
    repeat (40) @(negedge clk_ring);
    ring_check(1'b0, "after shift with update");

    // a frame with s2, then updates at random points of map A, map B and pairing
    play_random(core_pending, PEAKS, 8, 1'b0);
    for (int point = 0; point < 3; point++) begin
      s3 = random_settings();
      void'(random_scene(core_pending, rng.range(30, PEAKS + 10), 6));
      wait_settled();
      abort_stream = 1'b0;
      expect_frame();
      start_count = cells_sent;
      fork
        send_frame(point == 1);
        begin
          if (point == 0) wait (cells_sent >= start_count + rng.range(10, 3500));
          if (point == 1) wait (cells_sent >= start_count + 4096 + rng.range(10, 3500));
          if (point == 2) begin
            wait (cells_sent >= start_count + 2 * CELLS);
            wait_core(rng.range(1, 300));
          end
          ring_write(s3);
        end
      join
      wait_drain();
    end
    wait_settled();
    play_random(core_pending, PEAKS, 8, 1'b1);
    wait_drain();

    // status during traffic and after it
    fork
      play_random(core_pending, PEAKS, 8, 1'b0);
      begin
        wait (cells_sent >= 1000);
        ring_read(value);
        ring_refused = 1'b0;
        if (value[63:0] !== ring_staged) fail("staged settings read during traffic");
      end
    join
    wait_drain();
    repeat (60) @(negedge clk_ring);
    ring_check(1'b1, "after frames");

    // enable low holds new frames off until it is set again
    s1 = random_settings();
    s1[63] = 1'b0;
    ring_write(s1);
    wait_settled();
    void'(random_scene(s1 | 64'h8000_0000_0000_0000, PEAKS / 2, 4));
    start_count = transfers;
    fork
      begin
        core_pending = s1 | 64'h8000_0000_0000_0000;
        abort_stream = 1'b0;
        expect_frame();
        send_frame(1'b0);
      end
      begin
        wait_core(600);
        if (transfers != start_count) fail("a cell was accepted while enable was low");
        ring_write(s1 | 64'h8000_0000_0000_0000);
      end
    join
    wait_drain();

    // the shift register passes data through unchanged
    pattern = {rng.next(), rng.next(), rng.next()};
    ring_shift_in(pattern);
    ring_clock(1'b1, 1'b0, 1'b0, 1'b0);
    for (int i = 0; i < 96; i++) begin
      @(negedge clk_ring);
      value[i] = ring_out;
    end
    ring_release();
    if (value !== pattern) fail($sformatf("ring shift-through %h, expected %h", value, pattern));
    ring_check(1'b1, "end of ring test");
  endtask

  task automatic send_stream_error(int kind);
    int cut;
    cut = rng.range(1, CELLS - 2);
    case (kind)
      // cells in IDLE without the frame flag, then more in DISCARD with slope changes
      4: begin
        for (int n = 0; n < 5; n++) send_cell(rng.next(), 1'b0, 1'b0, 1'b0);
        for (int n = 0; n < 10; n++) send_cell(rng.next(), n[0], 1'b0, 1'b0);
        frame_errors++;
      end
      // frame flag inside map 1
      1: begin
        send_map_cells(0, 0, cut, 1'b1, 1'b0);
        frame_errors++;
      end
      // frame flag inside map 2, or on its first cell
      11: begin
        send_map_cells(1, 0, CELLS, 1'b1, 1'b0);
        send_map_cells(0, 0, rng.chance(30) ? 0 : cut, 1'b0, 1'b0);
        frame_errors++;
      end
      // slope change inside map 1, then dropped cells
      2: begin
        send_map_cells(0, 0, cut, 1'b1, 1'b0);
        send_cell(rng.next(), 1'b1, 1'b0, 1'b0);
        for (int n = 0; n < 20; n++) send_cell(rng.next(), n[1], 1'b0, 1'b0);
        frame_errors++;
      end
      // slope change inside map 2
      12: begin
        send_map_cells(0, 0, CELLS, 1'b1, 1'b0);
        send_map_cells(1, 0, cut, 1'b0, 1'b0);
        send_cell(rng.next(), 1'b0, 1'b0, 1'b0);
        for (int n = 0; n < 20; n++) send_cell(rng.next(), 1'b1, 1'b0, 1'b0);
        frame_errors++;
      end
      // second map with the first map's slope
      3: begin
        send_map_cells(1, 0, CELLS, 1'b1, 1'b0);
        send_map_cells(1, 0, 30, 1'b0, 1'b0);
        frame_errors++;
      end
      default: ;
    endcase
  endtask

  task automatic test_errors();
    int kinds [6] = '{4, 1, 11, 2, 12, 3};
    logic [63:0] old_settings;
    logic [63:0] new_settings;

    // two abandoned streams, then a whole frame that must come out clean
    for (int k = 0; k < 6; k += 2) begin
      void'(random_scene(core_pending, rng.range(10, 40), 4));
      wait_settled();
      abort_stream = 1'b0;
      send_stream_error(kinds[k]);
      old_settings = core_pending;
      if (k == 0) begin
        // settings taken while cells are discarded wait for the next IDLE, after the next whole frame
        ring_write(random_settings());
        wait_settled();
        new_settings = core_pending;
        core_pending = old_settings;
      end
      send_stream_error(kinds[k + 1]);
      expect_frame();
      if (k == 0) core_pending = new_settings;
      send_frame(rng.range(0, 1));
      wait_drain();
      repeat (60) @(negedge clk_ring);
      ring_check(1'b1, $sformatf("after frame errors %0d and %0d", kinds[k], kinds[k + 1]));
    end

    // peaks over PEAKS, the candidate budget, empty lists
    play_case("tests/cases/overflow.txt", 0, 99);
    repeat (60) @(negedge clk_ring);
    ring_check(1'b1, "after overflow cases");

    // the error count saturates
    void'(random_scene(core_pending, 10, 0));
    abort_stream = 1'b0;
    for (int n = 0; n < 299; n++) send_cell(rng.next(), n[0], 1'b1, 1'b0);
    frame_errors = frame_errors + 299 > 255 ? 255 : frame_errors + 299;
    expect_frame();
    send_frame(1'b0);
    wait_drain();
    repeat (60) @(negedge clk_ring);
    ring_check(1'b1, "after 299 frame errors");
  endtask

  task automatic test_edges();
    stall_percent = 30;
    play_case("tests/cases/edges.txt", 0, 99);
    stall_percent = 0;
    play_case("tests/cases/edges.txt", 0, 0);
    test_scan_mode();
  endtask

  // a frame taken with scan_mode high is not stored, because every SRAM then has MEN = 0, and its
  // pairing reads the frame before. Swapping I and Q keeps every magnitude, peak and key of that
  // frame and changes only the phases that stored cells would give.
  task automatic test_scan_mode();
    logic [63:0] settings_word;
    settings_word = SETTINGS_DEFAULT;
    settings_word[62:52] = 11'd2047;
    settings_word[51:48] = 4'd3;
    settings_word[47:38] = 10'd64;
    use_settings(settings_word);
    play_random(core_pending, PEAKS, 0, 1'b0);
    wait_drain();

    wait_settled();
    abort_stream = 1'b0;
    expect_frame();
    for (int s = 0; s < 2; s++) begin
      for (int n = 0; n < CELLS; n++) frame_cells[s][n] = {frame_cells[s][n][15:0], frame_cells[s][n][31:16]};
    end
    fail_context = "frame taken with scan_mode high, where every SRAM must have MEN = 0";
    scan_mode = 1'b1;
    send_frame(1'b0);

    // the last word is written a few cycles after its cell, and pairing starts after the flush
    wait_core(16);
    scan_mode = 1'b0;
    wait_drain();
    fail_context = "";
  endtask

  task automatic test_clusters();
    play_case("tests/cases/cluster.txt", 0, 99);
  endtask

  // core reset in map A, map B, pairing and a stalled output, with accesses in the first cycle after it
  task automatic test_reset_core();
    logic [63:0] s1;
    logic [63:0] s2;
    logic [63:0] s3;
    logic [95:0] pattern;
    logic [95:0] value;
    longint start_count;

    s1 = random_settings();
    ring_write(s1);
    play_random(core_pending, PEAKS, 4, 1'b0);
    wait_drain();

    for (int point = 0; point < 4; point++) begin
      void'(random_scene(core_pending, PEAKS, 4));
      wait_settled();
      abort_stream = 1'b0;
      expect_frame();
      start_count = cells_sent;
      if (point == 3) stall_percent = 60;
      s2 = random_settings();
      fork
        send_frame(point == 1);
        begin
          if (point == 0) wait (cells_sent >= start_count + rng.range(1, 4000));
          if (point == 1) wait (cells_sent >= start_count + 4096 + rng.range(1, 3000));
          if (point == 2) begin
            wait (cells_sent >= start_count + 2 * CELLS);
            wait_core(rng.range(1, 200));
          end
          if (point == 3) begin
            wait (cells_sent >= start_count + 2 * CELLS);
            wait (tgt_valid && !tgt_ready);
          end
          // settings shifted in now are updated in the first ring cycle after the reset
          if (point == 1) ring_shift_in({32'h0, s2});
          random_phase(period_ns);
          core_reset(RESET_MIN);
        end
      join
      stall_percent = 0;
      if (tgt_valid) fail("tgt_valid high in the first cycle after a core reset");
      if (point == 1) begin
        // an update in the first ring cycle after the reset is refused or taken; the core then loads what is staged
        ring_update_pulse();
        repeat (60) @(negedge clk_ring);
        ring_read(value);
        if (value[63:0] === s2 && value[91] === 1'b0) begin
          ring_staged = s2;
        end else if (value[63:0] !== ring_staged || value[91] !== 1'b1) begin
          fail($sformatf("update after a core reset: staged %h, refused %b", value[63:0], value[91]));
        end
        $display("update in the first ring cycle after a core reset: %s", value[91] ? "refused" : "taken");
        core_pending = ring_staged;
      end
      // the next frame's first cell is offered at once
      play_random(core_pending, PEAKS, 4, 1'b0);
      wait_drain();
      repeat (60) @(negedge clk_ring);
      ring_check(1'b1, $sformatf("after core reset %0d", point));
    end

    // core resets in the first cycles after map A's last cell, as the detector starts its flush
    for (int delay = 1; delay <= 3; delay++) begin
      void'(random_scene(core_pending, PEAKS, 4));
      wait_settled();
      abort_stream = 1'b0;
      expect_frame();
      start_count = cells_sent;
      fork
        send_frame(1'b0);
        begin
          wait (cells_sent >= start_count + CELLS);
          repeat (delay) @(negedge clk_core);
          random_phase(period_ns / 2.0);
          core_reset(RESET_MIN);
        end
      join
    end
    play_random(core_pending, PEAKS, 4, 1'b1);
    wait_drain();

    // two writes, then a core reset: the core reloads the second
    s2 = random_settings();
    s3 = random_settings();
    ring_write(s2);
    ring_write(s3);
    wait_settled();
    random_phase(RING_PERIOD);
    core_reset(RESET_MIN);
    play_random(core_pending, PEAKS, 4, 1'b1);
    wait_drain();

    // two writes during a long core reset are both refused
    s1 = random_settings();
    s2 = random_settings();
    fork
      begin
        random_phase(RING_PERIOD);
        core_reset(12000.0);
      end
      begin
        repeat (6) @(negedge clk_ring);
        ring_write(s1, 1'b0);
        ring_write(s2, 1'b0);
      end
    join
    repeat (60) @(negedge clk_ring);
    ring_check(1'b1, "after two writes during a core reset");
    play_random(core_pending, PEAKS, 4, 1'b0);
    wait_drain();

    // the ring keeps its shift register through a core reset
    pattern = {rng.next(), rng.next(), rng.next()};
    ring_shift_in(pattern);
    random_phase(RING_PERIOD);
    core_reset(RESET_MIN);
    ring_clock(1'b1, 1'b0, 1'b0, 1'b0);
    for (int i = 0; i < 96; i++) begin
      @(negedge clk_ring);
      value[i] = ring_out;
    end
    ring_release();
    if (value !== pattern) fail($sformatf("shift register after a core reset %h, expected %h", value, pattern));
    play_random(core_pending, PEAKS / 2, 4, 1'b0);
    wait_drain();
    repeat (60) @(negedge clk_ring);
    ring_check(1'b1, "end of core reset test");
  endtask

  // ring reset in map A, map B and pairing: traffic continues, staging returns to defaults
  task automatic test_reset_ring();
    logic [63:0] s1;
    logic [95:0] value;
    longint start_count;
    longint accepted_before;

    s1 = random_settings();
    ring_write(s1);
    play_random(core_pending, PEAKS, 4, 1'b0);
    wait_drain();

    for (int point = 0; point < 3; point++) begin
      void'(random_scene(core_pending, PEAKS, 4));
      wait_settled();
      abort_stream = 1'b0;
      expect_frame();
      start_count = cells_sent;
      fork
        send_frame(point == 1);
        begin
          if (point == 0) wait (cells_sent >= start_count + rng.range(1, 4000));
          if (point == 1) wait (cells_sent >= start_count + 4096 + rng.range(1, 4000));
          if (point == 2) begin
            wait (cells_sent >= start_count + 2 * CELLS);
            wait_core(rng.range(1, 200));
          end
          random_phase(RING_PERIOD);
          // a read is under way when the reset comes
          fork
            ring_read(value);
            begin
              repeat (rng.range(1, 90)) @(negedge clk_ring);
              random_phase(RING_PERIOD);
              ring_abort = 1'b1;
              ring_reset(RESET_MIN);
            end
          join
          ring_abort = 1'b0;
          // an update in the first ring cycle after the reset finds the ring still in reset
          @(negedge clk_ring);
          ring_update = 1'b1;
          @(negedge clk_ring);
          ring_update = 1'b0;
        end
      join
      wait_drain();
      repeat (60) @(negedge clk_ring);
      ring_check(1'b1, $sformatf("after ring reset %0d", point));
    end

    // the core kept s1
    play_random(core_pending, PEAKS, 4, 1'b1);
    wait_drain();

    // with the ring held in reset, a core reset leaves map_ready low, since nothing can be loaded
    rst_ring_n = 1'b0;
    ring_reset_time = $realtime;
    ring_staged = SETTINGS_DEFAULT;
    random_phase(RING_PERIOD);
    core_reset(RESET_MIN);
    core_pending = SETTINGS_DEFAULT;
    void'(random_scene(core_pending, PEAKS / 2, 4));
    accepted_before = transfers;
    fork
      begin
        abort_stream = 1'b0;
        expect_frame();
        send_frame(1'b0);
      end
      begin
        wait_core(1200);
        if (transfers != accepted_before) fail("map_ready rose start_count the core had loaded settings");
        random_phase(RING_PERIOD);
        rst_ring_n = 1'b1;
      end
    join
    wait_drain();
    repeat (60) @(negedge clk_ring);
    ring_check(1'b1, "end of ring reset test");
  endtask

  // both resets together at the minimum length, at random points and clock phases
  task automatic test_reset_both();
    logic [63:0] s1;
    longint start_count;
    repeat (60) @(negedge clk_ring);
    ring_check(1'b1, "after power-up from a random state");
    play_random(core_pending, PEAKS, 4, 1'b0);
    wait_drain();
    for (int point = 0; point < 4; point++) begin
      s1 = random_settings();
      ring_write(s1);
      void'(random_scene(core_pending, PEAKS, 4));
      wait_settled();
      abort_stream = 1'b0;
      expect_frame();
      start_count = cells_sent;
      fork
        send_frame(point[0]);
        begin
          wait (cells_sent >= start_count + rng.range(1, 2 * CELLS + 200));
          // a write is being shifted in when the resets come, and the next frame is offered at once
          fork
            ring_shift_in({32'h0, random_settings()});
            begin
              random_phase(RING_PERIOD * 20);
              both_reset(RESET_MIN, real'(point) * 3.7);
              play_random(core_pending, PEAKS / 2, 4, 1'b1);
            end
          join
        end
      join
      wait_drain();
      repeat (60) @(negedge clk_ring);
      ring_check(1'b1, $sformatf("after both resets %0d", point));
    end
  endtask

  // the update is sampled 3.5 ring periods after the next falling edge, and the reset asserts
  // offset core cycles after that
  task automatic update_then(real offset, int kind, real skew = 0.0);
    @(negedge clk_ring);
    fork
      begin
        repeat (3) @(negedge clk_ring);
        ring_update = 1'b1;
        @(negedge clk_ring);
        ring_update = 1'b0;
      end
      begin
        #(3.5 * RING_PERIOD + offset * period_ns);
        case (kind)
          0: core_reset(RESET_MIN);
          1: ring_reset(RESET_MIN);
          default: both_reset(RESET_MIN, skew);
        endcase
      end
    join
  endtask

  // a control at the first ring edge after the ring's reset ends, which the ring must ignore
  task automatic ring_first_access(int kind);
    case (kind % 3)
      0: ring_update = 1'b1;
      1: ring_capture = 1'b1;
      default: begin
        ring_shift = 1'b1;
        ring_in = 1'b1;
      end
    endcase
    @(posedge clk_ring);
    @(negedge clk_ring);
    ring_update = 1'b0;
    ring_capture = 1'b0;
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  // a frame whose records are kept, starting with a cell in the current cycle
  task automatic collect_frame(bit b_first);
    collected.delete();
    collecting = 1'b1;
    abort_stream = 1'b0;
    frames_pushed++;
    send_frame(b_first);
  endtask

  task automatic wait_collected(string where);
    int waited;
    waited = 0;
    while ((collected.size() == 0 || !collected[collected.size() - 1][63]) && waited < 60000) begin
      @(negedge clk_core);
      waited++;
    end
    collecting = 1'b0;
    if (collected.size() == 0 || !collected[collected.size() - 1][63])
      fail($sformatf("%s: no end-of-frame record after %0d cycles", where, waited));
  endtask

  // probe frames of the ring reset sweep
  logic [63:0] probe_records [3][$];

  // equal records, the frame count of the end-of-frame record aside
  function automatic bit same_frame(logic [63:0] a [$], logic [63:0] b [$]);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[k]) begin
      if (k == a.size() - 1) begin
        if (a[k][63:2] !== b[k][63:2]) return 1'b0;
      end else if (a[k] !== b[k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int apart(int lo, int hi, int gap, int first, int second);
    int value;
    for (int tries = 0; tries < 1000; tries++) begin
      value = rng.range(lo, hi);
      if ((value - first >= gap || first - value >= gap) && (value - second >= gap || second - value >= gap))
        return value;
    end
    fail($sformatf("no value in %0d to %0d at least %0d from %0d and %0d", lo, hi, gap, first, second));
    return value;
  endfunction

  // two settings apart from each other and from the defaults in every field but the one-bit enable
  function automatic void sweep_settings(output logic [63:0] first, output logic [63:0] second);
    settings_t base;
    settings_t a;
    settings_t b;
    base = decode_settings(SETTINGS_DEFAULT);
    a.threshold = apart(1500, 3500, 200, base.threshold, base.threshold);
    b.threshold = apart(1500, 3500, 200, base.threshold, a.threshold);
    a.coupling = apart(8, 120, 16, base.coupling, base.coupling);
    b.coupling = apart(8, 120, 16, base.coupling, a.coupling);
    a.fold = apart(100, 1000, 96, base.fold, base.fold);
    b.fold = apart(100, 1000, 96, base.fold, a.fold);
    a.key_tol = apart(2, 40, 3, base.key_tol, base.key_tol);
    b.key_tol = apart(2, 40, 3, base.key_tol, a.key_tol);
    a.doppler_tol = apart(0, 3, 1, base.doppler_tol, base.doppler_tol);
    b.doppler_tol = apart(0, 3, 1, base.doppler_tol, a.doppler_tol);
    a.phase_tol = apart(64, 800, 48, base.phase_tol, base.phase_tol);
    b.phase_tol = apart(64, 800, 48, base.phase_tol, a.phase_tol);
    a.enable = 1'b1;
    b.enable = 1'b1;
    first = encode_settings(a);
    second = encode_settings(b);
  endfunction

  function automatic logic [31:0] phasor(int amplitude, int phase);
    real angle;
    int i;
    int q;
    angle = TWO_PI * real'(phase & 4095) / 4096.0;
    i = $rtoi(real'(amplitude) * $cos(angle));
    q = $rtoi(real'(amplitude) * $sin(angle));
    return {q[15:0], i[15:0]};
  endfunction

  function automatic int cell_phase(logic [31:0] value);
    return cordic_phase(int'($signed(value[15:0])), int'($signed(value[31:16])));
  endfunction

  function automatic bit place_single(int s, logic [31:0] value);
    int r;
    int d;
    for (int tries = 0; tries < 500; tries++) begin
      r = rng.range(0, RANGES - 1);
      d = rng.range(0, DOPPLERS - 1);
      if (!frame_scene.is_free(s, r, d)) continue;
      frame_scene.set_cell(s, r, d, value);
      frame_scene.mark(s, r, d);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // A pair without Doppler lobes, so both offsets in Doppler are 0 and each phase is its centre cell's.
  // A range lobe beside the B peak sets its range offset (-7 to 8), which places the B key exactly
  // step from the centre of the pass's window.
  function automatic bit place_probe(settings_t st, int pass, int lin, int step, int diff, int amplitude);
    int d_a;
    int d_b;
    int r_a;
    int r_b;
    int key_a;
    int fr_b;
    int offset;
    int lobe_row;
    int magnitude_b;
    int lobe;
    int phase_a;
    bit found;
    logic [31:0] cell_a;
    logic [31:0] cell_b;
    for (int tries = 0; tries < 2000; tries++) begin
      d_a = rng.range(8, DOPPLERS - 1);
      d_b = d_a - lin;
      r_a = rng.range(0, RANGES - 1);
      key_a = (64 * 16 * r_a - st.coupling * 16 * d_a + 32) >>> 6;
      fr_b = key_a - pass_offset(pass, st.fold) + step - ((st.coupling * 16 * d_b + 32) >>> 6);
      r_b = fr_b >>> 4;
      offset = fr_b - 16 * r_b;
      if (offset > 8) begin
        r_b++;
        offset -= 16;
      end
      lobe_row = offset < 0 ? r_b - 1 : r_b + 1;
      if (r_b < 1 || r_b > RANGES - 2) continue;
      if (!frame_scene.is_free(0, r_a, d_a) || !frame_scene.is_free(1, r_b, d_b) ||
          !frame_scene.is_free(1, lobe_row, d_b))
        continue;

      phase_a = rng.range(0, 4095);
      cell_a = phasor(amplitude, phase_a);
      found = 1'b0;
      for (int k = -16; k <= 16 && !found; k++) begin
        cell_b = phasor(amplitude, phase_a - diff + k);
        found = ((cell_phase(cell_a) - cell_phase(cell_b)) & 4095) == (diff & 4095);
      end
      if (!found) continue;

      frame_scene.set_cell(0, r_a, d_a, cell_a);
      frame_scene.set_cell(1, r_b, d_b, cell_b);
      frame_scene.mark(0, r_a, d_a);
      frame_scene.mark(1, r_b, d_b);
      if (offset != 0) begin
        magnitude_b = magnitude(cell_b);
        offset = offset < 0 ? -offset : offset;
        lobe = 2 * magnitude_b * offset / (8 + offset);
        while (sub_bin(magnitude_b, 0, lobe) < offset) lobe++;
        frame_scene.set_cell(1, lobe_row, d_b, {16'd0, 16'(lobe)});
      end
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // One peak just above each threshold in each map, then for each sweep word pairs on both sides of
  // its key, Doppler and phase tolerances and pairs that a changed coupling or fold loses.
  function automatic bit probe_scene(logic [63:0] first, logic [63:0] second);
    settings_t st [3];
    int top;
    int sign;
    bit placed;
    st[0] = decode_settings(first);
    st[1] = decode_settings(second);
    st[2] = decode_settings(SETTINGS_DEFAULT);
    top = 0;
    foreach (st[k]) if (st[k].threshold > top) top = st[k].threshold;
    frame_scene.clear();
    placed = 1'b1;
    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < 2; s++) placed &= place_single(s, {16'd0, 16'(st[k].threshold + 1)});
    end
    for (int k = 0; k < 2; k++) begin
      sign = rng.chance(50) ? 1 : -1;
      placed &= place_probe(st[k], 0, 0, 0, 0, rng.range(top + 800, 12000));
      placed &= place_probe(st[k], 1, 0, 0, 0, rng.range(top + 800, 12000));
      placed &= place_probe(st[k], 0, 0, sign * st[k].key_tol, 0, rng.range(top + 800, 12000));
      placed &= place_probe(st[k], 0, 0, sign * (st[k].key_tol + 1), 0, rng.range(top + 800, 12000));
      placed &= place_probe(st[k], 0, st[k].doppler_tol, 0, 0, rng.range(top + 800, 12000));
      placed &= place_probe(st[k], 0, st[k].doppler_tol + 1, 0, 0, rng.range(top + 800, 12000));
      placed &= place_probe(st[k], 0, 0, 0, sign * st[k].phase_tol, rng.range(top + 800, 12000));
      placed &= place_probe(st[k], 0, 0, 0, -sign * (st[k].phase_tol + 1), rng.range(top + 800, 12000));
    end
    render_scene();
    return placed;
  endfunction

  // the records of the probe frame for the two words and the defaults; every word with one field
  // of another must give records of its own, so that a mix is never taken for either word
  function automatic string probe_weakness(logic [63:0] first, logic [63:0] second);
    logic [63:0] words [3];
    logic [63:0] mix;
    words[0] = first;
    words[1] = second;
    words[2] = SETTINGS_DEFAULT;
    for (int s = 0; s < 2; s++) begin
      for (int n = 0; n < CELLS; n++) model.cells[s][n] = frame_cells[s][n];
    end
    model.completed = 0;
    for (int k = 0; k < 3; k++) begin
      model.settings = decode_settings(words[k]);
      model.run();
      probe_records[k] = model.records;
    end
    if (same_frame(probe_records[0], probe_records[1]) || same_frame(probe_records[0], probe_records[2]) ||
        same_frame(probe_records[1], probe_records[2]))
      return "whole words";
    for (int k = 0; k < 2; k++) begin
      for (int field = 0; field < FIELDS - 1; field++) begin
        for (int other = 1; other < 3; other++) begin
          mix = with_field(words[k], words[(k + other) % 3], field);
          model.settings = decode_settings(mix);
          model.run();
          if (same_frame(model.records, probe_records[0]) || same_frame(model.records, probe_records[1]))
            return $sformatf("%s of word %0d taken from word %0d", field_name(field), k, (k + other) % 3);
        end
      end
    end
    return "";
  endfunction

  // which of the three words a collected frame was paired with, -1 for none
  function automatic int frame_word(int completed);
    if (collected.size() == 0) return -1;
    if (collected[collected.size() - 1][1:0] !== 2'(completed)) return -1;
    for (int k = 0; k < 3; k++) begin
      if (same_frame(collected, probe_records[k])) return k;
    end
    return -1;
  endfunction

  // a core reset over every core cycle of a handshake: the update is taken or refused, and the core
  // loads what is staged, with a map cell offered from the first cycle after the reset
  task automatic core_reset_sweep();
    logic [63:0] s_new;
    logic [63:0] s_old;
    logic [95:0] value;
    int point;
    int taken;
    int refused;
    bit last_point;
    bit frame_point;
    taken = 0;
    refused = 0;
    point = 0;
    for (int offset = -12; offset < 84; offset += sweep_step) begin
      point++;
      last_point = offset + sweep_step >= 84;
      frame_point = last_point || point % 4 == 0;
      s_old = ring_staged;
      s_new = random_settings();
      ring_shift_in({32'h0, s_new});
      while ($realtime < settle_until) @(negedge clk_ring);
      fork
        update_then(real'(offset) + 0.06, 0);
        if (!frame_point) begin
          @(posedge rst_core_n);
          void'(random_scene(core_pending, 0, 0));
          abort_stream = 1'b0;
          send_cell(frame_cells[0][0], 1'b0, 1'b1, 1'b0);
        end
      join
      repeat (60) @(negedge clk_ring);
      ring_read(value);
      if (value[90] !== 1'b1) fail($sformatf("core sweep %0d: no settings loaded after the core reset", offset));
      if (value[92] !== 1'b0) fail($sformatf("core sweep %0d: handshake still pending after the core reset", offset));
      if (value[94] !== 1'b1) fail($sformatf("core sweep %0d: copied %b after one load", offset, value[94]));
      if (value[63:0] === s_new) begin
        taken++;
        if (value[91] !== 1'b0) fail($sformatf("core sweep %0d: update taken but refused set", offset));
      end else if (value[63:0] === s_old) begin
        refused++;
        if (value[91] !== 1'b1) fail($sformatf("core sweep %0d: update lost without refused", offset));
      end else begin
        fail($sformatf("core sweep %0d: staged %h is neither the old nor the new settings", offset, value[63:0]));
      end
      ring_staged = value[63:0];
      core_pending = value[63:0];
      ring_refused = 1'b0;
      settle_until = $realtime + 1500.0;
      if (frame_point) begin
        play_random(core_pending, 12, 2, offset[0]);
        wait_drain();
      end
    end
    $display("core reset sweep: update taken %0d times, refused %0d times", taken, refused);
    if (taken == 0 || refused == 0) fail("the core reset sweep did not cross the handshake");
  endtask

  // A ring reset at the minimum length over every core cycle from before the update until the ring is
  // idle again, so that it asserts and releases in every core and ring cycle of the handshake. The
  // core must hold the old or the new word, whole, and status copied must tell which.
  task automatic ring_reset_sweep(logic [63:0] first, logic [63:0] second);
    logic [63:0] s_new;
    logic [63:0] s_old;
    logic [63:0] s_held;
    logic [95:0] value;
    int word;
    int old_word;
    int completed;
    int taken;
    int kept;
    int fraction;
    taken = 0;
    kept = 0;
    for (int offset = -16; offset <= 40; offset++) begin
      old_word = core_pending === first ? 0 : 1;
      s_old = core_pending;
      s_new = old_word == 0 ? second : first;
      ring_shift_in({32'h0, s_new});
      while ($realtime < settle_until) @(negedge clk_ring);
      fraction = rng.range(0, 999);
      completed = frames_pushed;

      // accesses from the first cycle after the reset, status read 20 ring periods after it
      fork
        update_then(real'(offset) + real'(fraction) / 1000.0, 1);
        begin
          @(posedge rst_ring_n);
          fork
            collect_frame(offset[0]);
            begin
              ring_first_access(offset + 16);
              repeat (19) @(posedge clk_ring);
              ring_read(value);
            end
          join
        end
      join
      wait_collected($sformatf("ring sweep %0d", offset));

      word = frame_word(completed);
      s_held = settings_after_cut(s_old, s_new, copied_expected, value[94]);
      if (word == 2) begin
        fail($sformatf("ring sweep %0d: the core holds the default settings, not %h or %h", offset, s_old, s_new));
      end else if (word < 0) begin
        fail($sformatf("ring sweep %0d: the core holds neither %h nor %h, end of frame %h", offset, s_old, s_new,
                       collected[collected.size() - 1]));
      end else if ((word == 0 ? first : second) !== s_held) begin
        fail($sformatf("ring sweep %0d: copied %b, but the core %s", offset, value[94],
                       word == old_word ? "kept the old settings" : "took the new settings"));
      end
      if (word == old_word) kept++;
      if (word == 1 - old_word) begin
        taken++;
        core_pending = s_new;
      end
      copied_expected = value[94];
      if (value[63:0] !== SETTINGS_DEFAULT) fail($sformatf("ring sweep %0d: staged %h after the reset", offset,
                                                           value[63:0]));
      if (value[95] !== 1'b0 || value[93:90] !== 4'b0001)
        fail($sformatf("ring sweep %0d: status bits 31:26 are %b after the reset", offset, value[95:90]));
      if (verbose) $display("%0.3f ns: ring sweep %0d: frame paired with word %0d", $realtime, offset, word);
      settle_until = $realtime;
    end
    $display("ring reset sweep: new settings taken %0d times, old ones kept %0d times", taken, kept);
    if (taken == 0 || kept == 0) fail("the ring reset sweep did not cross the copy");
    repeat (60) @(negedge clk_ring);
    ring_check(1'b1, "after the ring reset sweep");
  endtask

  // both resets in the handshake, in either order; the core ends with the defaults
  task automatic both_reset_sweep(logic [63:0] first, logic [63:0] second);
    logic [63:0] s_new;
    real skew;
    int point;
    point = 0;
    for (int offset = -8; offset <= 40; offset += 6) begin
      point++;
      s_new = core_pending === first ? second : first;
      ring_shift_in({32'h0, s_new});
      while ($realtime < settle_until) @(negedge clk_ring);
      skew = real'(rng.range(0, 9000)) / 1000.0;
      if (point % 2 == 0) skew = -skew;
      fork
        update_then(real'(offset) + real'(rng.range(0, 999)) / 1000.0, 2, skew);
        begin
          @(posedge rst_core_n);
          collect_frame(point[0]);
        end
        begin
          @(posedge rst_ring_n);
          ring_first_access(point);
        end
      join
      wait_collected($sformatf("both resets %0d", offset));
      if (frame_word(0) != 2) fail($sformatf("both resets %0d: the core does not hold the defaults", offset));
      core_pending = SETTINGS_DEFAULT;
      repeat (10) @(negedge clk_ring);
      ring_check(1'b1, $sformatf("after both resets %0d", offset));

      // back to a sweep word for the next point
      ring_write(point[0] ? first : second);
      wait_settled();
    end
  endtask

  task automatic test_reset_sweep();
    logic [63:0] first;
    logic [63:0] second;
    string weakness;
    bit placed;

    // ring controls at the first edges after power-up are ignored
    repeat (4) @(negedge clk_ring);
    sweep_settings(first, second);
    weakness = "no room";
    for (int tries = 0; tries < 10 && weakness != ""; tries++) begin
      placed = probe_scene(first, second);
      weakness = placed ? probe_weakness(first, second) : "no room";
    end
    if (weakness != "") fail($sformatf("no probe frame tells the sweep settings apart (%s)", weakness));
    $display("sweep settings %h and %h, defaults %h: %0d, %0d and %0d records", first, second, SETTINGS_DEFAULT,
             probe_records[0].size(), probe_records[1].size(), probe_records[2].size());
    ring_write(first);
    wait_settled();
    repeat (30) @(negedge clk_ring);
    ring_check(1'b1, "before the ring reset sweep");
    ring_reset_sweep(first, second);
    both_reset_sweep(first, second);
    core_reset_sweep();
    repeat (60) @(negedge clk_ring);
    ring_check(1'b1, "end of reset sweep");
  endtask

  initial begin
    #0.002;
    power_up();
    $display("test %s, seed %0d, period %0.3f ns, ring phase %0.3f ns", test_name, seed, period_ns, ring_phase);
    case (test_name)
      "workload": test_workload();
      "random": test_random(1'b0);
      "stalls": test_random(1'b1);
      "back_to_back": test_back_to_back();
      "ring": test_ring();
      "errors": test_errors();
      "edges": test_edges();
      "clusters": test_clusters();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "reset_sweep": test_reset_sweep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drain();
    finish_run();
  end

endmodule
