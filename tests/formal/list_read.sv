module list_read_check
  import rdp_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        map_valid,
  input  logic [31:0] map_data,
  input  logic        map_slope,
  input  logic        map_frame,
  input  logic        tgt_ready,
  input  logic        read_bit,
  input  logic        write_bit
);

  /* verilator lint_off PINCONNECTEMPTY */
  rdp dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .map_valid   (map_valid),
    .map_ready   (),
    .map_data    (map_data),
    .map_slope   (map_slope),
    .map_frame   (map_frame),
    .tgt_valid   (),
    .tgt_ready   (tgt_ready),
    .tgt_data    (),
    .clk_ring    (1'b0),
    .rst_ring_n  (1'b1),
    .ring_in     (1'b0),
    .ring_out    (),
    .ring_shift  (1'b0),
    .ring_capture(1'b0),
    .ring_update (1'b0),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // the core starts in reset
  logic started = 1'b0;

  always_ff @(posedge clk_core) started <= 1'b1;
  always_comb if (!started) assume (!rst_core_n);

  // list A access at the macro pins
  logic write;
  logic read;

  assign write = dut.u_list_a.ram.men & dut.u_list_a.ram.wen;
  assign read = dut.u_list_a.ram.men & dut.u_list_a.ram.ren;

  // one bit of list A's read data, as the design leaves it and as it would be
  // with the read enable stuck at 1, where every write also drives the word
  // it writes onto the read data
  logic data_design = 1'b0;
  logic data_stuck = 1'b0;

  always_ff @(posedge clk_core) begin
    if (read) begin
      data_design <= write ? write_bit : read_bit;
      data_stuck <= write ? write_bit : read_bit;
    end else if (write) begin
      data_stuck <= write_bit;
    end
  end

  // Three proofs share this file. The first two give facts that the third
  // assumes: the detector writes no peak while the sequencer is in PAIR, and a
  // list read is in flight only in PAIR.
  localparam logic [2:0] PAIR = 3'd6;

  logic pairing;

  assign pairing = dut.u_map_input.state == PAIR;

`ifdef PART_DETECTOR
  always_ff @(posedge clk_core) assert (!(pairing & dut.peak_valid));
`elsif PART_SWEEP
  always_ff @(posedge clk_core) assert (!dut.u_bank_address.list_valid | pairing);
`else
  always_ff @(posedge clk_core) begin
    assume (!(pairing & dut.peak_valid));
    assume (!dut.u_bank_address.list_valid | pairing);
  end

  // the bank-address stage takes the read data only after a read
`ifdef EVERY_CYCLE
  always_ff @(posedge clk_core) assert (data_design == data_stuck);
`else
  always_ff @(posedge clk_core) begin
    if (dut.u_bank_address.list_valid & !dut.stall[rdp_pkg::STALL_SWEEP]) assert (data_design == data_stuck);
  end
`endif
`endif

endmodule
