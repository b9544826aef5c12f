module target_output
  import rdp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  input  logic        cand_valid,
  input  logic        retire,
  input  logic        sweep_done,
  input  logic        rec_valid,
  input  logic [63:0] record,
  output logic [STALL_COPIES-1:0] stall_copies,

  input  logic [6:0]  peaks_a,
  input  logic [6:0]  peaks_b,
  input  logic [12:0] cand_count,
  input  logic [12:0] dropped_count,
  input  logic [7:0]  overflow_total,
  input  logic [1:0]  frame_count,

  output logic        tgt_valid,
  input  logic        tgt_ready,
  output logic [63:0] tgt_data,
  output logic        eof_accepted,
  output logic        eof_overflow,
  output logic        eof_dropped
);

  localparam int PTR_W = $clog2(FIFO_DEPTH);
  localparam int FLIGHT_W = 5;

  logic stall;

  // candidates between the sweep output and the phase units
  logic [FLIGHT_W-1:0] in_flight;
  logic                issue;
  logic                finish;

  assign issue = cand_valid & !stall;
  assign finish = retire & !stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (issue != finish) begin
      in_flight <= issue ? in_flight + FLIGHT_W'(1) : in_flight - FLIGHT_W'(1);
    end
  end

  // end of frame once the sweep is done and the pipeline is empty
  logic        done_seen;
  logic [12:0] targets;
  logic [PTR_W:0] count;
  logic        push_record;
  logic        push_eof;
  logic [63:0] eof_record;
  logic        targets_clock;

  assign push_record = rec_valid & !stall;
  assign push_eof = done_seen & !cand_valid & (in_flight == '0) & !rec_valid & (count != (PTR_W+1)'(FIFO_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_seen <= 1'b0;
    end else if (sweep_done) begin
      done_seen <= 1'b1;
    end else if (push_eof) begin
      done_seen <= 1'b0;
    end
  end

  clock_gate u_targets_gate (
    .clk      (clk),
    .enable   (clear | push_record),
    .scan_en  (scan_en),
    .gated_clk(targets_clock)
  );

  always_ff @(posedge targets_clock or negedge rst_n) begin
    if (!rst_n) begin
      targets <= '0;
    end else if (clear) begin
      targets <= '0;
    end else begin
      targets <= targets + 13'd1;
    end
  end

  assign eof_record = {1'b1, peaks_a, peaks_b, cand_count, targets, dropped_count, overflow_total, frame_count};

  // record FIFO
  logic             push;
  logic             pop;
  logic             load;
  logic [63:0]      push_data;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [63:0]      entry [FIFO_DEPTH];

  assign push = push_record | push_eof;
  assign push_data = push_eof ? eof_record : record;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (push & (write_ptr == PTR_W'(i))),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    logic [63:0] word;

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= push_data;
      end
    end

    assign entry[i] = word;
  end

  // Stall is raised from the registered level and this cycle's push, never from
  // tgt_ready, so a stage that moves while it is low always finds room.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (push) begin
      write_ptr <= write_ptr + PTR_W'(1);
    end
  end

  // One copy of the stall register drives each region of the pipeline, because a single
  // register reached every stage enable and SRAM enable on the die through a millimetre
  // of buffers. Synthesis keeps the copies (flow/synth.tcl).
  logic full_next;

  assign full_next = (count + (PTR_W+1)'(push)) >= (PTR_W+1)'(FIFO_DEPTH);

  for (genvar c = 0; c < STALL_COPIES; c++) begin : g_stall
    logic stall_copy;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stall_copy <= 1'b0;
      end else begin
        stall_copy <= full_next;
      end
    end

    assign stall_copies[c] = stall_copy;
  end

  assign stall = g_stall[0].stall_copy;

  // output register, loaded straight from tgt_ready
  logic output_clock;

  assign load = !tgt_valid | tgt_ready;
  assign pop = load & (count != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
      count <= '0;
      tgt_valid <= 1'b0;
      eof_accepted <= 1'b0;
    end else begin
      if (pop) begin
        read_ptr <= read_ptr + PTR_W'(1);
      end

      if (push != pop) begin
        count <= push ? count + (PTR_W+1)'(1) : count - (PTR_W+1)'(1);
      end

      if (load) begin
        tgt_valid <= count != '0;
      end

      eof_accepted <= tgt_valid & tgt_ready & tgt_data[63];
    end
  end

  clock_gate u_output_gate (
    .clk      (clk),
    .enable   (pop),
    .scan_en  (scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      tgt_data <= '0;
    end else begin
      tgt_data <= entry[read_ptr];
    end
  end

  // frame flags for status, read while the accepted record is still held
  assign eof_overflow = tgt_data[9:2] != '0;
  assign eof_dropped = tgt_data[22:10] != '0;

endmodule
