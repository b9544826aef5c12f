module config_sync
  import rdp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ring_rst_n,
  input  logic        req,
  input  logic [63:0] staged,
  output logic        ack,
  output logic        wants_load,

  input  logic        apply,
  output settings_t   active,
  output logic        pending_enable,
  output logic        loaded,

  input  logic        error,
  input  logic        eof_accepted,
  input  logic        eof_overflow,
  input  logic        eof_dropped,
  output logic [1:0]  frame_count,

  output status_t     status_hold,
  output logic        sreq,
  input  logic        sack
);

  // crossings from the ring
  logic ring_running;
  logic req_sync;
  logic sack_sync;

  sync_2ff u_ring_reset (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (ring_rst_n),
    .q    (ring_running)
  );

  sync_2ff u_req (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (req),
    .q    (req_sync)
  );

  sync_2ff u_sack (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (sack),
    .q    (sack_sync)
  );

  // settings handshake
  // staged is held by the ring while req is high, so it is copied on the first
  // cycle that the synchronised request is seen.
  logic      copy;
  logic      pending_clock;
  settings_t pending;
  logic      copied;

  assign copy = req_sync & !ack & ring_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      wants_load <= 1'b1;
      loaded <= 1'b0;
      copied <= 1'b0;
    end else begin
      if (copy) begin
        ack <= 1'b1;
        wants_load <= 1'b0;
        loaded <= 1'b1;
        copied <= !copied;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  clock_gate u_pending_gate (
    .clk      (clk),
    .enable   (copy),
    .scan_en  (scan_en),
    .gated_clk(pending_clock)
  );

  always_ff @(posedge pending_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending <= SETTINGS_RESET;
    end else begin
      pending <= staged;
    end
  end

  assign pending_enable = pending.enable;

  // active settings, between frames only
  logic active_clock;

  clock_gate u_active_gate (
    .clk      (clk),
    .enable   (apply),
    .scan_en  (scan_en),
    .gated_clk(active_clock)
  );

  always_ff @(posedge active_clock or negedge rst_n) begin
    if (!rst_n) begin
      active <= SETTINGS_RESET;
    end else begin
      active <= pending;
    end
  end

  // live status
  logic [15:0] frames;
  logic [7:0] errors;
  logic       overflow;
  logic       dropped;
  status_t    status_live;
  logic       frame_clock;
  logic       error_clock;

  clock_gate u_frame_gate (
    .clk      (clk),
    .enable   (eof_accepted),
    .scan_en  (scan_en),
    .gated_clk(frame_clock)
  );

  always_ff @(posedge frame_clock or negedge rst_n) begin
    if (!rst_n) begin
      frames <= '0;
      overflow <= 1'b0;
      dropped <= 1'b0;
    end else begin
      frames <= frames + 16'd1;
      overflow <= eof_overflow;
      dropped <= eof_dropped;
    end
  end

  clock_gate u_error_gate (
    .clk      (clk),
    .enable   (error),
    .scan_en  (scan_en),
    .gated_clk(error_clock)
  );

  always_ff @(posedge error_clock or negedge rst_n) begin
    if (!rst_n) begin
      errors <= '0;
    end else if (errors != 8'hff) begin
      errors <= errors + 8'd1;
    end
  end

  assign frame_count = frames[1:0];

  assign status_live = {copied, loaded, dropped, overflow, errors, frames};

  // status snapshot handshake
  logic hold_clock;
  logic refresh;

  assign refresh = !sreq & !sack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sreq <= 1'b0;
    end else if (refresh) begin
      sreq <= 1'b1;
    end else if (sack_sync) begin
      sreq <= 1'b0;
    end
  end

  clock_gate u_hold_gate (
    .clk      (clk),
    .enable   (refresh),
    .scan_en  (scan_en),
    .gated_clk(hold_clock)
  );

  always_ff @(posedge hold_clock or negedge rst_n) begin
    if (!rst_n) begin
      status_hold <= '0;
    end else begin
      status_hold <= status_live;
    end
  end

endmodule
