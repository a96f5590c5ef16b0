// Cycles per permutation of mkl_top over the steady window, one tree of TREE_LOG 9 for each column length
`timescale 1ns / 1ps

module mkl_throughput_tb;

  localparam real CLK_PERIOD  = 0.68;
  localparam real FCLK_PERIOD = 2.5;

  localparam int TREE_LOG           = 9;
  localparam int LEAVES             = 1 << TREE_LOG;
  localparam int DIGESTS            = 2 * LEAVES - 1;
  localparam int PERMUTATION_CYCLES = 160;
  localparam int RING_POSITIONS     = 10;

  localparam logic [7:0] CTRL_ADDRESS      = 8'h00;
  localparam logic [7:0] STATUS_ADDRESS    = 8'h04;
  localparam logic [7:0] COL_BEATS_ADDRESS = 8'h08;
  localparam logic [7:0] TREE_LOG_ADDRESS  = 8'h0C;

  localparam int BUSY = 0;
  localparam int DONE = 1;

  // clocks and resets
  logic clk    = 1'b0;
  logic fclk   = 1'b0;
  logic rst_n  = 1'b0;
  logic frst_n = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = !clk;

  initial begin
    #0.097;
    forever #(FCLK_PERIOD / 2.0) fclk = !fclk;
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

  int errors = 0;

  // AHB transfers, one at a time
  task automatic ahb(input logic write, input logic [7:0] address, input logic [31:0] data,
                     output logic [31:0] read_data);
    logic error;
    @(posedge fclk);
    #0.001;
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = address;
    @(posedge fclk);
    #0.001;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    error  = 1'b0;
    @(posedge fclk);
    while (!hreadyout) begin
      error = error | hresp;
      @(posedge fclk);
    end
    error = error | hresp;
    read_data = hrdata;
    if (error) begin
      errors++;
      $error("AHB %s of %h got ERROR", write ? "write" : "read", address);
    end
  endtask

  task automatic ahb_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb(1'b1, address, data, unused);
  endtask

  task automatic ahb_read(input logic [7:0] address, output logic [31:0] data);
    ahb(1'b0, address, 32'd0, data);
  endtask

  // tree under measurement
  int     beats_per_column = 1;
  int     blocks           = 1;
  bit     source_on        = 1'b0;
  int     source_index     = 0;
  int     beats_taken      = 0;
  int     digests_taken    = 0;
  bit     root_taken       = 1'b0;
  longint clk_cycle        = 0;
  longint first_beat_time  = 0;
  longint root_time        = 0;
  longint digest_time [DIGESTS];

  // Digests are stored level by level, leaves first.
  function automatic int digest_slot(input int level, input int index);
    return (1 << (TREE_LOG + 1)) - (1 << (TREE_LOG + 1 - level)) + index;
  endfunction

  // Counting, source and sink act on the values that the edge samples.
  always @(posedge clk) begin : streams
    clk_cycle++;

    if (col_valid && col_ready) begin
      if (beats_taken == 0)
        first_beat_time = clk_cycle;
      beats_taken++;
      source_index++;
    end
    if (dig_valid && dig_ready) begin
      if (dig_level > TREE_LOG || dig_index >= (LEAVES >> dig_level)) begin
        errors++;
        $error("digest (%0d, %0d) is not one of a tree of TREE_LOG %0d", dig_level, dig_index, TREE_LOG);
      end else begin
        digest_time[digest_slot(dig_level, dig_index)] = clk_cycle;
      end
      digests_taken++;
      if (dig_level == TREE_LOG) begin
        root_taken = 1'b1;
        root_time  = clk_cycle;
      end
    end

    // A beat is offered in every cycle from before START until the tree's last beat is taken.
    if (!(col_valid && !col_ready)) begin
      if (source_on && source_index < beats_per_column * LEAVES) begin
        col_valid <= 1'b1;
        col_data  <= {4{32'(source_index) ^ 32'h9E37_79B9}};
        col_last  <= (source_index % beats_per_column) == beats_per_column - 1;
      end else begin
        col_valid <= 1'b0;
        col_last  <= 1'b0;
      end
    end
  end

  // steady window
  // The window, the jobs' occupancy and the figure are the top-level bench's: a leaf holds its position for
  // 160 cycles a block and a node for 160, each ending where its digest leaves.
  real steady_figure;
  real tree_figure;
  int  most_positions;

  task automatic measure();
    longint starts [DIGESTS];
    longint sorted [$];
    longint first;
    longint last;
    longint window_start;
    longint window_end;
    longint busy;
    int     occupancy [];
    int     permutations;

    for (int level = 0; level <= TREE_LOG; level++)
      for (int index = 0; index < (LEAVES >> level); index++) begin
        int slot;
        slot = digest_slot(level, index);
        starts[slot] = digest_time[slot] - PERMUTATION_CYCLES * (level == 0 ? blocks : 1);
        sorted.push_back(starts[slot]);
      end
    sorted.sort();
    first = sorted[0];
    last  = first;
    foreach (digest_time[slot])
      if (digest_time[slot] > last) last = digest_time[slot];

    occupancy = new[last - first + 1];
    foreach (occupancy[t]) occupancy[t] = 0;
    foreach (starts[slot]) begin
      occupancy[starts[slot] - first]++;
      occupancy[digest_time[slot] - first]--;
    end
    most_positions = occupancy[0];
    for (int t = 1; t < occupancy.size(); t++) begin
      occupancy[t] += occupancy[t - 1];
      if (occupancy[t] > most_positions) most_positions = occupancy[t];
    end

    // the tenth job's start to the start of the tree's last leaf
    window_start = sorted[RING_POSITIONS - 1];
    window_end   = digest_time[digest_slot(0, LEAVES - 1)] - PERMUTATION_CYCLES * blocks;
    busy = 0;
    for (longint t = window_start; t < window_end; t++)
      busy += occupancy[t - first];
    steady_figure = (window_end > window_start && busy > 0)
                    ? 16.0 * RING_POSITIONS * (window_end - window_start) / busy : 0.0;
    permutations = LEAVES * blocks + LEAVES - 1;
    tree_figure  = real'(root_time - first_beat_time) / permutations;
    $display("measure: L %0d blocks %0d window %0d to %0d busy %0d positions %0d steady %0.3f tree %0.3f",
             beats_per_column, blocks, window_start - first_beat_time, window_end - first_beat_time, busy,
             most_positions, steady_figure, tree_figure);
    if (steady_figure == 0.0) begin
      errors++;
      $error("L %0d: empty steady window", beats_per_column);
    end
    if (most_positions > RING_POSITIONS) begin
      errors++;
      $error("L %0d: the digest times need %0d ring positions at once", beats_per_column, most_positions);
    end
  endtask

  // one tree: the first beat waits at the port before START, and the root and DONE end it
  task automatic run_tree(input int length);
    longint      limit;
    logic [31:0] status;

    beats_per_column = length;
    blocks           = length / 4 + 1;
    source_index     = 0;
    beats_taken      = 0;
    digests_taken    = 0;
    root_taken       = 1'b0;
    foreach (digest_time[slot]) digest_time[slot] = -1;
    @(posedge clk);
    source_on = 1'b1;

    ahb_write(COL_BEATS_ADDRESS, length);
    ahb_write(TREE_LOG_ADDRESS, TREE_LOG);
    ahb_write(CTRL_ADDRESS, 32'd1);

    limit = clk_cycle + 20000 + longint'(PERMUTATION_CYCLES) * (blocks + TREE_LOG)
            + longint'(40) * blocks * LEAVES;
    while (!root_taken && clk_cycle < limit)
      @(posedge clk);
    source_on = 1'b0;
    if (!root_taken) begin
      errors++;
      $error("L %0d: no root after %0d of %0d digests and %0d beats", length, digests_taken, DIGESTS, beats_taken);
      return;
    end
    if (digests_taken != DIGESTS || beats_taken != length * LEAVES) begin
      errors++;
      $error("L %0d: %0d digests and %0d beats, expected %0d and %0d", length, digests_taken, beats_taken,
             DIGESTS, length * LEAVES);
    end

    status = 32'd1;
    for (int polls = 0; polls < 100 && status[BUSY]; polls++)
      ahb_read(STATUS_ADDRESS, status);
    if (status[4:0] != 5'b00010) begin
      errors++;
      $error("L %0d: STATUS %h after the tree, expected DONE alone", length, status);
    end
    ahb_write(STATUS_ADDRESS, 32'h1e);

    measure();
  endtask

  // Column lengths come from +col_beats=A,B,... as decimal numbers.
  int lengths [$];

  function automatic void read_lengths();
    string text;
    int    value;
    bit    digits;
    if (!$value$plusargs("col_beats=%s", text))
      text = "1,2,3,4,7,8,15,16,23,31,63,99";
    value  = 0;
    digits = 1'b0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text[i] >= "0" && text[i] <= "9") begin
        value  = 10 * value + (text[i] - "0");
        digits = 1'b1;
      end else begin
        if (digits)
          lengths.push_back(value);
        value  = 0;
        digits = 1'b0;
      end
    end
  endfunction

  initial begin
    read_lengths();
    foreach (lengths[i])
      if (lengths[i] < 1 || lengths[i] > 1023) begin
        $error("COL_BEATS %0d is outside 1 to 1023", lengths[i]);
        $finish;
      end

    repeat (4) @(posedge fclk);
    frst_n = 1'b1;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge fclk);

    foreach (lengths[i])
      run_tree(lengths[i]);

    if (errors == 0)
      $display("mkl_throughput_tb: PASS, %0d trees", lengths.size());
    else
      $display("mkl_throughput_tb: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
