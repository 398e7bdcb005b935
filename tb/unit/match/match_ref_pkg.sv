// Integer reference of the extrapolation, matching and vote arithmetic
package match_ref_pkg;
  import trg_pkg::*;

  typedef struct {
    int uc, vc, hwu, hwv, span_exp, hwa, path;
    int texp [16];
    bit regions [16];
  } window_t;

  function automatic int signed12(input logic [11:0] x); /* verilator no_inline_task */
    return x[11] ? int'(x) - 4096 : int'(x);
  endfunction

  function automatic int signed10(input logic [9:0] x); /* verilator no_inline_task */
    return x[9] ? int'(x) - 1024 : int'(x);
  endfunction

  function automatic int iabs(input int x); /* verilator no_inline_task */
    return x < 0 ? -x : x;
  endfunction

  function automatic int imin(input int a, input int b); /* verilator no_inline_task */
    return a < b ? a : b;
  endfunction

  function automatic int imax(input int a, input int b); /* verilator no_inline_task */
    return a > b ? a : b;
  endfunction

  function automatic window_t extrapolate(input track_t tr); /* verilator no_inline_task */
    window_t w;
    int curv, alpha, lambda, a, b, ulo, uhi, vlo, vhi;
    curv   = signed12(tr.curv);
    alpha  = signed10(tr.alpha);
    lambda = signed10(tr.lambda);
    w.uc   = imin(imax(int'(tr.u0) / 8 + ((curv * 24) >>> 12), 0), 511);
    w.vc   = int'(tr.v0) / 8;
    w.hwu  = 6 + imin(iabs(curv) >> 7, 15);
    w.hwv  = 6;
    w.span_exp = imin(iabs(alpha) >> 5, 15) >> 2;
    w.hwa  = 1;
    a      = imin(iabs(lambda) >> 6, 7);
    b      = imin(iabs(curv) >> 8, 7);
    w.path = 160 + 12 * a + a * a + 2 * b;
    for (int h = 0; h < 16; h++) w.texp[h] = 96 + ((w.path * (1024 + 192 * h)) >> 10);
    ulo = imax(w.uc - w.hwu, 0);
    uhi = imin(w.uc + w.hwu, 511);
    vlo = imax(w.vc - w.hwv, 0);
    vhi = imin(w.vc + w.hwv, 127);
    for (int r = 0; r < 16; r++) w.regions[r] = 0;
    for (int sv = vlo >> 6; sv <= vhi >> 6; sv++)
      for (int su = ulo >> 6; su <= uhi >> 6; su++)
        w.regions[8 * sv + su] = 1;
    return w;
  endfunction

  function automatic int region_count(input window_t w); /* verilator no_inline_task */
    int n = 0;
    for (int r = 0; r < 16; r++) n += w.regions[r];
    return n;
  endfunction

  // accumulated state of one job
  typedef struct {
    int  votes [16];
    int  tmin [16];
    int  nwin;
    bit  incomplete, overflow;
  } tally_t;

  function automatic void tally_start(ref tally_t s); /* verilator no_inline_task */
    for (int h = 0; h < 16; h++) begin
      s.votes[h] = 0;
      s.tmin[h]  = 4095;
    end
    s.nwin = 0;
    s.incomplete = 0;
    s.overflow = 0;
  endfunction

  function automatic void tally_head(ref tally_t s, input logic [3:0] flags); /* verilator no_inline_task */
    // flags: incomplete, corrupt, overflow, stale
    s.incomplete |= flags[3] | flags[2] | flags[0];
    s.overflow   |= flags[1];
  endfunction

  function automatic void tally_cluster(ref tally_t s, input window_t w, input int d,
                                        input logic [35:0] raw); /* verilator no_inline_task */
    int u, v, t, span, wclass, big_t, clamped, r;
    int weight [4] = '{2, 3, 4, 6};
    u = int'(raw[35:27]);
    v = int'(raw[26:20]);
    t = signed12(raw[19:8]);
    span = int'(raw[7:6]);
    wclass = int'(raw[5:4]);
    if (iabs(u - w.uc) > w.hwu || iabs(v - w.vc) > w.hwv || iabs(span - w.span_exp) > w.hwa)
      return;
    big_t   = 1024 * d + t;
    clamped = imin(imax(big_t, 0), 4095);
    for (int h = 0; h < 16; h++) begin
      r = imin(iabs(big_t - w.texp[h]), 4095);
      if (r * weight[wclass] <= 180) begin
        s.votes[h] = imin(s.votes[h] + 1, 15);
        s.tmin[h]  = imin(s.tmin[h], clamped);
      end
    end
    s.nwin = imin(s.nwin + 1, 15);
  endfunction

  function automatic prim_t tally_result(input tally_t s, input track_t tr, input window_t w); /* verilator no_inline_task */
    prim_t p;
    int best = 0;
    int excess;
    for (int h = 1; h < 16; h++) if (s.votes[h] > s.votes[best]) best = h;
    excess = s.tmin[best] - 96;
    p.bx         = tr.bx;
    p.id         = tr.id;
    p.hyp        = 4'(best);
    p.votes      = 4'(s.votes[best]);
    p.tmin       = 12'(s.tmin[best]);
    p.slow       = s.votes[best] >= 1 && excess > 0 && longint'(excess) * 1024 >= longint'(w.path) * 1463;
    p.timed_out  = 0;
    p.incomplete = s.incomplete;
    p.overflow   = s.overflow;
    p.nwin       = 4'(s.nwin);
    return p;
  endfunction

  function automatic logic [35:0] cluster(input int u, input int v, input int t,
                                          input int span = 0, input int wclass = 0); /* verilator no_inline_task */
    return {9'(u), 7'(v), 12'(t), 2'(span), 2'(wclass), 2'b00, 2'b00};
  endfunction

  function automatic track_t make_track(input int bx, input int id, input int curv, input int u0,
                                        input int v0, input int alpha = 0, input int lambda = 0); /* verilator no_inline_task */
    track_t tr;
    tr.bx     = 12'(bx);
    tr.id     = 8'(id);
    tr.curv   = 12'(curv);
    tr.u0     = 12'(u0);
    tr.v0     = 10'(v0);
    tr.alpha  = 10'(alpha);
    tr.lambda = 10'(lambda);
    tr.zero   = '0;
    return tr;
  endfunction

endpackage
