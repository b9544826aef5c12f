module map_input
  import rdp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              map_valid,
  output logic              map_ready,
  input  logic [31:0]       map_data,
  input  logic              map_slope,
  input  logic              map_frame,

  input  logic              loaded,
  input  logic              enable,
  output logic              apply,
  output logic              clear,
  output logic              error,

  output logic              cell_valid,
  output logic [31:0]       cell_data,
  output logic [1:0][31:0]  cell_copies,
  output logic [CELL_W-1:0] cell_index,
  output logic              cell_start,
  output logic              cell_end,
  output logic              slope,

  input  logic              detector_idle,
  input  logic              projector_busy,
  input  logic              sorter_busy,
  input  logic [6:0]        peak_count,
  input  logic [7:0]        overflow_count,
  output logic [3:0]        sweep_start,
  input  logic              eof_accepted,

  output logic [6:0]        peaks_a,
  output logic [6:0]        peaks_b,
  output logic [7:0]        overflow_total
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    MAP1,
    FLUSH1,
    MAP2,
    FLUSH2,
    PAIR,
    DISCARD
  } state_t;

  localparam logic [CELL_W-1:0] LAST_CELL = CELL_W'(RANGE_BINS * DOPPLER_BINS - 1);

  // pin registers
  logic        pin_valid;
  logic [31:0] pin_data;
  logic        pin_slope;
  logic        pin_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_data <= '0;
      pin_slope <= 1'b0;
      pin_frame <= 1'b0;
    end else begin
      pin_valid <= map_valid & map_ready;
      pin_data <= map_data;
      pin_slope <= map_slope;
      pin_frame <= map_frame;
    end
  end

  // holding register, served before the pin stage
  logic        hold_valid;
  logic [31:0] hold_data;
  logic        hold_slope;
  logic        hold_frame;
  logic        source_valid;
  logic [31:0] source_data;
  logic        source_slope;
  logic        source_frame;
  logic        hold_clock;

  assign source_valid = hold_valid | pin_valid;
  assign source_data = hold_valid ? hold_data : pin_data;
  assign source_slope = hold_valid ? hold_slope : pin_slope;
  assign source_frame = hold_valid ? hold_frame : pin_frame;

  // sequencer
  state_t            state;
  state_t            state_next;
  logic              open;
  logic [CELL_W-1:0] position;
  logic              take;
  logic              keep;
  logic              fault;
  logic              flush_done;
  logic              hold_next;
  logic              accepting;

  assign flush_done = detector_idle & !projector_busy;

  always_comb begin
    state_next = state;
    take = 1'b0;
    keep = 1'b0;
    fault = 1'b0;

    case (state)
      IDLE: begin
        if (source_valid & open) begin
          if (source_frame) begin
            state_next = START;
          end else begin
            fault = 1'b1;
            state_next = DISCARD;
          end
        end
      end

      START: begin
        take = 1'b1;
        keep = 1'b1;
        state_next = MAP1;
      end

      MAP1, MAP2: begin
        if (source_valid) begin
          if (source_frame) begin
            fault = 1'b1;
            state_next = START;
          end else if (source_slope != slope) begin
            fault = 1'b1;
            take = 1'b1;
            state_next = DISCARD;
          end else begin
            take = 1'b1;
            keep = 1'b1;
            if ((position == LAST_CELL) & (state == MAP1)) begin
              state_next = FLUSH1;
            end else if (position == LAST_CELL) begin
              state_next = FLUSH2;
            end
          end
        end
      end

      FLUSH1: begin
        if (flush_done) begin
          state_next = MAP2;
        end
      end

      FLUSH2: begin
        if (flush_done & !sorter_busy) begin
          state_next = PAIR;
        end
      end

      PAIR: begin
        if (eof_accepted) begin
          state_next = IDLE;
        end
      end

      DISCARD: begin
        if (source_valid) begin
          if (source_frame) begin
            state_next = START;
          end else begin
            take = 1'b1;
          end
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Ready is registered, so it is predicted from the next state alone. A state
  // that leaves a cell untaken is always followed by one that takes it, which
  // keeps the pin stage and the holding register from both filling.
  assign hold_next = hold_valid ? !take | pin_valid : pin_valid & !take;

  always_comb begin
    case (state_next)
      IDLE: accepting = loaded & enable;
      START, MAP1, MAP2, DISCARD: accepting = 1'b1;
      default: accepting = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      open <= 1'b0;
      map_ready <= 1'b0;
      hold_valid <= 1'b0;
      clear <= 1'b0;
      error <= 1'b0;
    end else begin
      state <= state_next;
      open <= loaded & enable;
      map_ready <= accepting & !hold_next;
      hold_valid <= hold_next;
      clear <= state_next == START;
      error <= fault;
    end
  end

  // sweep start, one copy for each group of sweep registers that it initialises
  // Synthesis keeps the copies (flow/synth.tcl).
  logic pair_next;

  assign pair_next = (state == FLUSH2) & (state_next == PAIR);

  for (genvar c = 0; c < 4; c++) begin : g_start
    logic start_copy;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        start_copy <= 1'b0;
      end else begin
        start_copy <= pair_next;
      end
    end

    assign sweep_start[c] = start_copy;
  end

  clock_gate u_hold_gate (
    .clk      (clk),
    .enable   (pin_valid & (hold_valid ? take : !take)),
    .scan_en  (scan_en),
    .gated_clk(hold_clock)
  );

  always_ff @(posedge hold_clock or negedge rst_n) begin
    if (!rst_n) begin
      hold_data <= '0;
      hold_slope <= 1'b0;
      hold_frame <= 1'b0;
    end else begin
      hold_data <= pin_data;
      hold_slope <= pin_slope;
      hold_frame <= pin_frame;
    end
  end

  // map position and slope
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      slope <= 1'b0;
    end else begin
      if (state == START) begin
        position <= CELL_W'(1);
        slope <= source_slope;
      end else if (keep) begin
        position <= position + CELL_W'(1);
      end

      if ((state == FLUSH1) & (state_next == MAP2)) begin
        slope <= !slope;
      end
    end
  end

  // cell stage to writer and detector
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
      cell_data <= '0;
      cell_index <= '0;
    end else begin
      cell_valid <= keep;
      cell_data <= source_data;
      if (keep) begin
        cell_index <= (state == START) ? '0 : position;
      end
    end
  end

  // cell copies for the upper half of each bank group's write word
  // The cell register fed both groups' data pins, the even cell register and the
  // detector, and the SRAMs' hold delays then sat on the wire to all of them. Each group
  // writes from a copy of its own instead. Synthesis keeps the copies (flow/synth.tcl).
  for (genvar g = 0; g < 2; g++) begin : g_cell
    logic [31:0] data_copy;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        data_copy <= '0;
      end else begin
        data_copy <= source_data;
      end
    end

    assign cell_copies[g] = data_copy;
  end

  assign cell_start = cell_index == '0;
  assign cell_end = cell_index == LAST_CELL;

  // peak counts of both maps, taken when each flush ends
  logic [8:0] overflow_sum;
  logic       count_clock;

  assign overflow_sum = {1'b0, overflow_total} + {1'b0, overflow_count};

  clock_gate u_count_gate (
    .clk      (clk),
    .enable   (((state == FLUSH1) & (state_next == MAP2)) | ((state == FLUSH2) & (state_next == PAIR))),
    .scan_en  (scan_en),
    .gated_clk(count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      peaks_a <= '0;
      peaks_b <= '0;
      overflow_total <= '0;
    end else begin
      if (slope) begin
        peaks_b <= peak_count;
      end else begin
        peaks_a <= peak_count;
      end

      if (state == FLUSH1) begin
        overflow_total <= overflow_count;
      end else begin
        overflow_total <= overflow_sum[8] ? 8'hff : overflow_sum[7:0];
      end
    end
  end

  assign apply = state == IDLE;

endmodule
