// Cycle-by-cycle check of mkl_tile against tests/cases/mkl_tile.hex (tests/unit/gen_tile_cases.py)
module mkl_tile_tb;

  localparam int unsigned DEPTH = 4096;
  localparam int unsigned FILL = 10;

  typedef struct packed {
    logic [767:0] bcast;
    logic [63:0]  absorb;
    logic         valid;
    logic         spare;
    logic         keep;
    logic         binv;
    logic [63:0]  sbox;
    logic [63:0]  digest;
  } case_t;

  case_t cases [DEPTH];

  logic         clk;
  logic [767:0] bcast_in;
  logic [63:0]  sbox_out;
  logic [63:0]  absorb_in;
  logic [63:0]  digest_out;
  logic         ctl_keep;
  logic         ctl_binv;
  logic [7:0]   scan_out;

  int count;
  int errors;
  string path;

  mkl_tile dut (
    .clk(clk),
    .bcast_in(bcast_in),
    .sbox_out(sbox_out),
    .absorb_in(absorb_in),
    .digest_out(digest_out),
    .ctl_keep(ctl_keep),
    .ctl_binv(ctl_binv),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #340 clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/mkl_tile.hex";
    end
    for (int n = 0; n < DEPTH; n++) begin
      cases[n] = 'x;
    end
    $readmemh(path, cases);
    count = 0;
    while (count < DEPTH && cases[count].valid === 1'b1) begin
      count++;
    end
    if (count <= FILL) begin
      $fatal(1, "no cases read from %s", path);
    end

    errors = 0;
    for (int n = 0; n < count; n++) begin
      bcast_in = cases[n].bcast;
      absorb_in = cases[n].absorb;
      ctl_keep = cases[n].keep;
      ctl_binv = cases[n].binv;
      #1;
      if (n >= FILL) begin
        if (sbox_out !== cases[n].sbox) begin
          errors++;
          $error("cycle %0d: sbox_out %h, expected %h", n, sbox_out, cases[n].sbox);
        end
        if (digest_out !== cases[n].digest) begin
          errors++;
          $error("cycle %0d: digest_out %h, expected %h", n, digest_out, cases[n].digest);
        end
        if (scan_out !== 8'd0) begin
          errors++;
          $error("cycle %0d: scan_out %h", n, scan_out);
        end
      end
      @(posedge clk);
      #1;
    end

    if (errors == 0) begin
      $display("mkl_tile_tb: PASS, %0d cycles checked", count - FILL);
    end else begin
      $display("mkl_tile_tb: FAIL, %0d mismatches", errors);
    end
    $finish;
  end

endmodule
