// Unit testbench of the SRAM and clock gate wrappers with their models, and the synchronizers
`timescale 1ps / 1ps

module mkl_periphery_tb;

  localparam int CLK_HALF = 340;

  logic clk = 1'b0;

  always #CLK_HALF clk = !clk;

  int failures = 0;
  int checks   = 0;

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endtask

  // SRAMs
  logic         enable      = 1'b0;
  logic         write       = 1'b0;
  logic [7:0]   address     = 8'h00;
  logic [127:0] write_wide  = '0;
  logic [63:0]  write_narrow = '0;
  logic [127:0] read_wide;
  logic [63:0]  read_narrow;

  mkl_sram_256x128 u_wide (
    .clk        (clk),
    .test_enable (1'b0),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_wide),
    .read_data  (read_wide)
  );

  mkl_sram_256x64 u_narrow (
    .clk        (clk),
    .test_enable (1'b0),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_narrow),
    .read_data  (read_narrow)
  );

  function automatic logic [127:0] pattern(input logic [7:0] at, input logic [7:0] round);
    return {4{at, round, ~at, at ^ round}};
  endfunction

  task automatic access(input logic do_enable, input logic do_write, input logic [7:0] at, input logic [127:0] data);
    @(posedge clk);
    #50;
    enable       = do_enable;
    write        = do_write;
    address      = at;
    write_wide   = data;
    write_narrow = data[63:0];
  endtask

  task automatic test_sram();
    logic [127:0] expected;

    // fill, then overwrite with a pattern that clears bits
    for (int i = 0; i < 256; i++) begin
      access(1'b1, 1'b1, i[7:0], {128{1'b1}});
    end
    for (int i = 0; i < 256; i++) begin
      access(1'b1, 1'b1, i[7:0], pattern(i[7:0], 8'h5A));
    end

    // read back, one cycle after each enabled read
    for (int i = 0; i < 256; i++) begin
      access(1'b1, 1'b0, i[7:0], '0);
      if (i > 0) begin
        expected = pattern(i[7:0] - 8'd1, 8'h5A);
        check(read_wide == expected && read_narrow == expected[63:0], $sformatf("read of word %0d", i - 1));
      end
    end

    // a write gives the old word
    access(1'b1, 1'b1, 8'h33, pattern(8'h33, 8'hC3));
    access(1'b0, 1'b0, 8'h00, '0);
    expected = pattern(8'h33, 8'h5A);
    check(read_wide == expected && read_narrow == expected[63:0], "write returns the old word");

    // read data holds while the macro is disabled
    repeat (5) begin
      access(1'b0, 1'b1, 8'h33, '0);
      check(read_wide == expected && read_narrow == expected[63:0], "read data held while disabled");
    end
    access(1'b1, 1'b0, 8'h33, '0);
    access(1'b0, 1'b0, 8'h00, '0);
    expected = pattern(8'h33, 8'hC3);
    check(read_wide == expected && read_narrow == expected[63:0], "write replaced the word, disabled write changed nothing");
  endtask

  // clock gate
  logic gate_enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;

  mkl_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  always @(negedge clk) begin
    #100;
    check(!gated_clk, "gated clock low while clk is low");
  end

  task automatic test_clock_gate();
    int edges;

    @(posedge clk);
    #50;
    gate_enable = 1'b1;
    edges = gated_edges;
    repeat (10) @(posedge clk);
    #50;
    check(gated_edges == edges + 10, "enabled gate passes every edge after the enabling one");

    gate_enable = 1'b0;
    edges = gated_edges;
    repeat (10) @(posedge clk);
    #50;
    check(gated_edges == edges, "disabled gate stops at the next edge");

    // an enable pulse inside the high phase is not seen
    edges = gated_edges;
    gate_enable = 1'b1;
    #100;
    gate_enable = 1'b0;
    repeat (4) @(posedge clk);
    #50;
    check(gated_edges == edges, "enable pulse while clk is high makes no edge");

    test_enable = 1'b1;
    edges = gated_edges;
    repeat (10) @(posedge clk);
    #50;
    check(gated_edges == edges + 10, "test enable opens the gate");
    test_enable = 1'b0;
  endtask

  // synchronizers
  logic rst_in_n = 1'b1;
  logic rst_out_n;
  logic sync_d   = 1'b0;
  logic sync_q;

  mkl_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .rst_out_n (rst_out_n)
  );

  mkl_sync2 u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  task automatic test_synchronizers();
    @(posedge clk);
    #100;
    sync_d = 1'b1;
    @(posedge clk);
    #10;
    check(!sync_q, "synchronizer output after one edge");
    @(posedge clk);
    #10;
    check(sync_q, "synchronizer output after two edges");

    #100;
    rst_in_n = 1'b0;
    #10;
    check(!rst_out_n && !sync_q, "reset asserts at once");
    repeat (3) @(posedge clk);
    #100;
    rst_in_n = 1'b1;
    @(posedge clk);
    #10;
    check(!rst_out_n, "reset held after one edge");
    @(posedge clk);
    #10;
    check(rst_out_n, "reset released after two edges");
  endtask

  initial begin
    rst_in_n = 1'b0;
    #1000;
    rst_in_n = 1'b1;
    test_sram();
    test_clock_gate();
    test_synchronizers();
    if (failures == 0) begin
      $display("mkl_periphery_tb: PASS, %0d checks", checks);
    end else begin
      $fatal(1, "mkl_periphery_tb: FAIL, %0d of %0d checks", failures, checks);
    end
    $finish;
  end

endmodule
