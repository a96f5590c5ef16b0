// mkl_store under ring traffic, with nodes taken at the scheduler's decision lead
module mkl_store_tb;

  localparam int unsigned POSITIONS = 10;
  localparam int unsigned PERMUTATION = 160;
  localparam int unsigned TAKE_LEAD = 7;
  localparam int unsigned SCHEDULE = 64;
  localparam int unsigned MAX_NODES = 1 << 16;

  logic         clk = 1'b0;
  logic         rst;
  logic         tree_start;
  logic         write_enable;
  logic [4:0]   write_level;
  logic [15:0]  write_index;
  logic [255:0] write_digest;
  logic         node_ready;
  logic [4:0]   node_level;
  logic [15:0]  node_index;
  logic [511:0] node_children;
  logic         node_take;
  logic         store_error;

  // positions
  logic         busy [POSITIONS];
  logic [4:0]   job_level [POSITIONS];
  logic [15:0]  job_index [POSITIONS];
  int           job_end [POSITIONS];

  // digest writes due, by cycle
  logic         due_valid [SCHEDULE];
  logic [4:0]   due_level [SCHEDULE];
  logic [15:0]  due_index [SCHEDULE];

  // expected order of ready nodes
  logic [20:0]  ready_order [$];
  logic         written [17][MAX_NODES];

  int errors;
  int nodes_taken;
  int max_live;
  int max_queue;

  mkl_store dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .tree_start(tree_start),
    .write_enable(write_enable),
    .write_level(write_level),
    .write_index(write_index),
    .write_digest(write_digest),
    .node_ready(node_ready),
    .node_level(node_level),
    .node_index(node_index),
    .node_children(node_children),
    .node_take(node_take),
    .store_error(store_error)
  );

  initial begin
    forever #340 clk = ~clk;
  end

  function automatic logic [255:0] digest_of(int level, int index);
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = 32'((level << 24) ^ (index << 4) ^ word) * 32'h9E3779B1 + 32'(word * 7);
    end
    return value;
  endfunction

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic idle_inputs();
    tree_start = 1'b0;
    write_enable = 1'b0;
    write_level = '0;
    write_index = '0;
    write_digest = '0;
    node_take = 1'b0;
  endtask

  // one tree of 2^tree_log leaves of `blocks` permutations each
  task automatic run_tree(int tree_log, int blocks, int write_lag);
    int cycle;
    int leaves_started;
    int total_nodes;
    logic root_done;
    int live;
    int load;
    int position;
    int slot;
    logic [20:0] expected;
    logic [255:0] left;
    logic [255:0] right;

    total_nodes = (1 << tree_log) - 1;
    nodes_taken = 0;
    leaves_started = 0;
    root_done = 1'b0;
    ready_order.delete();
    for (int level = 0; level <= tree_log; level++) begin
      for (int index = 0; index < (1 << (tree_log - level)); index++) begin
        written[level][index] = 1'b0;
      end
    end
    for (int p = 0; p < POSITIONS; p++) begin
      busy[p] = 1'b0;
    end
    for (int s = 0; s < SCHEDULE; s++) begin
      due_valid[s] = 1'b0;
    end

    idle_inputs();
    tree_start = 1'b1;
    step();
    tree_start = 1'b0;

    cycle = 0;
    while (!root_done) begin
      idle_inputs();

      // digest write due in this cycle
      slot = cycle % SCHEDULE;
      if (due_valid[slot]) begin
        write_enable = 1'b1;
        write_level = due_level[slot];
        write_index = due_index[slot];
        write_digest = digest_of(int'(due_level[slot]), int'(due_index[slot]));
        due_valid[slot] = 1'b0;
        written[write_level][write_index] = 1'b1;
        if (written[write_level][write_index ^ 16'd1]) begin
          ready_order.push_back({write_level + 5'd1, write_index >> 1});
        end
      end

      // decision for the load TAKE_LEAD cycles ahead
      load = cycle + TAKE_LEAD;
      position = load % POSITIONS;
      if (busy[position] && job_end[position] == load) begin
        busy[position] = 1'b0;
        if (job_level[position] == 5'(tree_log)) begin
          root_done = 1'b1;
        end else begin
          slot = (load + write_lag) % SCHEDULE;
          due_valid[slot] = 1'b1;
          due_level[slot] = job_level[position];
          due_index[slot] = job_index[position];
        end
      end
      if (!busy[position] && !root_done) begin
        if (node_ready) begin
          node_take = 1'b1;
          if (ready_order.size() == 0) begin
            errors++;
            $error("cycle %0d: node (%0d, %0d) offered before it is ready", cycle, node_level, node_index);
            expected = '0;
          end else begin
            expected = ready_order.pop_front();
          end
          left = digest_of(int'(expected[20:16]) - 1, 2 * int'(expected[15:0]));
          right = digest_of(int'(expected[20:16]) - 1, 2 * int'(expected[15:0]) + 1);
          if ({node_level, node_index} !== expected) begin
            errors++;
            $error("cycle %0d: node (%0d, %0d) offered, (%0d, %0d) expected", cycle, node_level, node_index, expected[20:16], expected[15:0]);
          end
          if (node_children !== {right, left}) begin
            errors++;
            $error("cycle %0d: children of node (%0d, %0d) wrong", cycle, node_level, node_index);
          end
          busy[position] = 1'b1;
          job_level[position] = node_level;
          job_index[position] = node_index;
          job_end[position] = load + PERMUTATION;
          nodes_taken++;
        end else if (leaves_started < (1 << tree_log)) begin
          busy[position] = 1'b1;
          job_level[position] = '0;
          job_index[position] = 16'(leaves_started);
          job_end[position] = load + blocks * PERMUTATION;
          leaves_started++;
        end
      end

      // live entries per level and nodes waiting
      for (int row = 0; row < 16; row++) begin
        live = $countones(dut.valid_q[16*row +: 16]);
        if (live > max_live) begin
          max_live = live;
        end
      end
      if (ready_order.size() > max_queue) begin
        max_queue = ready_order.size();
      end

      if (store_error) begin
        errors++;
        $error("cycle %0d: store_error", cycle);
        root_done = 1'b1;
      end

      step();
      cycle++;
      if (cycle > 4_000_000) begin
        errors++;
        $error("tree of 2^%0d leaves did not finish", tree_log);
        root_done = 1'b1;
      end
    end

    if (nodes_taken != total_nodes) begin
      errors++;
      $error("2^%0d leaves: %0d nodes taken, %0d expected", tree_log, nodes_taken, total_nodes);
    end
    $display("tree 2^%0d, %0d blocks, write lag %0d: %0d cycles, %0d nodes", tree_log, blocks, write_lag, cycle, nodes_taken);
  endtask

  // a write into a live entry must raise store_error (run without assertions)
  task automatic overwrite_check();
    idle_inputs();
    tree_start = 1'b1;
    step();
    tree_start = 1'b0;
    write_enable = 1'b1;
    write_level = 5'd3;
    write_index = 16'd4;
    write_digest = digest_of(3, 4);
    step();
    write_index = 16'd20;
    step();
    idle_inputs();
    step();
    step();
    if (store_error !== 1'b1) begin
      errors++;
      $error("store_error not raised by a write into a live entry");
    end
    tree_start = 1'b1;
    step();
    tree_start = 1'b0;
    if (store_error !== 1'b0) begin
      errors++;
      $error("store_error not cleared by tree_start");
    end
  endtask

  initial begin
    errors = 0;
    max_live = 0;
    max_queue = 0;
    idle_inputs();
    rst = 1'b1;
    repeat (3) step();
    rst = 1'b0;
    step();

    if ($test$plusargs("overwrite")) begin
      overwrite_check();
    end else begin
      run_tree(0, 1, 1);
      run_tree(1, 1, 1);
      run_tree(5, 2, 2);
      run_tree(4, 3, 1);
      run_tree(10, 1, 1);
      run_tree(10, 1, 2);
      run_tree(8, 1, 3);
      run_tree(7, 2, 1);
      $display("most live entries in one level %0d, most nodes ready and not taken %0d", max_live, max_queue);
    end

    if (errors == 0) begin
      $display("mkl_store_tb: PASS");
    end else begin
      $display("mkl_store_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
