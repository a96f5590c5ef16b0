// Unit testbench of the register file and both sides of the start handshake
`timescale 1ps / 1ps

module mkl_handshake_tb;

  localparam int CLK_HALF  = 340;
  localparam int FCLK_HALF = 1250;
  localparam int FCLK      = 2 * FCLK_HALF;
  localparam int DRIVE     = 200;

  localparam logic [7:0] CTRL      = 8'h00;
  localparam logic [7:0] STATUS    = 8'h04;
  localparam logic [7:0] COL_BEATS = 8'h08;
  localparam logic [7:0] TREE_LOG  = 8'h0C;
  localparam logic [7:0] ID        = 8'h10;

  localparam logic [31:0] BUSY      = 32'h01;
  localparam logic [31:0] DONE      = 32'h02;
  localparam logic [31:0] ABORTED   = 32'h04;
  localparam logic [31:0] CFG_ERROR = 32'h08;
  localparam logic [31:0] COL_ERROR = 32'h10;

  // clocks and resets
  logic clk    = 1'b0;
  logic fclk   = 1'b0;
  logic rst_n  = 1'b0;
  logic frst_n = 1'b0;

  always #CLK_HALF clk = !clk;

  initial begin
    #97;
    forever #FCLK_HALF fclk = !fclk;
  end

  // AHB master side
  logic        hsel   = 1'b0;
  logic [7:0]  haddr  = 8'h00;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize  = 3'b010;
  logic [31:0] hwdata = 32'h0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // design
  logic        core_reset_n;
  logic        rst;
  logic        start_req;
  logic        start_ack;
  logic [10:0] fabric_col_beats;
  logic [4:0]  fabric_tree_log;
  logic        tree_start;
  logic        tree_done;
  logic        col_error_held;
  logic [10:0] core_col_beats;
  logic [4:0]  core_tree_log;
  logic        tree_col_error = 1'b0;

  mkl_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_reset_n)
  );

  assign rst = !core_reset_n;

  mkl_ahb_regs u_regs (
    .fclk           (fclk),
    .frst_n         (frst_n),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hburst         (3'b000),
    .hprot          (4'b0011),
    .hwdata         (hwdata),
    .hready         (hreadyout),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .core_rst_n     (rst_n),
    .start_ack      (start_ack),
    .core_col_error (col_error_held),
    .start_req      (start_req),
    .cfg_col_beats  (fabric_col_beats),
    .cfg_tree_log   (fabric_tree_log)
  );

  mkl_start_core u_core (
    .clk                 (clk),
    .rst                 (rst),
    .start_req           (start_req),
    .cfg_col_beats_async (fabric_col_beats),
    .cfg_tree_log_async  (fabric_tree_log),
    .tree_done           (tree_done),
    .col_error           (tree_col_error),
    .start_ack           (start_ack),
    .tree_start          (tree_start),
    .cfg_col_beats       (core_col_beats),
    .cfg_tree_log        (core_tree_log),
    .col_error_held      (col_error_held)
  );

  // stand-in scheduler: a tree ends tree_length cycles after it starts
  int   tree_length = 40;
  int   remaining;
  logic tree_running;

  always_ff @(posedge clk) begin
    if (rst) begin
      tree_running <= 1'b0;
      remaining    <= 0;
      tree_done    <= 1'b0;
    end else begin
      tree_done <= 1'b0;
      if (tree_start) begin
        tree_running <= 1'b1;
        remaining    <= tree_length;
      end else if (tree_running) begin
        if (remaining == 0) begin
          tree_running <= 1'b0;
          tree_done    <= 1'b1;
        end else begin
          remaining <= remaining - 1;
        end
      end
    end
  end

  // checking
  int failures = 0;
  int checks   = 0;

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endtask

  // tree monitor
  int          trees_started = 0;
  int          trees_done    = 0;
  logic [10:0] expect_col_beats;
  logic [4:0]  expect_tree_log;
  logic [10:0] running_col_beats;
  logic [4:0]  running_tree_log;

  // Monitors start after the first reset, since the registers begin at random values.
  logic monitors_on = 1'b0;

  always @(negedge clk) begin
    if (monitors_on) begin
      if (tree_start) begin
        trees_started++;
        running_col_beats = core_col_beats;
        running_tree_log  = core_tree_log;
        check(core_col_beats == expect_col_beats && core_tree_log == expect_tree_log, "core copied the configuration of its START");
      end
      if (tree_running && !tree_start) begin
        check(core_col_beats == running_col_beats && core_tree_log == running_tree_log, "core configuration stable through the tree");
      end
      if (tree_done) begin
        trees_done++;
        check(u_core.running && start_ack, "tree_done only in a running tree");
      end
    end
  end

  // start_req rises
  int start_req_rises = 0;

  always @(posedge start_req) begin
    if (monitors_on) begin
      start_req_rises++;
    end
  end

  // frst_n at the last fclk edges
  // A trial that moves frst_n keeps it off the edges, or releases it with a nonblocking
  // assignment, so this record and the register file see the same value.
  localparam int EDGE_RECORD = 64;

  longint edge_time   [EDGE_RECORD];
  logic   edge_frst_n [EDGE_RECORD];
  int     edge_count = 0;

  always @(posedge fclk) begin
    edge_time[edge_count % EDGE_RECORD]   = $time;
    edge_frst_n[edge_count % EDGE_RECORD] = frst_n;
    edge_count++;
  end

  function automatic logic frst_n_at(input longint at);
    for (int i = 0; i < EDGE_RECORD; i++) begin
      if (edge_time[i] == at) begin
        return edge_frst_n[i];
      end
    end
    return 1'bx;
  endfunction

  // The fabric configuration must hold while the handshake is active.
  logic        previous_active = 1'b0;
  logic [10:0] previous_col_beats;
  logic [4:0]  previous_tree_log;
  logic        active;

  always @(negedge fclk) begin
    active = monitors_on && frst_n && !u_regs.core_reset_busy && (start_req || u_regs.ack_sync);
    if (active && previous_active) begin
      check(fabric_col_beats == previous_col_beats && fabric_tree_log == previous_tree_log, "fabric configuration held while the handshake is active");
    end
    previous_active    = active;
    previous_col_beats = fabric_col_beats;
    previous_tree_log  = fabric_tree_log;
  end

  // pipelined AHB master
  localparam int LIST_SIZE = 32;

  int          list_count = 0;
  logic        list_valid   [LIST_SIZE];
  logic        list_write   [LIST_SIZE];
  logic [7:0]  list_address [LIST_SIZE];
  logic [2:0]  list_size    [LIST_SIZE];
  logic [31:0] list_data    [LIST_SIZE];
  logic        list_error   [LIST_SIZE];
  logic [31:0] list_rdata   [LIST_SIZE];
  longint      list_time    [LIST_SIZE];

  task automatic add(input logic write, input logic [7:0] address, input logic [31:0] data, input logic [2:0] size);
    list_valid[list_count]   = 1'b1;
    list_write[list_count]   = write;
    list_address[list_count] = address;
    list_size[list_count]    = size;
    list_data[list_count]    = data;
    list_count++;
  endtask

  task automatic add_write(input logic [7:0] address, input logic [31:0] data);
    add(1'b1, address, data, 3'b010);
  endtask

  task automatic add_read(input logic [7:0] address);
    add(1'b0, address, 32'h0, 3'b010);
  endtask

  task automatic add_idle(input int cycles);
    repeat (cycles) begin
      list_valid[list_count] = 1'b0;
      list_write[list_count] = 1'b0;
      list_count++;
    end
  endtask

  task automatic present(input int index);
    if (index >= 0 && list_valid[index]) begin
      hsel   = 1'b1;
      htrans = 2'b10;
      hwrite = list_write[index];
      haddr  = list_address[index];
      hsize  = list_size[index];
    end else begin
      hsel   = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      haddr  = 8'h00;
      hsize  = 3'b010;
    end
  endtask

  // Runs the list back to back from the next fclk edge. Outputs are sampled mid-cycle,
  // since they only change after an edge.
  task automatic run_list();
    int   presented;
    int   in_data;
    int   next;
    logic ready;
    logic response;
    logic [31:0] read_data;
    logic error_first;

    in_data     = -1;
    error_first = 1'b0;
    @(posedge fclk);
    #DRIVE;
    present(0);
    presented = 0;
    next      = 1;

    while (presented >= 0 || in_data >= 0) begin
      @(negedge fclk);
      ready     = hreadyout;
      response  = hresp;
      read_data = hrdata;
      @(posedge fclk);

      if (in_data >= 0) begin
        check(ready || response, "no wait states on OKAY");
        if (!ready) begin
          error_first = 1'b1;
        end else begin
          if (response) begin
            check(error_first, "ERROR starts with hreadyout low");
          end
          if (!list_valid[in_data]) begin
            check(!response, "OKAY to IDLE");
          end
          list_error[in_data] = response;
          list_rdata[in_data] = read_data;
          error_first         = 1'b0;
        end
      end

      if (ready) begin
        if (presented >= 0) begin
          list_time[presented] = $time;
        end
        in_data = presented;
        #DRIVE;
        hwdata = (in_data >= 0 && list_write[in_data]) ? list_data[in_data] : 32'h0;
        if (next < list_count) begin
          present(next);
          presented = next;
          next++;
        end else begin
          present(-1);
          presented = -1;
        end
      end
    end
    list_count = 0;
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [31:0] data, input logic expect_error, input string what);
    add_write(address, data);
    run_list();
    check(list_error[0] == expect_error, what);
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [31:0] data);
    add_read(address);
    run_list();
    check(!list_error[0], "read gets OKAY");
    data = list_rdata[0];
  endtask

  task automatic check_reg(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_reg(address, data);
    check(data == expected, $sformatf("%s: read 0x%08h, expected 0x%08h", what, data, expected));
  endtask

  // Polls STATUS until BUSY is 0 and returns the last word.
  task automatic wait_idle(output logic [31:0] status);
    int polls;
    polls = 0;
    read_reg(STATUS, status);
    while (status[0] && polls < 2000) begin
      repeat (3) @(posedge fclk);
      read_reg(STATUS, status);
      polls++;
    end
    check(!status[0], "BUSY clears");
  endtask

  task automatic clear_status();
    write_reg(STATUS, 32'h1E, 1'b0, "STATUS clear gets OKAY");
  endtask

  task automatic configure(input logic [10:0] col_beats, input logic [4:0] tree_log);
    write_reg(COL_BEATS, {21'd0, col_beats}, 1'b0, "COL_BEATS write gets OKAY");
    write_reg(TREE_LOG, {27'd0, tree_log}, 1'b0, "TREE_LOG write gets OKAY");
    expect_col_beats = col_beats;
    expect_tree_log  = tree_log;
  endtask

  // A START on a good configuration, one finished tree, DONE and nothing else.
  task automatic run_tree(input string what);
    int          started;
    logic [31:0] status;
    started = trees_started;
    write_reg(CTRL, 32'h1, 1'b0, {what, ": START gets OKAY"});
    wait_idle(status);
    check(trees_started == started + 1, {what, ": exactly one tree"});
    check(status[4:1] == 4'b0001, $sformatf("%s: STATUS 0x%02h after the tree", what, status));
    clear_status();
  endtask

  // One word write driven by hand, whose data phase frst_n can cut. frst_n falls fall_delay ps
  // after the address edge, and from then on the master is in reset, so it drives IDLE and
  // reset_data. Returns the address edge, once frst_n has fallen.
  task automatic cut_write(input logic [7:0] address, input logic [31:0] data, input int fall_delay,
                           input logic [31:0] reset_data, output longint address_time);
    @(posedge fclk);
    #DRIVE;
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr  = address;
    hsize  = 3'b010;
    @(posedge fclk);
    address_time = $time;
    fork
      begin
        #DRIVE;
        if (frst_n) begin
          hwdata = data;
          present(-1);
        end
      end
      begin
        #fall_delay;
        frst_n = 1'b0;
        hwdata = reset_data;
        present(-1);
      end
    join
  endtask

  task automatic fabric_reset(input int cycles);
    @(posedge fclk);
    #100;
    frst_n = 1'b0;
    repeat (cycles) @(posedge fclk);
    #100;
    frst_n = 1'b1;
  endtask

  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #50;
    rst_n = 1'b1;
  endtask

  // tests
  task automatic test_registers();
    logic [31:0] status;
    check_reg(ID, 32'h4D4B4C01, "ID");
    check_reg(CTRL, 32'h0, "CTRL reads 0");
    check_reg(COL_BEATS, 32'h0, "COL_BEATS after reset");
    check_reg(TREE_LOG, 32'h0, "TREE_LOG after reset");
    check_reg(STATUS, 32'h0, "STATUS after reset");
    write_reg(8'h14, 32'hFFFF_FFFF, 1'b0, "write above the map gets OKAY");
    write_reg(8'hFC, 32'hFFFF_FFFF, 1'b0, "write at 0xFC gets OKAY");
    write_reg(ID, 32'h0, 1'b0, "write to ID gets OKAY");
    check_reg(8'h14, 32'h0, "0x14 reads 0");
    check_reg(8'hFC, 32'h0, "0xFC reads 0");
    check_reg(ID, 32'h4D4B4C01, "ID after a write");
    write_reg(COL_BEATS, 32'hFFFF_FFFF, 1'b0, "COL_BEATS takes any value");
    check_reg(COL_BEATS, 32'h7FF, "COL_BEATS holds 11 bits");
    write_reg(TREE_LOG, 32'hFFFF_FFFF, 1'b0, "TREE_LOG takes any value");
    check_reg(TREE_LOG, 32'h1F, "TREE_LOG holds 5 bits");
    add_write(COL_BEATS, 32'h123);
    add_read(COL_BEATS);
    add_write(TREE_LOG, 32'h0A);
    add_read(TREE_LOG);
    add_read(COL_BEATS);
    run_list();
    check(list_rdata[1] == 32'h123, "COL_BEATS read in the transfer after its write");
    check(list_rdata[3] == 32'h0A, "TREE_LOG read in the transfer after its write");
    check(list_rdata[4] == 32'h123, "COL_BEATS kept");
    read_reg(STATUS, status);
    check(status == 32'h0, "no flag from configuration writes");
  endtask

  task automatic test_start_status();
    int          started;
    logic [31:0] status;

    tree_length = 60;
    started     = trees_started;
    expect_col_beats = 11'd5;
    expect_tree_log  = 5'd3;
    add_write(COL_BEATS, 32'd5);
    add_write(TREE_LOG, 32'd3);
    add_write(CTRL, 32'h1);
    add_read(STATUS);
    add_read(STATUS);
    add_write(CTRL, 32'h1);
    add_write(COL_BEATS, 32'd9);
    add_read(COL_BEATS);
    run_list();
    check(!list_error[0] && !list_error[1] && !list_error[2], "configuration and START back to back get OKAY");
    check(!list_error[3] && list_rdata[3][0], "STATUS in the transfer after START reads BUSY");
    check(!list_error[4] && list_rdata[4][0], "STATUS two transfers after START reads BUSY");
    check(list_error[5], "second START while BUSY gets ERROR");
    check(list_error[6], "COL_BEATS write while BUSY gets ERROR");
    check(!list_error[7] && list_rdata[7] == 32'd5, "COL_BEATS unchanged by the refused write");

    wait_idle(status);
    check(trees_started == started + 1, "one tree for one START");
    clear_status();

    for (int i = 0; i < 2; i++) begin
      started = trees_started;
      add_write(CTRL, 32'h1);
      add_write(i == 0 ? COL_BEATS : TREE_LOG, 32'd2);
      add_read(COL_BEATS);
      add_read(TREE_LOG);
      run_list();
      check(!list_error[0] && list_error[1], "configuration write in the transfer after START gets ERROR");
      check(list_rdata[2] == 32'd5 && list_rdata[3] == 32'd3, "configuration unchanged");
      wait_idle(status);
      check(trees_started == started + 1, "one tree for one START");
    end
    check(status == DONE, $sformatf("DONE alone after the tree, STATUS 0x%02h", status));
    write_reg(STATUS, DONE, 1'b0, "DONE clear");
    check_reg(STATUS, 32'h0, "DONE cleared");

    // COL_ERROR comes back with the tree
    tree_col_error = 1'b1;
    write_reg(CTRL, 32'h1, 1'b0, "START with a column error");
    wait_idle(status);
    check(status == (DONE | COL_ERROR), $sformatf("COL_ERROR with DONE, STATUS 0x%02h", status));
    tree_col_error = 1'b0;
    write_reg(STATUS, COL_ERROR, 1'b0, "COL_ERROR clear");
    check_reg(STATUS, DONE, "COL_ERROR cleared alone");
    clear_status();

    // a tree without a column error clears the held flag
    run_tree("tree after a column error");

    // a write of 0 to CTRL starts nothing
    started = trees_started;
    write_reg(CTRL, 32'h0, 1'b0, "CTRL write of 0 gets OKAY");
    repeat (20) @(posedge fclk);
    check(trees_started == started, "CTRL write of 0 starts nothing");
    check_reg(STATUS, 32'h0, "STATUS after CTRL 0");
  endtask

  task automatic test_short_trees();
    for (int length = 0; length < 4; length++) begin
      tree_length = length;
      configure(11'd4, 5'd0);
      run_tree($sformatf("tree of %0d cycles", length));
    end
    tree_length = 40;
  endtask

  task automatic test_busy_writes();
    int          started;
    logic [31:0] status;

    tree_length = 400;
    configure(11'd17, 5'd4);
    started = trees_started;
    write_reg(CTRL, 32'h1, 1'b0, "long tree START");
    repeat (30) @(posedge fclk);
    check(u_regs.req == 1'b0 && u_regs.ack_sync == 1'b1, "handshake in its acknowledged phase");
    write_reg(COL_BEATS, 32'd100, 1'b1, "COL_BEATS write mid-tree gets ERROR");
    write_reg(TREE_LOG, 32'd2, 1'b1, "TREE_LOG write mid-tree gets ERROR");
    write_reg(CTRL, 32'h1, 1'b1, "START mid-tree gets ERROR");
    write_reg(CTRL, 32'h0, 1'b1, "CTRL write of 0 while BUSY gets ERROR");
    write_reg(STATUS, 32'h1E, 1'b0, "STATUS clear while BUSY gets OKAY");
    check_reg(COL_BEATS, 32'd17, "COL_BEATS unchanged");
    check_reg(TREE_LOG, 32'd4, "TREE_LOG unchanged");
    read_reg(STATUS, status);
    check(status == BUSY, $sformatf("BUSY alone mid-tree, STATUS 0x%02h", status));
    wait_idle(status);
    check(trees_started == started + 1, "refused STARTs start nothing");
    check(status == DONE, "DONE after the long tree");
    clear_status();
    write_reg(COL_BEATS, 32'd100, 1'b0, "COL_BEATS write after the tree gets OKAY");
    check_reg(COL_BEATS, 32'd100, "COL_BEATS written after the tree");
    tree_length = 40;
  endtask

  task automatic test_config_range();
    int          started;
    logic [31:0] status;
    logic [10:0] bad_beats [3];
    logic [4:0]  bad_logs  [2];

    bad_beats[0] = 11'd0;
    bad_beats[1] = 11'd1024;
    bad_beats[2] = 11'd2047;
    bad_logs[0]  = 5'd17;
    bad_logs[1]  = 5'd31;

    for (int i = 0; i < 3; i++) begin
      configure(bad_beats[i], 5'd2);
      started = trees_started;
      write_reg(CTRL, 32'h1, 1'b1, $sformatf("START with COL_BEATS %0d gets ERROR", bad_beats[i]));
      repeat (10) @(posedge fclk);
      check(trees_started == started, "refused START starts nothing");
      check_reg(STATUS, CFG_ERROR, "CFG_ERROR set");
      write_reg(STATUS, CFG_ERROR, 1'b0, "CFG_ERROR clear");
      check_reg(STATUS, 32'h0, "CFG_ERROR cleared");
    end

    for (int i = 0; i < 2; i++) begin
      configure(11'd8, bad_logs[i]);
      started = trees_started;
      write_reg(CTRL, 32'h1, 1'b1, $sformatf("START with TREE_LOG %0d gets ERROR", bad_logs[i]));
      repeat (10) @(posedge fclk);
      check(trees_started == started, "refused START starts nothing");
      check_reg(STATUS, CFG_ERROR, "CFG_ERROR set");
      clear_status();
    end

    // the check uses a configuration written in the transfer just before
    for (int i = 0; i < 3; i++) begin
      configure(11'd1023, 5'd16);
      add_write(i == 2 ? TREE_LOG : COL_BEATS, i == 0 ? 32'd0 : (i == 1 ? 32'd1024 : 32'd17));
      add_write(CTRL, 32'h1);
      add_read(STATUS);
      run_list();
      check(!list_error[0] && list_error[1], "START right after a bad configuration write gets ERROR");
      check(list_rdata[2] == CFG_ERROR, "CFG_ERROR reads set in the next transfer");
      clear_status();
    end

    // limits of the range are taken
    configure(11'd1023, 5'd16);
    run_tree("COL_BEATS 1023 and TREE_LOG 16");
    configure(11'd1, 5'd0);
    run_tree("COL_BEATS 1 and TREE_LOG 0");

    // a good configuration written just before START is the one copied
    expect_col_beats = 11'd300;
    expect_tree_log  = 5'd9;
    add_write(COL_BEATS, 32'd300);
    add_write(TREE_LOG, 32'd9);
    add_write(CTRL, 32'h1);
    run_list();
    check(!list_error[2], "START right after configuration writes gets OKAY");
    wait_idle(status);
    check(status == DONE, "DONE after a START that follows its configuration");
    clear_status();
  endtask

  task automatic test_bad_transfers();
    int started;

    configure(11'd12, 5'd1);
    started = trees_started;
    add(1'b1, COL_BEATS, 32'd99, 3'b000);
    add(1'b1, COL_BEATS, 32'd99, 3'b001);
    add(1'b1, COL_BEATS, 32'd99, 3'b011);
    add(1'b1, 8'h09, 32'd99, 3'b010);
    add(1'b1, 8'h0A, 32'd99, 3'b010);
    add(1'b1, 8'h0B, 32'd99, 3'b000);
    add(1'b1, CTRL, 32'h1, 3'b000);
    add(1'b1, 8'h01, 32'h1, 3'b010);
    add(1'b1, STATUS, 32'h1E, 3'b001);
    add(1'b0, ID, 32'h0, 3'b000);
    add(1'b0, 8'h11, 32'h0, 3'b010);
    add(1'b0, STATUS, 32'h0, 3'b001);
    add_read(COL_BEATS);
    run_list();
    for (int i = 0; i < 12; i++) begin
      check(list_error[i], $sformatf("byte, halfword, doubleword or unaligned transfer %0d gets ERROR", i));
    end
    check(!list_error[12] && list_rdata[12] == 32'd12, "COL_BEATS unchanged by refused transfers");
    repeat (10) @(posedge fclk);
    check(trees_started == started, "refused byte START starts nothing");
    check_reg(STATUS, 32'h0, "no flag from refused transfers");
  endtask

  task automatic test_first_after_fabric_reset();
    logic [31:0] status;
    longint      release_time;

    configure(11'd3, 5'd1);

    // reset outputs, then the first transfers after it
    fork
      fabric_reset(3);
      begin
        repeat (2) @(negedge fclk);
        check(hreadyout && !hresp, "hreadyout high and hresp low in reset");
        @(negedge fclk);
        check(hreadyout && !hresp, "hreadyout high and hresp low in reset");
      end
    join

    fork
      begin
        @(posedge fclk);
        #100;
        frst_n = 1'b0;
        @(posedge fclk);
        @(posedge fclk);
        #100;
        frst_n = 1'b1;
        release_time = $time;
      end
      begin
        @(posedge fclk);
        @(posedge fclk);
        add_write(COL_BEATS, 32'd77);
        add_read(STATUS);
        add_read(STATUS);
        add_write(TREE_LOG, 32'd6);
        add_read(COL_BEATS);
        add_read(TREE_LOG);
        run_list();
      end
    join
    check(list_time[0] > release_time && list_time[0] < release_time + longint'(FCLK), "write taken at the first edge after the fabric reset");
    check(!list_error[0], "COL_BEATS write in the first cycle after reset gets OKAY");
    check(list_rdata[1][0], "BUSY in the second cycle after reset");
    check(list_rdata[2] == 32'h0, "BUSY clears in the third cycle after reset");
    check(!list_error[3], "TREE_LOG write after reset gets OKAY");
    check(list_rdata[4] == 32'd77, "COL_BEATS written in the first cycle reads back");
    check(list_rdata[5] == 32'd6, "TREE_LOG reads back");

    // a START in each of the first cycles after the reset, with the core idle
    for (int offset = 0; offset < 4; offset++) begin
      int started;
      configure(11'd3, 5'd1);
      started = trees_started;
      fork
        begin
          @(posedge fclk);
          #100;
          frst_n = 1'b0;
          @(posedge fclk);
          @(posedge fclk);
          #100;
          frst_n = 1'b1;
        end
        begin
          @(posedge fclk);
          @(posedge fclk);
          add_idle(offset);
          add_write(CTRL, 32'h1);
          run_list();
        end
      join
      // The reset leaves COL_BEATS at 0, so every START is refused: in the first two
      // cycles for BUSY, which wins over the range check, and later for the range.
      check(list_error[offset], $sformatf("START %0d cycles after the fabric reset gets ERROR", offset + 1));
      wait_idle(status);
      check(status == ((offset < 2) ? 32'h0 : CFG_ERROR), $sformatf("START %0d cycles after the fabric reset, STATUS 0x%02h", offset + 1, status));
      check(trees_started == started, "no tree from the reset configuration");
      clear_status();
    end
  endtask

  // START in each cycle of the core reset window. The window is derived from the reset
  // times: the fabric sees the reset from its fall to the second fclk edge after its
  // rise, and BUSY holds for two more cycles.
  task automatic test_core_reset_window(input int reset_cycles, input int phase);
    longint fall_time;
    longint release_time;
    longint window_end;
    logic   expect_error;
    int     refused;
    logic [31:0] status;

    refused = 0;

    for (int offset = 0; offset < 10; offset++) begin
      int started;
      configure(11'd20, 5'd2);
      started = trees_started;
      fork
        begin
          @(posedge fclk);
          repeat (phase / 50) #50;
          fall_time = $time;
          core_reset(reset_cycles);
          @(posedge fclk);
          @(posedge fclk);
          release_time = $time;
        end
        begin
          add_idle(offset);
          add_write(CTRL, 32'h1);
          add_read(STATUS);
          run_list();
        end
      join
      window_end   = release_time + longint'(2 * FCLK);
      expect_error = list_time[offset] > fall_time && list_time[offset] <= window_end;
      check(list_time[offset] > fall_time, "START after the core reset falls");
      check(list_error[offset] == expect_error, $sformatf("START at %0d ps, core reset %0d to %0d ps: ERROR %0b", list_time[offset], fall_time, release_time, expect_error));
      wait_idle(status);
      check(trees_started == started + (expect_error ? 0 : 1), "START in the core reset window starts nothing");
      check(status[4:1] == (expect_error ? 4'b0000 : 4'b0001), $sformatf("STATUS 0x%02h after a START near a core reset", status));
      clear_status();
      if (expect_error) begin
        refused++;
      end
    end
    check(refused >= 3 && refused < 10, "sweep covers the whole window and the cycles after it");
  endtask

  // fabric reset alone during a tree, then START in each of the cycles after it
  task automatic test_fabric_reset_in_tree();
    logic [31:0] status;

    tree_length = 300;
    for (int offset = 0; offset < 5; offset++) begin
      int started;
      int done_count;
      configure(11'd40, 5'd5);
      started    = trees_started;
      done_count = trees_done;
      tree_col_error = offset[0];
      write_reg(CTRL, 32'h1, 1'b0, "START before the fabric reset");
      repeat (10) @(posedge fclk);
      fork
        begin
          @(posedge fclk);
          #100;
          frst_n = 1'b0;
          @(posedge fclk);
          @(posedge fclk);
          #100;
          frst_n = 1'b1;
        end
        begin
          @(posedge fclk);
          @(posedge fclk);
          add_idle(offset);
          add_write(CTRL, 32'h1);
          add_read(STATUS);
          add_read(COL_BEATS);
          run_list();
        end
      join
      check(list_error[offset], $sformatf("START %0d cycles after a fabric reset in a tree gets ERROR", offset + 1));
      check(list_rdata[offset + 1] == BUSY, $sformatf("BUSY alone after a fabric reset in a tree, STATUS 0x%02h", list_rdata[offset + 1]));
      check(list_rdata[offset + 2] == 32'd0, "register file reset");
      check(tree_running, "tree still running after the fabric reset");
      wait_idle(status);
      check(trees_started == started + 1, "no second tree after a fabric reset");
      check(trees_done == done_count + 1, "the running tree finished");
      check(status == (offset[0] ? (DONE | COL_ERROR) : DONE), $sformatf("DONE after the tree, STATUS 0x%02h", status));
      clear_status();
      tree_col_error = 1'b0;
    end
    tree_length = 40;
  endtask

  // fabric reset in each clk cycle from the START on
  // A START whose data phase frst_n cuts is no START, so its tree is due only when the bench
  // saw frst_n high at the edge that ends that data phase.
  task automatic test_fabric_reset_handshake();
    logic [31:0] status;
    int          trees;

    trees = 0;
    for (int offset = 0; offset < 8; offset++) begin
      int   started;
      int   done_count;
      int   rises;
      logic due;
      configure(11'd40 + 11'(offset), 5'd5 + 5'(offset[0]));
      started    = trees_started;
      done_count = trees_done;
      rises      = start_req_rises;
      fork
        write_reg(CTRL, 32'h1, 1'b0, "START before the fabric reset");
        begin
          @(posedge fclk);
          @(posedge fclk);
          repeat (offset) @(posedge clk);
          #100;
          frst_n = 1'b0;
          @(posedge fclk);
          @(posedge fclk);
          #100;
          frst_n = 1'b1;
        end
      join
      due = frst_n_at(list_time[0] + FCLK);
      check(!$isunknown(due), "frst_n recorded at the end of the START's data phase");
      trees += int'(due === 1'b1);

      repeat (4) @(posedge fclk);
      wait_idle(status);
      repeat (100) @(posedge fclk);
      check(trees_started == started + int'(due), $sformatf("fabric reset %0d clk cycles into a START, frst_n %0b at the end of its data phase: %0d trees", offset, due, trees_started - started));
      check(start_req_rises == rises + int'(due), "start_req rises once for each tree");
      check(trees_done == done_count + (trees_started - started), "a tree that started finishes");
      check(status[4:2] == 3'b000, "no ABORTED from a fabric reset");
      check(status[1] == (trees_started != started), $sformatf("DONE exactly when a tree ran, STATUS 0x%02h", status));
      if (!due) begin
        check(status == 32'h0, $sformatf("STATUS 0x%02h after a START that frst_n cut", status));
      end
      check_reg(STATUS, 32'h0 | (status & DONE), "no late event");
      clear_status();
    end
    check(trees > 0 && trees < 8, $sformatf("%0d of 8 STARTs met by a fabric reset started a tree", trees));
  endtask

  // One CTRL write cut by frst_n or followed by it. A tree is due only for a START whose data
  // phase ended at an edge with frst_n high. probe reads STATUS and tries a START at the first
  // two edges after frst_n rises.
  task automatic cut_trial(input string what, input logic [31:0] data, input int fall_delay,
                           input logic [31:0] reset_data, input logic probe,
                           input logic [10:0] col_beats, input logic [4:0] tree_log, output logic due);
    int          started;
    int          done_count;
    int          rises;
    longint      address_time;
    logic        frst_n_at_end;
    logic [31:0] status;

    configure(col_beats, tree_log);
    started    = trees_started;
    done_count = trees_done;
    rises      = start_req_rises;

    cut_write(CTRL, data, fall_delay, reset_data, address_time);

    // release on an edge
    #(2 * FCLK);
    fork
      begin
        @(posedge fclk);
        frst_n <= 1'b1;
      end
      if (probe) begin
        add_read(STATUS);
        add_write(CTRL, 32'h1);
        run_list();
        check(!list_error[0] && list_rdata[0][0], {what, ": BUSY in the first transfer after frst_n rises"});
        check(list_error[1], {what, ": START in the second transfer after frst_n rises gets ERROR"});
      end
    join

    frst_n_at_end = frst_n_at(address_time + FCLK);
    check(frst_n_at_end === (fall_delay > FCLK), $sformatf("%s: frst_n %0b at the end of the data phase", what, frst_n_at_end));
    due = data[0] && frst_n_at_end;

    repeat (20) @(posedge fclk);
    read_reg(STATUS, status);
    if (due) begin
      check(status == BUSY, $sformatf("%s: BUSY alone while its tree runs, STATUS 0x%02h", what, status));
      wait_idle(status);
      check(status == DONE, $sformatf("%s: DONE after its tree, STATUS 0x%02h", what, status));
    end else begin
      check(status == 32'h0, $sformatf("%s: STATUS 0x%02h, expected 0x00", what, status));
    end

    repeat (100) @(posedge fclk);
    check(trees_started == started + int'(due), $sformatf("%s: %0d trees, expected %0d", what, trees_started - started, int'(due)));
    check(trees_done == done_count + (trees_started - started), {what, ": every tree that started finished"});
    check(start_req_rises == rises + int'(due), $sformatf("%s: start_req rose %0d times, expected %0d", what, start_req_rises - rises, int'(due)));
    clear_status();
  endtask

  task automatic test_cut_start();
    int   fall_delays [10];
    int   trees;
    logic due;

    fall_delays = '{100, 700, 1000, 1400, 2000, 2499, 2501, 2600, 3750, 4900};
    trees       = 0;
    tree_length = 200;

    // bus in reset drives bit 0 high after a write of 0
    cut_trial("CTRL write of 0 cut at 1400 ps", 32'h0, 1400, 32'h1, 1'b0, 11'd4, 5'd1, due);
    configure(11'd600, 5'd9);
    run_tree("START after a cut CTRL write of 0");

    // START cut, bit 0 set or clear at the end of its data phase
    for (int i = 0; i < 2; i++) begin
      cut_trial($sformatf("START cut at 1400 ps, hwdata[0] %0d at the end of its data phase", 1 - i), 32'h1, 1400, 32'(1 - i), 1'b1,
                11'd17 + 11'(i), 5'd4 + 5'(i), due);
      configure(11'd601 + 11'(i), 5'd10 + 5'(i));
      run_tree("START after a cut START");
    end

    // fall across the data phase and just after it
    for (int i = 0; i < 10; i++) begin
      cut_trial($sformatf("START, frst_n falling %0d ps after its address edge", fall_delays[i]), 32'h1, fall_delays[i], 32'h1, 1'b1,
                11'd30 + 11'(13 * i), 5'(i % 17), due);
      trees += int'(due);
      configure(11'd700 + 11'(i), 5'(16 - i));
      run_tree("START after a fabric reset near a START");
    end
    check(trees > 0 && trees < 10, $sformatf("%0d of 10 STARTs near a fabric reset started a tree", trees));
    tree_length = 40;
  endtask

  // core reset alone in each cycle of a start and during a tree
  task automatic test_core_reset_in_tree();
    logic [31:0] status;
    int          steps [12];

    for (int i = 0; i < 10; i++) begin
      steps[i] = i;
    end
    steps[10] = 40;
    steps[11] = 200;

    tree_length = 300;
    for (int i = 0; i < 12; i++) begin
      int done_count;
      int started_at_reset;
      configure(11'd40, 5'd5);
      done_count = trees_done;
      fork
        write_reg(CTRL, 32'h1, 1'b0, "START before the core reset");
        begin
          @(posedge fclk);
          @(posedge fclk);
          repeat (steps[i]) @(posedge clk);
          #100;
          core_reset(i[0] ? 3 : 12);
        end
      join
      started_at_reset = trees_started;
      wait_idle(status);
      check(status == ABORTED, $sformatf("ABORTED alone after a core reset %0d cycles into a START, STATUS 0x%02h", steps[i], status));
      repeat (200) @(posedge fclk);
      check(trees_started == started_at_reset, "no tree created after the core reset");
      check(trees_done == done_count, "no tree finished after the core reset");
      check_reg(COL_BEATS, 32'd40, "core reset keeps the register contents");
      clear_status();
      run_tree("START after a core reset");
    end
    tree_length = 40;
  endtask

  // A minimum core reset shortly after an fclk edge, while the request is still high, is
  // the case where a stale synchronized request could start a tree after the reset.
  task automatic test_core_reset_phases();
    logic [31:0] status;

    tree_length = 300;
    for (int edge_count = 2; edge_count < 5; edge_count++) begin
      for (int phase = 100; phase < 2500; phase += 400) begin
        int done_count;
        int started_at_reset;
        configure(11'd40, 5'd5);
        done_count = trees_done;
        fork
          write_reg(CTRL, 32'h1, 1'b0, "START before the core reset");
          begin
            repeat (edge_count + 1) @(posedge fclk);
            repeat (phase / 50) #50;
            core_reset(3);
          end
        join
        started_at_reset = trees_started;
        wait_idle(status);
        check(status == ABORTED, $sformatf("ABORTED after a core reset %0d ps after edge %0d, STATUS 0x%02h", phase, edge_count, status));
        repeat (100) @(posedge fclk);
        check(trees_started == started_at_reset, "no tree created after the core reset");
        check(trees_done == done_count, "no tree finished after the core reset");
        clear_status();
      end
    end
    tree_length = 40;
  endtask

  task automatic test_both_resets();
    logic [31:0] status;
    int          started;

    tree_length = 300;
    configure(11'd40, 5'd5);
    write_reg(CTRL, 32'h1, 1'b0, "START before both resets");
    repeat (10) @(posedge fclk);
    fork
      core_reset(12);
      fabric_reset(3);
    join
    started = trees_started;
    wait_idle(status);
    check(status == 32'h0, $sformatf("idle after both resets, STATUS 0x%02h", status));
    repeat (200) @(posedge fclk);
    check(trees_started == started, "no tree after both resets");
    check(!tree_running, "tree dropped by both resets");
    tree_length = 40;
  endtask

  initial begin
    #(20 * FCLK);
    rst_n = 1'b1;
    fabric_reset(0);
    repeat (10) @(posedge fclk);
    monitors_on = 1'b1;

    test_registers();
    test_start_status();
    test_short_trees();
    test_busy_writes();
    test_config_range();
    test_bad_transfers();
    test_first_after_fabric_reset();
    test_core_reset_window(3, 300);
    test_core_reset_window(3, 1900);
    test_core_reset_window(3, 2450);
    test_core_reset_window(11, 1100);
    test_fabric_reset_in_tree();
    test_fabric_reset_handshake();
    test_cut_start();
    test_core_reset_in_tree();
    test_core_reset_phases();
    test_both_resets();

    check(trees_done <= trees_started, "no tree_done without a tree");
    if (failures == 0) begin
      $display("mkl_handshake_tb: PASS, %0d checks, %0d trees", checks, trees_started);
    end else begin
      $fatal(1, "mkl_handshake_tb: FAIL, %0d of %0d checks", failures, checks);
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "mkl_handshake_tb: timeout");
  end

endmodule
