// Model of mkl_gated_register for the proofs: a register that loads d on the
// edges where enable is high. The real one gates the clock with an ICG, whose
// latch holds the enable while the clock is low, so its registers load at
// exactly those edges; the proofs take it in this form, on the one clock.
module mkl_gated_register #(
  parameter int unsigned WIDTH = 64,
  parameter int unsigned SLICE = 64
) (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    if (enable) begin
      q <= d;
    end
  end

endmodule
