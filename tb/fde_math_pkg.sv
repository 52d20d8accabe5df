`timescale 1ns/1ps

package fde_math_pkg;

  typedef struct {
    int i;
    int q;
  } cplx_t;

  int cos_table[1024];
  int sin_table[1024];
  bit table_built = 0;

  function automatic longint rnd(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    if (shift <= 0) return value;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int sat24(longint value);
    if (value > 8388607) return 8388607;
    if (value < -8388608) return -8388608;
    return int'(value);
  endfunction

  function automatic int sext16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  // no entry lies within 1e-3 of a tie, so rounding half up gives the nearest value
  function automatic void build_table();
    real angle;
    for (int a = 0; a < 1024; a++) begin
      angle = 2.0 * 3.14159265358979323846 * a / 1024.0;
      cos_table[a] = $rtoi($floor(16384.0 * $cos(angle) + 0.5));
      sin_table[a] = $rtoi($floor(16384.0 * $sin(angle) + 0.5));
    end
    table_built = 1;
  endfunction

  function automatic int cos_t(int address);
    if (!table_built) build_table();
    return cos_table[address & 1023];
  endfunction

  function automatic int sin_t(int address);
    if (!table_built) build_table();
    return sin_table[address & 1023];
  endfunction

  function automatic cplx_t rot(cplx_t u, int c, int s);
    cplx_t r;
    r.i = sat16(rnd(longint'(u.i) * c - longint'(u.q) * s, 14));
    r.q = sat16(rnd(longint'(u.i) * s + longint'(u.q) * c, 14));
    return r;
  endfunction

  function automatic cplx_t cplx(int i, int q);
    cplx_t r;
    r.i = i;
    r.q = q;
    return r;
  endfunction

  function automatic cplx_t lo_cplx(logic [31:0] word);
    return cplx(sext16(word[15:0]), sext16(word[31:16]));
  endfunction

  function automatic logic [31:0] cplx_word(cplx_t value);
    logic [15:0] i16;
    logic [15:0] q16;
    i16 = value.i[15:0];
    q16 = value.q[15:0];
    return {q16, i16};
  endfunction

  // h x + g w, four real products a part, rounded once
  function automatic cplx_t mac2(cplx_t h, cplx_t x, cplx_t g, cplx_t w);
    longint re;
    longint im;
    re = longint'(h.i) * x.i - longint'(h.q) * x.q + longint'(g.i) * w.i - longint'(g.q) * w.q;
    im = longint'(h.i) * x.q + longint'(h.q) * x.i + longint'(g.i) * w.q + longint'(g.q) * w.i;
    return cplx(sat16(rnd(re, 14)), sat16(rnd(im, 14)));
  endfunction

  // h + rnd(e conj(x), mu) on each part
  function automatic cplx_t lms(cplx_t h, cplx_t e, cplx_t x, int mu);
    longint re;
    longint im;
    re = longint'(e.i) * x.i + longint'(e.q) * x.q;
    im = longint'(e.q) * x.i - longint'(e.i) * x.q;
    return cplx(sat16(h.i + rnd(re, mu)), sat16(h.q + rnd(im, mu)));
  endfunction

endpackage
