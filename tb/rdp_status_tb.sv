module rdp_status_tb;

  import rdp_pkg::*;

  localparam real RING_PERIOD = 40.0;
  localparam int MAP_CELLS = 4096;
  localparam int TRIALS = 192;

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

  // clocks
  real period_ns = 8.333;
  int seed = 1;
  real ring_phase = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    ring_phase = real'($urandom(seed) % 40000) / 1000.0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.001;
    #(ring_phase);
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // target records
  int records = 0;

  always @(posedge clk_core) begin
    if (tgt_valid && tgt_ready) records++;
  end

  // map stream
  task automatic send_cell(bit slope, bit frame);
    @(negedge clk_core);
    map_valid = 1'b1;
    map_data = '0;
    map_slope = slope;
    map_frame = frame;
    do @(posedge clk_core); while (!map_ready);
    @(negedge clk_core);
    map_valid = 1'b0;
    map_frame = 1'b0;
  endtask

  // a frame of empty maps gives its EOF record alone
  task automatic send_frame();
    int earlier;
    earlier = records;
    for (int map = 0; map < 2; map++) begin
      for (int index = 0; index < MAP_CELLS; index++) send_cell(map[0], map == 0 && index == 0);
    end
    for (int n = 0; n < 20000 && records == earlier; n++) @(posedge clk_core);
    if (records != earlier + 1) fail($sformatf("%0d records for an empty frame", records - earlier));
  endtask

  task automatic wait_ready();
    for (int n = 0; n < 2000 && !map_ready; n++) @(posedge clk_core);
    if (!map_ready) fail("map_ready low after the settings load");
  endtask

  // ring, driven at falling edges
  task automatic ring_clock(bit shift, bit capture);
    @(negedge clk_ring);
    ring_shift = shift;
    ring_capture = capture;
  endtask

  task automatic ring_shift_out(output logic [95:0] value);
    ring_clock(1'b0, 1'b0);
    ring_clock(1'b1, 1'b0);
    for (int i = 0; i < 96; i++) begin
      @(negedge clk_ring);
      value[i] = ring_out;
    end
    ring_shift = 1'b0;
  endtask

  // The core reset asserts in one of 12 ring periods, at a random phase or within
  // 4.5 ns before a ring edge, where a synchroniser may resolve late. The capture is
  // sampled at the first to the fourth ring edge after it, all within the reset. A
  // copy that a late view of the reset lets through is shown at the fourth edge, so
  // those captures always follow a reset just before an edge.
  task automatic trial(int number, int edge_index, logic [15:0] frames);
    logic [95:0] value;
    logic [31:0] status;
    repeat ((number / 8) % 12) @(posedge clk_ring);
    if ((number / 4) % 2 == 0 && edge_index != 3) begin
      #(real'($urandom % 40000) / 1000.0);
    end else begin
      @(posedge clk_ring);
      #(RING_PERIOD - 0.5 - real'($urandom % 4000) / 1000.0);
    end
    rst_core_n = 1'b0;
    for (int n = 0; n < edge_index; n++) @(posedge clk_ring);
    @(negedge clk_ring);
    ring_capture = 1'b1;
    @(posedge clk_ring);
    #1;
    ring_capture = 1'b0;
    fork
      begin
        #(3.0 * RING_PERIOD);
        rst_core_n = 1'b1;
      end
      ring_shift_out(value);
    join
    status = value[95:64];
    if (value[63:0] !== SETTINGS_RESET)
      fail($sformatf("trial %0d: staged settings %h", number, value[63:0]));
    if (status[15:0] !== frames || status[23:16] !== 8'd1 || status[24] !== 1'b0 || status[25] !== 1'b0 ||
        status[26] !== 1'b1 || status[30] !== 1'b1)
      fail($sformatf("trial %0d, capture at ring edge %0d after the core reset: status %h, expected frames %0d, errors 1, loaded 1, copied 1",
                     number, edge_index + 1, status, frames));
  endtask

  initial begin
    logic [15:0] frames;
    $display("status snapshot under core resets, period %0.3f ns, seed %0d", period_ns, seed);
    #(5.0 * RING_PERIOD);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(3.0 * RING_PERIOD);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;

    for (int number = 0; number < TRIALS; number++) begin
      wait_ready();
      frames = 16'd0;
      if (number % 4 == 0) begin
        send_frame();
        frames = 16'd1;
      end
      send_cell(1'b0, 1'b0);
      #(30.0 * RING_PERIOD);
      trial(number, number % 4, frames);
    end

    wait_ready();
    $display("trials %0d", TRIALS);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
