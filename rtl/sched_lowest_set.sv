module sched_lowest_set #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0]         bits,
  output logic                     any,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int IW = $clog2(WIDTH);

  // binary tree, node k has children 2k and 2k+1, leaves from WIDTH
  logic              node_any   [1:2*WIDTH-1];
  logic [IW-1:0]     node_index [1:2*WIDTH-1];

  for (genvar i = 0; i < WIDTH; i++) begin : g_leaf
    assign node_any[WIDTH + i]   = bits[i];
    assign node_index[WIDTH + i] = IW'(i);
  end

  for (genvar k = 1; k < WIDTH; k++) begin : g_node
    assign node_any[k]   = node_any[2*k] | node_any[2*k + 1];
    assign node_index[k] = node_any[2*k] ? node_index[2*k] : node_index[2*k + 1];
  end

  assign any   = node_any[1];
  assign index = node_index[1];

endmodule
