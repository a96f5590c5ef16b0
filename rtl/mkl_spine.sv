// Spine of the ring: SP, the broadcast wiring and the mid-spine register stage.
// SP collects every tile's sbox_out and adds the spine constant of the half-round that
// P_out held, chosen by a registered one-hot index, and each tile receives SP in its own
// slot order. The mid-spine stage re-registers absorb_in and the controls on their way
// from the south band, and builds the capacity words of tiles 8 to 11 from one-hot
// selects, so that every absorb_in bit is at most one OR gate behind a register.
module mkl_spine
  import mkl_top_pkg::*;
  import mkl_constants_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  // ring
  input  logic [TILES-1:0][63:0]       sbox,
  output logic [TILES-1:0][767:0]      bcast,

  // from the south band
  input  logic [RATE_WIDTH-1:0]        rate,
  input  logic                         keep,
  input  capacity_code_t               capacity,
  input  logic                         binv,
  input  logic                         round_valid,
  input  logic [3:0]                   round_index,
  input  logic                         gate_enable,

  // to the tiles
  output logic [TILES-1:0][63:0]       absorb,
  output logic [TILES-1:0]             tile_keep,
  output logic [TILES-1:0]             tile_binv,
  output logic [TILES-1:0]             tile_gate_enable
);

  localparam int unsigned RATE_TILES = RATE_WIDTH / 64;
  localparam int unsigned CAPACITY_TILES = TILES - RATE_TILES;
  localparam logic [255:0] INIT_CAPACITY = INIT_CONST[767:512];
  localparam logic [255:0] LEAF_CAPACITY = CAP_LEAF ^ INIT_CAPACITY;
  localparam logic [255:0] NODE_CAPACITY = CAP_NODE ^ INIT_CAPACITY;

  // mid-spine stage
  logic [RATE_WIDTH-1:0]  rate_mid;
  logic [2:0]             capacity_mid [CAPACITY_TILES];
  logic                   round_valid_mid;
  logic [3:0]             round_index_mid;

  always_ff @(posedge clk) begin
    rate_mid <= rate;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j < CAPACITY_TILES; j++) begin
        capacity_mid[j] <= '0;
      end
      tile_keep        <= '0;
      tile_binv        <= '0;
      tile_gate_enable <= '0;
      round_valid_mid  <= 1'b0;
      round_index_mid  <= '0;
    end else begin
      for (int j = 0; j < CAPACITY_TILES; j++) begin
        capacity_mid[j][0] <= capacity == CAPACITY_INIT;
        capacity_mid[j][1] <= capacity == CAPACITY_LEAF;
        capacity_mid[j][2] <= capacity == CAPACITY_NODE;
      end
      tile_keep        <= {TILES{keep}};
      tile_binv        <= {TILES{binv}};
      tile_gate_enable <= {TILES{gate_enable}};
      round_valid_mid  <= round_valid;
      round_index_mid  <= round_index;
    end
  end

  // absorb_in
  for (genvar t = 0; t < RATE_TILES; t++) begin : g_rate
    assign absorb[t] = rate_mid[64*t +: 64];
  end

  for (genvar j = 0; j < CAPACITY_TILES; j++) begin : g_capacity
    assign absorb[RATE_TILES+j] = ({64{capacity_mid[j][0]}} & INIT_CAPACITY[64*j +: 64])
                                | ({64{capacity_mid[j][1]}} & LEAF_CAPACITY[64*j +: 64])
                                | ({64{capacity_mid[j][2]}} & NODE_CAPACITY[64*j +: 64]);
  end

  // spine constant select
  // One copy of the one-hot select per spine pair keeps the constant side of the SP
  // XOR a few gates deep, so that it settles well before the collect wires.
  logic [TILES-1:0][HALF_ROUNDS-1:0] round_select;
  logic [767:0]                      spine_constant;

  always_ff @(posedge clk) begin
    if (rst) begin
      round_select <= '0;
    end else begin
      for (int pair = 0; pair < TILES; pair++) begin
        for (int h = 0; h < HALF_ROUNDS; h++) begin
          round_select[pair][h] <= round_valid_mid && (round_index_mid == 4'(h));
        end
      end
    end
  end

  always_comb begin
    spine_constant = '0;
    for (int pair = 0; pair < TILES; pair++) begin
      for (int h = 0; h < HALF_ROUNDS; h++) begin
        spine_constant[64*pair +: 64] = spine_constant[64*pair +: 64]
                                      | ({64{round_select[pair][h]}} & SPINE_CONST[h][64*pair +: 64]);
      end
    end
  end

  // SP
  logic [767:0] sp;

  always_ff @(posedge clk) begin
    sp <= sbox ^ spine_constant;
  end

  // broadcast, tile g slot h' from spine pair g.h'
  for (genvar g = 0; g < TILES; g++) begin : g_bcast
    for (genvar h = 0; h < TILES; h++) begin : g_slot
      assign bcast[g][64*h +: 64] = sp[64*PAIR_MAP[g][h] +: 64];
    end
  end

endmodule
