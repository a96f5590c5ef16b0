// Tower arithmetic of GF(2^32), a = a0 + a1*X with X^2 = t*X + 1 at every level
package mkl_field_pkg;

  // times the level generator
  function automatic logic [1:0] gf2_times_x(logic [1:0] c);
    return {c[0] ^ c[1], c[1]};
  endfunction

  function automatic logic [3:0] gf4_times_x(logic [3:0] c);
    return {c[1:0] ^ gf2_times_x(c[3:2]), c[3:2]};
  endfunction

  function automatic logic [7:0] gf8_times_x(logic [7:0] c);
    return {c[3:0] ^ gf4_times_x(c[7:4]), c[7:4]};
  endfunction

  function automatic logic [15:0] gf16_times_x(logic [15:0] c);
    return {c[7:0] ^ gf8_times_x(c[15:8]), c[15:8]};
  endfunction

  // squares
  function automatic logic [1:0] gf2_square(logic [1:0] c);
    return {c[1], c[0] ^ c[1]};
  endfunction

  function automatic logic [3:0] gf4_square(logic [3:0] c);
    logic [1:0] low;
    logic [1:0] high;
    low = gf2_square(c[1:0]);
    high = gf2_square(c[3:2]);
    return {gf2_times_x(high), low ^ high};
  endfunction

  function automatic logic [7:0] gf8_square(logic [7:0] c);
    logic [3:0] low;
    logic [3:0] high;
    low = gf4_square(c[3:0]);
    high = gf4_square(c[7:4]);
    return {gf4_times_x(high), low ^ high};
  endfunction

  function automatic logic [15:0] gf16_square(logic [15:0] c);
    logic [7:0] low;
    logic [7:0] high;
    low = gf8_square(c[7:0]);
    high = gf8_square(c[15:8]);
    return {gf8_times_x(high), low ^ high};
  endfunction

  // products, three half-size products each
  function automatic logic [1:0] gf2_mul(logic [1:0] a, logic [1:0] b);
    logic low;
    logic mixed;
    logic high;
    low = a[0] & b[0];
    mixed = (a[0] ^ a[1]) & (b[0] ^ b[1]);
    high = a[1] & b[1];
    return {mixed ^ low, low ^ high};
  endfunction

  function automatic logic [3:0] gf4_mul(logic [3:0] a, logic [3:0] b);
    logic [1:0] low;
    logic [1:0] mixed;
    logic [1:0] high;
    low = gf2_mul(a[1:0], b[1:0]);
    mixed = gf2_mul(a[1:0] ^ a[3:2], b[1:0] ^ b[3:2]);
    high = gf2_mul(a[3:2], b[3:2]);
    return {mixed ^ low ^ high ^ gf2_times_x(high), low ^ high};
  endfunction

  function automatic logic [7:0] gf8_mul(logic [7:0] a, logic [7:0] b);
    logic [3:0] low;
    logic [3:0] mixed;
    logic [3:0] high;
    low = gf4_mul(a[3:0], b[3:0]);
    mixed = gf4_mul(a[3:0] ^ a[7:4], b[3:0] ^ b[7:4]);
    high = gf4_mul(a[7:4], b[7:4]);
    return {mixed ^ low ^ high ^ gf4_times_x(high), low ^ high};
  endfunction

  function automatic logic [15:0] gf16_mul(logic [15:0] a, logic [15:0] b);
    logic [7:0] low;
    logic [7:0] mixed;
    logic [7:0] high;
    low = gf8_mul(a[7:0], b[7:0]);
    mixed = gf8_mul(a[7:0] ^ a[15:8], b[7:0] ^ b[15:8]);
    high = gf8_mul(a[15:8], b[15:8]);
    return {mixed ^ low ^ high ^ gf8_times_x(high), low ^ high};
  endfunction

  // norms into the subfield, a0^2 + t*a0*a1 + a1^2
  function automatic logic [3:0] gf8_norm(logic [7:0] a);
    return gf4_square(a[3:0] ^ a[7:4]) ^ gf4_times_x(gf4_mul(a[3:0], a[7:4]));
  endfunction

  function automatic logic [7:0] gf16_norm(logic [15:0] a);
    return gf8_square(a[7:0] ^ a[15:8]) ^ gf8_times_x(gf8_mul(a[7:0], a[15:8]));
  endfunction

  function automatic logic [15:0] gf32_norm(logic [31:0] a);
    return gf16_square(a[15:0] ^ a[31:16]) ^ gf16_times_x(gf16_mul(a[15:0], a[31:16]));
  endfunction

  // conjugates, a * conjugate(a) = norm(a)
  function automatic logic [7:0] gf8_conjugate(logic [7:0] a);
    return {a[7:4], a[3:0] ^ gf4_times_x(a[7:4])};
  endfunction

  function automatic logic [15:0] gf16_conjugate(logic [15:0] a);
    return {a[15:8], a[7:0] ^ gf8_times_x(a[15:8])};
  endfunction

  function automatic logic [31:0] gf32_conjugate(logic [31:0] a);
    return {a[31:16], a[15:0] ^ gf16_times_x(a[31:16])};
  endfunction

  // GF(2^4) inverse, zero to zero
  function automatic logic [3:0] gf4_inverse(logic [3:0] a);
    case (a)
      4'h0: return 4'h0;
      4'h1: return 4'h1;
      4'h2: return 4'h3;
      4'h3: return 4'h2;
      4'h4: return 4'h6;
      4'h5: return 4'he;
      4'h6: return 4'h4;
      4'h7: return 4'hf;
      4'h8: return 4'hd;
      4'h9: return 4'ha;
      4'ha: return 4'h9;
      4'hb: return 4'hc;
      4'hc: return 4'hb;
      4'hd: return 4'h8;
      4'he: return 4'h5;
      4'hf: return 4'h7;
    endcase
  endfunction

endpackage
