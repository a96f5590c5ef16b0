// Column writer: takes the column stream and writes beat i of leaf j to lane
// i mod 4 of bank j mod 2 at the leaf's area base plus i div 4, one cycle after
// the beat is taken. A leaf starts only while a leaf area is free, and a beat
// waits in any cycle whose write would meet a read of the same bank. After an
// early col_last the rest of the leaf is written as zero beats, and after a
// late one the extra beats are taken and dropped up to the next col_last.
module mkl_col_writer (
  input  logic        clk,
  input  logic        rst,
  input  logic        tree_start,
  input  logic        setup_done,
  input  logic [9:0]  last_beat,
  input  logic [16:0] last_column,
  input  logic [8:0]  leaf_blocks,
  input  logic [7:0]  base_limit,
  input  logic [9:0]  area_count,
  input  logic        col_valid,
  input  logic        col_last,
  output logic        col_ready,
  input  logic [1:0]  bank_read,
  input  logic        leaf_freed,
  output logic        write_go,
  output logic        write_bank,
  output logic [1:0]  write_lane,
  output logic [7:0]  write_address,
  output logic        write_zero,
  output logic [16:0] leaves_ready,
  output logic        col_error
);

  logic        active_q;
  logic        ready_q;
  logic        in_leaf_q;
  logic        zero_fill_q;
  logic        dropping_q;
  logic        columns_done_q;
  logic [9:0]  free_areas_q;
  logic [16:0] column_q;
  logic [9:0]  beat_q;
  logic [7:0]  address_q;
  logic [7:0]  pair_base_q;
  logic        complete_q;
  logic [16:0] leaves_ready_q;
  logic        col_error_q;

  logic        in_leaf_next;
  logic        zero_fill_next;
  logic        dropping_next;
  logic        columns_done_next;
  logic        room_next;
  logic [9:0]  free_areas_next;
  logic [16:0] column_next;
  logic [9:0]  beat_next;
  logic [7:0]  address_next;
  logic [7:0]  pair_base_next;

  logic        conflict;
  logic        ready_write;
  logic        take_write;
  logic        take_drop;
  logic        zero_go;
  logic        beat_is_last;
  logic        column_is_last;
  logic        leaf_end;
  logic        leaf_start;
  logic        early;
  logic        late;
  logic [8:0]  advanced_base;
  logic [7:0]  next_pair_base;

  // handshake
  assign conflict = column_q[0] ? bank_read[1] : bank_read[0];
  assign ready_write = ready_q & ~conflict;
  assign col_ready = dropping_q | ready_write;
  assign take_write = col_valid & ready_write;
  assign take_drop = col_valid & dropping_q;
  assign zero_go = zero_fill_q & ~conflict;
  assign write_go = take_write | zero_go;

  // leaf boundaries
  assign beat_is_last = beat_q == last_beat;
  assign column_is_last = column_q == last_column;
  assign leaf_end = write_go & beat_is_last;
  assign leaf_start = take_write & ~in_leaf_q;
  assign early = take_write & col_last & ~beat_is_last;
  assign late = take_write & ~col_last & beat_is_last;

  // area of the next leaf pair
  assign advanced_base = {1'b0, pair_base_q} + leaf_blocks;
  assign next_pair_base = (advanced_base > {1'b0, base_limit}) ? 8'd0 : advanced_base[7:0];

  always_comb begin
    in_leaf_next = in_leaf_q;
    zero_fill_next = zero_fill_q;
    dropping_next = dropping_q;
    columns_done_next = columns_done_q;
    column_next = column_q;
    beat_next = beat_q;
    address_next = address_q;
    pair_base_next = pair_base_q;

    if (write_go) begin
      if (beat_is_last) begin
        in_leaf_next = 1'b0;
        zero_fill_next = 1'b0;
        beat_next = '0;
        column_next = column_q + 17'd1;
        if (column_q[0]) begin
          address_next = next_pair_base;
          pair_base_next = next_pair_base;
        end else begin
          address_next = pair_base_q;
        end
        if (column_is_last) begin
          columns_done_next = 1'b1;
        end
        if (late) begin
          dropping_next = 1'b1;
        end
      end else begin
        in_leaf_next = 1'b1;
        beat_next = beat_q + 10'd1;
        if (beat_q[1:0] == 2'd3) begin
          address_next = address_q + 8'd1;
        end
        if (early) begin
          zero_fill_next = 1'b1;
        end
      end
    end

    if (take_drop && col_last) begin
      dropping_next = 1'b0;
    end
  end

  // free leaf areas
  // The room flag is chosen from compares on the current count, so that the
  // late col_valid only drives the last mux in front of ready_q.
  always_comb begin
    free_areas_next = free_areas_q;
    room_next = free_areas_q != 10'd0;
    case ({leaf_start, leaf_freed})
      2'b10: begin
        free_areas_next = free_areas_q - 10'd1;
        room_next = free_areas_q != 10'd1;
      end
      2'b01: begin
        free_areas_next = free_areas_q + 10'd1;
        room_next = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || tree_start) begin
      active_q <= 1'b0;
      ready_q <= 1'b0;
      in_leaf_q <= 1'b0;
      zero_fill_q <= 1'b0;
      dropping_q <= 1'b0;
      columns_done_q <= 1'b0;
      free_areas_q <= '0;
      column_q <= '0;
      beat_q <= '0;
      address_q <= '0;
      pair_base_q <= '0;
    end else if (setup_done) begin
      active_q <= 1'b1;
      ready_q <= 1'b1;
      free_areas_q <= area_count;
    end else if (active_q) begin
      ready_q <= ~columns_done_next & ~zero_fill_next & ~dropping_next & (in_leaf_next | room_next);
      in_leaf_q <= in_leaf_next;
      zero_fill_q <= zero_fill_next;
      dropping_q <= dropping_next;
      columns_done_q <= columns_done_next;
      free_areas_q <= free_areas_next;
      column_q <= column_next;
      beat_q <= beat_next;
      address_q <= address_next;
      pair_base_q <= pair_base_next;
    end
  end

  // completed leaves, counted once the last beat is in the SRAM
  always_ff @(posedge clk) begin
    if (rst || tree_start) begin
      complete_q <= 1'b0;
      leaves_ready_q <= '0;
      col_error_q <= 1'b0;
    end else begin
      complete_q <= leaf_end;
      leaves_ready_q <= leaves_ready_q + {16'd0, complete_q};
      col_error_q <= col_error_q | early | late;
    end
  end

  assign write_bank = column_q[0];
  assign write_lane = beat_q[1:0];
  assign write_address = address_q;
  assign write_zero = zero_fill_q;
  assign leaves_ready = leaves_ready_q;
  assign col_error = col_error_q;

endmodule
