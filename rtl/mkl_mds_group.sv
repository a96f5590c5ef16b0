// MDS partial sum over a run of input slot elements, one constant map each
module mkl_mds_group
  import mkl_constants_pkg::*;
#(
  parameter int unsigned FIRST = 0,
  parameter int unsigned COUNT = 6
) (
  input  logic [32*COUNT-1:0] elements,
  output logic [63:0]         sum
);

  logic [COUNT-1:0][63:0] product;

  // one 32-to-64-bit map per element
  always_comb begin
    for (int s = 0; s < COUNT; s++) begin
      product[s] = '0;
      for (int i = 0; i < 32; i++) begin
        if (elements[32*s + i]) begin
          product[s] = product[s] ^ MDS_SLOT[FIRST + s][i];
        end
      end
    end
  end

  always_comb begin
    sum = '0;
    for (int s = 0; s < COUNT; s++) begin
      sum = sum ^ product[s];
    end
  end

endmodule
