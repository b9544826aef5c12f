module peak_detector
  import rdp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        map_start,
  input  logic        map_end,
  input  logic [15:0] threshold,
  output logic        peak_valid,
  output logic [47:0] peak_record,
  output logic [6:0]  peak_index,
  output logic [11:0] fine_range,
  output logic [9:0]  fine_doppler,
  output logic [4:0]  dbin,
  output logic [7:0]  overflow_count,
  output logic [6:0]  peak_count,
  output logic        idle
);

  // the centre cell sits CENTRE steps behind the newest magnitude
  localparam int CENTRE = DOPPLER_BINS + DOPPLER_BINS - 1;
  localparam int FLUSH_STEPS = CENTRE;
  localparam int ROWS = 3;

  // input register
  // clear leaves a cell taken in the same cycle alone, so that cell can start the next map
  logic        cell_valid;
  logic        cell_start;
  logic        cell_end;
  logic [31:0] cell_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
      cell_start <= 1'b0;
      cell_end <= 1'b0;
    end else begin
      cell_valid <= in_valid;
      cell_start <= in_valid & map_start;
      cell_end <= in_valid & map_end;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) cell_data <= in_data;
  end

  // magnitude
  logic [15:0] abs_i;
  logic [15:0] abs_q;
  logic [16:0] abs_sum;
  logic [15:0] magnitude;

  assign abs_i = cell_data[15] ? 16'(-cell_data[15:0]) : cell_data[15:0];
  assign abs_q = cell_data[31] ? 16'(-cell_data[31:16]) : cell_data[31:16];
  assign abs_sum = {1'b0, abs_i} + {1'b0, abs_q};
  assign magnitude = abs_sum[16] ? 16'hffff : abs_sum[15:0];

  // step sequencing and flush
  logic        active;
  logic        flushing;
  logic [5:0]  flush_left;
  logic [12:0] position;
  logic [12:0] newest;
  logic        step;
  logic        centre_valid;
  logic [11:0] centre;

  assign step = cell_valid | flushing;
  assign newest = cell_start ? 13'd0 : position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      flushing <= 1'b0;
      flush_left <= '0;
      position <= '0;
      centre_valid <= 1'b0;
      centre <= '0;
    end else begin
      centre_valid <= step & (newest >= 13'(CENTRE)) & !clear;
      if (step) begin
        position <= newest + 13'd1;
        centre <= 12'(newest - 13'(CENTRE));
      end

      if (clear) begin
        active <= 1'b0;
        flushing <= 1'b0;
      end else if (cell_start) begin
        active <= 1'b1;
      end else if (cell_end) begin
        flushing <= 1'b1;
        flush_left <= 6'(FLUSH_STEPS - 1);
      end else if (flushing) begin
        flush_left <= flush_left - 6'd1;
        if (flush_left == '0) begin
          flushing <= 1'b0;
          active <= 1'b0;
        end
      end
    end
  end

  // line buffer
  // Three row stores, addressed by bin, hold the last 96 magnitudes, and each
  // feeds three window registers. window[k][j] is the magnitude 32k + 30 + j steps
  // behind the newest, which inside a row is row r + 1 - k, bin d + 1 - j of the
  // centre cell. A step clocks the window and one column of the stores.
  logic [4:0]  write_bin;
  logic [4:0]  read_bin;
  logic [15:0] row_in [ROWS];
  logic [15:0] row_store [ROWS][DOPPLER_BINS];
  logic [15:0] window [ROWS][3];
  logic        window_clock;

  assign write_bin = newest[4:0];
  assign row_in[0] = cell_valid ? magnitude : '0;
  assign row_in[1] = window[0][1];
  assign row_in[2] = window[1][1];

  // the read leads the write by two bins, so it returns the cell written 30 steps earlier
  assign read_bin = write_bin + 5'd2;

  for (genvar b = 0; b < DOPPLER_BINS; b++) begin : g_column
    logic        column_clock;
    logic [15:0] entry [ROWS];

    clock_gate u_gate (
      .clk      (clk),
      .enable   (step & (write_bin == 5'(b))),
      .scan_en  (scan_en),
      .gated_clk(column_clock)
    );

    always_ff @(posedge column_clock) begin
      for (int k = 0; k < ROWS; k++) begin
        entry[k] <= row_in[k];
      end
    end

    for (genvar k = 0; k < ROWS; k++) begin : g_row
      assign row_store[k][b] = entry[k];
    end
  end

  clock_gate u_window_gate (
    .clk      (clk),
    .enable   (step),
    .scan_en  (scan_en),
    .gated_clk(window_clock)
  );

  always_ff @(posedge window_clock) begin
    for (int k = 0; k < ROWS; k++) begin
      window[k][0] <= row_store[k][read_bin];
      window[k][1] <= window[k][0];
      window[k][2] <= window[k][1];
    end
  end

  // neighbourhood of the centre cell
  logic [6:0]  centre_range;
  logic [4:0]  centre_bin;
  logic        first_row;
  logic        last_row;
  logic        first_bin;
  logic        last_bin;
  logic [15:0] bin0_above;
  logic [15:0] centre_mag;
  logic [15:0] above;
  logic [15:0] above_left;
  logic [15:0] above_right;
  logic [15:0] left;
  logic [15:0] right;
  logic [15:0] below;
  logic [15:0] below_left;
  logic [15:0] below_right;
  logic        is_peak;

  assign centre_range = centre[11:5];
  assign centre_bin = centre[4:0];
  assign first_row = centre_range == '0;
  assign last_row = centre_range == 7'(RANGE_BINS - 1);
  assign first_bin = centre_bin == '0;
  assign last_bin = centre_bin == 5'(DOPPLER_BINS - 1);

  // Doppler wraps: bin 0 takes its left column from bin 31 of the same rows (row
  // r + 1's is the cell just written), and bin 31 its right column from bin 0.
  assign centre_mag = window[1][1];
  assign left = first_bin ? window[0][2] : window[1][2];
  assign right = last_bin ? window[2][0] : window[1][0];
  assign above = first_row ? '0 : window[2][1];
  assign above_left = first_row ? '0 : first_bin ? window[1][2] : window[2][2];
  assign above_right = first_row ? '0 : last_bin ? bin0_above : window[2][0];
  assign below = last_row ? '0 : window[0][1];
  assign below_left = last_row ? '0 : first_bin ? row_store[0][DOPPLER_BINS-1] : window[0][2];
  assign below_right = last_row ? '0 : last_bin ? window[1][0] : window[0][0];

  // bin 0 of the row above leaves the window before bin 31 of the centre row needs it
  logic bin0_clock;

  clock_gate u_bin0_gate (
    .clk      (clk),
    .enable   (centre_valid & first_bin),
    .scan_en  (scan_en),
    .gated_clk(bin0_clock)
  );

  always_ff @(posedge bin0_clock) begin
    bin0_above <= window[2][1];
  end

  // tie rule: strict against earlier cells, not strict against later ones
  assign is_peak = centre_valid
                 & (centre_mag > threshold)
                 & (centre_mag > above_left)
                 & (centre_mag > above)
                 & (centre_mag > above_right)
                 & (centre_mag > left)
                 & (centre_mag >= right)
                 & (centre_mag >= below_left)
                 & (centre_mag >= below)
                 & (centre_mag >= below_right);

  // stage 1: peak found
  logic        found_valid;
  logic [6:0]  found_range;
  logic [4:0]  found_bin;
  logic [15:0] found_mag;
  logic [15:0] found_above;
  logic [15:0] found_below;
  logic [15:0] found_left;
  logic [15:0] found_right;
  logic        found_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) found_valid <= 1'b0;
    else found_valid <= is_peak & !clear;
  end

  clock_gate u_found_gate (
    .clk      (clk),
    .enable   (is_peak),
    .scan_en  (scan_en),
    .gated_clk(found_clock)
  );

  always_ff @(posedge found_clock) begin
    found_range <= centre_range;
    found_bin <= centre_bin;
    found_mag <= centre_mag;
    found_above <= above;
    found_below <= below;
    found_left <= left;
    found_right <= right;
  end

  // keep the first PEAKS peaks of the map
  logic keep;

  assign keep = found_valid & (peak_count < 7'(PEAKS));

  // counts move at the start of a map and on a found peak only
  logic count_clock;

  clock_gate u_count_gate (
    .clk      (clk),
    .enable   (clear | cell_start | found_valid),
    .scan_en  (scan_en),
    .gated_clk(count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      peak_count <= '0;
      overflow_count <= '0;
    end else if (clear | cell_start) begin
      peak_count <= '0;
      overflow_count <= '0;
    end else if (keep) begin
      peak_count <= peak_count + 7'd1;
    end else if (overflow_count != 8'hff) begin
      overflow_count <= overflow_count + 8'd1;
    end
  end

  // parabola terms, numerator as sign and magnitude
  logic [16:0] range_den;
  logic [16:0] doppler_den;
  logic [15:0] range_num;
  logic [15:0] doppler_num;
  logic        range_neg;
  logic        doppler_neg;

  assign range_neg = found_below < found_above;
  assign range_num = range_neg ? found_above - found_below : found_below - found_above;
  assign range_den = {found_mag, 1'b0} - 17'(found_above) - 17'(found_below);
  assign doppler_neg = found_right < found_left;
  assign doppler_num = doppler_neg ? found_left - found_right : found_right - found_left;
  assign doppler_den = {found_mag, 1'b0} - 17'(found_left) - 17'(found_right);

  // restoring division floor(8 * num / den), num <= den, one quotient bit per stage
  typedef struct packed {
    logic [16:0] remainder;
    logic [3:0]  quotient;
  } division_t;

  function automatic division_t divide_step(division_t current, logic [16:0] divisor, logic first);
    logic [17:0] shifted;
    logic [18:0] difference;
    logic        fits;
    division_t next;
    shifted = first ? {1'b0, current.remainder} : {current.remainder, 1'b0};
    difference = {1'b0, shifted} - {2'b00, divisor};
    fits = !difference[18];
    next.quotient = {current.quotient[2:0], fits};
    next.remainder = 17'(fits ? difference : shifted);
    return next;
  endfunction

  // fields that travel with a kept peak
  typedef struct packed {
    logic [6:0]  index;
    logic [6:0]  range_bin;
    logic [4:0]  doppler_bin;
    logic [15:0] magnitude;
    logic        range_neg;
    logic        doppler_neg;
  } tag_t;

  // stages 2 to 5: operands, then quotient bits 3, 2 and 1
  localparam int DIVIDE_STAGES = 4;

  logic [DIVIDE_STAGES-1:0] divide_valid;
  logic [DIVIDE_STAGES-1:0] divide_load;
  tag_t                     divide_tag [DIVIDE_STAGES];
  logic [16:0]              divide_range_den [DIVIDE_STAGES];
  logic [16:0]              divide_doppler_den [DIVIDE_STAGES];
  division_t                divide_range_part [DIVIDE_STAGES];
  division_t                divide_doppler_part [DIVIDE_STAGES];
  division_t                range_step [DIVIDE_STAGES];
  division_t                doppler_step [DIVIDE_STAGES];

  always_comb begin
    for (int k = 0; k < DIVIDE_STAGES; k++) begin
      range_step[k] = divide_step(divide_range_part[k], divide_range_den[k], k == 0);
      doppler_step[k] = divide_step(divide_doppler_part[k], divide_doppler_den[k], k == 0);
    end
  end

  assign divide_load = {divide_valid[DIVIDE_STAGES-2:0], keep};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) divide_valid <= '0;
    else if (clear) divide_valid <= '0;
    else divide_valid <= divide_load;
  end

  // each stage is clocked only when a peak moves into it
  for (genvar k = 0; k < DIVIDE_STAGES; k++) begin : g_divide
    logic        stage_clock;
    tag_t        tag;
    logic [16:0] range_den_q;
    logic [16:0] doppler_den_q;
    division_t   range_part;
    division_t   doppler_part;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (divide_load[k]),
      .scan_en  (scan_en),
      .gated_clk(stage_clock)
    );

    if (k == 0) begin : g_first
      always_ff @(posedge stage_clock) begin
        tag <= {peak_count, found_range, found_bin, found_mag, range_neg, doppler_neg};
        range_den_q <= range_den;
        doppler_den_q <= doppler_den;
        range_part <= {1'b0, range_num, 4'b0000};
        doppler_part <= {1'b0, doppler_num, 4'b0000};
      end
    end else begin : g_next
      always_ff @(posedge stage_clock) begin
        tag <= divide_tag[k-1];
        range_den_q <= divide_range_den[k-1];
        doppler_den_q <= divide_doppler_den[k-1];
        range_part <= range_step[k-1];
        doppler_part <= doppler_step[k-1];
      end
    end

    assign divide_tag[k] = tag;
    assign divide_range_den[k] = range_den_q;
    assign divide_doppler_den[k] = doppler_den_q;
    assign divide_range_part[k] = range_part;
    assign divide_doppler_part[k] = doppler_part;
  end

  // stage 6: full quotient
  logic       quotient_valid;
  tag_t       quotient_tag;
  logic [3:0] range_quotient;
  logic [3:0] doppler_quotient;
  logic       quotient_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) quotient_valid <= 1'b0;
    else quotient_valid <= divide_valid[DIVIDE_STAGES-1] & !clear;
  end

  division_t  range_last;
  division_t  doppler_last;

  assign range_last = range_step[DIVIDE_STAGES-1];
  assign doppler_last = doppler_step[DIVIDE_STAGES-1];

  clock_gate u_quotient_gate (
    .clk      (clk),
    .enable   (divide_valid[DIVIDE_STAGES-1]),
    .scan_en  (scan_en),
    .gated_clk(quotient_clock)
  );

  always_ff @(posedge quotient_clock) begin
    quotient_tag <= divide_tag[DIVIDE_STAGES-1];
    range_quotient <= range_last.quotient;
    doppler_quotient <= doppler_last.quotient;
  end

  // signed offsets and fine positions
  logic signed [4:0]  range_offset;
  logic signed [4:0]  doppler_offset;
  peak_t              record;

  assign range_offset = quotient_tag.range_neg ? -$signed({1'b0, range_quotient})
                                               : $signed({1'b0, range_quotient});
  assign doppler_offset = quotient_tag.doppler_neg ? -$signed({1'b0, doppler_quotient})
                                                   : $signed({1'b0, doppler_quotient});

  always_comb begin
    record = '0;
    record.magnitude = quotient_tag.magnitude;
    record.doppler_offset = doppler_offset;
    record.range_offset = range_offset;
    record.doppler_bin = quotient_tag.doppler_bin;
    record.range_bin = quotient_tag.range_bin;
  end

  // stage 7: output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) peak_valid <= 1'b0;
    else peak_valid <= quotient_valid & !clear;
  end

  logic output_clock;

  clock_gate u_output_gate (
    .clk      (clk),
    .enable   (quotient_valid),
    .scan_en  (scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    peak_record <= record;
    peak_index <= quotient_tag.index;
    fine_range <= {1'b0, quotient_tag.range_bin, 4'b0000} + {{7{range_offset[4]}}, range_offset};
    fine_doppler <= {1'b0, quotient_tag.doppler_bin, 4'b0000} + {{5{doppler_offset[4]}}, doppler_offset};
  end

  assign dbin = peak_record[11:7];

  assign idle = !active & !cell_valid & !centre_valid & !found_valid & !(|divide_valid)
              & !quotient_valid & !peak_valid;

endmodule
