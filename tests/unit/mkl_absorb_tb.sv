// mkl_absorb against a queue model: node children taken in bursts that fill
// the queue's three entries and held there while the store offers others,
// read back in order, with block reads and idle cycles between
module mkl_absorb_tb;

  import mkl_top_pkg::*;
  import mkl_constants_pkg::*;

  localparam int unsigned CYCLES = 20000;
  localparam logic [RATE_WIDTH-1:0] INIT_RATE = INIT_CONST[RATE_WIDTH-1:0];

  logic                  clk = 1'b0;
  logic                  rst;
  logic [RATE_WIDTH-1:0] read_data;
  logic [RATE_WIDTH-1:0] node_children;
  logic                  node_take;
  logic                  select_block;
  logic                  select_node;
  logic [RATE_WIDTH-1:0] rate;

  logic [RATE_WIDTH-1:0] queue [$];
  logic [RATE_WIDTH-1:0] expected;
  int unsigned           random_state;
  int                    errors;
  int                    full_cycles;
  int                    nodes_read;

  mkl_absorb dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .read_data(read_data),
    .node_children(node_children),
    .node_take(node_take),
    .select_block(select_block),
    .select_node(select_node),
    .rate(rate)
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

  function automatic logic [RATE_WIDTH-1:0] random_word();
    logic [RATE_WIDTH-1:0] word;
    for (int part = 0; part < RATE_WIDTH / 32; part++) begin
      word[32*part +: 32] = random_below(32'hFFFF_FFFF);
    end
    return word;
  endfunction

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  initial begin
    int hold_reads;

    errors = 0;
    full_cycles = 0;
    nodes_read = 0;
    random_state = 32'h2F6B_19D3;
    rst = 1'b1;
    read_data = '0;
    node_children = '0;
    node_take = 1'b0;
    select_block = 1'b0;
    select_node = 1'b0;
    expected = '0;
    repeat (3) step();
    rst = 1'b0;
    step();

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // reads are held back for stretches, so that the queue fills
      hold_reads = ((cycle / 50) % 3) == 1;

      // the store offers new children in every cycle, taken only into a free entry
      node_children = random_word();
      read_data = random_word();
      node_take = queue.size() < CHILDREN_ENTRIES && random_below(100) < 45;
      select_block = 1'b0;
      select_node = 1'b0;
      if (!hold_reads && queue.size() != 0 && random_below(100) < 50) begin
        select_node = 1'b1;
      end else if (random_below(100) < 30) begin
        select_block = 1'b1;
      end
      if (queue.size() == CHILDREN_ENTRIES) begin
        full_cycles++;
      end

      // the word registered at this edge
      if (select_block) begin
        expected = read_data ^ INIT_RATE;
      end else if (select_node) begin
        expected = queue.pop_front() ^ INIT_RATE;
        nodes_read++;
      end else begin
        expected = '0;
      end
      if (node_take) begin
        queue.push_back(node_children);
      end
      step();
      if (rate !== expected) begin
        errors++;
        if (errors <= 5) begin
          $error("cycle %0d: rate differs from the model in %0d bits", cycle, $countones(rate ^ expected));
        end
      end
    end

    if (full_cycles < 1000 || nodes_read < 1000) begin
      errors++;
      $error("too little traffic: %0d nodes read, %0d cycles with the queue full", nodes_read, full_cycles);
    end
    $display("%0d nodes read, %0d cycles with the queue full", nodes_read, full_cycles);
    if (errors == 0) begin
      $display("mkl_absorb_tb: PASS");
    end else begin
      $display("mkl_absorb_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
