// The tile computes the field inverse and affine map of its own two state
// elements, and their two MDS rows over all 24 broadcast elements. A job that
// sits in S in cycle c shows on sbox_out in c+6 and must be back on bcast_in
// in c+7, so that S takes it again at the end of c+9. The load into S at the
// end of c-1 takes absorb_in and ctl_keep as they were in c-2, and the job's
// affine map takes ctl_binv as it was in c+4. digest_out shows during cycle c
// the y that S took at the end of c-1.
module mkl_tile (
  input  logic         clk,
  input  logic [767:0] bcast_in,
  output logic [63:0]  sbox_out,
  input  logic [63:0]  absorb_in,
  output logic [63:0]  digest_out,
  input  logic         ctl_keep,
  input  logic         ctl_binv,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int unsigned GROUPS = 4;
  localparam int unsigned GROUP_ELEMENTS = 6;

  logic [767:0]            p_in_q;
  logic [GROUPS-1:0][63:0] group_sum;
  logic [GROUPS-1:0][63:0] m1_q;
  logic [63:0]             y;
  logic [63:0]             s_q;
  logic [63:0]             digest_q;
  logic [63:0]             absorb_q;
  logic                    keep_q;
  logic                    binv_q;
  logic [63:0]             inverse;
  logic [63:0]             affine;
  logic [63:0]             p_out_q;

  // port registers
  always_ff @(posedge clk) begin
    p_in_q <= bcast_in;
    absorb_q <= absorb_in;
    keep_q <= ctl_keep;
    binv_q <= ctl_binv;
  end

  // MDS partial sums by slot group
  for (genvar g = 0; g < GROUPS; g++) begin : group
    mkl_mds_group #(
      .FIRST(g * GROUP_ELEMENTS),
      .COUNT(GROUP_ELEMENTS)
    ) u_mds (
      .elements(p_in_q[g*GROUP_ELEMENTS*32 +: GROUP_ELEMENTS*32]),
      .sum(group_sum[g])
    );
  end

  always_ff @(posedge clk) begin
    m1_q <= group_sum;
  end

  // final reduce and load
  always_comb begin
    y = '0;
    for (int g = 0; g < GROUPS; g++) begin
      y = y ^ m1_q[g];
    end
  end

  always_ff @(posedge clk) begin
    s_q <= (keep_q ? y : 64'd0) ^ absorb_q;
    digest_q <= y;
  end

  // inverse and affine map per element
  for (genvar e = 0; e < 2; e++) begin : element
    mkl_inverse u_inverse (
      .clk(clk),
      .value(s_q[32*e +: 32]),
      .inverse(inverse[32*e +: 32])
    );

    mkl_affine u_affine (
      .inverse_map(binv_q),
      .value(inverse[32*e +: 32]),
      .result(affine[32*e +: 32])
    );
  end

  always_ff @(posedge clk) begin
    p_out_q <= affine;
  end

  assign sbox_out = p_out_q;
  assign digest_out = digest_q;

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
