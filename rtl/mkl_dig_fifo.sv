// Digest FIFO of twelve entries in front of the digest stream: an output
// register that drives dig_*, a skid register behind it and a ring of ten.
// A job reserves an entry when it starts, so that its digest always finds
// room, and can_reserve is low once the filled and reserved entries reach the
// depth. The ring and the skid register move on registered state alone, so
// dig_ready reaches only the output register and the few flags around it.
module mkl_dig_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         can_reserve,
  input  logic         reserve,
  input  logic         push,
  input  logic [255:0] push_digest,
  input  logic [4:0]   push_level,
  input  logic [15:0]  push_index,
  output logic         dig_valid,
  input  logic         dig_ready,
  output logic [255:0] dig_data,
  output logic [4:0]   dig_level,
  output logic [15:0]  dig_index,
  output logic         popped
);

  localparam int unsigned DEPTH = 12;
  localparam int unsigned RING_DEPTH = DEPTH - 2;

  typedef struct packed {
    logic [255:0] digest;
    logic [4:0]   level;
    logic [15:0]  index;
  } entry_t;

  entry_t     ring_q [RING_DEPTH];
  logic [RING_DEPTH-1:0] ring_head_q;
  logic [RING_DEPTH-1:0] ring_tail_q;
  logic [3:0] ring_count_q;
  logic       ring_empty_q;
  entry_t     skid_q;
  logic       skid_valid_q;
  entry_t     out_q;
  logic       out_valid_q;
  logic [3:0] committed_q;
  logic       can_reserve_q;
  entry_t     push_entry;
  entry_t     ring_head_entry;
  entry_t     next_entry;
  logic       next_valid;
  logic       next_taken;
  logic       ring_read;
  logic       ring_write;
  logic       out_free;
  logic       out_load;
  entry_t     out_next;

  assign push_entry.digest = push_digest;
  assign push_entry.level = push_level;
  assign push_entry.index = push_index;

  // next entry in order: the ring's head, or a push when the ring is empty
  assign next_entry = ring_empty_q ? push_entry : ring_head_entry;
  assign next_valid = ~ring_empty_q | push;

  // The skid register takes the next entry whenever it is empty, whether or
  // not the output register takes the same entry in this cycle, so that the
  // ring's pointers and enables never wait for dig_ready.
  assign next_taken = next_valid & ~skid_valid_q;
  assign ring_read = next_taken & ~ring_empty_q;
  assign ring_write = push & ~(next_taken & ring_empty_q);

  // output stage
  assign popped = out_valid_q & dig_ready;
  assign out_free = ~out_valid_q | dig_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid_q <= skid_valid_q | next_valid;
      end
      if (skid_valid_q) begin
        skid_valid_q <= ~out_free;
      end else begin
        skid_valid_q <= next_valid & ~out_free;
      end
    end
  end

  // The entries' registers hold in most cycles, so their clocks are gated
  // by the same conditions that load them.
  assign out_load = out_free & (skid_valid_q | next_valid);
  assign out_next = skid_valid_q ? skid_q : next_entry;

  mkl_gated_register #(.WIDTH($bits(entry_t))) u_out (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (out_load),
    .d           (out_next),
    .q           (out_q)
  );

  mkl_gated_register #(.WIDTH($bits(entry_t))) u_skid (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (next_taken),
    .d           (next_entry),
    .q           (skid_q)
  );

  // ring, with one-hot pointers
  always_comb begin
    ring_head_entry = '0;
    for (int entry = 0; entry < RING_DEPTH; entry++) begin
      if (ring_head_q[entry]) begin
        ring_head_entry = ring_head_entry | ring_q[entry];
      end
    end
  end

  for (genvar entry = 0; entry < RING_DEPTH; entry++) begin : g_ring
    mkl_gated_register #(.WIDTH($bits(entry_t))) u_entry (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (ring_write & ring_tail_q[entry]),
      .d           (push_entry),
      .q           (ring_q[entry])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_head_q <= RING_DEPTH'(1);
      ring_tail_q <= RING_DEPTH'(1);
      ring_count_q <= '0;
      ring_empty_q <= 1'b1;
    end else begin
      if (ring_read) begin
        ring_head_q <= {ring_head_q[RING_DEPTH-2:0], ring_head_q[RING_DEPTH-1]};
      end
      if (ring_write) begin
        ring_tail_q <= {ring_tail_q[RING_DEPTH-2:0], ring_tail_q[RING_DEPTH-1]};
      end
      ring_count_q <= ring_count_q + {3'd0, ring_write} - {3'd0, ring_read};
      ring_empty_q <= (ring_count_q == {3'd0, ring_read}) & ~ring_write;
    end
  end

  // reservations
  // committed counts filled and reserved entries. The next can_reserve is
  // picked from compares on the current count, so dig_ready only drives a mux.
  always_ff @(posedge clk) begin
    if (rst) begin
      committed_q <= '0;
      can_reserve_q <= 1'b1;
    end else begin
      committed_q <= committed_q + {3'd0, reserve} - {3'd0, popped};
      case ({reserve, popped})
        2'b10: can_reserve_q <= committed_q < 4'(DEPTH - 1);
        2'b01: can_reserve_q <= 1'b1;
        default: can_reserve_q <= committed_q < 4'(DEPTH);
      endcase
    end
  end

  assign can_reserve = can_reserve_q;
  assign dig_valid = out_valid_q;
  assign dig_data = out_q.digest;
  assign dig_level = out_q.level;
  assign dig_index = out_q.index;

  reserve_only_when_free: assert property (@(posedge clk) disable iff (rst) reserve |-> can_reserve);
  ring_empty_kept: assert property (@(posedge clk) disable iff (rst) ring_empty_q == (ring_count_q == 4'd0));
  push_finds_room: assert property (@(posedge clk) disable iff (rst) ring_write |-> ring_read || ring_count_q != 4'(RING_DEPTH));

endmodule
