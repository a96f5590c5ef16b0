// Pipelined GF(2^32) inverse of one element, zero to zero, in five register
// steps from S to I5. We use a^-1 = conj(a) * conj(N32) * N16^-1, with N32 the
// norm of a into GF(2^16) and N16 the norm of N32 into GF(2^8). The two 16-bit
// products then run beside the norm chain, and after the GF(2^4) table only
// 4-bit and 8-bit products remain.
module mkl_inverse
  import mkl_field_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] value,
  output logic [31:0] inverse
);

  typedef struct packed {
    logic [31:0] conjugate;
    logic [15:0] norm;
  } step1_t;

  typedef struct packed {
    logic [31:0] partial;
    logic [7:0]  norm;
  } step2_t;

  typedef struct packed {
    logic [31:0] partial;
    logic [7:0]  norm;
    logic [3:0]  small_inverse;
  } step3_t;

  typedef struct packed {
    logic [31:0] partial;
    logic [7:0]  norm_inverse;
  } step4_t;

  step1_t      i1_q;
  step2_t      i2_q;
  step3_t      i3_q;
  step4_t      i4_q;
  logic [31:0] i5_q;

  logic [15:0] norm_conjugate;
  logic [7:0]  small_conjugate;

  // norm into GF(2^16)
  always_ff @(posedge clk) begin
    i1_q.conjugate <= gf32_conjugate(value);
    i1_q.norm <= gf32_norm(value);
  end

  // norm into GF(2^8), 16-bit products beside it
  assign norm_conjugate = gf16_conjugate(i1_q.norm);

  always_ff @(posedge clk) begin
    i2_q.partial <= {gf16_mul(i1_q.conjugate[31:16], norm_conjugate), gf16_mul(i1_q.conjugate[15:0], norm_conjugate)};
    i2_q.norm <= gf16_norm(i1_q.norm);
  end

  // norm into GF(2^4) and table
  always_ff @(posedge clk) begin
    i3_q.partial <= i2_q.partial;
    i3_q.norm <= i2_q.norm;
    i3_q.small_inverse <= gf4_inverse(gf8_norm(i2_q.norm));
  end

  // inverse of the GF(2^8) norm
  assign small_conjugate = gf8_conjugate(i3_q.norm);

  always_ff @(posedge clk) begin
    i4_q.partial <= i3_q.partial;
    i4_q.norm_inverse <= {gf4_mul(small_conjugate[7:4], i3_q.small_inverse), gf4_mul(small_conjugate[3:0], i3_q.small_inverse)};
  end

  // scale by it
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      i5_q[8*k +: 8] <= gf8_mul(i4_q.partial[8*k +: 8], i4_q.norm_inverse);
    end
  end

  assign inverse = i5_q;

endmodule
