// Column writer: takes the column stream and writes beat i of leaf j to lane
// i mod 4 of bank j mod 2 at the leaf's area base plus i div 4. A leaf starts
// only while a leaf area is free, and a beat waits in any cycle whose write
// would meet a read of the same bank. After an early col_last the rest of the
// leaf is written as zero beats, and after a late one the extra beats are
// taken and dropped up to the next col_last while the tree runs. The root's
// transfer ends a drop, so one after a cut last column ends with the tree.
//
// The stream ports reach only three capture flags here (and the beat register
// in the column memory). We work out the next state a cycle ahead for each of
// the three things the stream can do in a cycle (nothing taken, a beat, a beat
// with col_last), and the flags pick the one that happened, so col_ready and
// the write of a beat come from registers. The write then leaves a cycle after
// the beat is taken, through a write register per bank that holds it while
// that bank is read, which keeps col_ready in the cycles of a writer that
// writes each beat in the cycle after taking it.
module mkl_col_writer (
  input  logic             clk,
  input  logic             rst,
  input  logic             tree_start,
  input  logic             tree_end,
  input  logic             setup_done,
  input  logic [9:0]       last_beat,
  input  logic [16:0]      last_column,
  input  logic [8:0]       leaf_blocks,
  input  logic [7:0]       base_limit,
  input  logic [9:0]       area_count,
  input  logic             col_valid,
  input  logic             col_last,
  output logic             col_ready,
  input  logic [1:0]       bank_read,
  input  logic             leaf_freed,
  output logic [1:0]       write_load,
  output logic             write_zero,
  output logic [1:0]       write_issue,
  output logic [1:0][1:0]  write_lane,
  output logic [1:0][7:0]  write_address,
  output logic [16:0]      leaves_ready,
  output logic             col_error
);

  typedef struct packed {
    logic        active;
    logic        ready;
    logic        in_leaf;
    logic        zero_fill;
    logic        dropping;
    logic        columns_done;
    logic [9:0]  free_areas;
    logic [16:0] column;
    logic [9:0]  beat;
    logic [7:0]  address;
    logic [7:0]  pair_base;
    logic        beat_is_last;
    logic        beat_before_last;
    logic        column_is_last;
    logic        column_before_last;
  } state_t;

  typedef struct packed {
    logic        restart;
    logic        tree_end;
    logic        setup_done;
    logic        valid;
    logic        last;
    logic [1:0]  bank_read;
    logic        leaf_freed;
  } events_t;

  typedef struct packed {
    state_t      state;
    logic        write_go;
    logic        leaf_end;
    logic        bad_last;
  } step_t;

  // One cycle of the writer: the state after the events of a cycle, the
  // write that the cycle makes and whether its col_last was misplaced. The
  // state carries its compares with the last beat and column, worked out one
  // step ahead, because they would otherwise follow the option mux.
  function automatic step_t advance(state_t current, events_t events);
    step_t       result;
    state_t      next;
    logic        conflict;
    logic        ready_write;
    logic        take_write;
    logic        take_drop;
    logic        write_go;
    logic        beat_is_last;
    logic        column_is_last;
    logic        leaf_start;
    logic        early;
    logic        late;
    logic        room;
    logic [8:0]  advanced_base;
    logic [7:0]  next_pair_base;

    conflict = current.column[0] ? events.bank_read[1] : events.bank_read[0];
    ready_write = current.ready & ~conflict;
    take_write = events.valid & ready_write;
    take_drop = events.valid & current.dropping;
    write_go = take_write | (current.zero_fill & ~conflict);

    beat_is_last = current.beat_is_last;
    column_is_last = current.column_is_last;
    leaf_start = take_write & ~current.in_leaf;
    early = take_write & events.last & ~beat_is_last;
    late = take_write & ~events.last & beat_is_last;

    // area of the next leaf pair
    advanced_base = {1'b0, current.pair_base} + leaf_blocks;
    next_pair_base = (advanced_base > {1'b0, base_limit}) ? 8'd0 : advanced_base[7:0];

    next = current;
    if (write_go) begin
      if (beat_is_last) begin
        next.in_leaf = 1'b0;
        next.zero_fill = 1'b0;
        next.beat = '0;
        next.column = current.column + 17'd1;
        next.beat_is_last = last_beat == 10'd0;
        next.beat_before_last = last_beat == 10'd1;
        next.column_is_last = current.column_before_last;
        next.column_before_last = next.column == last_column - 17'd1;
        if (current.column[0]) begin
          next.address = next_pair_base;
          next.pair_base = next_pair_base;
        end else begin
          next.address = current.pair_base;
        end
        if (column_is_last) begin
          next.columns_done = 1'b1;
        end
        if (late) begin
          next.dropping = 1'b1;
        end
      end else begin
        next.in_leaf = 1'b1;
        next.beat = current.beat + 10'd1;
        next.beat_is_last = current.beat_before_last;
        next.beat_before_last = next.beat == last_beat - 10'd1;
        if (current.beat[1:0] == 2'd3) begin
          next.address = current.address + 8'd1;
        end
        if (early) begin
          next.zero_fill = 1'b1;
        end
      end
    end
    if ((take_drop && events.last) || events.tree_end) begin
      next.dropping = 1'b0;
    end

    // free leaf areas
    room = current.free_areas != 10'd0;
    case ({leaf_start, events.leaf_freed})
      2'b10: begin
        next.free_areas = current.free_areas - 10'd1;
        room = current.free_areas != 10'd1;
      end
      2'b01: begin
        next.free_areas = current.free_areas + 10'd1;
        room = 1'b1;
      end
      default: begin
      end
    endcase
    next.ready = ~next.columns_done & ~next.zero_fill & ~next.dropping & (next.in_leaf | room);

    if (events.restart) begin
      result.state = '0;
    end else if (events.setup_done) begin
      result.state = current;
      result.state.active = 1'b1;
      result.state.ready = 1'b1;
      result.state.free_areas = area_count;
      result.state.beat_is_last = last_beat == 10'd0;
      result.state.beat_before_last = last_beat == 10'd1;
      result.state.column_is_last = last_column == 17'd0;
      result.state.column_before_last = last_column == 17'd1;
    end else if (current.active) begin
      result.state = next;
    end else begin
      result.state = current;
    end
    result.write_go = write_go;
    result.leaf_end = write_go & beat_is_last;
    result.bad_last = early | late;
    return result;
  endfunction

  // what the stream did at the last edge, one-hot: nothing taken, a beat
  // taken without col_last, a beat taken with it. col_ready has a copy of
  // its own, so that its select does not carry the state mux as well.
  logic [2:0] taken_q;
  logic [2:0] ready_select_q;

  // the writer state after each of the three, worked out a cycle ahead, and
  // the state that taken_q picks from them
  events_t    events;
  state_t     option_next [3];
  state_t     option_q [3];
  state_t     current;

  // col_ready terms of each option, with ready split by the bank that a read
  // would have to miss
  logic [2:0] dropping_next;
  logic [2:0] ready_low_next;
  logic [2:0] ready_high_next;
  logic [2:0] dropping_q;
  logic [2:0] ready_low_q;
  logic [2:0] ready_high_q;

  // the write of each option, and the address that all three share
  logic [2:0] write_go_next;
  logic [2:0] leaf_end_next;
  logic [2:0] bad_last_next;
  logic [2:0] write_go_q;
  logic [2:0] leaf_end_q;
  logic [2:0] bad_last_q;
  logic       write_bank_q;
  logic [1:0] write_lane_q;
  logic [7:0] write_address_q;
  logic       write_zero_q;

  // writes in progress, one a bank
  logic            decision;
  logic            decision_last;
  logic [1:0]      decided;
  logic [1:0]      pending_q;
  logic [1:0]      pending_last_q;
  logic [1:0][1:0] pending_lane_q;
  logic [1:0][7:0] pending_address_q;
  logic [1:0]      leaf_written;
  logic [16:0]     leaves_ready_q;
  logic            col_error_q;

  // handshake
  assign col_ready = |(ready_select_q & dropping_q)
                   | (|(ready_select_q & ready_low_q) & ~bank_read[0])
                   | (|(ready_select_q & ready_high_q) & ~bank_read[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_q <= 3'b001;
      ready_select_q <= 3'b001;
    end else begin
      taken_q[0] <= ~(col_valid & col_ready);
      taken_q[1] <= col_valid & col_ready & ~col_last;
      taken_q[2] <= col_valid & col_ready & col_last;
      ready_select_q[0] <= ~(col_valid & col_ready);
      ready_select_q[1] <= col_valid & col_ready & ~col_last;
      ready_select_q[2] <= col_valid & col_ready & col_last;
    end
  end

  // state
  always_comb begin
    current = '0;
    for (int option = 0; option < 3; option++) begin
      if (taken_q[option]) begin
        current = current | option_q[option];
      end
    end
  end

  assign events.restart = rst | tree_start;
  assign events.tree_end = tree_end;
  assign events.setup_done = setup_done;
  assign events.valid = 1'b0;
  assign events.last = 1'b0;
  assign events.bank_read = bank_read;
  assign events.leaf_freed = leaf_freed;

  always_comb begin
    for (int option = 0; option < 3; option++) begin
      events_t guess;
      step_t   outcome;
      guess = events;
      guess.valid = option != 0;
      guess.last = option == 2;
      outcome = advance(current, guess);
      option_next[option] = outcome.state;
      dropping_next[option] = outcome.state.dropping;
      ready_low_next[option] = outcome.state.ready & ~outcome.state.column[0];
      ready_high_next[option] = outcome.state.ready & outcome.state.column[0];
      write_go_next[option] = outcome.write_go & ~events.restart;
      leaf_end_next[option] = outcome.leaf_end;
      bad_last_next[option] = outcome.bad_last & ~events.restart;
    end
  end

  always_ff @(posedge clk) begin
    option_q <= option_next;
    write_bank_q <= current.column[0];
    write_lane_q <= current.beat[1:0];
    write_address_q <= current.address;
    write_zero_q <= current.zero_fill;
    leaf_end_q <= leaf_end_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dropping_q <= '0;
      ready_low_q <= '0;
      ready_high_q <= '0;
      write_go_q <= '0;
      bad_last_q <= '0;
    end else begin
      dropping_q <= dropping_next;
      ready_low_q <= ready_low_next;
      ready_high_q <= ready_high_next;
      write_go_q <= write_go_next;
      bad_last_q <= bad_last_next;
    end
  end

  // writes
  // The write of the last cycle goes to its bank's write register now. It is
  // issued at once unless that bank is read in this cycle, and then waits.
  // The bank it waits on is never chosen for another write before it leaves,
  // because a write is only decided in a cycle without a read of its bank.
  assign decision = |(taken_q & write_go_q);
  assign decision_last = |(taken_q & leaf_end_q);
  assign decided[0] = decision & ~write_bank_q;
  assign decided[1] = decision & write_bank_q;
  assign write_load = decided;
  assign write_zero = write_zero_q;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      write_issue[bank] = (decided[bank] | pending_q[bank]) & ~bank_read[bank];
      if (pending_q[bank]) begin
        write_lane[bank] = pending_lane_q[bank];
        write_address[bank] = pending_address_q[bank];
        leaf_written[bank] = write_issue[bank] & pending_last_q[bank];
      end else begin
        write_lane[bank] = write_lane_q;
        write_address[bank] = write_address_q;
        leaf_written[bank] = write_issue[bank] & decision_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || tree_start) begin
      pending_q <= '0;
    end else begin
      pending_q <= (pending_q | decided) & bank_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (decided[bank]) begin
        pending_last_q[bank] <= decision_last;
        pending_lane_q[bank] <= write_lane_q;
        pending_address_q[bank] <= write_address_q;
      end
    end
  end

  // completed leaves, counted once the last beat's write is issued
  always_ff @(posedge clk) begin
    if (rst || tree_start) begin
      leaves_ready_q <= '0;
      col_error_q <= 1'b0;
    end else begin
      if (leaf_written == 2'b11) begin
        leaves_ready_q <= leaves_ready_q + 17'd2;
      end else if (leaf_written != 2'b00) begin
        leaves_ready_q <= leaves_ready_q + 17'd1;
      end
      col_error_q <= col_error_q | |(taken_q & bad_last_q);
    end
  end

  assign leaves_ready = leaves_ready_q;
  assign col_error = col_error_q;

  one_write_a_bank: assert property (@(posedge clk) disable iff (rst) (decided & pending_q) == 2'b00);

endmodule
