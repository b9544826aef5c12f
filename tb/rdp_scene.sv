package rdp_scene;

  import rdp_model::*;

  localparam real TWO_PI = 6.283185307179586;

  // xorshift generator, so that runs repeat whatever seeds the simulator uses
  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = seed == 0 ? 32'h2545f491 : seed;
      repeat (4) void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // uniform in lo..hi inclusive
    function int range(int lo, int hi);
      if (hi <= lo) return lo;
      return lo + int'(next() % (hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  class scene;
    int sum_i [2][CELLS];
    int sum_q [2][CELLS];
    bit fixed [2][CELLS];
    logic [31:0] fixed_value [2][CELLS];
    bit taken [2][CELLS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int s = 0; s < 2; s++) begin
        for (int n = 0; n < CELLS; n++) begin
          sum_i[s][n] = 0;
          sum_q[s][n] = 0;
          fixed[s][n] = 1'b0;
          fixed_value[s][n] = '0;
          taken[s][n] = 1'b0;
        end
      end
    endfunction

    function void add_noise(int level, int unsigned seed);
      random_source rng;
      rng = new(seed);
      for (int s = 0; s < 2; s++) begin
        for (int n = 0; n < CELLS; n++) begin
          sum_i[s][n] += rng.range(-level, level);
          sum_q[s][n] += rng.range(-level, level);
        end
      end
    endfunction

    function void add_phasor(int s, int r, int d, real amplitude, int phase);
      int n;
      real angle;
      if (r < 0 || r >= RANGES) return;
      n = DOPPLERS * r + (d & 31);
      angle = TWO_PI * real'(phase & 4095) / 4096.0;
      sum_i[s][n] += $rtoi(amplitude * $cos(angle) + (amplitude * $cos(angle) >= 0.0 ? 0.5 : -0.5));
      sum_q[s][n] += $rtoi(amplitude * $sin(angle) + (amplitude * $sin(angle) >= 0.0 ? 0.5 : -0.5));
    endfunction

    // a target: centre cell and optional lobes toward +-range and +-Doppler, in sixteenths of its amplitude
    function void add_target(int s, int r, int d, int amplitude, int phase, int range_lobe, int doppler_lobe,
                             int lobe_step);
      add_phasor(s, r, d, real'(amplitude), phase);
      if (range_lobe != 0)
        add_phasor(s, r + (range_lobe > 0 ? 1 : -1), d,
                   real'(amplitude) * real'(range_lobe > 0 ? range_lobe : -range_lobe) / 16.0,
                   phase + lobe_step);
      if (doppler_lobe != 0)
        add_phasor(s, r, d + (doppler_lobe > 0 ? 1 : -1),
                   real'(amplitude) * real'(doppler_lobe > 0 ? doppler_lobe : -doppler_lobe) / 16.0,
                   phase - lobe_step);
    endfunction

    function void set_cell(int s, int r, int d, logic [31:0] value);
      fixed[s][DOPPLERS * r + (d & 31)] = 1'b1;
      fixed_value[s][DOPPLERS * r + (d & 31)] = value;
    endfunction

    function logic [31:0] cell_value(int s, int n);
      int i;
      int q;
      if (fixed[s][n]) return fixed_value[s][n];
      i = sum_i[s][n] > 32767 ? 32767 : (sum_i[s][n] < -32768 ? -32768 : sum_i[s][n]);
      q = sum_q[s][n] > 32767 ? 32767 : (sum_q[s][n] < -32768 ? -32768 : sum_q[s][n]);
      return {q[15:0], i[15:0]};
    endfunction

    // a 5 x 5 keep-out around each placed peak, so that lobes never touch another peak
    function bit is_free(int s, int r, int d);
      for (int dr = -2; dr <= 2; dr++) begin
        for (int dd = -2; dd <= 2; dd++) begin
          if (r + dr >= 0 && r + dr < RANGES && taken[s][DOPPLERS * (r + dr) + ((d + dd) & 31)]) return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function void mark(int s, int r, int d);
      taken[s][DOPPLERS * r + (d & 31)] = 1'b1;
    endfunction

    // random target scene: pairs placed through a random pass so that many keys meet, plus single peaks
    function int random_pairs(settings_t st, random_source rng, int pairs, int singles, int mismatch_percent,
                              int amp_lo, int amp_hi);
      int placed;
      int tries;
      int pass;
      int r_a;
      int d_a;
      int r_b;
      int d_b;
      int key_a;
      int key_b;
      int lin;
      int phase;
      int phase_b;
      placed = 0;
      tries = 0;
      while (placed < pairs && tries < 200 * pairs) begin
        tries++;
        pass = rng.range(0, 4);
        r_a = rng.range(0, RANGES - 1);
        d_a = rng.range(0, DOPPLERS - 1);
        key_a = 16 * r_a - (st.coupling * 16 * d_a) / 64;
        key_b = key_a - pass_offset(pass, st.fold) + rng.range(-st.key_tol - 8, st.key_tol + 8);
        if (pass < 3) begin
          d_b = d_a + rng.range(-st.doppler_tol - 1, st.doppler_tol + 1);
        end else begin
          lin = 32 - rng.range(0, st.doppler_tol + 1);
          d_b = d_a + lin > 31 ? d_a - lin : d_a + lin;
        end
        if (d_b < 0 || d_b > 31) continue;
        r_b = (key_b - (st.coupling * 16 * d_b) / 64 + 8) >>> 4;
        if (r_b < 0 || r_b >= RANGES) continue;
        if (!is_free(0, r_a, d_a) || !is_free(1, r_b, d_b)) continue;
        mark(0, r_a, d_a);
        mark(1, r_b, d_b);
        phase = rng.range(0, 4095);
        phase_b = rng.chance(mismatch_percent) ? rng.range(0, 4095) : phase + rng.range(-64, 64);
        add_target(0, r_a, d_a, rng.range(amp_lo, amp_hi), phase, rng.range(-10, 10), rng.range(-10, 10),
                   rng.range(-200, 200));
        add_target(1, r_b, d_b, rng.range(amp_lo, amp_hi), phase_b, rng.range(-10, 10), rng.range(-10, 10),
                   rng.range(-200, 200));
        placed++;
      end
      for (int k = 0; k < singles; k++) begin
        int s;
        int r;
        int d;
        s = rng.range(0, 1);
        r = rng.range(0, RANGES - 1);
        d = rng.range(0, DOPPLERS - 1);
        if (!is_free(s, r, d)) continue;
        mark(s, r, d);
        add_target(s, r, d, rng.range(amp_lo, amp_hi), rng.range(0, 4095), rng.range(-10, 10),
                   rng.range(-10, 10), rng.range(-200, 200));
      end
      return placed;
    endfunction
  endclass

endpackage
