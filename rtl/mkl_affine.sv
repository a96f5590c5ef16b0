// B or B^-1 of one element
module mkl_affine
  import mkl_constants_pkg::*;
(
  input  logic        inverse_map,
  input  logic [31:0] value,
  output logic [31:0] result
);

  logic [31:0] forward;
  logic [31:0] backward;

  always_comb begin
    forward = AFFINE_CONST;
    backward = AFFINE_INV_CONST;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        forward = forward ^ AFFINE_MATRIX[i];
        backward = backward ^ AFFINE_INV_MATRIX[i];
      end
    end
  end

  assign result = inverse_map ? backward : forward;

endmodule
