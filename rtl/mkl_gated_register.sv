// Register that loads d when enable is high and holds otherwise, with its
// clock gated instead of a hold path. Each slice of at most SLICE bits has a
// clock gate of its own, so that no gate clocks more registers than a leaf
// buffer of the clock tree does.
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

  localparam int unsigned SLICES = (WIDTH + SLICE - 1) / SLICE;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int unsigned LOW = s * SLICE;
    localparam int unsigned HIGH = ((LOW + SLICE < WIDTH) ? LOW + SLICE : WIDTH) - 1;
    logic slice_clk;

    mkl_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      q[HIGH:LOW] <= d[HIGH:LOW];
    end
  end

endmodule
