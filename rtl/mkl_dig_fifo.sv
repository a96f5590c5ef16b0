// Digest FIFO of twelve entries in front of the digest stream: an output
// register that drives dig_* and a ring of eleven behind it. A job reserves
// an entry when it starts, so that its digest always finds room, and
// can_reserve is low once the filled and reserved entries reach the depth.
module mkl_dig_fifo (
  input  logic         clk,
  input  logic         rst,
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
  localparam int unsigned RING_DEPTH = DEPTH - 1;

  typedef struct packed {
    logic [255:0] digest;
    logic [4:0]   level;
    logic [15:0]  index;
  } entry_t;

  entry_t     ring_q [RING_DEPTH];
  logic [3:0] ring_head_q;
  logic [3:0] ring_tail_q;
  logic [3:0] ring_count_q;
  entry_t     out_q;
  logic       out_valid_q;
  logic [3:0] committed_q;
  logic       can_reserve_q;
  entry_t     push_entry;
  entry_t     ring_head_entry;
  logic       ring_empty;
  logic       out_free;
  logic       load_from_ring;
  logic       load_from_push;
  logic       ring_write;

  assign push_entry.digest = push_digest;
  assign push_entry.level = push_level;
  assign push_entry.index = push_index;

  // the output register refills from the ring, or from a push when the ring is empty
  assign popped = out_valid_q & dig_ready;
  assign ring_empty = ring_count_q == 4'd0;
  assign out_free = ~out_valid_q | popped;
  assign load_from_ring = out_free & ~ring_empty;
  assign load_from_push = out_free & ring_empty & push;
  assign ring_write = push & ~load_from_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= load_from_ring | load_from_push;
    end
  end

  always_comb begin
    ring_head_entry = '0;
    for (int entry = 0; entry < RING_DEPTH; entry++) begin
      if (ring_head_q == 4'(entry)) begin
        ring_head_entry = ring_q[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_from_ring) begin
      out_q <= ring_head_entry;
    end else if (load_from_push) begin
      out_q <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_write) begin
      ring_q[ring_tail_q] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_head_q <= '0;
      ring_tail_q <= '0;
      ring_count_q <= '0;
    end else begin
      if (load_from_ring) begin
        ring_head_q <= (ring_head_q == 4'(RING_DEPTH - 1)) ? 4'd0 : ring_head_q + 4'd1;
      end
      if (ring_write) begin
        ring_tail_q <= (ring_tail_q == 4'(RING_DEPTH - 1)) ? 4'd0 : ring_tail_q + 4'd1;
      end
      ring_count_q <= ring_count_q + {3'd0, ring_write} - {3'd0, load_from_ring};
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

endmodule
