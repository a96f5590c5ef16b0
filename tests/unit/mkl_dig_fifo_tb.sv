// Random reservations, pushes and back-pressure on mkl_dig_fifo against a queue model
module mkl_dig_fifo_tb;

  localparam int unsigned DEPTH = 12;
  localparam int unsigned CYCLES = 40000;

  logic         clk = 1'b0;
  logic         rst;
  logic         can_reserve;
  logic         reserve;
  logic         push;
  logic [255:0] push_digest;
  logic [4:0]   push_level;
  logic [15:0]  push_index;
  logic         dig_valid;
  logic         dig_ready;
  logic [255:0] dig_data;
  logic [4:0]   dig_level;
  logic [15:0]  dig_index;
  logic         popped;

  typedef struct packed {
    logic [255:0] digest;
    logic [4:0]   level;
    logic [15:0]  index;
  } entry_t;

  entry_t       queue [$];
  int           jobs [$];
  int unsigned  random_state;
  int           errors;
  int           serial;
  int           pops;
  int           full_cycles;
  int           ready_percent;

  mkl_dig_fifo dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .can_reserve(can_reserve),
    .reserve(reserve),
    .push(push),
    .push_digest(push_digest),
    .push_level(push_level),
    .push_index(push_index),
    .dig_valid(dig_valid),
    .dig_ready(dig_ready),
    .dig_data(dig_data),
    .dig_level(dig_level),
    .dig_index(dig_index),
    .popped(popped)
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

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  initial begin
    entry_t head;
    entry_t pushed;
    int due;

    errors = 0;
    serial = 0;
    pops = 0;
    full_cycles = 0;
    random_state = 32'h6C8E9CF5;
    rst = 1'b1;
    reserve = 1'b0;
    push = 1'b0;
    push_digest = '0;
    push_level = '0;
    push_index = '0;
    dig_ready = 1'b0;
    repeat (3) step();
    rst = 1'b0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // phases of free flow, heavy back-pressure and full stall
      case ((cycle / 2000) % 4)
        0: ready_percent = 100;
        1: ready_percent = 30;
        2: ready_percent = 0;
        default: ready_percent = 70;
      endcase

      // outputs against the model
      if (can_reserve !== (queue.size() + jobs.size() < DEPTH)) begin
        errors++;
        $error("cycle %0d: can_reserve %b with %0d filled and %0d reserved", cycle, can_reserve, queue.size(), jobs.size());
      end
      if (!can_reserve) begin
        full_cycles++;
      end
      if (dig_valid !== (queue.size() != 0)) begin
        errors++;
        $error("cycle %0d: dig_valid %b with %0d filled", cycle, dig_valid, queue.size());
      end
      if (dig_valid && queue.size() != 0) begin
        head = queue[0];
        if ({dig_data, dig_level, dig_index} !== head) begin
          errors++;
          $error("cycle %0d: digest (%0d, %0d) out, (%0d, %0d) expected", cycle, dig_level, dig_index, head.level, head.index);
        end
      end

      // drive this cycle
      dig_ready = random_below(100) < ready_percent;
      reserve = can_reserve && random_below(100) < 40;
      push = 1'b0;
      due = -1;
      for (int job = 0; job < jobs.size(); job++) begin
        if (due < 0 && jobs[job] <= cycle) begin
          due = job;
        end
      end
      if (due >= 0) begin
        push = 1'b1;
        serial++;
        pushed.digest = {8{32'(serial) * 32'h9E3779B1}};
        pushed.level = 5'(serial % 17);
        pushed.index = 16'(serial);
        push_digest = pushed.digest;
        push_level = pushed.level;
        push_index = pushed.index;
        jobs.delete(due);
      end
      #1;
      if (popped !== (dig_valid && dig_ready)) begin
        errors++;
        $error("cycle %0d: popped %b", cycle, popped);
      end

      // model update at the edge
      if (dig_valid && dig_ready) begin
        void'(queue.pop_front());
        pops++;
      end
      if (push) begin
        queue.push_back(pushed);
      end
      if (reserve) begin
        jobs.push_back(cycle + 1 + int'(random_below(40)));
      end
      step();
    end

    if (full_cycles == 0 || pops < 1000) begin
      errors++;
      $error("too little traffic: %0d pops, %0d cycles without room", pops, full_cycles);
    end
    $display("%0d digests out, %0d cycles without room", pops, full_cycles);
    if (errors == 0) begin
      $display("mkl_dig_fifo_tb: PASS");
    end else begin
      $display("mkl_dig_fifo_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
