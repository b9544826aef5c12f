module ring_segment
  import rdp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,

  input  logic        ring_in,
  output logic        ring_out,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,

  input  logic        core_rst_n,
  output logic [63:0] staged,
  output logic        req,
  input  logic        ack,
  input  logic        wants_load,
  input  status_t     status_hold,
  input  logic        sreq,
  output logic        sack
);

  // pin registers
  logic in_q;
  logic shift_q;
  logic capture_q;
  logic update_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_q <= 1'b0;
      shift_q <= 1'b0;
      capture_q <= 1'b0;
      update_q <= 1'b0;
    end else begin
      in_q <= ring_in;
      shift_q <= ring_shift;
      capture_q <= ring_capture;
      update_q <= ring_update;
    end
  end

  // crossings from the core
  logic core_running;
  logic ack_sync;
  logic wants_sync;
  logic sreq_sync;

  sync_2ff u_core_reset (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (core_rst_n),
    .q    (core_running)
  );

  sync_2ff u_ack (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (ack),
    .q    (ack_sync)
  );

  sync_2ff u_wants_load (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (wants_load),
    .q    (wants_sync)
  );

  sync_2ff u_sreq (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (sreq),
    .q    (sreq_sync)
  );

  // controls, capture over shift over update
  logic        busy;
  logic        do_capture;
  logic        do_shift;
  logic        do_update;
  logic        accept;
  logic        refused;
  status_t     status_copy;
  status_t     status_shown;
  logic [95:0] shifter;
  logic [31:0] status;

  assign busy = req | ack_sync;
  assign do_capture = capture_q;
  assign do_shift = shift_q & !capture_q;
  assign do_update = update_q & !shift_q & !capture_q;
  assign accept = do_update & core_running & !busy;
  assign status = {1'b0, status_shown.copied, !core_running, busy, refused, status_shown.loaded, status_shown.dropped,
                   status_shown.overflow, status_shown.errors, status_shown.frames};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifter <= '0;
      refused <= 1'b0;
    end else begin
      if (do_capture) begin
        shifter <= {status, staged};
      end else if (do_shift) begin
        shifter <= {in_q, shifter[95:1]};
      end

      if (do_capture) begin
        refused <= 1'b0;
      end else if (do_update & !accept) begin
        refused <= 1'b1;
      end
    end
  end

  assign ring_out = shifter[0];

  // staging registers
  // The staged settings keep their value for two to three edges after the ring's reset
  // asserts, while req falls at once. A copy that the core still makes reads the whole word.
  logic staged_clock;
  logic delayed_rst_n;
  logic staged_rst_n;

  sync_2ff u_staged_reset (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (delayed_rst_n)
  );

  assign staged_rst_n = rst_n | (delayed_rst_n & !scan_mode);

  clock_gate u_staged_gate (
    .clk      (clk),
    .enable   (accept),
    .scan_en  (scan_en),
    .gated_clk(staged_clock)
  );

  always_ff @(posedge staged_clock or negedge staged_rst_n) begin
    if (!staged_rst_n) begin
      staged <= SETTINGS_RESET;
    end else begin
      staged <= shifter[63:0];
    end
  end

  // settings request, raised by an update or by a core that waits for its load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (!busy & (accept | (wants_sync & core_running))) begin
      req <= 1'b1;
    end else if (ack_sync) begin
      req <= 1'b0;
    end
  end

  // status snapshot
  // A core reset clears the hold at once, and the ring sees it only through its
  // synchroniser, so a copy may take a cleared or torn word. A copy is shown only
  // after three more edges at which the ring sees the core running.
  logic       copy_clock;
  logic       copy;
  logic [2:0] settle;
  logic       commit;
  logic       show_clock;

  assign copy = sreq_sync & !sack;
  assign commit = settle[2] & core_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sack <= 1'b0;
    end else if (copy) begin
      sack <= 1'b1;
    end else if (!sreq_sync) begin
      sack <= 1'b0;
    end
  end

  clock_gate u_copy_gate (
    .clk      (clk),
    .enable   (copy),
    .scan_en  (scan_en),
    .gated_clk(copy_clock)
  );

  always_ff @(posedge copy_clock or negedge rst_n) begin
    if (!rst_n) begin
      status_copy <= '0;
    end else begin
      status_copy <= status_hold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[1:0] & {2{core_running}}, copy};
    end
  end

  clock_gate u_show_gate (
    .clk      (clk),
    .enable   (commit),
    .scan_en  (scan_en),
    .gated_clk(show_clock)
  );

  always_ff @(posedge show_clock or negedge rst_n) begin
    if (!rst_n) begin
      status_shown <= '0;
    end else begin
      status_shown <= status_copy;
    end
  end

endmodule
