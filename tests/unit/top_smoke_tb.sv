// Bring-up test of mkl_top: trees from tests/cases/mkl_top_smoke.hex (tests/unit/gen_top_smoke.py)
`timescale 1ps / 1ps

module top_smoke_tb;

  localparam int CLK_HALF = 340;
  localparam int FCLK_HALF = 1250;
  localparam int LINES = 65536;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] COL_BEATS = 8'h08;
  localparam logic [7:0] TREE_LOG = 8'h0C;

  localparam logic [3:0] KIND_TREE = 4'd1;
  localparam logic [3:0] KIND_BEAT = 4'd2;
  localparam logic [3:0] KIND_DIGEST = 4'd3;

  typedef struct packed {
    logic [3:0]   kind;
    logic [4:0]   level;
    logic [15:0]  index;
    logic [255:0] data;
  } line_t;

  line_t cases [LINES];

  // clocks and resets
  logic clk = 1'b0;
  logic fclk = 1'b0;
  logic rst_n = 1'b0;
  logic frst_n = 1'b0;

  always #CLK_HALF clk = !clk;

  initial begin
    #97;
    forever #FCLK_HALF fclk = !fclk;
  end

  // design
  logic         col_valid = 1'b0;
  logic         col_ready;
  logic [127:0] col_data = '0;
  logic         col_last = 1'b0;
  logic         dig_valid;
  logic         dig_ready = 1'b0;
  logic [255:0] dig_data;
  logic [4:0]   dig_level;
  logic [15:0]  dig_index;
  logic         hsel = 1'b0;
  logic [7:0]   haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [143:0] scan_out;

  mkl_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .fclk      (fclk),
    .frst_n    (frst_n),
    .col_valid (col_valid),
    .col_ready (col_ready),
    .col_data  (col_data),
    .col_last  (col_last),
    .dig_valid (dig_valid),
    .dig_ready (dig_ready),
    .dig_data  (dig_data),
    .dig_level (dig_level),
    .dig_index (dig_index),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (3'b010),
    .hburst    (3'b000),
    .hprot     (4'b0011),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  int errors = 0;

  // AHB transfers, one at a time
  task automatic ahb(input logic write, input logic [7:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    @(posedge fclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    @(posedge fclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    error = 1'b0;
    @(posedge fclk);
    while (!hreadyout) begin
      error = error | hresp;
      @(posedge fclk);
    end
    error = error | hresp;
    read_data = hrdata;
  endtask

  task automatic ahb_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    ahb(1'b1, address, data, unused, error);
    if (error) begin
      errors++;
      $error("AHB write of %h to %h failed", data, address);
    end
  endtask

  task automatic ahb_read(input logic [7:0] address, output logic [31:0] data);
    logic error;
    ahb(1'b0, address, 32'd0, data, error);
    if (error) begin
      errors++;
      $error("AHB read of %h failed", address);
    end
  endtask

  // expected digests of the running tree, by tag
  logic [255:0] expected [logic [20:0]];
  int           received;

  always @(negedge clk) begin
    if (dig_valid && dig_ready) begin
      if (!expected.exists({dig_level, dig_index})) begin
        errors++;
        $error("digest (%0d, %0d) not expected or seen twice", dig_level, dig_index);
      end else begin
        if (dig_data !== expected[{dig_level, dig_index}]) begin
          errors++;
          $error("digest (%0d, %0d) is %h, expected %h", dig_level, dig_index, dig_data,
                 expected[{dig_level, dig_index}]);
        end
        expected.delete({dig_level, dig_index});
      end
      received++;
    end
  end

  // digest sink, mostly ready unless +ready_always
  logic ready_always;

  initial begin
    ready_always = $test$plusargs("ready_always");
  end

  always @(posedge clk) begin
    #1;
    dig_ready = ready_always || ($urandom_range(7) != 0);
  end

  // one tree: configure, start, stream its columns, wait for every digest and DONE
  task automatic run_tree(input int first, output int next);
    int          line_number;
    int          beats;
    int          tree_log;
    int          digests;
    int          cycles;
    int          timeout;
    logic [31:0] status;

    beats = cases[first].index;
    tree_log = cases[first].level;
    line_number = first + 1;
    ahb_write(COL_BEATS, beats);
    ahb_write(TREE_LOG, tree_log);
    ahb_write(CTRL, 32'd1);

    digests = 0;
    for (int n = line_number; n < LINES && (cases[n].kind == KIND_DIGEST || cases[n].kind == KIND_BEAT); n++) begin
      if (cases[n].kind == KIND_DIGEST) begin
        expected[{cases[n].level, cases[n].index}] = cases[n].data;
        digests++;
      end
    end
    received = 0;

    while (cases[line_number].kind == KIND_BEAT) begin
      while ($urandom_range(3) == 0) begin
        @(posedge clk);
        #1;
      end
      col_valid = 1'b1;
      col_data = cases[line_number].data[127:0];
      col_last = cases[line_number].level[0];
      @(negedge clk);
      while (!col_ready) begin
        @(negedge clk);
      end
      @(posedge clk);
      #1;
      col_valid = 1'b0;
      line_number++;
    end
    while (cases[line_number].kind == KIND_DIGEST) begin
      line_number++;
    end

    // twice the permutations at one per 16 cycles, a lap for each level and the longest leaf
    timeout = 32 * (beats / 4 + 2) * (1 << tree_log) + 160 * (beats / 4 + tree_log + 6);
    cycles = 0;
    while (received < digests && cycles < timeout) begin
      @(posedge clk);
      cycles++;
    end
    if (received < digests) begin
      errors++;
      $error("tree of %0d beats and TREE_LOG %0d: %0d of %0d digests", beats, tree_log, received, digests);
    end

    status = 32'd1;
    cycles = 0;
    while (status[0] && cycles < 100) begin
      ahb_read(STATUS, status);
      cycles++;
    end
    if (status[1:0] != 2'b10 || status[4:2] != 3'b000) begin
      errors++;
      $error("STATUS %h after the tree, expected DONE alone", status);
    end
    ahb_write(STATUS, 32'h1e);
    $display("tree of %0d beats, TREE_LOG %0d: %0d digests", beats, tree_log, received);
    next = line_number;
  endtask

  initial begin
    int    line_number;
    int    trees;
    string path;

    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/mkl_top_smoke.hex";
    end
    for (int n = 0; n < LINES; n++) begin
      cases[n] = '0;
    end
    $readmemh(path, cases);

    repeat (4) @(posedge fclk);
    frst_n = 1'b1;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge fclk);

    line_number = 0;
    trees = 0;
    while (cases[line_number].kind == KIND_TREE) begin
      run_tree(line_number, line_number);
      trees++;
    end
    if (trees == 0) begin
      errors++;
      $error("no trees read from %s", path);
    end

    if (errors == 0) begin
      $display("top_smoke_tb: PASS, %0d trees", trees);
    end else begin
      $display("top_smoke_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
