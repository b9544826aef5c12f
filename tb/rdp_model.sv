package rdp_model;

  import rdp_pkg::PEAKS;
  import rdp_pkg::CAND_BUDGET;
  import rdp_pkg::CAND_RESERVE;
  import rdp_pkg::PASSES;

  // the base revision reuses the edge cell, the ECO revision wraps to the opposite edge
  localparam bit DOPPLER_WRAP = 1'b0;

  localparam int RANGES = 128;
  localparam int DOPPLERS = 32;
  localparam int CELLS = RANGES * DOPPLERS;

  localparam logic [63:0] SETTINGS_DEFAULT = {1'b1, 11'd256, 4'd1, 10'd16, 14'd512, 8'd32, 16'd2048};

  typedef struct {
    int threshold;
    int coupling;
    int fold;
    int key_tol;
    int doppler_tol;
    int phase_tol;
    bit enable;
  } settings_t;

  typedef struct {
    int r;
    int d;
    int off_r;
    int off_d;
    int mag;
    int fr;
    int fd;
    int key;
  } peak_t;

  typedef struct {
    int pass;
    int a_index;
    int b_index;
  } candidate_t;

  function automatic settings_t decode_settings(logic [63:0] word);
    settings_t s;
    s.threshold = int'(word[15:0]);
    s.coupling = int'(word[23:16]);
    s.fold = int'(word[37:24]);
    s.key_tol = int'(word[47:38]);
    s.doppler_tol = int'(word[51:48]);
    s.phase_tol = int'(word[62:52]);
    s.enable = word[63];
    return s;
  endfunction

  function automatic logic [63:0] encode_settings(settings_t s);
    logic [63:0] word;
    word[15:0] = s.threshold[15:0];
    word[23:16] = s.coupling[7:0];
    word[37:24] = s.fold[13:0];
    word[47:38] = s.key_tol[9:0];
    word[51:48] = s.doppler_tol[3:0];
    word[62:52] = s.phase_tol[10:0];
    word[63] = s.enable;
    return word;
  endfunction

  // settings fields in ring order, enable last
  localparam int FIELDS = 7;

  function automatic logic [63:0] field_mask(int field);
    case (field)
      0: return 64'h0000_0000_0000_ffff;
      1: return 64'h0000_0000_00ff_0000;
      2: return 64'h0000_003f_ff00_0000;
      3: return 64'h0000_ffc0_0000_0000;
      4: return 64'h000f_0000_0000_0000;
      5: return 64'h7ff0_0000_0000_0000;
      default: return 64'h8000_0000_0000_0000;
    endcase
  endfunction

  function automatic string field_name(int field);
    case (field)
      0: return "threshold";
      1: return "coupling";
      2: return "fold";
      3: return "key_tol";
      4: return "doppler_tol";
      5: return "phase_tol";
      default: return "enable";
    endcase
  endfunction

  function automatic logic [63:0] with_field(logic [63:0] base, logic [63:0] source, int field);
    return (base & ~field_mask(field)) | (source & field_mask(field));
  endfunction

  // A handshake that a ring reset cuts short leaves the core with the old settings or the sent
  // ones, whole. The copy flips status bit copied, so the host can tell which.
  function automatic logic [63:0] settings_after_cut(logic [63:0] held, logic [63:0] sent, bit copied_before,
                                                    bit copied_after);
    return copied_after != copied_before ? sent : held;
  endfunction

  function automatic int magnitude(logic [31:0] value);
    int i;
    int q;
    int m;
    i = int'($signed(value[15:0]));
    q = int'($signed(value[31:16]));
    m = (i < 0 ? -i : i) + (q < 0 ? -q : q);
    return m > 65535 ? 65535 : m;
  endfunction

  function automatic int sub_bin(int centre, int minus, int plus);
    int num;
    int den;
    int q;
    num = plus - minus;
    den = 2 * centre - minus - plus;
    if (den <= 0) $fatal(1, "model: sub-bin denominator %0d", den);
    q = (8 * (num < 0 ? -num : num)) / den;
    return num < 0 ? -q : q;
  endfunction

  function automatic int pass_offset(int pass, int fold);
    case (pass)
      0: return 0;
      1: return -fold;
      2: return fold;
      3: return -(fold >> 1);
      default: return fold >> 1;
    endcase
  endfunction

  function automatic bit doppler_ok(int dop_a, int dop_b, int tol, bit half);
    int lin;
    lin = dop_a > dop_b ? dop_a - dop_b : dop_b - dop_a;
    if (half) return lin > tol && (32 - lin) <= tol;
    return lin <= tol;
  endfunction

  // vectoring CORDIC, 12 steps, exact integer semantics
  function automatic int cordic_phase(int x_in, int y_in);
    int table_z [12] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5};
    int x;
    int y;
    int z;
    int x_next;
    int y_next;
    x = x_in;
    y = y_in;
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end
    for (int i = 0; i < 12; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z = z + table_z[i];
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z = z - table_z[i];
      end
      x = x_next;
      y = y_next;
    end
    return (((z & 32'hffff) + 8) >> 4) & 32'hfff;
  endfunction

  class frame_model;
    logic [31:0] cells [2][CELLS];
    settings_t settings;
    int completed;

    peak_t peaks [2][$];
    int overflow [2];
    int order [2][$];
    candidate_t candidates [$];
    int dropped;
    int targets;
    logic [63:0] records [$];

    function new();
      completed = 0;
      settings = decode_settings(SETTINGS_DEFAULT);
      for (int s = 0; s < 2; s++) begin
        for (int n = 0; n < CELLS; n++) cells[s][n] = '0;
      end
    endfunction

    function int mag_at(int s, int r, int d);
      if (r < 0 || r >= RANGES) return 0;
      return magnitude(cells[s][DOPPLERS * r + (d & 31)]);
    endfunction

    // peak detector
    function void detect(int s);
      peak_t p;
      int m;
      bit is_peak;
      peaks[s].delete();
      overflow[s] = 0;
      for (int r = 0; r < RANGES; r++) begin
        for (int d = 0; d < DOPPLERS; d++) begin
          m = mag_at(s, r, d);
          is_peak = m > settings.threshold;
          is_peak &= m > mag_at(s, r - 1, d - 1);
          is_peak &= m > mag_at(s, r - 1, d);
          is_peak &= m > mag_at(s, r - 1, d + 1);
          is_peak &= m > mag_at(s, r, d - 1);
          is_peak &= m >= mag_at(s, r, d + 1);
          is_peak &= m >= mag_at(s, r + 1, d - 1);
          is_peak &= m >= mag_at(s, r + 1, d);
          is_peak &= m >= mag_at(s, r + 1, d + 1);
          if (is_peak) begin
            if (peaks[s].size() < PEAKS) begin
              p.r = r;
              p.d = d;
              p.mag = m;
              p.off_d = sub_bin(m, mag_at(s, r, d - 1), mag_at(s, r, d + 1));
              p.off_r = sub_bin(m, mag_at(s, r - 1, d), mag_at(s, r + 1, d));
              p.fr = 16 * r + p.off_r;
              p.fd = 16 * d + p.off_d;
              p.key = project(s, p.fr, p.fd);
              peaks[s].push_back(p);
            end else if (overflow[s] < 255) begin
              overflow[s]++;
            end
          end
        end
      end
    endfunction

    function int project(int s, int fr, int fd);
      int prod;
      int t;
      prod = settings.coupling * fd;
      t = s == 0 ? 64 * fr - prod : 64 * fr + prod;
      return (t + 32) >>> 6;
    endfunction

    // sorter: equal keys keep arrival order
    function void sort_keys(int s);
      int pos;
      order[s].delete();
      for (int i = 0; i < peaks[s].size(); i++) begin
        pos = order[s].size();
        while (pos > 0 && peaks[s][order[s][pos - 1]].key > peaks[s][i].key) pos--;
        order[s].insert(pos, i);
      end
    endfunction

    // five passes with the candidate budget
    function void sweep();
      int count_a;
      int count_b;
      int visits;
      int visit;
      int budget_left;
      int allowed;
      int offset;
      int key_a;
      int dop_a;
      int lo;
      int hi;
      int hits [$];
      int emit;
      candidate_t c;
      candidates.delete();
      dropped = 0;
      count_a = peaks[0].size();
      count_b = peaks[1].size();
      if (count_a == 0 || count_b == 0) return;
      visits = PASSES * count_a;
      visit = 0;
      budget_left = CAND_BUDGET;
      for (int pass = 0; pass < PASSES; pass++) begin
        offset = pass_offset(pass, settings.fold);
        for (int i = 0; i < count_a; i++) begin
          key_a = peaks[0][order[0][i]].key;
          dop_a = peaks[0][order[0][i]].d;
          lo = key_a - offset - settings.key_tol;
          hi = key_a - offset + settings.key_tol;
          hits.delete();
          for (int j = 0; j < count_b; j++) begin
            peak_t b;
            b = peaks[1][order[1][j]];
            if (b.key >= lo && b.key <= hi && doppler_ok(dop_a, b.d, settings.doppler_tol, pass >= 3))
              hits.push_back(order[1][j]);
          end
          allowed = budget_left - CAND_RESERVE * (visits - 1 - visit);
          emit = hits.size() < allowed ? hits.size() : allowed;
          for (int k = 0; k < emit; k++) begin
            c.pass = pass;
            c.a_index = order[0][i];
            c.b_index = hits[k];
            candidates.push_back(c);
          end
          dropped += hits.size() - emit;
          budget_left -= emit;
          visit++;
        end
      end
      if (dropped > 8191) dropped = 8191;
    endfunction

    // interpolated phase of one peak, neighbour bin chosen as bank_address does
    function int peak_phase(int s, peak_t p);
      int n;
      int w;
      logic [31:0] centre;
      logic [31:0] neighbour;
      int xs;
      int ys;
      n = p.off_d >= 0 ? p.d + 1 : p.d - 1;
      if (n < 0 || n > 31) n = DOPPLER_WRAP ? (n & 31) : p.d;
      centre = cells[s][DOPPLERS * p.r + p.d];
      neighbour = cells[s][DOPPLERS * p.r + n];
      w = p.off_d < 0 ? -p.off_d : p.off_d;
      xs = (16 - w) * int'($signed(centre[15:0])) + w * int'($signed(neighbour[15:0]));
      ys = (16 - w) * int'($signed(centre[31:16])) + w * int'($signed(neighbour[31:16]));
      return cordic_phase(xs >>> 4, ys >>> 4);
    endfunction

    function void check_pairs();
      peak_t a;
      peak_t b;
      int diff;
      logic [63:0] rec;
      targets = 0;
      foreach (candidates[k]) begin
        a = peaks[0][candidates[k].a_index];
        b = peaks[1][candidates[k].b_index];
        diff = (peak_phase(0, a) - peak_phase(1, b)) & 4095;
        if (diff >= 2048) diff -= 4096;
        if ((diff < 0 ? -diff : diff) <= settings.phase_tol) begin
          rec = '0;
          rec[62:60] = candidates[k].pass[2:0];
          rec[59:48] = a.fr[11:0];
          rec[47:36] = b.fr[11:0];
          rec[35:26] = a.fd[9:0];
          rec[25:16] = b.fd[9:0];
          rec[15:4] = diff[11:0];
          records.push_back(rec);
          targets++;
        end
      end
    endfunction

    function logic [63:0] eof_record();
      logic [63:0] rec;
      int over;
      int count;
      over = overflow[0] + overflow[1];
      if (over > 255) over = 255;
      count = candidates.size();
      rec = '0;
      rec[63] = 1'b1;
      rec[62:56] = 7'(peaks[0].size());
      rec[55:49] = 7'(peaks[1].size());
      rec[48:36] = 13'(count);
      rec[35:23] = 13'(targets);
      rec[22:10] = 13'(dropped);
      rec[9:2] = 8'(over);
      rec[1:0] = 2'(completed);
      return rec;
    endfunction

    // expected records of one frame, targets then the end-of-frame record
    function void run();
      records.delete();
      for (int s = 0; s < 2; s++) begin
        detect(s);
        sort_keys(s);
      end
      sweep();
      check_pairs();
      records.push_back(eof_record());
    endfunction

    function int peaks_over();
      int over;
      over = overflow[0] + overflow[1];
      return over > 255 ? 255 : over;
    endfunction
  endclass

endpackage
