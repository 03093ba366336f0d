// Transaction-level reference model of the curler segment linker
`timescale 1ns/1ps

package csl_model_pkg;

  localparam int TABLE_SIZE = 512;
  localparam int MAP_WIDTH = 128;
  localparam int MAP_HEIGHT = 64;

  localparam int REASON_NONE = 0;
  localparam int REASON_BUSY = 1;
  localparam int REASON_RESYNC = 2;

  typedef enum int {KIND_NORMAL, KIND_OUTSIDE, KIND_BAD} fit_kind_t;

  typedef struct packed {
    logic [35:0] weights;
    logic [8:0] min_count;
    logic [15:0] det_min;
  } model_config_t;

  typedef struct {
    fit_kind_t kind;
    int sl;
    int bx;
    int by;
    int qx;
    int qy;
    longint px;
    longint py;
    longint tx;
    longint ty;
    longint radius_center;
    longint terms[9];
  } fit_t;

  typedef struct {
    longint sums[9];
    int count;
    int mask;
  } entry_t;

  // Trigonometric tables
  int cos_table[1024];
  int inv2s_table[513];
  bit tables_ready = 0;

  function automatic void build_tables();
    real pi;
    real value;
    pi = 3.14159265358979323846;
    for (int i = 0; i < 1024; i++) begin
      value = 16383.0 * $cos(2.0 * pi * i / 1024.0) + 0.5;
      cos_table[i] = int'($floor(value));
    end
    inv2s_table[0] = 65535;
    for (int k = 1; k <= 512; k++) begin
      value = $floor(2048.0 / $sin(k * pi / 1024.0) + 0.5);
      inv2s_table[k] = (value > 65535.0) ? 65535 : int'(value);
    end
    tables_ready = 1;
  endfunction

  function automatic int cos_at(int index);
    if (!tables_ready) build_tables();
    return cos_table[index & 1023];
  endfunction

  function automatic int sin_at(int index);
    return cos_at((index - 256) & 1023);
  endfunction

  function automatic int inv2s_at(int k);
    if (!tables_ready) build_tables();
    return inv2s_table[k];
  endfunction

  // Configuration helpers
  function automatic model_config_t make_config(logic [31:0] weight_lo, logic [31:0] weight_hi,
                                                logic [31:0] min_count, logic [31:0] det_min);
    model_config_t cfg;
    cfg.weights = {weight_hi[3:0], weight_lo};
    cfg.min_count = min_count[8:0];
    cfg.det_min = det_min[15:0];
    return cfg;
  endfunction

  function automatic model_config_t reset_config();
    return make_config(32'h1111_1111, 32'h0000_0001, 32'h0000_0002, 32'h0000_0010);
  endfunction

  function automatic int weight_of(model_config_t cfg, int sl);
    return int'((cfg.weights >> (4 * sl)) & 36'hF);
  endfunction

  // Segment word
  function automatic logic [39:0] make_segment(bit last, int sl, int phi, int a, int r);
    logic [39:0] seg;
    seg[39] = last;
    seg[38:35] = 4'(sl);
    seg[34:22] = 13'(phi);
    seg[21:12] = 10'(a);
    seg[11:0] = 12'(r);
    return seg;
  endfunction

  function automatic int seg_sl(logic [39:0] seg);
    return int'(seg[38:35]);
  endfunction

  function automatic int seg_phi(logic [39:0] seg);
    return int'(seg[34:22]);
  endfunction

  function automatic int seg_a(logic [39:0] seg);
    return int'($signed(seg[21:12]));
  endfunction

  function automatic int seg_r(logic [39:0] seg);
    return int'(seg[11:0]);
  endfunction

  // Fit of one segment
  function automatic fit_t fit_segment(logic [39:0] seg, model_config_t cfg);
    fit_t fit;
    int sl;
    int phi;
    int a;
    int r;
    int aa;
    int phi_c;
    int ip;
    int it;
    longint w;
    longint pp;
    longint tp;

    sl = seg_sl(seg);
    phi = seg_phi(seg);
    a = seg_a(seg);
    r = seg_r(seg);
    fit.sl = sl;
    fit.bx = 0;
    fit.by = 0;
    fit.qx = 0;
    fit.qy = 0;
    fit.radius_center = 0;
    for (int k = 0; k < 9; k++) fit.terms[k] = 0;
    fit.px = 0;
    fit.py = 0;
    fit.tx = 0;
    fit.ty = 0;
    if (sl > 8) begin
      fit.kind = KIND_BAD;
      return fit;
    end

    // Center bin
    fit.kind = KIND_NORMAL;
    if (a == 0) begin
      fit.kind = KIND_OUTSIDE;
    end else begin
      aa = (a < 0) ? -a : a;
      phi_c = (phi + 2048 - 4 * a + ((a < 0) ? 4096 : 0)) & 8191;
      fit.radius_center = (longint'(r) * inv2s_at(aa)) >> 12;
      if (fit.radius_center >= 1024) begin
        fit.kind = KIND_OUTSIDE;
      end else begin
        fit.bx = phi_c >> 6;
        fit.qx = (phi_c >> 5) & 1;
        fit.by = int'(fit.radius_center) >> 4;
        fit.qy = (int'(fit.radius_center) >> 3) & 1;
      end
    end

    // Position and tangent
    ip = phi >> 3;
    fit.px = (longint'(r) * cos_at(ip)) >>> 14;
    fit.py = (longint'(r) * sin_at(ip)) >>> 14;
    it = ((phi + 4 * a) & 8191) >> 3;
    fit.tx = longint'(cos_at(it)) >>> 7;
    fit.ty = longint'(sin_at(it)) >>> 7;

    // Moment terms
    w = weight_of(cfg, sl);
    pp = fit.px * fit.px + fit.py * fit.py;
    tp = fit.tx * fit.px + fit.ty * fit.py;
    fit.terms[0] = w;
    fit.terms[1] = (w * fit.px * fit.px) >>> 6;
    fit.terms[2] = (w * fit.px * fit.py) >>> 6;
    fit.terms[3] = (w * fit.py * fit.py) >>> 6;
    fit.terms[4] = (w * fit.tx * fit.tx) <<< 3;
    fit.terms[5] = (w * fit.tx * fit.ty) <<< 3;
    fit.terms[6] = (w * fit.ty * fit.ty) <<< 3;
    fit.terms[7] = (w * (2 * fit.px * pp + 2048 * fit.tx * tp)) >>> 20;
    fit.terms[8] = (w * (2 * fit.py * pp + 2048 * fit.ty * tp)) >>> 20;
    return fit;
  endfunction

  // 33-bit wrap of a sum
  function automatic longint wrap33(longint value);
    logic [32:0] bits;
    bits = value[32:0];
    return longint'($signed(bits));
  endfunction

  function automatic longint isqrt(longint value);
    longint root;
    root = longint'($sqrt(real'(value)));
    while (root * root > value) root--;
    while ((root + 1) * (root + 1) <= value) root++;
    return root;
  endfunction

  function automatic bit fits16(longint value);
    return (value >= -32768) && (value <= 32767);
  endfunction

  // Normalised moments and determinant of one candidate
  typedef struct {
    longint a11;
    longint a12;
    longint a22;
    longint g1;
    longint g2;
    longint det;
    int shift_m;
    int shift_b;
  } normalised_t;

  function automatic normalised_t normalise(entry_t entry);
    normalised_t matrix;
    longint m11;
    longint m12;
    longint m22;
    m11 = entry.sums[1] + entry.sums[4];
    m12 = entry.sums[2] + entry.sums[5];
    m22 = entry.sums[3] + entry.sums[6];
    matrix.shift_m = 18;
    for (int s = 18; s >= 0; s--)
      if (fits16(m11 >>> s) && fits16(m12 >>> s) && fits16(m22 >>> s)) matrix.shift_m = s;
    matrix.a11 = m11 >>> matrix.shift_m;
    matrix.a12 = m12 >>> matrix.shift_m;
    matrix.a22 = m22 >>> matrix.shift_m;
    matrix.shift_b = 18;
    for (int s = 18; s >= 0; s--)
      if (fits16(entry.sums[7] >>> s) && fits16(entry.sums[8] >>> s)) matrix.shift_b = s;
    matrix.g1 = entry.sums[7] >>> matrix.shift_b;
    matrix.g2 = entry.sums[8] >>> matrix.shift_b;
    matrix.det = matrix.a11 * matrix.a22 - matrix.a12 * matrix.a12;
    return matrix;
  endfunction

  function automatic longint candidate_det(entry_t entry);
    normalised_t matrix;
    matrix = normalise(entry);
    return matrix.det;
  endfunction

  // Refit of one candidate
  function automatic logic [63:0] refit(entry_t entry, logic [15:0] det_min, output bit singular);
    normalised_t matrix;
    longint det;
    longint nx;
    longint ny;
    longint dn;
    longint q;
    longint p;
    longint c[2];
    longint v[2];
    longint radius;
    longint det_floor;
    int msb;
    int e;
    int sh;
    logic [63:0] word;

    matrix = normalise(entry);
    det = matrix.det;
    det_floor = (det_min == 0) ? 1 : longint'(det_min);
    singular = (det < det_floor);
    if (singular) begin
      c[0] = 0;
      c[1] = 0;
      radius = 0;
    end else begin
      nx = matrix.a22 * matrix.g1 - matrix.a12 * matrix.g2;
      ny = matrix.a11 * matrix.g2 - matrix.a12 * matrix.g1;
      msb = 0;
      for (int b = 0; b < 63; b++) if (det[b]) msb = b;
      e = msb - 15;
      dn = (e >= 0) ? (det >> e) : (det << (-e));
      q = (longint'(1) << 31) / dn;
      sh = 19 + e + matrix.shift_m - matrix.shift_b;
      v[0] = nx;
      v[1] = ny;
      for (int k = 0; k < 2; k++) begin
        p = v[k] * q;
        c[k] = (sh >= 0) ? (p >>> sh) : (p <<< (-sh));
        if (c[k] > 32767) c[k] = 32767;
        if (c[k] < -32768) c[k] = -32768;
      end
      radius = isqrt(c[0] * c[0] + c[1] * c[1]);
      if (radius > 16383) radius = 16383;
    end

    word[63:48] = c[0][15:0];
    word[47:32] = c[1][15:0];
    word[31:18] = radius[13:0];
    word[17:9] = entry.mask[8:0];
    word[8:0] = (entry.count > 511) ? 9'd511 : entry.count[8:0];
    return word;
  endfunction

  function automatic logic [63:0] make_marker(int wn, int tracks, int reason, bit table_full = 0);
    logic [63:0] word;
    word = '0;
    word[63:56] = wn[7:0];
    word[55:46] = tracks[9:0];
    word[45:44] = reason[1:0];
    word[43] = table_full;
    return word;
  endfunction

  // One window through link, accumulation and refit
  class window_model;
    int map_cand[int];
    int map_occ[int];
    int next_cand;
    entry_t entries[TABLE_SIZE];
    int table_full;
    int bad;
    int singular;
    int tracks;

    function new();
      clear();
    endfunction

    function void clear();
      map_cand.delete();
      map_occ.delete();
      next_cand = 0;
      table_full = 0;
      bad = 0;
      singular = 0;
      tracks = 0;
    endfunction

    function bit table_filled();
      return next_cand >= TABLE_SIZE;
    endfunction

    function bit live(int x, int y);
      int key;
      if (y < 0 || y >= MAP_HEIGHT) return 0;
      key = y * MAP_WIDTH + x;
      return map_occ.exists(key) && (map_occ[key] != 0);
    endfunction

    // Returns the candidate index, or -1 when the table is full
    function int link(fit_t fit, output bit is_new);
      int xs[4];
      int ys[4];
      int xn;
      int yn;
      int best;
      int best_occ;
      int cand;
      int own;
      int occ;
      is_new = 0;
      if (fit.kind == KIND_OUTSIDE) begin
        if (next_cand >= TABLE_SIZE) return -1;
        is_new = 1;
        next_cand++;
        return next_cand - 1;
      end

      xn = (fit.bx + (fit.qx ? 1 : -1)) & (MAP_WIDTH - 1);
      yn = fit.by + (fit.qy ? 1 : -1);
      xs = '{fit.bx, xn, fit.bx, xn};
      ys = '{fit.by, fit.by, yn, yn};
      best = -1;
      best_occ = 0;
      for (int k = 0; k < 4; k++) begin
        if (live(xs[k], ys[k]) && map_occ[ys[k] * MAP_WIDTH + xs[k]] > best_occ) begin
          best = k;
          best_occ = map_occ[ys[k] * MAP_WIDTH + xs[k]];
        end
      end
      if (best >= 0) begin
        cand = map_cand[ys[best] * MAP_WIDTH + xs[best]];
      end else begin
        if (next_cand >= TABLE_SIZE) return -1;
        cand = next_cand;
        is_new = 1;
        next_cand++;
      end

      own = fit.by * MAP_WIDTH + fit.bx;
      occ = live(fit.bx, fit.by) ? map_occ[own] + 1 : 1;
      if (occ > 15) occ = 15;
      map_cand[own] = cand;
      map_occ[own] = occ;
      return cand;
    endfunction

    function void accumulate(int cand, bit is_new, fit_t fit);
      if (is_new) begin
        for (int k = 0; k < 9; k++) entries[cand].sums[k] = wrap33(fit.terms[k]);
        entries[cand].count = 1;
        entries[cand].mask = 1 << fit.sl;
      end else begin
        for (int k = 0; k < 9; k++) entries[cand].sums[k] = wrap33(entries[cand].sums[k] + fit.terms[k]);
        if (entries[cand].count < 1023) entries[cand].count++;
        entries[cand].mask |= 1 << fit.sl;
      end
    endfunction

    function void add_segment(logic [39:0] seg, model_config_t cfg);
      fit_t fit;
      int cand;
      bit is_new;
      fit = fit_segment(seg, cfg);
      if (fit.kind == KIND_BAD) begin
        bad++;
        return;
      end
      cand = link(fit, is_new);
      if (cand < 0) begin
        table_full++;
        return;
      end
      accumulate(cand, is_new, fit);
    endfunction

    // Expected words of a bound window: tracks in candidate order, then the marker
    function void expected_words(input model_config_t cfg, input int wn, output logic [63:0] words[$]);
      bit is_singular;
      words.delete();
      tracks = 0;
      singular = 0;
      for (int c = 0; c < next_cand; c++) begin
        if (entries[c].count < int'(cfg.min_count)) continue;
        words.push_back(refit(entries[c], cfg.det_min, is_singular));
        tracks++;
        if (is_singular) singular++;
      end
      words.push_back(make_marker(wn, tracks, REASON_NONE, table_filled()));
    endfunction
  endclass

  // Whole window from its segments
  function automatic void predict_window(input logic [39:0] segments[$], input model_config_t cfg,
                                         input int wn, input int reason, output logic [63:0] words[$],
                                         output int table_full, output int singular, output int bad);
    window_model model;
    model = new();
    table_full = 0;
    singular = 0;
    bad = 0;
    words.delete();
    if (reason != REASON_NONE) begin
      words.push_back(make_marker(wn, 0, reason));
      return;
    end
    foreach (segments[i]) model.add_segment(segments[i], cfg);
    model.expected_words(cfg, wn, words);
    table_full = model.table_full;
    singular = model.singular;
    bad = model.bad;
  endfunction

  // Worked example of the refit, plus table spot checks
  function automatic int self_check();
    int errors;
    fit_t fit;
    entry_t entry;
    model_config_t cfg;
    logic [63:0] word;
    bit is_singular;
    errors = 0;
    cfg = reset_config();

    if (cos_at(0) != 16383 || cos_at(256) != 0 || cos_at(512) != -16383 || cos_at(128) != 11585) begin
      $display("MODEL cos table wrong: %0d %0d %0d %0d", cos_at(0), cos_at(256), cos_at(512), cos_at(128));
      errors++;
    end
    if (inv2s_at(512) != 2048 || inv2s_at(1) != 65535 || inv2s_at(256) != 2896) begin
      $display("MODEL inverse sine table wrong: %0d %0d %0d", inv2s_at(512), inv2s_at(1), inv2s_at(256));
      errors++;
    end

    fit = fit_segment(make_segment(1, 0, 0, 256, 1000), cfg);
    if (fit.px != 999 || fit.py != 0 || fit.tx != 90 || fit.ty != 90) begin
      $display("MODEL worked example position/tangent: px=%0d py=%0d tx=%0d ty=%0d", fit.px, fit.py, fit.tx, fit.ty);
      errors++;
    end
    if (fit.terms[0] != 1 || fit.terms[1] != 15593 || fit.terms[2] != 0 || fit.terms[3] != 0 ||
        fit.terms[4] != 64800 || fit.terms[5] != 64800 || fit.terms[6] != 64800 ||
        fit.terms[7] != 17706 || fit.terms[8] != 15804) begin
      $display("MODEL worked example terms: %0d %0d %0d %0d %0d %0d %0d %0d %0d", fit.terms[0], fit.terms[1],
               fit.terms[2], fit.terms[3], fit.terms[4], fit.terms[5], fit.terms[6], fit.terms[7], fit.terms[8]);
      errors++;
    end

    // Center azimuth 0 + 2048 - 1024 = 1024, radius 1000 / (2 sin 45 deg) = 707
    if (fit.kind != KIND_NORMAL || fit.bx != 16 || fit.qx != 0 || fit.radius_center != 707 ||
        fit.by != 44 || fit.qy != 0) begin
      $display("MODEL worked example bin: kind=%0d bx=%0d qx=%0d R=%0d by=%0d qy=%0d", fit.kind, fit.bx,
               fit.qx, fit.radius_center, fit.by, fit.qy);
      errors++;
    end

    for (int k = 0; k < 9; k++) entry.sums[k] = fit.terms[k];
    entry.count = 1;
    entry.mask = 1;
    word = refit(entry, 16'h0010, is_singular);
    if (is_singular || $signed(word[63:48]) != 499 || $signed(word[47:32]) != 499 || word[31:18] != 705 ||
        word[17:9] != 1 || word[8:0] != 1) begin
      $display("MODEL worked example track: cx=%0d cy=%0d radius=%0d mask=%0h count=%0d singular=%0b",
               $signed(word[63:48]), $signed(word[47:32]), word[31:18], word[17:9], word[8:0], is_singular);
      errors++;
    end

    // Radial segment is singular
    fit = fit_segment(make_segment(1, 3, 100, 0, 500), cfg);
    for (int k = 0; k < 9; k++) entry.sums[k] = fit.terms[k];
    word = refit(entry, 16'h0010, is_singular);
    if (fit.kind != KIND_OUTSIDE || !is_singular || word[63:18] != 0) begin
      $display("MODEL radial segment: kind=%0d singular=%0b word=%h", fit.kind, is_singular, word);
      errors++;
    end
    return errors;
  endfunction

endpackage
