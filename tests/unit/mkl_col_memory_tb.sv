// Columns of several lengths through mkl_col_memory, read back in ring order against the padded model
module mkl_col_memory_tb;

  localparam int unsigned POSITIONS = 10;
  localparam int unsigned LATENCY = 4;
  localparam int unsigned MAX_LEAVES = 1 << 10;

  logic         clk = 1'b0;
  logic         rst;
  logic         tree_start;
  logic [10:0]  cfg_col_beats;
  logic [4:0]   cfg_tree_log;
  logic         col_valid;
  logic         col_last;
  logic [127:0] col_data;
  logic         col_ready;
  logic [16:0]  leaves_ready;
  logic [7:0]   leaf_blocks;
  logic         read_enable;
  logic [16:0]  read_leaf;
  logic [7:0]   read_block;
  logic [511:0] read_data;
  logic         col_error;

  // beats of each leaf that carry column data, the rest are zero
  int           data_beats [MAX_LEAVES];

  // ring positions of the reader
  logic         open [POSITIONS];
  int           open_leaf [POSITIONS];
  int           open_block [POSITIONS];

  // reads in flight
  logic         pending_valid [8];
  int           pending_leaf [8];
  int           pending_block [8];

  int unsigned  random_state;
  int           errors;

  mkl_col_memory dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .tree_start(tree_start),
    .tree_end(1'b0),
    .cfg_col_beats(cfg_col_beats),
    .cfg_tree_log(cfg_tree_log),
    .col_valid(col_valid),
    .col_last(col_last),
    .col_data(col_data),
    .col_ready(col_ready),
    .leaves_ready(leaves_ready),
    .leaf_blocks(leaf_blocks),
    .read_enable(read_enable),
    .read_leaf(read_leaf),
    .read_block(read_block),
    .read_data(read_data),
    .col_error(col_error)
  );

  initial begin
    forever #340 clk = ~clk;
  end

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  function automatic logic [127:0] beat_of(int leaf, int beat);
    logic [127:0] value;
    for (int word = 0; word < 4; word++) begin
      value[32*word +: 32] = (32'(leaf) << 12 ^ 32'(beat) ^ 32'(word) << 28) * 32'h9E3779B1 + 32'h1234567;
    end
    return value;
  endfunction

  // the padded block as the ring must see it
  function automatic logic [511:0] block_of(int leaf, int block, int beats);
    logic [511:0] value;
    int beat;
    for (int lane = 0; lane < 4; lane++) begin
      beat = 4 * block + lane;
      if (beat < data_beats[leaf]) begin
        value[128*lane +: 128] = beat_of(leaf, beat);
      end else if (beat == beats) begin
        value[128*lane +: 128] = 128'd1;
      end else begin
        value[128*lane +: 128] = '0;
      end
    end
    return value;
  endfunction

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic run_tree(int beats, int tree_log, int lap, int gap_percent, int odd_percent);
    int leaves;
    int blocks;
    int cycle;
    int column;
    int complete_columns;
    int beat;
    int last_beat;
    int extra;
    int next_leaf;
    int leaves_read;
    int position;
    int slot;
    int previous_ready;
    int finished_cycles;
    logic offering;
    logic read_bank_valid;
    logic read_bank;
    logic any_odd;
    logic done;

    leaves = 1 << tree_log;
    blocks = beats / 4 + 1;
    column = 0;
    complete_columns = 0;
    beat = 0;
    extra = 0;
    last_beat = beats - 1;
    data_beats[0] = beats;
    next_leaf = 0;
    leaves_read = 0;
    previous_ready = 0;
    finished_cycles = 0;
    offering = 1'b0;
    read_bank_valid = 1'b0;
    read_bank = 1'b0;
    any_odd = 1'b0;
    done = 1'b0;
    for (int p = 0; p < POSITIONS; p++) begin
      open[p] = 1'b0;
    end
    for (int s = 0; s < 8; s++) begin
      pending_valid[s] = 1'b0;
    end

    tree_start = 1'b1;
    cfg_col_beats = 11'(beats);
    cfg_tree_log = 5'(tree_log);
    col_valid = 1'b0;
    read_enable = 1'b0;
    step();
    tree_start = 1'b0;
    cfg_col_beats = 'x;
    cfg_tree_log = 'x;
    if (col_error !== 1'b0) begin
      errors++;
      $error("col_error not cleared by tree_start");
    end

    cycle = 0;
    while (!done) begin
      // read data due in this cycle
      slot = cycle % 8;
      if (pending_valid[slot]) begin
        if (read_data !== block_of(pending_leaf[slot], pending_block[slot], beats)) begin
          errors++;
          $error("L %0d: leaf %0d block %0d read %h, expected %h", beats, pending_leaf[slot], pending_block[slot], read_data, block_of(pending_leaf[slot], pending_block[slot], beats));
        end
        pending_valid[slot] = 1'b0;
      end

      // col_ready against the read of the previous cycle
      if (column < leaves && beat < beats) begin
        if (read_bank_valid && read_bank == column[0] && col_ready) begin
          errors++;
          $error("L %0d: beat taken in cycle %0d while bank %0d is read", beats, cycle, read_bank);
        end
        if (beat > 0 && !(read_bank_valid && read_bank == column[0]) && !col_ready) begin
          errors++;
          $error("L %0d: col_ready low mid-leaf in cycle %0d without a read", beats, cycle);
        end
      end
      if (column >= leaves && col_ready) begin
        errors++;
        $error("L %0d: beat taken after the tree's last column", beats);
      end

      // leaves_ready
      if (int'(leaves_ready) < previous_ready || int'(leaves_ready) > complete_columns) begin
        errors++;
        $error("L %0d: leaves_ready %0d after %0d, %0d columns sent", beats, leaves_ready, previous_ready, complete_columns);
      end
      previous_ready = int'(leaves_ready);

      // column source
      if (column >= leaves) begin
        col_valid = 1'b1;
        col_last = 1'b1;
        col_data = '1;
      end else begin
        if (!offering && random_below(100) >= gap_percent) begin
          offering = 1'b1;
        end
        col_valid = offering;
        col_data = beat_of(column, beat);
        col_last = beat == last_beat;
      end
      if (col_valid && col_ready && column < leaves) begin
        offering = 1'b0;
        if (beat == beats - 1 || (col_last && beat < beats - 1)) begin
          complete_columns++;
        end
        if (col_last) begin
          column++;
          beat = 0;
          if (column < leaves) begin
            // plan the next column: normal, early col_last or late col_last
            data_beats[column] = beats;
            last_beat = beats - 1;
            if (random_below(100) < odd_percent) begin
              any_odd = 1'b1;
              if (beats > 1 && random_below(2) == 0) begin
                last_beat = int'(random_below(beats - 1));
                data_beats[column] = last_beat + 1;
              end else begin
                last_beat = beats - 1 + 1 + int'(random_below(6));
              end
            end
          end
        end else begin
          beat++;
        end
      end

      // ring of readers, one position per cycle of the lap
      read_enable = 1'b0;
      read_leaf = 'x;
      read_block = 'x;
      position = cycle % lap;
      if (position < POSITIONS) begin
        if (!open[position] && next_leaf < int'(leaves_ready)) begin
          open[position] = 1'b1;
          open_leaf[position] = next_leaf;
          open_block[position] = 0;
          next_leaf++;
        end
        if (open[position]) begin
          read_enable = 1'b1;
          read_leaf = 17'(open_leaf[position]);
          read_block = 8'(open_block[position]);
          slot = (cycle + LATENCY) % 8;
          pending_valid[slot] = 1'b1;
          pending_leaf[slot] = open_leaf[position];
          pending_block[slot] = open_block[position];
          open_block[position]++;
          if (open_block[position] == blocks) begin
            open[position] = 1'b0;
            leaves_read++;
          end
        end
      end
      read_bank_valid = read_enable;
      read_bank = read_leaf[0];

      if (leaves_read == leaves) begin
        finished_cycles++;
        done = finished_cycles > 2 * LATENCY + 4;
      end

      step();
      cycle++;
      if (cycle > 2_000_000) begin
        errors++;
        $error("L %0d, 2^%0d leaves: did not finish", beats, tree_log);
        done = 1'b1;
      end
    end

    col_valid = 1'b0;
    if (int'(leaves_ready) != leaves) begin
      errors++;
      $error("L %0d: leaves_ready %0d at the end, %0d expected", beats, leaves_ready, leaves);
    end
    if (leaf_blocks !== 8'(blocks)) begin
      errors++;
      $error("L %0d: leaf_blocks %0d, %0d expected", beats, leaf_blocks, blocks);
    end
    if (col_error !== any_odd) begin
      errors++;
      $error("L %0d: col_error %b, %b expected", beats, col_error, any_odd);
    end
    $display("L %0d, 2^%0d leaves, lap %0d: %0d cycles, col_error %b", beats, tree_log, lap, cycle, col_error);
  endtask

  initial begin
    errors = 0;
    random_state = 32'h2545F491;
    rst = 1'b1;
    tree_start = 1'b0;
    col_valid = 1'b0;
    col_last = 1'b0;
    col_data = '0;
    read_enable = 1'b0;
    read_leaf = '0;
    read_block = '0;
    cfg_col_beats = '0;
    cfg_tree_log = '0;
    repeat (3) step();
    rst = 1'b0;
    step();

    run_tree(1, 10, 10, 0, 0);
    run_tree(2, 0, 10, 0, 0);
    run_tree(3, 6, 13, 10, 10);
    run_tree(4, 5, 10, 0, 0);
    run_tree(5, 4, 20, 20, 10);
    run_tree(7, 5, 10, 5, 10);
    run_tree(1, 9, 11, 30, 10);
    run_tree(63, 4, 10, 5, 20);
    run_tree(100, 5, 12, 0, 10);
    run_tree(511, 3, 10, 0, 0);
    run_tree(513, 3, 10, 5, 30);
    run_tree(1020, 2, 10, 0, 0);
    run_tree(1023, 2, 10, 3, 50);

    if (errors == 0) begin
      $display("mkl_col_memory_tb: PASS");
    end else begin
      $display("mkl_col_memory_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
