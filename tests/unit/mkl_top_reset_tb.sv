// Unit testbench of mkl_top: the column stream after a cut last column, and DONE after a fabric reset
`timescale 1ps / 1ps

module mkl_top_reset_tb;

  localparam int CLK_HALF  = 340;
  localparam int CLK       = 2 * CLK_HALF;
  localparam int FCLK_HALF = 1250;
  localparam int FCLK      = 2 * FCLK_HALF;
  localparam int DRIVE     = 200;
  localparam int LINES     = 512;

  localparam logic [7:0] CTRL      = 8'h00;
  localparam logic [7:0] STATUS    = 8'h04;
  localparam logic [7:0] COL_BEATS = 8'h08;
  localparam logic [7:0] TREE_LOG  = 8'h0C;

  localparam logic [31:0] DONE      = 32'h02;
  localparam logic [31:0] COL_ERROR = 32'h10;
  localparam logic [31:0] ALL_FLAGS = 32'h1E;

  localparam logic [3:0] KIND_CUT_TREE    = 4'd1;
  localparam logic [3:0] KIND_NEXT_TREE   = 4'd2;
  localparam logic [3:0] KIND_FABRIC_TREE = 4'd3;
  localparam logic [3:0] KIND_BEAT        = 4'd4;
  localparam logic [3:0] KIND_DIGEST      = 4'd5;

  typedef struct packed {
    logic [3:0]   kind;
    logic [4:0]   level;
    logic [15:0]  index;
    logic [255:0] data;
  } line_t;

  line_t cases [LINES];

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

  // design
  logic         col_valid = 1'b0;
  logic         col_ready;
  logic [127:0] col_data  = '0;
  logic         col_last  = 1'b0;
  logic         dig_valid;
  logic         dig_ready = 1'b1;
  logic [255:0] dig_data;
  logic [4:0]   dig_level;
  logic [15:0]  dig_index;
  logic         hsel   = 1'b0;
  logic [7:0]   haddr  = '0;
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

  // AHB master, one transfer at a time
  longint data_phase_end;
  event   ctrl_presented;

  task automatic ahb(input logic write, input logic [7:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    @(posedge fclk);
    #DRIVE;
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = address;
    if (write && address == CTRL) begin
      -> ctrl_presented;
    end
    @(posedge fclk);
    #DRIVE;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? data : 32'h0;
    error  = 1'b0;
    @(negedge fclk);
    while (!hreadyout) begin
      error = 1'b1;
      @(negedge fclk);
    end
    error     = error | hresp;
    read_data = hrdata;
    @(posedge fclk);
    data_phase_end = $time;
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    ahb(1'b1, address, data, unused, error);
    check(!error, $sformatf("write of 0x%02h to 0x%02h gets OKAY", data, address));
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [31:0] data);
    logic error;
    ahb(1'b0, address, 32'h0, data, error);
    check(!error, $sformatf("read of 0x%02h gets OKAY", address));
  endtask

  // Polls STATUS until BUSY is 0 and returns the last word.
  task automatic wait_idle(input int polls, output logic [31:0] status, output logic idle);
    read_reg(STATUS, status);
    for (int n = 0; n < polls && status[0]; n++) begin
      repeat (3) @(posedge fclk);
      read_reg(STATUS, status);
    end
    idle = !status[0];
  endtask

  task automatic core_reset();
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  // An idle block and a clear STATUS before each trial. A trial that failed can leave a tree
  // waiting for columns that never come, so a block still busy then gets a core reset.
  task automatic settle();
    logic [31:0] status;
    logic        idle;
    wait_idle(20, status, idle);
    if (!idle) begin
      core_reset();
      wait_idle(20, status, idle);
      check(idle, "idle after a core reset");
    end
    write_reg(STATUS, ALL_FLAGS);
    read_reg(STATUS, status);
    check(status == 32'h0, $sformatf("STATUS 0x%02h before a trial, expected 0x00", status));
  endtask

  // expected digests of the running tree, by tag
  logic [255:0] expected [logic [20:0]];
  logic [4:0]   root_level;
  logic         root_left;
  longint       root_time;
  int           received;

  // The monitors sample at the clk edge itself, as the design does, since the bench drives
  // just after edges: a dig_ready raised late in a cycle still counts at the next edge.
  always @(posedge clk) begin
    if (dig_valid && dig_ready) begin
      received++;
      if (dig_level == root_level && dig_index == 16'd0) begin
        root_left = 1'b1;
        root_time = $time;
      end
      if (!expected.exists({dig_level, dig_index})) begin
        check(1'b0, $sformatf("digest (%0d, %0d) not expected or seen twice", dig_level, dig_index));
      end else begin
        check(dig_data === expected[{dig_level, dig_index}],
              $sformatf("digest (%0d, %0d) is %h, expected %h%s", dig_level, dig_index, dig_data,
                        expected[{dig_level, dig_index}], match_of(dig_data)));
        expected.delete({dig_level, dig_index});
      end
    end
  end

  function automatic string match_of(input logic [255:0] digest);
    foreach (expected[tag]) begin
      if (expected[tag] === digest) begin
        return $sformatf(" (that of (%0d, %0d))", tag[20:16], tag[15:0]);
      end
    end
    return "";
  endfunction

  // a digest offered stays offered until its transfer
  logic digest_waiting = 1'b0;

  always @(posedge clk) begin
    if (digest_waiting && rst_n) begin
      check(dig_valid, "dig_valid held until its transfer");
    end
    digest_waiting = dig_valid && !dig_ready && rst_n;
  end

  // beats taken and cycles with col_ready high, by the time of their clk edge
  longint beat_edges [$];
  longint ready_edges [$];

  always @(posedge clk) begin
    if (col_ready) begin
      ready_edges.push_back($time);
    end
    if (col_valid && col_ready) begin
      beat_edges.push_back($time);
    end
  end

  function automatic int edges_between(ref longint edges [$], input longint opened, input longint closed);
    int count = 0;
    foreach (edges[n]) begin
      if (edges[n] > opened && edges[n] < closed) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic longint first_edge_between(ref longint edges [$], input longint opened, input longint closed);
    foreach (edges[n]) begin
      if (edges[n] > opened && edges[n] < closed) begin
        return edges[n];
      end
    end
    return closed;
  endfunction

  // column source: returns once the beats are taken, or the root has left, or after a limit
  task automatic send_beats(input int first, input int count, input logic last_from_file, output int taken);
    int cycles;
    taken = 0;
    @(posedge clk);
    for (int n = first; n < first + count; n++) begin
      #1;
      col_valid = 1'b1;
      col_data  = cases[n].data[127:0];
      col_last  = last_from_file && cases[n].level[0];
      cycles    = 0;
      do begin
        @(posedge clk);
        cycles++;
      end while (!col_ready && !root_left && cycles < 2000);
      if (!col_ready) begin
        break;
      end
      taken++;
    end
    #1;
    col_valid = 1'b0;
    col_last  = 1'b0;
  endtask

  // twice the tree's permutations at 16 cycles each, plus a lap for each level and for the longest leaf
  function automatic int tree_timeout(input int beats, input int tree_log);
    return 32 * (beats / 4 + 2) * (1 << tree_log) + 160 * (beats / 4 + tree_log + 6);
  endfunction

  // Loads the digests after the beats of a tree and returns the line after them.
  task automatic expect_digests(input int first, input int tree_log, output int next, output int count);
    next = first;
    count = 0;
    while (cases[next].kind == KIND_BEAT) begin
      next++;
    end
    while (cases[next].kind == KIND_DIGEST) begin
      expected[{cases[next].level, cases[next].index}] = cases[next].data;
      next++;
      count++;
    end
    root_level = tree_log;
    root_left  = 1'b0;
    received   = 0;
  endtask

  task automatic wait_digests(input int count, input int cycles, input string what);
    for (int n = 0; n < cycles && received < count; n++) begin
      @(posedge clk);
    end
    check(received == count, $sformatf("%s: %0d of %0d digests", what, received, count));
    foreach (expected[tag]) begin
      check(1'b0, $sformatf("%s: digest (%0d, %0d) missing", what, tag[20:16], tag[15:0]));
    end
    expected.delete();
  endtask

  // Cut last column: a tree of one column whose col_last never comes, then a tree of two columns
  // offered from its START write on.
  task automatic cut_column_trial(input int first, output int next);
    int          beats;
    int          extra;
    int          count;
    int          taken;
    int          beats_line;
    longint      cut_root_time;
    longint      start_time;
    logic [31:0] status;
    logic        idle;
    string       what;

    beats = cases[first].index;
    extra = int'(cases[first].data[7:0]);
    what  = $sformatf("COL_BEATS %0d with %0d extra beats", beats, extra);

    // Each trial starts from a core reset, so that a writer that a failed trial left dropping
    // does not take this trial's beats.
    dig_ready = 1'b1;
    core_reset();
    settle();
    beat_edges.delete();
    ready_edges.delete();

    // tree with the cut column
    beats_line = first + 1;
    expect_digests(beats_line, 0, next, count);
    write_reg(COL_BEATS, beats);
    write_reg(TREE_LOG, 32'd0);
    write_reg(CTRL, 32'd1);
    send_beats(beats_line, beats + extra, 1'b0, taken);
    check(taken == beats + extra, $sformatf("%s: %0d of %0d beats taken before the root left", what, taken, beats + extra));
    wait_digests(count, tree_timeout(beats, 0), what);
    check(root_left, $sformatf("%s: the root left", what));
    cut_root_time = root_time;
    wait_idle(20, status, idle);
    check(status == (DONE | COL_ERROR), $sformatf("%s: STATUS 0x%02h after the tree, expected 0x12", what, status));

    // the next tree, two columns of two beats
    repeat (20) @(posedge fclk);
    write_reg(STATUS, ALL_FLAGS);
    check(cases[next].kind == KIND_NEXT_TREE, $sformatf("%s: a second tree follows in the cases", what));
    beats_line = next + 1;
    expect_digests(beats_line, 1, next, count);
    write_reg(COL_BEATS, 32'd2);
    write_reg(TREE_LOG, 32'd1);
    fork
      begin
        write_reg(CTRL, 32'd1);
        start_time = data_phase_end;
      end
      begin
        @(ctrl_presented);
        send_beats(beats_line, 4, 1'b1, taken);
      end
    join
    wait_digests(count, tree_timeout(2, 1), {what, ", next tree"});
    wait_idle(20, status, idle);
    check(status == DONE, $sformatf("%s: STATUS 0x%02h after the next tree, expected 0x02", what, status));

    check(start_time > cut_root_time + 20 * FCLK, $sformatf("%s: the next START comes well after the root", what));
    check(edges_between(ready_edges, cut_root_time, start_time) == 0,
          $sformatf("%s: col_ready high in %0d of the %0d cycles from the root's transfer at %0d ps to START at %0d ps, the first %0d cycles after the root",
                    what, edges_between(ready_edges, cut_root_time, start_time), (start_time - cut_root_time) / CLK,
                    cut_root_time, start_time, (first_edge_between(ready_edges, cut_root_time, start_time) - cut_root_time) / CLK));
    check(edges_between(beat_edges, cut_root_time, start_time) == 0,
          $sformatf("%s: %0d beats taken after the root's transfer and before the next START",
                    what, edges_between(beat_edges, cut_root_time, start_time)));
    check(edges_between(beat_edges, start_time, $time) == 4,
          $sformatf("%s: next tree took %0d beats after its START, expected 4", what, edges_between(beat_edges, start_time, $time)));
    $display("%s: root at %0d ps, next START at %0d ps, %0d digests of the next tree", what, cut_root_time, start_time, received);
  endtask

  // A tree whose root waits at the port through a fabric reset, and leaves shortly after its release
  task automatic fabric_reset_trial(input int first, output int next);
    int          beats;
    int          delay;
    int          count;
    int          taken;
    longint      release_time;
    longint      root_after;
    logic [31:0] status;
    string       what;

    beats = cases[first].index;
    delay = int'(cases[first].data[15:0]);
    what  = $sformatf("COL_BEATS %0d, dig_ready %0d clk cycles after the release of frst_n", beats, delay);

    dig_ready = 1'b0;
    settle();
    expect_digests(first + 1, 0, next, count);
    write_reg(COL_BEATS, beats);
    write_reg(TREE_LOG, 32'd0);
    write_reg(CTRL, 32'd1);
    send_beats(first + 1, beats, 1'b1, taken);
    check(taken == beats, $sformatf("%s: %0d of %0d beats taken", what, taken, beats));
    for (int n = 0; n < tree_timeout(beats, 0) && !dig_valid; n++) begin
      @(posedge clk);
    end
    check(dig_valid, $sformatf("%s: the root waits at the port", what));
    repeat (4) @(posedge clk);

    // two fclk cycles of fabric reset, released just after an edge
    @(posedge fclk);
    #1;
    frst_n = 1'b0;
    repeat (2) @(posedge fclk);
    #1;
    frst_n = 1'b1;
    release_time = $time;

    repeat (delay) @(posedge clk);
    if (delay > 0) begin
      #1;
    end
    dig_ready = 1'b1;
    wait_digests(count, 20, what);
    root_after = root_left ? root_time - release_time : -1;
    repeat (30) @(posedge fclk);
    read_reg(STATUS, status);
    check(status == DONE, $sformatf("%s, root %0d ps after it: STATUS 0x%02h, expected 0x02", what, root_after, status));
    $display("%s: root %0d ps after the release, STATUS 0x%02h", what, root_after, status);
  endtask

  initial begin
    int    line_number;
    int    cut_trials;
    int    fabric_trials;
    string path;

    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/mkl_top_reset.hex";
    end
    for (int n = 0; n < LINES; n++) begin
      cases[n] = '0;
    end
    $readmemh(path, cases);
    root_level = '0;
    root_left  = 1'b0;
    root_time  = 0;
    received   = 0;

    repeat (4) @(posedge fclk);
    #1;
    frst_n = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (8) @(posedge fclk);

    line_number = 0;
    cut_trials = 0;
    while (cases[line_number].kind == KIND_CUT_TREE) begin
      cut_column_trial(line_number, line_number);
      cut_trials++;
    end
    fabric_trials = 0;
    while (cases[line_number].kind == KIND_FABRIC_TREE) begin
      fabric_reset_trial(line_number, line_number);
      fabric_trials++;
    end
    check(cut_trials > 0 && fabric_trials > 0 && cases[line_number].kind == 4'd0,
          $sformatf("%s holds both kinds of trial and nothing else", path));

    if (failures == 0) begin
      $display("mkl_top_reset_tb: PASS, %0d checks, %0d cut-column and %0d fabric-reset trials", checks, cut_trials, fabric_trials);
    end else begin
      $fatal(1, "mkl_top_reset_tb: FAIL, %0d of %0d checks", failures, checks);
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "mkl_top_reset_tb: timeout");
  end

endmodule
