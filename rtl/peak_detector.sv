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
  localparam int DEPTH = CENTRE + DOPPLER_BINS + 2;
  localparam int FLUSH_STEPS = CENTRE;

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
  logic        line_clock;
  logic [15:0] line [DEPTH];

  clock_gate u_line_gate (
    .clk      (clk),
    .enable   (step),
    .scan_en  (scan_en),
    .gated_clk(line_clock)
  );

  always_ff @(posedge line_clock) begin
    line[0] <= cell_valid ? magnitude : '0;
    for (int k = 1; k < DEPTH; k++) begin
      line[k] <= line[k-1];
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

  assign centre_mag = line[CENTRE];
  assign left = first_bin ? line[CENTRE-DOPPLER_BINS+1] : line[CENTRE+1];
  assign right = last_bin ? line[CENTRE+DOPPLER_BINS-1] : line[CENTRE-1];
  assign above = first_row ? '0 : line[CENTRE+DOPPLER_BINS];
  assign above_left = first_row ? '0 : first_bin ? line[CENTRE+1] : line[CENTRE+DOPPLER_BINS+1];
  assign above_right = first_row ? '0 : last_bin ? bin0_above : line[CENTRE+DOPPLER_BINS-1];
  assign below = last_row ? '0 : line[CENTRE-DOPPLER_BINS];
  assign below_left = last_row ? '0 : first_bin ? line[0] : line[CENTRE-DOPPLER_BINS+1];
  assign below_right = last_row ? '0 : last_bin ? line[CENTRE-1] : line[CENTRE-DOPPLER_BINS-1];

  // bin 0 of the row above leaves the line buffer before bin 31 of the centre row needs it
  always_ff @(posedge clk) begin
    if (centre_valid & first_bin) bin0_above <= line[CENTRE+DOPPLER_BINS];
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) found_valid <= 1'b0;
    else found_valid <= is_peak & !clear;
  end

  always_ff @(posedge clk) begin
    if (is_peak) begin
      found_range <= centre_range;
      found_bin <= centre_bin;
      found_mag <= centre_mag;
      found_above <= above;
      found_below <= below;
      found_left <= left;
      found_right <= right;
    end
  end

  // keep the first PEAKS peaks of the map
  logic keep;

  assign keep = found_valid & (peak_count < 7'(PEAKS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_count <= '0;
      overflow_count <= '0;
    end else if (clear | cell_start) begin
      peak_count <= '0;
      overflow_count <= '0;
    end else if (keep) begin
      peak_count <= peak_count + 7'd1;
    end else if (found_valid & (overflow_count != 8'hff)) begin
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

  // stage 2: kept peak with its division operands
  logic        term_valid;
  logic [6:0]  term_index;
  logic [6:0]  term_range;
  logic [4:0]  term_bin;
  logic [15:0] term_mag;
  logic        term_range_neg;
  logic        term_doppler_neg;
  logic [16:0] term_range_num;
  logic [16:0] term_range_den;
  logic [16:0] term_doppler_num;
  logic [16:0] term_doppler_den;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) term_valid <= 1'b0;
    else term_valid <= keep & !clear;
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      term_index <= peak_count;
      term_range <= found_range;
      term_bin <= found_bin;
      term_mag <= found_mag;
      term_range_neg <= range_neg;
      term_doppler_neg <= doppler_neg;
      term_range_num <= {1'b0, range_num};
      term_range_den <= range_den;
      term_doppler_num <= {1'b0, doppler_num};
      term_doppler_den <= doppler_den;
    end
  end

  // restoring division floor(8 * num / den), num <= den, one quotient bit per step
  typedef struct packed {
    logic [16:0] remainder;
    logic [3:0]  quotient;
  } division_t;

  function automatic division_t divide_step(division_t current, logic [16:0] divisor, logic first);
    logic [17:0] shifted;
    logic        fits;
    division_t next;
    shifted = first ? {1'b0, current.remainder} : {current.remainder, 1'b0};
    fits = shifted >= {1'b0, divisor};
    next.quotient = {current.quotient[2:0], fits};
    next.remainder = 17'(fits ? shifted - {1'b0, divisor} : shifted);
    return next;
  endfunction

  division_t range_high;
  division_t doppler_high;

  assign range_high = divide_step(divide_step({term_range_num, 4'b0000},
                                              term_range_den, 1'b1),
                                  term_range_den, 1'b0);
  assign doppler_high = divide_step(divide_step({term_doppler_num, 4'b0000},
                                                term_doppler_den, 1'b1),
                                    term_doppler_den, 1'b0);

  // stage 3: upper quotient bits
  logic        divide_valid;
  logic [6:0]  divide_index;
  logic [6:0]  divide_range;
  logic [4:0]  divide_bin;
  logic [15:0] divide_mag;
  logic        divide_range_neg;
  logic        divide_doppler_neg;
  logic [16:0] divide_range_den;
  logic [16:0] divide_doppler_den;
  division_t   divide_range_part;
  division_t   divide_doppler_part;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) divide_valid <= 1'b0;
    else divide_valid <= term_valid & !clear;
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      divide_index <= term_index;
      divide_range <= term_range;
      divide_bin <= term_bin;
      divide_mag <= term_mag;
      divide_range_neg <= term_range_neg;
      divide_doppler_neg <= term_doppler_neg;
      divide_range_den <= term_range_den;
      divide_doppler_den <= term_doppler_den;
      divide_range_part <= range_high;
      divide_doppler_part <= doppler_high;
    end
  end

  division_t range_third;
  division_t doppler_third;
  logic [3:0] range_quotient;
  logic [3:0] doppler_quotient;

  assign range_third = divide_step(divide_range_part, divide_range_den, 1'b0);
  assign doppler_third = divide_step(divide_doppler_part, divide_doppler_den, 1'b0);
  assign range_quotient = {range_third.quotient[2:0],
                           {range_third.remainder, 1'b0} >= {1'b0, divide_range_den}};
  assign doppler_quotient = {doppler_third.quotient[2:0],
                             {doppler_third.remainder, 1'b0} >= {1'b0, divide_doppler_den}};

  // signed offsets and fine positions
  logic signed [4:0]  range_offset;
  logic signed [4:0]  doppler_offset;
  peak_t              record;

  assign range_offset = divide_range_neg ? -$signed({1'b0, range_quotient})
                                         : $signed({1'b0, range_quotient});
  assign doppler_offset = divide_doppler_neg ? -$signed({1'b0, doppler_quotient})
                                             : $signed({1'b0, doppler_quotient});

  always_comb begin
    record = '0;
    record.magnitude = divide_mag;
    record.doppler_offset = doppler_offset;
    record.range_offset = range_offset;
    record.doppler_bin = divide_bin;
    record.range_bin = divide_range;
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) peak_valid <= 1'b0;
    else peak_valid <= divide_valid & !clear;
  end

  always_ff @(posedge clk) begin
    if (divide_valid) begin
      peak_record <= record;
      peak_index <= divide_index;
      fine_range <= {1'b0, divide_range, 4'b0000} + {{7{range_offset[4]}}, range_offset};
      fine_doppler <= {1'b0, divide_bin, 4'b0000} + {{5{doppler_offset[4]}}, doppler_offset};
    end
  end

  assign dbin = peak_record[11:7];

  assign idle = !active & !cell_valid & !centre_valid & !found_valid & !term_valid
              & !divide_valid & !peak_valid;

endmodule
