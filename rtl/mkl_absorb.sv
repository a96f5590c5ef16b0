// Rate absorb word for tiles 0 to 7.
// A node's children leave the store when the node is taken, COLUMN_READ_LATENCY cycles
// before the block read of the same decision would return, so they wait in a small
// queue, and the scheduler takes a node only while an entry is free. In the mux cycle
// (c-4) we take the block or the queue head, add the rate part of K0 and register the
// word in the south band.
module mkl_absorb
  import mkl_top_pkg::*;
  import mkl_constants_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [RATE_WIDTH-1:0] read_data,
  input  logic [RATE_WIDTH-1:0] node_children,
  input  logic                  node_take,
  input  logic                  select_block,
  input  logic                  select_node,
  output logic [RATE_WIDTH-1:0] rate
);

  localparam int unsigned ENTRIES = CHILDREN_ENTRIES;
  localparam logic [RATE_WIDTH-1:0] INIT_RATE = INIT_CONST[RATE_WIDTH-1:0];

  // children queue
  logic [ENTRIES-1:0]                 write_select;
  logic [ENTRIES-1:0]                 read_select;
  logic [ENTRIES-1:0][RATE_WIDTH-1:0] children;
  logic [RATE_WIDTH-1:0]              children_head;

  if (ENTRIES == 1) begin : g_single
    assign write_select = 1'b1;
    assign read_select  = 1'b1;
  end else begin : g_rotate
    always_ff @(posedge clk) begin
      if (rst) begin
        write_select <= ENTRIES'(1);
        read_select  <= ENTRIES'(1);
      end else begin
        if (node_take) begin
          write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
        end
        if (select_node) begin
          read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
        end
      end
    end
  end

  // The entries hold in most cycles, so their clocks are gated by the
  // condition that loads them.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    mkl_gated_register #(.WIDTH(RATE_WIDTH)) u_children (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (node_take & write_select[e]),
      .d           (node_children),
      .q           (children[e])
    );
  end

  always_comb begin
    children_head = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      children_head = children_head | ({RATE_WIDTH{read_select[e]}} & children[e]);
    end
  end

  // absorb mux
  always_ff @(posedge clk) begin
    if (select_block) begin
      rate <= read_data ^ INIT_RATE;
    end else if (select_node) begin
      rate <= children_head ^ INIT_RATE;
    end else begin
      rate <= '0;
    end
  end

  one_source : assert property (@(posedge clk) disable iff (rst) !(select_block && select_node));

endmodule
