// Top-level testbench of mkl_top
`timescale 1ns/1ps

module mkl_tb;

  // register map
  localparam logic [7:0]  CTRL_ADDRESS      = 8'h00;
  localparam logic [7:0]  STATUS_ADDRESS    = 8'h04;
  localparam logic [7:0]  COL_BEATS_ADDRESS = 8'h08;
  localparam logic [7:0]  TREE_LOG_ADDRESS  = 8'h0C;
  localparam logic [7:0]  ID_ADDRESS        = 8'h10;
  localparam logic [31:0] ID_VALUE          = 32'h4D4B4C01;

  localparam int BUSY      = 0;
  localparam int DONE      = 1;
  localparam int ABORTED   = 2;
  localparam int CFG_ERROR = 3;
  localparam int COL_ERROR = 4;
  localparam logic [31:0] STATUS_FLAGS = 32'h1E;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD   = 3'd2;

  localparam real FCLK_PERIOD        = 2.5;
  localparam int  PERMUTATION_CYCLES = 160;
  localparam int  RING_POSITIONS     = 10;

  localparam int MAX_BEATS   = 1 << 16;
  localparam int MAX_DIGESTS = 1 << 15;
  localparam int MAX_LEAVES  = 1 << 15;

  localparam int SOURCE_ALWAYS = 0;
  localparam int SOURCE_GAPS   = 1;

  localparam int SINK_ALWAYS      = 0;
  localparam int SINK_RANDOM      = 1;
  localparam int SINK_STALLS      = 2;
  localparam int SINK_AFTER_VALID = 3;

  // ports
  logic         clk       = 1'b0;
  logic         fclk      = 1'b0;
  logic         rst_n     = 1'b1;
  logic         frst_n    = 1'b1;
  logic         col_valid = 1'b0;
  wire          col_ready;
  logic [127:0] col_data  = '0;
  logic         col_last  = 1'b0;
  wire          dig_valid;
  logic         dig_ready = 1'b0;
  wire  [255:0] dig_data;
  wire  [4:0]   dig_level;
  wire  [15:0]  dig_index;
  logic         hsel      = 1'b0;
  logic [7:0]   haddr     = '0;
  logic [1:0]   htrans    = IDLE;
  logic         hwrite    = 1'b0;
  logic [2:0]   hsize     = WORD;
  logic [2:0]   hburst    = 3'd0;
  logic [3:0]   hprot     = 4'b0011;
  logic [31:0]  hwdata    = '0;
  wire          hready;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  logic         scan_en   = 1'b0;
  logic [143:0] scan_in   = '0;
  wire  [143:0] scan_out;

  // single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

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
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // run settings
  string       test_name  = "workload";
  int unsigned seed       = 1;
  real         period_ns  = 0.68;
  bit          setup_done = 1'b0;
  bit          checks_on  = 1'b0;
  longint      clk_cycle  = 0;
  real         watchdog_ns = 1.0e6;
  bit          verbose     = 1'b0;

  // random numbers
  // Our own generator keeps every run repeatable whatever seeds $urandom.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    logic [63:0] product;
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    product = random_state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return (limit == 0) ? 0 : random_word() % limit;
  endfunction

  function automatic int unsigned random_between(int unsigned low, int unsigned high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit random_chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // verdict
  int unsigned error_count = 0;

  task automatic finish_run();
    $display("end of run at %0.3f ns, clk cycle %0d", $realtime, clk_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL %s: %s (clk cycle %0d, %0.3f ns)", test_name, message, clk_cycle, $realtime);
    if (error_count >= 20)
      finish_run();
  endtask

  task automatic note(input string message);
    $display("note %s: %s (clk cycle %0d, %0.3f ns)", test_name, message, clk_cycle, $realtime);
  endtask

  // clocks
  real clk_high_ns;
  real clk_low_ns;
  real clk_phase_ns;
  real fclk_phase_ns;

  // clocks start only once both resets are low
  initial begin : core_clock
    wait (setup_done);
    #(1.0 + clk_phase_ns);
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  initial begin : fabric_clock
    wait (setup_done);
    #(1.0 + fclk_phase_ns);
    forever begin
      fclk = 1'b1;
      #(FCLK_PERIOD / 2.0);
      fclk = 1'b0;
      #(FCLK_PERIOD / 2.0);
    end
  end

  initial begin : watchdog
    wait (setup_done);
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: the run passed its limit of %0.0f ns", watchdog_ns));
        finish_run();
      end
    end
  end

  task automatic set_watchdog(input longint clk_cycles);
    watchdog_ns = $realtime + clk_cycles * period_ns;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_fclk(input int cycles);
    repeat (cycles) @(posedge fclk);
  endtask

  // AHB-Lite master
  typedef struct packed {
    logic [31:0] id;
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [7:0]  addr;
    logic [31:0] data;
  } ahb_request_t;

  localparam int RESULTS = 1024;

  ahb_request_t ahb_queue[$];
  ahb_request_t address_slot;
  ahb_request_t data_slot;
  bit           address_busy = 1'b0;
  bit           data_busy    = 1'b0;
  bit           error_first  = 1'b0;
  int unsigned  ahb_issued    = 0;
  int unsigned  ahb_completed = 0;
  bit           ahb_result_error        [RESULTS];
  logic [31:0]  ahb_result_data         [RESULTS];
  real          ahb_result_address_time [RESULTS];

  // tree state seen by the monitors
  bit tree_armed    = 1'b0;
  bit tree_may_run  = 1'b0;

  task automatic ahb_push(input logic [7:0] addr, input bit write, input logic [31:0] data,
                          input logic [2:0] size, input bit sel, input logic [1:0] trans,
                          output int unsigned id);
    ahb_request_t request;
    id = ahb_issued;
    ahb_issued++;
    request.id    = id;
    request.sel   = sel;
    request.trans = trans;
    request.write = write;
    request.size  = size;
    request.addr  = addr;
    request.data  = data;
    ahb_queue.push_back(request);
  endtask

  task automatic ahb_complete(input ahb_request_t request, input bit error, input logic [31:0] rdata);
    int slot;
    slot = request.id % RESULTS;
    ahb_result_error[slot] = error;
    ahb_result_data[slot]  = rdata;
    if (request.sel && request.trans[1] && request.write && request.addr == CTRL_ADDRESS
        && request.size == WORD && request.data[0] && !error && frst_n)
      tree_armed = 1'b1;
    ahb_completed = request.id + 1;
  endtask

  always @(posedge fclk) begin : ahb_engine
    if (checks_on && fabric_reset_settled && (!hreadyout || hresp))
      fail("hreadyout low or hresp high while frst_n is low");
    if (hready) begin
      if (data_busy) begin
        if (checks_on && frst_n && hresp && !error_first)
          fail("ERROR response without its first cycle");
        ahb_complete(data_slot, hresp, hrdata);
        data_busy = 1'b0;
      end else if (checks_on && frst_n && hresp) begin
        fail("hresp high with no transfer in its data phase");
      end
      error_first = 1'b0;
      if (address_busy) begin
        if (address_slot.sel && address_slot.trans[1]) begin
          data_slot = address_slot;
          data_busy = 1'b1;
          ahb_result_address_time[address_slot.id % RESULTS] = $realtime;
          hwdata <= address_slot.write ? address_slot.data : random_word();
        end else begin
          ahb_complete(address_slot, 1'b0, 32'h0);
        end
        address_busy = 1'b0;
      end
      if (ahb_queue.size() != 0) begin
        address_slot = ahb_queue.pop_front();
        address_busy = 1'b1;
        hsel   <= address_slot.sel;
        htrans <= address_slot.trans;
        haddr  <= address_slot.addr;
        hwrite <= address_slot.write;
        hsize  <= address_slot.size;
        hprot  <= 4'(random_word());
      end else begin
        hsel   <= 1'b0;
        htrans <= IDLE;
        hwrite <= 1'b0;
      end
    end else if (checks_on) begin
      if (!data_busy)
        fail("hreadyout low with no transfer in its data phase");
      else if (!hresp)
        fail("wait state from a zero-wait-state slave");
      else if (error_first)
        fail("first cycle of an ERROR response longer than one cycle");
      error_first = 1'b1;
    end
  end

  // register access
  task automatic ahb_wait(input int unsigned id, output bit error, output logic [31:0] rdata);
    wait (ahb_completed > id);
    error = ahb_result_error[id % RESULTS];
    rdata = ahb_result_data[id % RESULTS];
  endtask

  task automatic ahb_transfer(input logic [7:0] addr, input bit write, input logic [31:0] data,
                              input logic [2:0] size, output bit error, output logic [31:0] rdata);
    int unsigned id;
    ahb_push(addr, write, data, size, 1'b1, NONSEQ, id);
    ahb_wait(id, error, rdata);
  endtask

  task automatic write_expect(input logic [7:0] addr, input logic [31:0] data, input bit expect_error,
                              input string what);
    bit error;
    logic [31:0] rdata;
    ahb_transfer(addr, 1'b1, data, WORD, error, rdata);
    if (error != expect_error)
      fail($sformatf("%s: write of %h to %h got %s, expected %s", what, data, addr,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic read_register(input logic [7:0] addr, output logic [31:0] value);
    bit error;
    ahb_transfer(addr, 1'b0, 32'h0, WORD, error, value);
    if (error)
      fail($sformatf("read of %h got ERROR", addr));
  endtask

  task automatic read_expect(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(addr, value);
    if (value !== expected)
      fail($sformatf("%s: %h reads %h, expected %h", what, addr, value, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(STATUS_ADDRESS, status);
  endtask

  task automatic clear_status();
    write_expect(STATUS_ADDRESS, STATUS_FLAGS, 1'b0, "STATUS clear");
  endtask

  task automatic configure(input int col_beats, input int tree_log);
    write_expect(COL_BEATS_ADDRESS, col_beats, 1'b0, "COL_BEATS write");
    write_expect(TREE_LOG_ADDRESS, tree_log, 1'b0, "TREE_LOG write");
    read_expect(COL_BEATS_ADDRESS, col_beats, "COL_BEATS read-back");
    read_expect(TREE_LOG_ADDRESS, tree_log, "TREE_LOG read-back");
  endtask

  task automatic start_tree();
    write_expect(CTRL_ADDRESS, 32'h1, 1'b0, "START");
  endtask

  // wait for BUSY to read 0, polling STATUS
  task automatic wait_idle(input int limit_fclk, output logic [31:0] status);
    int polls;
    polls = 0;
    read_status(status);
    while (status[BUSY] && polls < limit_fclk) begin
      wait_fclk(4);
      polls += 4;
      read_status(status);
    end
    if (status[BUSY])
      fail($sformatf("BUSY still reads 1 after %0d fclk cycles", limit_fclk));
  endtask

  // cases
  logic [131:0] column_words [MAX_BEATS];
  logic [279:0] digest_words [MAX_DIGESTS + 1];
  string  case_name = "";
  int     case_tree_log  = 0;
  int     case_col_beats = 1;
  int     case_blocks    = 1;
  int     case_beats     = 0;
  int     case_digests   = 0;
  bit     case_col_error = 1'b0;

  // scoreboard
  bit     digest_seen [MAX_DIGESTS + 1];
  longint digest_time [MAX_DIGESTS + 1];
  longint leaf_complete_time [MAX_LEAVES];
  int     beats_taken       = 0;
  int     digests_received  = 0;
  bit     root_received     = 1'b0;
  longint first_beat_time   = 0;
  real    first_beat_realtime = 0.0;
  longint root_time         = 0;
  real    root_realtime     = 0.0;
  int     column_index      = 0;
  int     column_position   = 0;
  bit     column_complete   = 1'b0;
  bit     expect_col_ready_low = 1'b0;

  // column source
  int  source_mode       = SOURCE_ALWAYS;
  int  source_percent    = 100;
  bit  source_active     = 1'b0;
  int  source_index      = 0;
  int  source_wait       = 0;
  int  source_pause_beat = -1;
  int  source_pause_cycles = 0;

  // digest sink
  int  sink_mode       = SINK_ALWAYS;
  int  sink_percent    = 100;
  bit  sink_phase_high = 1'b1;
  int  sink_phase_left = 0;
  int  sink_delay      = 0;

  function automatic string case_path(input string name, input string kind);
    return $sformatf("tests/cases/top_%s_%s.hex", name, kind);
  endfunction

  // position of digest (level, index) in the file, after the header
  function automatic int digest_position(input int level, input int index);
    return 1 + (1 << (case_tree_log + 1)) - (1 << (case_tree_log + 1 - level)) + index;
  endfunction

  task automatic reset_scoreboard();
    for (int i = 0; i <= case_digests; i++) begin
      digest_seen[i] = 1'b0;
      digest_time[i] = 0;
    end
    for (int i = 0; i < (1 << case_tree_log); i++)
      leaf_complete_time[i] = 0;
    beats_taken      = 0;
    digests_received = 0;
    root_received    = 1'b0;
    column_index     = 0;
    column_position  = 0;
    column_complete  = 1'b0;
    expect_col_ready_low = 1'b0;
  endtask

  // Load a case and let the source offer its first beat at once, so a beat waits at the port before START.
  task automatic load_case(input string name);
    logic [279:0] header;
    source_active = 1'b0;
    @(posedge clk);
    #(period_ns / 4.0);
    for (int i = 0; i <= MAX_DIGESTS; i++)
      digest_words[i] = '0;
    $readmemh(case_path(name, "columns"), column_words);
    $readmemh(case_path(name, "digests"), digest_words);
    header = digest_words[0];
    if (header[279:272] != 8'hFF) begin
      fail($sformatf("case %s: no header in %s", name, case_path(name, "digests")));
      finish_run();
    end
    case_name      = name;
    case_digests   = header[255:224];
    case_beats     = header[223:192];
    case_col_beats = header[191:176];
    case_tree_log  = header[175:168];
    case_col_error = header[160];
    case_blocks    = case_col_beats / 4 + 1;
    if (case_digests != (1 << (case_tree_log + 1)) - 1 || case_beats > MAX_BEATS || case_digests > MAX_DIGESTS) begin
      fail($sformatf("case %s: header does not fit the bench", name));
      finish_run();
    end
    for (int level = 0; level <= case_tree_log; level++) begin
      logic [279:0] word;
      word = digest_words[digest_position(level, 0)];
      if (word[279:272] != level || word[271:256] != 0) begin
        fail($sformatf("case %s: digest file out of order at level %0d", name, level));
        finish_run();
      end
    end
    reset_scoreboard();
    source_index      = 0;
    source_wait       = 0;
    source_pause_beat = -1;
    source_active     = 1'b1;
  endtask

  // beat taken at this edge
  task automatic beat_taken();
    if (!tree_armed && !tree_may_run) begin
      fail("column beat taken with no tree started");
      return;
    end
    if (beats_taken >= case_beats) begin
      fail($sformatf("column beat taken beyond the tree's %0d beats", case_beats));
      return;
    end
    if (beats_taken == 0) begin
      first_beat_time     = clk_cycle;
      first_beat_realtime = $realtime;
    end
    beats_taken++;
    if (!column_complete && (column_position == case_col_beats - 1 || col_last)) begin
      leaf_complete_time[column_index] = clk_cycle;
      column_complete = 1'b1;
    end
    if (col_last && column_position < case_col_beats - 1)
      expect_col_ready_low = 1'b1;
    if (col_last) begin
      column_index++;
      column_position = 0;
      column_complete = 1'b0;
    end else begin
      column_position++;
    end
  endtask

  // digest taken at this edge
  task automatic digest_taken();
    int level;
    int index;
    int position;
    logic [279:0] expected;
    level = dig_level;
    index = dig_index;
    if (!tree_armed && !tree_may_run) begin
      fail($sformatf("digest (%0d, %0d) with no tree started", level, index));
      return;
    end
    if (root_received) begin
      fail($sformatf("digest (%0d, %0d) after the root", level, index));
      return;
    end
    if (level > case_tree_log || index >= (1 << (case_tree_log - level))) begin
      fail($sformatf("digest (%0d, %0d) is not a digest of a tree of TREE_LOG %0d", level, index, case_tree_log));
      return;
    end
    position = digest_position(level, index);
    expected = digest_words[position];
    if (digest_seen[position]) begin
      fail($sformatf("digest (%0d, %0d) a second time", level, index));
      return;
    end
    digest_seen[position] = 1'b1;
    digest_time[position] = clk_cycle;
    if (verbose)
      note($sformatf("digest (%0d, %0d)", level, index));
    digests_received++;
    if (dig_data !== expected[255:0])
      fail($sformatf("digest (%0d, %0d) of case %s is %h, expected %h", level, index, case_name,
                     dig_data, expected[255:0]));
    // A leaf holds its position for P permutations after its column is complete.
    if (level == 0 && clk_cycle - longint'(PERMUTATION_CYCLES) * case_blocks <= leaf_complete_time[index])
      fail($sformatf("leaf %0d digest %0d cycles after its column was complete, under %0d permutations",
                     index, clk_cycle - leaf_complete_time[index], case_blocks));
    if (level == case_tree_log) begin
      root_received = 1'b1;
      root_time     = clk_cycle;
      root_realtime = $realtime;
      if (digests_received != case_digests)
        fail($sformatf("root after %0d of the tree's %0d digests", digests_received, case_digests));
    end
  endtask

  // stream monitors, source and sink
  bit           digest_held = 1'b0;
  logic [276:0] digest_held_value;

  always @(posedge clk) begin : streams
    clk_cycle++;

    if (checks_on) begin
      if (core_reset_settled && col_ready)
        fail("col_ready high while rst_n is low");
      if (core_reset_settled && dig_valid)
        fail("dig_valid high while rst_n is low");
      if (col_ready && !tree_armed && !tree_may_run)
        fail("col_ready high with no tree started");
      if (dig_valid && !tree_armed && !tree_may_run)
        fail("dig_valid high with no tree started");
      if (expect_col_ready_low && col_ready)
        fail("col_ready high in the cycle after an early col_last");
      if (digest_held && rst_n && (!dig_valid || {dig_level, dig_index, dig_data} !== digest_held_value))
        fail("digest changed or withdrawn before it was taken");
    end
    expect_col_ready_low = 1'b0;

    if (checks_on && col_valid && col_ready)
      beat_taken();
    if (checks_on && dig_valid && dig_ready)
      digest_taken();

    digest_held       = rst_n && dig_valid && !dig_ready;
    digest_held_value = {dig_level, dig_index, dig_data};

    // column source
    if (col_valid && col_ready)
      source_index++;
    if (!source_active) begin
      col_valid <= 1'b0;
    end else if (!(col_valid && !col_ready)) begin
      if (source_index >= case_beats) begin
        col_valid <= 1'b0;
      end else if (source_index == source_pause_beat) begin
        source_pause_beat = -1;
        source_wait = source_pause_cycles;
        col_valid <= 1'b0;
      end else if (source_wait > 0) begin
        source_wait--;
        col_valid <= 1'b0;
      end else if (source_mode == SOURCE_GAPS && !random_chance(source_percent)) begin
        col_valid <= 1'b0;
      end else begin
        col_valid <= 1'b1;
        col_data  <= column_words[source_index][127:0];
        col_last  <= column_words[source_index][128];
      end
    end

    // digest sink
    case (sink_mode)
      SINK_ALWAYS: dig_ready <= 1'b1;
      SINK_RANDOM: dig_ready <= random_chance(sink_percent);
      SINK_STALLS: begin
        if (sink_phase_left == 0) begin
          sink_phase_high = !sink_phase_high;
          sink_phase_left = sink_phase_high ? random_between(20, 300) : random_between(300, 1500);
        end
        sink_phase_left--;
        dig_ready <= sink_phase_high;
      end
      default: begin
        if (dig_valid && dig_ready) begin
          dig_ready <= 1'b0;
          sink_delay = random_below(4);
        end else if (dig_valid && sink_delay == 0) begin
          dig_ready <= 1'b1;
        end else if (dig_valid) begin
          sink_delay--;
        end
      end
    endcase
  end

  // rst_n drops every job, beat and digest at once
  // A reset may fall in the time step of a clock edge, so the edge checks wait for these flags, set 1 ps later.
  bit core_reset_settled   = 1'b0;
  bit fabric_reset_settled = 1'b0;

  always @(negedge rst_n) begin : core_reset_monitor
    if (checks_on) begin
      #0.001;
      tree_armed    = 1'b0;
      tree_may_run  = 1'b0;
      source_active = 1'b0;
      digest_held   = 1'b0;
      core_reset_settled = !rst_n;
      if (col_ready)
        fail("col_ready high right after rst_n fell");
      if (dig_valid)
        fail("dig_valid high right after rst_n fell");
    end
  end

  always @(posedge rst_n)
    core_reset_settled = 1'b0;

  always @(negedge frst_n) begin : fabric_reset_monitor
    if (checks_on) begin
      #0.001;
      fabric_reset_settled = !frst_n;
      if (!hreadyout || hresp)
        fail("hreadyout low or hresp high right after frst_n fell");
    end
  end

  always @(posedge frst_n)
    fabric_reset_settled = 1'b0;

  // tree control
  task automatic set_source(input int mode, input int percent);
    source_mode    = mode;
    source_percent = percent;
  endtask

  task automatic set_sink(input int mode, input int percent);
    sink_mode    = mode;
    sink_percent = percent;
  endtask

  // wait for the root and for BUSY to fall, then check the flags
  task automatic finish_tree(input logic [31:0] expected_flags);
    longint limit;
    logic [31:0] status;
    limit = clk_cycle + 20000 + longint'(PERMUTATION_CYCLES) * (case_blocks + case_tree_log)
            + longint'(40) * case_blocks * (1 << case_tree_log);
    while (!root_received && clk_cycle < limit)
      @(posedge clk);
    if (!root_received) begin
      fail($sformatf("case %s: no root after %0d of %0d digests and %0d of %0d beats", case_name,
                     digests_received, case_digests, beats_taken, case_beats));
      finish_run();
    end
    wait_idle(200, status);
    if ((status & STATUS_FLAGS) != expected_flags)
      fail($sformatf("case %s: STATUS reads %h at the end of the tree, expected flags %h", case_name,
                     status, expected_flags));
    if (beats_taken != case_beats)
      fail($sformatf("case %s: %0d beats taken, expected %0d", case_name, beats_taken, case_beats));
    tree_armed = 1'b0;
  endtask

  function automatic logic [31:0] done_flags();
    return (32'h1 << DONE) | (case_col_error ? (32'h1 << COL_ERROR) : 32'h0);
  endfunction

  task automatic run_tree(input string name);
    load_case(name);
    clear_status();
    configure(case_col_beats, case_tree_log);
    start_tree();
    finish_tree(done_flags());
  endtask

  // ring occupancy from the digest times
  real steady_figure;
  real tree_figure;

  // Each job holds its position for its permutations, ending where its digest leaves.
  task automatic measure_tree(input string figure_name);
    longint starts[$];
    longint finishes[$];
    longint sorted[$];
    longint first;
    longint last;
    longint window_start;
    longint window_end;
    longint busy;
    int     occupancy[];
    int     maximum;
    int     permutations;

    for (int level = 0; level <= case_tree_log; level++)
      for (int index = 0; index < (1 << (case_tree_log - level)); index++) begin
        finishes.push_back(digest_time[digest_position(level, index)]);
        starts.push_back(finishes[$] - PERMUTATION_CYCLES * (level == 0 ? case_blocks : 1));
      end
    sorted = starts;
    sorted.sort();
    first = sorted[0];
    last  = first;
    foreach (finishes[i])
      if (finishes[i] > last) last = finishes[i];

    occupancy = new[last - first + 1];
    foreach (occupancy[t]) occupancy[t] = 0;
    foreach (starts[i]) begin
      occupancy[starts[i] - first]++;
      occupancy[finishes[i] - first]--;
    end
    maximum = occupancy[0];
    for (int t = 1; t < occupancy.size(); t++) begin
      occupancy[t] += occupancy[t - 1];
      if (occupancy[t] > maximum) maximum = occupancy[t];
    end
    if (maximum > RING_POSITIONS)
      fail($sformatf("case %s: the digest times need %0d ring positions at once", case_name, maximum));

    // steady window: the tenth job's start to the start of the tree's last leaf
    window_start = sorted[RING_POSITIONS - 1];
    window_end   = digest_time[digest_position(0, (1 << case_tree_log) - 1)] - PERMUTATION_CYCLES * case_blocks;
    busy = 0;
    for (longint t = window_start; t < window_end; t++)
      busy += occupancy[t - first];
    steady_figure = (window_end > window_start && busy > 0)
                    ? 16.0 * RING_POSITIONS * (window_end - window_start) / busy : 0.0;
    if (steady_figure == 0.0)
      fail($sformatf("case %s: empty steady window", case_name));
    permutations = (1 << case_tree_log) * case_blocks + (1 << case_tree_log) - 1;
    tree_figure  = real'(root_time - first_beat_time) / permutations;
    note($sformatf("case %s: %0d permutations in %0d cycles from the first beat to the root, window %0d to %0d, %0d busy position-cycles, at most %0d positions",
                   case_name, permutations, root_time - first_beat_time, window_start - first_beat_time,
                   window_end - first_beat_time, busy, maximum));
    $display("FIGURE %s %0.3f", figure_name, steady_figure);

    // the same count up to the last leaf's last block, which takes in part of the drain
    window_end = window_end + PERMUTATION_CYCLES * (case_blocks - 1);
    busy = 0;
    for (longint t = window_start; t < window_end; t++)
      busy += occupancy[t - first];
    if (window_end > window_start && busy > 0)
      note($sformatf("case %s: %0.3f cycles per permutation up to the last leaf's last block", case_name,
                     16.0 * RING_POSITIONS * (window_end - window_start) / busy));
  endtask

  // AHB chains: one transfer after another with no idle cycle between them
  int unsigned chain_first;
  int unsigned chain_last;
  bit          chain_running = 1'b0;

  // Keep one request queued, so every cycle has an address phase, until the limit or a START in the chain gets OKAY.
  task automatic transfer_chain(input logic [7:0] addr, input bit write, input logic [31:0] data,
                                input int limit, input bit stop_on_okay);
    int unsigned id;
    bit okay_seen;
    okay_seen  = 1'b0;
    chain_first = ahb_issued;
    for (int count = 0; count < limit && !okay_seen; count++) begin
      wait (ahb_queue.size() == 0);
      if (stop_on_okay)
        for (int unsigned done_id = chain_first; done_id < ahb_completed; done_id++)
          if (!ahb_result_error[done_id % RESULTS])
            okay_seen = 1'b1;
      if (!okay_seen)
        ahb_push(addr, write, data, WORD, 1'b1, NONSEQ, id);
    end
    chain_last = ahb_issued - 1;
    wait (ahb_completed == ahb_issued);
  endtask

  // tests

  task automatic test_workload();
    set_watchdog(80000);
    set_source(SOURCE_ALWAYS, 100);
    set_sink(SINK_ALWAYS, 100);
    run_tree("workload_short");
    measure_tree("cycles_per_permutation");
    $display("FIGURE cycles_per_permutation_tree %0.3f", tree_figure);
    run_tree("workload_long");
    measure_tree("cycles_per_permutation_long");
  endtask

  task automatic refused_start(input int col_beats, input int tree_log);
    logic [31:0] status;
    write_expect(COL_BEATS_ADDRESS, col_beats, 1'b0, "COL_BEATS write");
    write_expect(TREE_LOG_ADDRESS, tree_log, 1'b0, "TREE_LOG write");
    read_expect(COL_BEATS_ADDRESS, col_beats, "COL_BEATS read-back");
    read_expect(TREE_LOG_ADDRESS, tree_log, "TREE_LOG read-back");
    write_expect(CTRL_ADDRESS, 32'h1, 1'b1, $sformatf("START with COL_BEATS %0d and TREE_LOG %0d", col_beats, tree_log));
    read_status(status);
    if (status != (32'h1 << CFG_ERROR))
      fail($sformatf("STATUS reads %h after a refused START, expected CFG_ERROR alone", status));
    wait_clk(200);
    write_expect(STATUS_ADDRESS, 32'h1 << CFG_ERROR, 1'b0, "CFG_ERROR clear");
    read_expect(STATUS_ADDRESS, 32'h0, "STATUS after CFG_ERROR clear");
  endtask

  // The largest legal sizes are taken, checked while their beats and first digests flow, and then ended by rst_n.
  task automatic accept_then_abort(input string name, input int col_beats, input int tree_log, input int beats);
    longint limit;
    logic [31:0] status;
    load_case(name);
    clear_status();
    configure(col_beats, tree_log);
    start_tree();
    limit = clk_cycle + 4 * beats + 2000;
    while (beats_taken < beats && clk_cycle < limit)
      @(posedge clk);
    if (beats_taken < beats)
      fail($sformatf("COL_BEATS %0d, TREE_LOG %0d: %0d beats taken, expected %0d", col_beats, tree_log, beats_taken, beats));
    @(posedge clk);
    #(period_ns / 3.0);
    rst_n = 1'b0;
    #(4 * period_ns);
    rst_n = 1'b1;
    wait_idle(100, status);
    if (status != 32'h1 << ABORTED)
      fail($sformatf("STATUS reads %h after rst_n ended a tree, expected ABORTED alone", status));
    clear_status();
  endtask

  task automatic test_shapes();
    set_watchdog(200000);
    set_source(SOURCE_GAPS, 80);
    set_sink(SINK_RANDOM, 80);

    // refused sizes, with a beat waiting at the port
    load_case("shapes_one_leaf");
    clear_status();
    refused_start(1024, 0);
    refused_start(0, 2);
    refused_start(2047, 1);
    refused_start(5, 17);
    refused_start(5, 31);

    run_tree("shapes_one_leaf");
    run_tree("shapes_beats1");
    run_tree("shapes_beats3");
    run_tree("shapes_beats4");
    run_tree("shapes_beats8");
    set_source(SOURCE_ALWAYS, 100);
    set_sink(SINK_ALWAYS, 100);

    // the bounds taken: a 256-block column, and TREE_LOG 16 over the deep tree's one-beat columns,
    // whose first digests are those of a tree of TREE_LOG 10
    accept_then_abort("shapes_beats1020", 1020, 0, 600);
    accept_then_abort("deep", 1, 16, 400);

    // 256 blocks in both banks, with gaps in the stream while the beat count is past 511
    set_source(SOURCE_GAPS, 90);
    run_tree("shapes_beats1023");
  endtask

  task automatic test_col_errors();
    set_watchdog(30000);
    set_source(SOURCE_ALWAYS, 100);
    set_sink(SINK_ALWAYS, 100);
    run_tree("col_errors_a");
    write_expect(STATUS_ADDRESS, STATUS_FLAGS & ~(32'h1 << COL_ERROR), 1'b0, "STATUS clear but COL_ERROR");
    read_expect(STATUS_ADDRESS, 32'h1 << COL_ERROR, "STATUS with COL_ERROR kept");
    write_expect(STATUS_ADDRESS, 32'h1 << COL_ERROR, 1'b0, "COL_ERROR clear");
    read_expect(STATUS_ADDRESS, 32'h0, "STATUS after COL_ERROR clear");

    set_source(SOURCE_GAPS, 60);
    set_sink(SINK_RANDOM, 60);
    run_tree("col_errors_b");
    write_expect(STATUS_ADDRESS, 32'h1 << COL_ERROR, 1'b0, "COL_ERROR clear");
    read_expect(STATUS_ADDRESS, 32'h1 << DONE, "STATUS after COL_ERROR clear");

    run_tree("col_errors_clean");
  endtask

  task automatic test_backpressure();
    set_watchdog(120000);

    // a pause mid-column while earlier leaves run
    load_case("backpressure_a");
    set_source(SOURCE_GAPS, 70);
    set_sink(SINK_STALLS, 0);
    source_pause_beat   = 12 * case_col_beats + 3;
    source_pause_cycles = 600;
    clear_status();
    configure(case_col_beats, case_tree_log);
    start_tree();
    finish_tree(done_flags());

    set_source(SOURCE_GAPS, 50);
    set_sink(SINK_RANDOM, 30);
    run_tree("backpressure_b");

    set_source(SOURCE_ALWAYS, 100);
    set_sink(SINK_AFTER_VALID, 0);
    run_tree("backpressure_c");
  endtask

  task automatic test_busy();
    int unsigned start_id;
    int unsigned status_id;
    int unsigned clear_id;
    bit error;
    logic [31:0] value;
    logic [31:0] status;
    set_watchdog(30000);
    set_source(SOURCE_GAPS, 80);
    set_sink(SINK_RANDOM, 70);

    // reset values and read-only registers
    read_expect(ID_ADDRESS, ID_VALUE, "ID");
    read_expect(CTRL_ADDRESS, 32'h0, "CTRL");
    read_expect(STATUS_ADDRESS, 32'h0, "STATUS after reset");
    read_expect(COL_BEATS_ADDRESS, 32'h0, "COL_BEATS after reset");
    read_expect(TREE_LOG_ADDRESS, 32'h0, "TREE_LOG after reset");
    write_expect(ID_ADDRESS, 32'hFFFF_FFFF, 1'b0, "ID write");
    read_expect(ID_ADDRESS, ID_VALUE, "ID after a write");

    // unused addresses
    for (int addr = 8'h14; addr < 256; addr += 4) begin
      write_expect(addr, 32'hFFFF_FFFF, 1'b0, "write to an unused address");
      read_expect(addr, 32'h0, "unused address");
    end
    read_expect(COL_BEATS_ADDRESS, 32'h0, "COL_BEATS after writes to unused addresses");

    // bits outside the fields
    write_expect(COL_BEATS_ADDRESS, 32'hFFFF_F805, 1'b0, "COL_BEATS write with high bits");
    read_expect(COL_BEATS_ADDRESS, 32'h5, "COL_BEATS field");
    write_expect(TREE_LOG_ADDRESS, 32'hFFFF_FFE3, 1'b0, "TREE_LOG write with high bits");
    read_expect(TREE_LOG_ADDRESS, 32'h3, "TREE_LOG field");

    // illegal sizes and unaligned addresses
    load_case("busy_a");
    configure(case_col_beats, case_tree_log);
    for (int size = 0; size < 8; size++) begin
      if (size == WORD) continue;
      ahb_transfer(COL_BEATS_ADDRESS, 1'b1, 32'h3FF, size, error, value);
      if (!error) fail($sformatf("write of size %0d got OKAY", size));
      ahb_transfer(STATUS_ADDRESS, 1'b0, 32'h0, size, error, value);
      if (!error) fail($sformatf("read of size %0d got OKAY", size));
      ahb_transfer(CTRL_ADDRESS, 1'b1, 32'h1, size, error, value);
      if (!error) fail($sformatf("START of size %0d got OKAY", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_transfer(COL_BEATS_ADDRESS + offset, 1'b1, 32'h3FF, WORD, error, value);
      if (!error) fail($sformatf("unaligned write to %h got OKAY", COL_BEATS_ADDRESS + offset));
      ahb_transfer(TREE_LOG_ADDRESS + offset, 1'b0, 32'h0, WORD, error, value);
      if (!error) fail($sformatf("unaligned read of %h got OKAY", TREE_LOG_ADDRESS + offset));
      ahb_transfer(CTRL_ADDRESS + offset, 1'b1, 32'h1, WORD, error, value);
      if (!error) fail($sformatf("unaligned START at %h got OKAY", CTRL_ADDRESS + offset));
      ahb_transfer(8'h20 + offset, 1'b0, 32'h0, WORD, error, value);
      if (!error) fail($sformatf("unaligned read of %h got OKAY", 8'h20 + offset));
    end

    // no transfer without hsel or htrans[1]
    ahb_push(COL_BEATS_ADDRESS, 1'b1, 32'h3FF, WORD, 1'b0, NONSEQ, clear_id);
    ahb_push(COL_BEATS_ADDRESS, 1'b1, 32'h3FE, WORD, 1'b1, 2'b01, clear_id);
    ahb_push(CTRL_ADDRESS, 1'b1, 32'h1, WORD, 1'b0, NONSEQ, clear_id);
    ahb_push(CTRL_ADDRESS, 1'b1, 32'h1, WORD, 1'b1, IDLE, clear_id);
    ahb_wait(clear_id, error, value);
    wait_clk(100);
    read_expect(COL_BEATS_ADDRESS, case_col_beats, "COL_BEATS after refused transfers");
    read_expect(TREE_LOG_ADDRESS, case_tree_log, "TREE_LOG after refused transfers");
    read_expect(STATUS_ADDRESS, 32'h0, "STATUS after refused transfers");

    // START, then STATUS in the next transfer
    ahb_push(CTRL_ADDRESS, 1'b1, 32'h1, WORD, 1'b1, NONSEQ, start_id);
    ahb_push(STATUS_ADDRESS, 1'b0, 32'h0, WORD, 1'b1, NONSEQ, status_id);
    ahb_wait(start_id, error, value);
    if (error) fail("START got ERROR");
    ahb_wait(status_id, error, status);
    if (ahb_result_address_time[status_id % RESULTS] - ahb_result_address_time[start_id % RESULTS] > 1.5 * FCLK_PERIOD)
      fail("STATUS read did not follow START in the next cycle");
    if (!status[BUSY])
      fail($sformatf("STATUS reads %h in the transfer after START, expected BUSY", status));

    // configuration and START while busy
    write_expect(COL_BEATS_ADDRESS, 32'h3FF, 1'b1, "COL_BEATS write while busy");
    write_expect(TREE_LOG_ADDRESS, 32'h10, 1'b1, "TREE_LOG write while busy");
    write_expect(CTRL_ADDRESS, 32'h1, 1'b1, "START while busy");
    read_expect(COL_BEATS_ADDRESS, case_col_beats, "COL_BEATS while busy");
    read_expect(TREE_LOG_ADDRESS, case_tree_log, "TREE_LOG while busy");
    write_expect(STATUS_ADDRESS, STATUS_FLAGS, 1'b0, "STATUS clear while busy");
    read_status(status);
    if (status != 32'h1)
      fail($sformatf("STATUS reads %h while busy, expected BUSY alone", status));
    wait_clk(200);
    write_expect(COL_BEATS_ADDRESS, 32'h5, 1'b1, "COL_BEATS write while the tree runs");
    write_expect(TREE_LOG_ADDRESS, 32'h0, 1'b1, "TREE_LOG write while the tree runs");
    write_expect(CTRL_ADDRESS, 32'h1, 1'b1, "START while the tree runs");
    finish_tree(32'h1 << DONE);
    read_expect(COL_BEATS_ADDRESS, case_col_beats, "COL_BEATS after the tree");

    // write-1-to-clear
    write_expect(STATUS_ADDRESS, 32'h0, 1'b0, "STATUS write of 0");
    read_expect(STATUS_ADDRESS, 32'h1 << DONE, "STATUS after a write of 0");
    write_expect(STATUS_ADDRESS, 32'h1 << BUSY, 1'b0, "STATUS write to BUSY");
    read_expect(STATUS_ADDRESS, 32'h1 << DONE, "STATUS after a write to BUSY");
    write_expect(STATUS_ADDRESS, 32'hFFFF_FFE0 | (32'h1 << CFG_ERROR), 1'b0, "STATUS write beside DONE");
    read_expect(STATUS_ADDRESS, 32'h1 << DONE, "STATUS after a write beside DONE");
    write_expect(STATUS_ADDRESS, 32'h1 << DONE, 1'b0, "DONE clear");
    read_expect(STATUS_ADDRESS, 32'h0, "STATUS after DONE clear");

    // CFG_ERROR set in the cycle that clears it: the event wins
    write_expect(COL_BEATS_ADDRESS, 32'h0, 1'b0, "COL_BEATS write of 0");
    write_expect(CTRL_ADDRESS, 32'h1, 1'b1, "START with COL_BEATS 0");
    read_expect(STATUS_ADDRESS, 32'h1 << CFG_ERROR, "STATUS after a refused START");
    ahb_push(STATUS_ADDRESS, 1'b1, 32'h1 << CFG_ERROR, WORD, 1'b1, NONSEQ, clear_id);
    ahb_push(CTRL_ADDRESS, 1'b1, 32'h1, WORD, 1'b1, NONSEQ, start_id);
    ahb_wait(start_id, error, value);
    if (!error) fail("START with COL_BEATS 0 got OKAY");
    read_expect(STATUS_ADDRESS, 32'h1 << CFG_ERROR, "STATUS after CFG_ERROR clear and set in one cycle");
    write_expect(STATUS_ADDRESS, 32'h1 << CFG_ERROR, 1'b0, "CFG_ERROR clear");
    read_expect(STATUS_ADDRESS, 32'h0, "STATUS after CFG_ERROR clear");

    // a START of no tree changes nothing
    configure(case_col_beats, case_tree_log);
    write_expect(CTRL_ADDRESS, 32'h0, 1'b0, "CTRL write of 0");
    wait_clk(100);
    read_expect(STATUS_ADDRESS, 32'h0, "STATUS after a CTRL write of 0");

    // the register file still starts a tree
    run_tree("busy_a");
  endtask

  // release of the core reset as the fabric sees it
  real release_clk_edge;
  real release_fclk_edge;
  bit  release_edges_clear = 1'b0;

  // The core's synchronizer releases at the second clk edge after rst_n rises and the fabric's two-flop
  // copy takes that at the next fclk edge. Edges within 5 ps of each other leave the count open, so such
  // an iteration is not judged to the edge.
  task automatic watch_core_release(input real rise_time);
    real first_edge;
    release_edges_clear = 1'b0;
    @(posedge clk);
    first_edge = $realtime;
    @(posedge clk);
    release_clk_edge = $realtime;
    @(posedge fclk);
    release_fclk_edge = $realtime;
    release_edges_clear = first_edge - rise_time > 0.005 && first_edge - rise_time < period_ns - 0.005
                          && release_fclk_edge - release_clk_edge > 0.005
                          && release_fclk_edge - release_clk_edge < FCLK_PERIOD - 0.005;
  endtask

  // rst_n alone in mid-traffic, with a chain of transfers around it
  task automatic core_reset_iteration(input int reset_cycles, input int chain_kind, input int chain_offset,
                                      input bit tree_running);
    real fall_time;
    real rise_time;
    real busy_until;
    int  last_busy;
    int  first_okay;
    longint limit;
    logic [31:0] status;
    bit error;

    if (tree_running) begin
      load_case("core_reset_a");
      set_source(SOURCE_GAPS, 15);
      set_sink(SINK_ALWAYS, 100);
      clear_status();
      configure(case_col_beats, case_tree_log);
      start_tree();
      limit = clk_cycle + 20000;
      while (digests_received < 4 && clk_cycle < limit)
        @(posedge clk);
      if (beats_taken == case_beats || digests_received == 0)
        fail($sformatf("core reset not placed in mid-traffic: %0d of %0d beats and %0d digests", beats_taken,
                       case_beats, digests_received));
    end

    // the chain runs from before rst_n falls, which happens at a chosen fclk cycle of it
    @(posedge fclk);
    chain_running = 1'b1;
    fork
      begin
        if (chain_kind == 1)
          transfer_chain(STATUS_ADDRESS, 1'b0, 32'h0, 40, 1'b0);
        else if (chain_kind == 2)
          transfer_chain(CTRL_ADDRESS, 1'b1, 32'h1, 40, 1'b1);
        chain_running = 1'b0;
      end
    join_none
    repeat (2 + chain_offset) @(posedge fclk);
    #(random_between(10, 90) * FCLK_PERIOD / 100.0);
    fall_time = $realtime;
    rst_n = 1'b0;
    #(reset_cycles * period_ns);
    rst_n = 1'b1;
    rise_time = $realtime;
    fork
      watch_core_release(rise_time);
    join_none

    // the next tree's first beat waits at the port from the first cycle after reset
    if (tree_running) begin
      set_source(SOURCE_ALWAYS, 100);
      load_case("core_reset_a");
    end
    while (chain_running)
      @(posedge fclk);

    // The window ends at the fourth fclk edge from the one that takes the core's release, two for the
    // fabric's synchronizer and two after it.
    busy_until = release_fclk_edge + 3 * FCLK_PERIOD;
    if (!release_edges_clear)
      note("clock edges too close to judge the end of the core reset window to the edge");

    last_busy  = -100;
    first_okay = -1;
    for (int unsigned id = chain_first; id <= chain_last; id++) begin
      int  slot;
      real taken;
      slot  = id % RESULTS;
      taken = ahb_result_address_time[slot];
      if (chain_kind == 1) begin
        status = ahb_result_data[slot];
        if (status[BUSY])
          last_busy = $rtoi((taken - rise_time) / FCLK_PERIOD + 1.0);
        if (taken > fall_time && taken <= rise_time + 3 * FCLK_PERIOD && !status[BUSY])
          fail($sformatf("STATUS reads %h %0.2f ns after rst_n rose, expected BUSY", status, taken - rise_time));
        if (release_edges_clear && taken > fall_time && taken < busy_until + 0.1 && !status[BUSY])
          fail($sformatf("STATUS reads %h %0.2f ns from the end of the core reset window, expected BUSY",
                         status, taken - busy_until));
        if (release_edges_clear && taken > busy_until + 0.1 && status[BUSY])
          fail($sformatf("STATUS reads %h %0.2f ns from the end of the core reset window, expected idle",
                         status, taken - busy_until));
        if (taken > rise_time + 12 * FCLK_PERIOD && status != (tree_running ? 32'h1 << ABORTED : 32'h0))
          fail($sformatf("STATUS reads %h %0.2f ns after rst_n rose, expected %s", status, taken - rise_time,
                         tree_running ? "ABORTED alone" : "0"));
      end else if (chain_kind == 2) begin
        error = ahb_result_error[slot];
        if (!error && first_okay < 0)
          first_okay = id;
        if (!error && taken < rise_time)
          fail("START got OKAY while rst_n was low");
        if (!error && taken <= rise_time + 3 * FCLK_PERIOD)
          fail($sformatf("START got OKAY %0.2f ns after rst_n rose, inside the reset window", taken - rise_time));
        if (error && taken > rise_time + 12 * FCLK_PERIOD && first_okay < 0)
          fail($sformatf("START got ERROR %0.2f ns after rst_n rose", taken - rise_time));
        if (release_edges_clear && !error && taken < busy_until + 0.1)
          fail($sformatf("START got OKAY %0.2f ns from the end of the core reset window", taken - busy_until));
        if (release_edges_clear && error && taken > busy_until + 0.1 && first_okay < 0)
          fail($sformatf("START got ERROR %0.2f ns from the end of the core reset window", taken - busy_until));
      end
    end
    if (chain_kind == 1)
      note($sformatf("BUSY read 1 until fclk edge %0d after rst_n rose", last_busy));

    if (chain_kind == 2) begin
      if (first_okay < 0) begin
        fail("no START of the chain got OKAY");
      end else begin
        note($sformatf("first START taken %0.2f ns after rst_n rose",
                       ahb_result_address_time[first_okay % RESULTS] - rise_time));
        // The accepted START runs the same configuration, which rst_n left in place.
        finish_tree((32'h1 << DONE) | (tree_running ? 32'h1 << ABORTED : 32'h0));
      end
    end else begin
      wait_idle(100, status);
      if (status != (tree_running ? 32'h1 << ABORTED : 32'h0))
        fail($sformatf("STATUS reads %h after rst_n, expected %s", status, tree_running ? "ABORTED alone" : "0"));
      if (tree_running) begin
        read_expect(COL_BEATS_ADDRESS, case_col_beats, "COL_BEATS kept over rst_n");
        read_expect(TREE_LOG_ADDRESS, case_tree_log, "TREE_LOG kept over rst_n");
        wait_clk(100);
        clear_status();
        start_tree();
        finish_tree(32'h1 << DONE);
      end
    end
    clear_status();
  endtask

  task automatic test_core_reset();
    set_watchdog(150000);
    // idle
    core_reset_iteration(3, 1, 0, 1'b0);
    // mid-traffic, BUSY seen in every cycle
    core_reset_iteration(12, 1, 0, 1'b1);
    core_reset_iteration(3, 1, 1, 1'b1);
    // mid-traffic, START tried in every cycle
    core_reset_iteration(3, 2, 0, 1'b1);
    core_reset_iteration(3, 2, 1, 1'b1);
    core_reset_iteration(20, 2, 0, 1'b1);
    core_reset_iteration(20, 2, 1, 1'b1);
  endtask

  // frst_n alone, with the first two transfers queued before it rises so that they take its first cycles
  localparam int FIRST_WRITE  = 1;
  localparam int FIRST_START  = 2;
  localparam int FIRST_WRITE_START = 3;
  localparam int FIRST_STATUS = 4;

  int pushed_kind [RESULTS];

  task automatic push_request(input int kind, output int unsigned id);
    case (kind)
      0: ahb_push(CTRL_ADDRESS, 1'b1, 32'h1, WORD, 1'b1, NONSEQ, id);
      1: ahb_push(STATUS_ADDRESS, 1'b0, 32'h0, WORD, 1'b1, NONSEQ, id);
      2: ahb_push(COL_BEATS_ADDRESS, 1'b1, 32'd1024, WORD, 1'b1, NONSEQ, id);
      default: ahb_push(COL_BEATS_ADDRESS, 1'b0, 32'h0, WORD, 1'b1, NONSEQ, id);
    endcase
    pushed_kind[id % RESULTS] = kind;
  endtask

  task automatic fabric_reset_pulse(input int edges, input int first, input int second, output real rise_time,
                                    output int unsigned first_id);
    int unsigned id;
    frst_n = 1'b0;
    repeat (edges - 1) @(posedge fclk);
    @(negedge fclk);
    push_request(first, first_id);
    push_request(second, id);
    @(posedge fclk);
    frst_n <= 1'b1;
    rise_time = $realtime;
  endtask

  // Transfers after frst_n, by kind:
  //   FIRST_WRITE        COL_BEATS write, its read-back, then START and STATUS in turn
  //   FIRST_START        START and STATUS in turn
  //   FIRST_WRITE_START  COL_BEATS write, then START and STATUS in turn
  //   FIRST_STATUS       STATUS reads
  // Every START finds the configuration invalid, so a START taken outside BUSY can only set CFG_ERROR.
  task automatic fabric_reset_iteration(input int kind, input bit tree_running);
    real rise_time;
    int unsigned first_id;
    int unsigned id;
    int unsigned last_id;
    int unsigned checked_id;
    bit stop;
    bit start_next;
    logic [31:0] status;
    longint limit;
    int first;
    int second;

    if (tree_running) begin
      load_case("fabric_reset_a");
      set_source(SOURCE_ALWAYS, 100);
      set_sink(SINK_RANDOM, 80);
      clear_status();
      configure(case_col_beats, case_tree_log);
      start_tree();
      limit = clk_cycle + 20000;
      while (digests_received < 3 && clk_cycle < limit)
        @(posedge clk);
      if (digests_received == 0 || root_received)
        fail("fabric reset not placed mid-tree");
    end

    case (kind)
      FIRST_WRITE:       begin first = 2; second = 3; start_next = 1'b1; end
      FIRST_START:       begin first = 0; second = 1; start_next = 1'b0; end
      FIRST_WRITE_START: begin first = 2; second = 0; start_next = 1'b0; end
      default:           begin first = 1; second = 1; start_next = 1'b0; end
    endcase

    @(posedge fclk);
    #(random_between(10, 90) * FCLK_PERIOD / 100.0);
    fabric_reset_pulse(random_between(2, 4), first, second, rise_time, first_id);

    // keep the bus busy in every cycle until BUSY reads 0 after the tree
    stop = !tree_running;
    checked_id = first_id;
    while (!stop && ahb_issued - first_id < 2000) begin
      wait (ahb_queue.size() == 0);
      for (; checked_id < ahb_completed; checked_id++)
        if (pushed_kind[checked_id % RESULTS] == 1 && root_received && !ahb_result_data[checked_id % RESULTS][BUSY]
            && ahb_result_address_time[checked_id % RESULTS] > root_realtime)
          stop = 1'b1;
      // STATUS alone: 20 reads, then a configuration write while the tree still runs
      if (kind == FIRST_STATUS && ahb_issued - first_id >= 20)
        stop = 1'b1;
      if (!stop) begin
        push_request(kind == FIRST_STATUS ? 1 : (start_next ? 0 : 1), id);
        start_next = !start_next;
      end
    end
    wait (ahb_completed == ahb_issued);
    last_id = ahb_issued - 1;

    // judge each transfer
    for (id = first_id; id <= last_id; id++) begin
      int  slot;
      real taken;
      slot   = id % RESULTS;
      taken  = ahb_result_address_time[slot] - rise_time;
      status = ahb_result_data[slot];
      if (id == first_id && taken > 1.5 * FCLK_PERIOD)
        fail("the first transfer was not taken in the first cycle after frst_n rose");
      case (pushed_kind[slot])
        0: if (!ahb_result_error[slot])
             fail($sformatf("START got OKAY %0.2f ns after frst_n rose", taken));
        2: if (ahb_result_error[slot])
             fail($sformatf("COL_BEATS write %0.2f ns after frst_n rose got ERROR", taken));
        3: if (ahb_result_error[slot] || status != 32'd1024)
             fail($sformatf("COL_BEATS reads %h after its write in the first cycle after frst_n", status));
        default: begin
          if (ahb_result_error[slot])
            fail("STATUS read got ERROR");
          if (id == first_id && !status[BUSY])
            fail($sformatf("STATUS in the first cycle after frst_n reads %h, expected BUSY", status));
          if (status[BUSY] && status[CFG_ERROR])
            fail($sformatf("STATUS reads %h %0.2f ns after frst_n rose: a START while BUSY set CFG_ERROR", status, taken));
          if (!tree_running && status[CFG_ERROR])
            fail($sformatf("STATUS reads %h after a START in the frst_n window: the START set CFG_ERROR", status));
          if (tree_running && !status[BUSY] && ahb_result_address_time[slot] < root_realtime)
            fail($sformatf("STATUS reads %h %0.2f ns after frst_n rose while the tree runs, expected BUSY", status, taken));
        end
      endcase
    end

    if (tree_running) begin
      if (kind == FIRST_STATUS) begin
        if (root_received)
          fail("tree over before the configuration write");
        write_expect(TREE_LOG_ADDRESS, 32'h3, 1'b1, "TREE_LOG write while the tree runs after frst_n");
        read_expect(TREE_LOG_ADDRESS, 32'h0, "TREE_LOG after frst_n");
      end
      write_expect(STATUS_ADDRESS, 32'h1 << CFG_ERROR, 1'b0, "CFG_ERROR clear");
      finish_tree(32'h1 << DONE);
      // the configuration left invalid refuses a START now
      write_expect(CTRL_ADDRESS, 32'h1, 1'b1, "START with the configuration after frst_n");
      read_expect(STATUS_ADDRESS, (32'h1 << DONE) | (32'h1 << CFG_ERROR), "STATUS after a refused START");
    end else begin
      wait_idle(100, status);
      if (status != 32'h0)
        fail($sformatf("STATUS reads %h after frst_n while idle, expected 0", status));
    end
    clear_status();
  endtask

  task automatic test_fabric_reset();
    set_watchdog(80000);
    fabric_reset_iteration(FIRST_WRITE, 1'b1);
    fabric_reset_iteration(FIRST_START, 1'b1);
    fabric_reset_iteration(FIRST_WRITE_START, 1'b1);
    fabric_reset_iteration(FIRST_STATUS, 1'b1);
    fabric_reset_iteration(FIRST_START, 1'b0);
    fabric_reset_iteration(FIRST_STATUS, 1'b0);
    fabric_reset_iteration(FIRST_WRITE, 1'b0);

    // after all that, a tree runs
    set_sink(SINK_ALWAYS, 100);
    run_tree("fabric_reset_a");
  endtask

  // resets at their minimum length in each cycle of the start handshake
  localparam int RESET_CORE   = 0;
  localparam int RESET_FABRIC = 1;
  localparam int RESET_BOTH   = 2;

  task automatic handshake_iteration(input int kind, input int step, output real span);
    int unsigned start_id;
    bit error;
    logic [31:0] value;
    logic [31:0] status;
    real taken;
    real target;
    bit  beat_before;

    load_case("handshake");
    wait_idle(100, status);
    clear_status();
    configure(case_col_beats, case_tree_log);

    ahb_push(CTRL_ADDRESS, 1'b1, 32'h1, WORD, 1'b1, NONSEQ, start_id);
    wait (data_busy && data_slot.id == start_id);
    taken = ahb_result_address_time[start_id % RESULTS];

    if (step < 0) begin
      // pilot: the handshake's length from the data phase to the first beat
      ahb_wait(start_id, error, value);
      if (error) fail("START got ERROR");
      while (beats_taken == 0 && $realtime < taken + 200 * period_ns)
        @(posedge clk);
      span = first_beat_realtime - taken;
      finish_tree(32'h1 << DONE);
      return;
    end

    target = taken + step * period_ns + random_between(5, 95) * period_ns / 100.0;
    if (target > $realtime)
      #(target - $realtime);
    beat_before = beats_taken > 0;
    if (kind == RESET_FABRIC && !beat_before) begin
      // before the first beat the bench can't tell whether the core took the request
      tree_armed   = 1'b0;
      tree_may_run = 1'b1;
    end
    case (kind)
      RESET_CORE: begin
        rst_n = 1'b0;
        #(3 * period_ns);
        rst_n = 1'b1;
      end
      RESET_FABRIC: begin
        frst_n = 1'b0;
        repeat (2) @(posedge fclk);
        frst_n <= 1'b1;
      end
      default: begin
        rst_n  = 1'b0;
        frst_n = 1'b0;
        fork
          begin
            #(3 * period_ns);
            rst_n = 1'b1;
          end
          begin
            repeat (2) @(posedge fclk);
            frst_n <= 1'b1;
          end
        join
      end
    endcase

    ahb_wait(start_id, error, value);
    if (error && kind == RESET_CORE)
      fail($sformatf("START got ERROR with rst_n in its data phase (step %0d)", step));
    // after rst_n no tree may follow, whatever the START's response was
    if (kind != RESET_FABRIC)
      tree_armed = 1'b0;
    wait_fclk(12);

    case (kind)
      RESET_CORE: begin
        wait_idle(200, status);
        if (status != 32'h1 << ABORTED)
          fail($sformatf("STATUS reads %h after rst_n in handshake step %0d, expected ABORTED alone", status, step));
      end
      RESET_FABRIC: begin
        wait_clk(300);
        if (beats_taken > 0) begin
          if (tree_may_run) begin
            tree_armed   = 1'b1;
            tree_may_run = 1'b0;
          end
          finish_tree(32'h1 << DONE);
        end else begin
          if (beat_before)
            fail($sformatf("tree lost after frst_n in handshake step %0d", step));
          tree_may_run = 1'b0;
          wait_idle(200, status);
          if (status != 32'h0)
            fail($sformatf("STATUS reads %h after frst_n in handshake step %0d with no tree, expected 0", status, step));
        end
      end
      default: begin
        wait_idle(200, status);
        if (status != 32'h0)
          fail($sformatf("STATUS reads %h after both resets in handshake step %0d, expected 0", status, step));
      end
    endcase

    // nothing starts later on its own
    tree_armed   = 1'b0;
    tree_may_run = 1'b0;
    wait_clk(100);
  endtask

  task automatic test_reset_handshake();
    real span;
    real unused;
    int  steps;
    set_watchdog(200000);
    set_source(SOURCE_ALWAYS, 100);
    set_sink(SINK_ALWAYS, 100);
    handshake_iteration(RESET_CORE, -1, span);
    steps = $rtoi(span / period_ns) + 2;
    note($sformatf("start handshake %0.2f ns from the data phase to the first beat, %0d steps", span, steps));
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++)
      for (int step = 0; step < steps; step++)
        handshake_iteration(kind, step, unused);
    run_tree("handshake");
  endtask

  task automatic test_restart();
    set_watchdog(30000);
    set_source(SOURCE_ALWAYS, 100);
    set_sink(SINK_ALWAYS, 100);
    run_tree("restart_a");
    wait_clk(2000);
    run_tree("restart_b");
    run_tree("restart_c");
    wait_clk(500);
    set_source(SOURCE_GAPS, 50);
    run_tree("restart_a");
  endtask

  task automatic test_deep();
    set_watchdog(120000);
    set_source(SOURCE_ALWAYS, 100);
    set_sink(SINK_RANDOM, 90);
    run_tree("deep");
    set_sink(SINK_RANDOM, 60);
    run_tree("deep_blocks");
  endtask

  task automatic test_long_leaves();
    set_watchdog(60000);
    set_source(SOURCE_GAPS, 90);
    set_sink(SINK_RANDOM, 70);
    // 16 leaves for 14 leaf areas, which wrap short of the end of each bank
    run_tree("long_33");
    set_source(SOURCE_ALWAYS, 100);
    set_sink(SINK_ALWAYS, 100);
    run_tree("long_23");
  endtask

  // from the column's last beat to its digest with an idle ring
  task automatic leaf_latency(input string name, output longint latency);
    run_tree(name);
    latency = digest_time[digest_position(0, 0)] - leaf_complete_time[0];
    note($sformatf("case %s: %0d blocks, digest %0d cycles after the last beat", name, case_blocks, latency));
    wait_clk(random_between(20, 60));
  endtask

  task automatic test_timing();
    longint one_block;
    longint two_blocks;
    longint three_blocks;
    longint latency;
    set_watchdog(20000);
    set_source(SOURCE_ALWAYS, 100);
    set_sink(SINK_ALWAYS, 100);
    leaf_latency("timing_2", one_block);
    leaf_latency("timing_6", two_blocks);
    if (two_blocks - one_block != PERMUTATION_CYCLES)
      fail($sformatf("two-block leaf takes %0d cycles more than a one-block leaf, expected %0d",
                     two_blocks - one_block, PERMUTATION_CYCLES));
    leaf_latency("timing_10", three_blocks);
    if (three_blocks - one_block != 2 * PERMUTATION_CYCLES)
      fail($sformatf("three-block leaf takes %0d cycles more than a one-block leaf, expected %0d",
                     three_blocks - one_block, 2 * PERMUTATION_CYCLES));
    leaf_latency("timing_1", latency);
    if (latency != one_block)
      fail($sformatf("one-block leaves of 1 and 2 beats differ in latency: %0d and %0d", latency, one_block));
    leaf_latency("timing_5", latency);
    if (latency != two_blocks)
      fail($sformatf("two-block leaves of 5 and 6 beats differ in latency: %0d and %0d", latency, two_blocks));
  endtask

  // both resets at the start, long enough for any start state
  task automatic initial_reset();
    #0.1;
    rst_n  = 1'b0;
    frst_n = 1'b0;
    repeat (8) @(posedge fclk);
    frst_n <= 1'b1;
    #(random_between(10, 90) * period_ns / 100.0);
    rst_n = 1'b1;
    repeat (12) @(posedge fclk);
    @(posedge clk);
    checks_on = 1'b1;
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    repeat (4) void'(random_word());
    clk_high_ns   = period_ns / 2.0;
    clk_low_ns    = period_ns - clk_high_ns;
    clk_phase_ns  = random_below(1000) * period_ns / 1000.0;
    fclk_phase_ns = random_below(1000) * FCLK_PERIOD / 1000.0;
    $display("test %s, seed %0d, clk period %0.3f ns, clk phase %0.3f ns, fclk phase %0.3f ns",
             test_name, seed, period_ns, clk_phase_ns, fclk_phase_ns);
    setup_done = 1'b1;
    set_watchdog(10000);

    initial_reset();

    case (test_name)
      "workload":        test_workload();
      "shapes":          test_shapes();
      "col_errors":      test_col_errors();
      "backpressure":    test_backpressure();
      "busy":            test_busy();
      "core_reset":      test_core_reset();
      "fabric_reset":    test_fabric_reset();
      "reset_handshake": test_reset_handshake();
      "restart":         test_restart();
      "deep":            test_deep();
      "long_leaves":     test_long_leaves();
      "timing":          test_timing();
      default:           fail($sformatf("no test named %s", test_name));
    endcase

    finish_run();
  end

endmodule
