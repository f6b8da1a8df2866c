// Lowest set bit, log-depth tree
module pbm_find_first #(
  parameter int WIDTH = 256,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  for (genvar level = 0; level <= INDEX_BITS; level++) begin : g_level
    localparam int NODES = WIDTH >> level;

    logic [NODES-1:0]                 node_found;
    logic [NODES-1:0][INDEX_BITS-1:0] node_index;

    if (level == 0) begin : g_leaf
      for (genvar i = 0; i < NODES; i++) begin : g_node
        assign node_found[i] = bits[i];
        assign node_index[i] = INDEX_BITS'(i);
      end
    end else begin : g_pair
      // lower index wins
      for (genvar i = 0; i < NODES; i++) begin : g_node
        assign node_found[i] = g_level[level-1].node_found[2*i] || g_level[level-1].node_found[2*i+1];
        assign node_index[i] = g_level[level-1].node_found[2*i] ? g_level[level-1].node_index[2*i] : g_level[level-1].node_index[2*i+1];
      end
    end
  end

  assign found = g_level[INDEX_BITS].node_found[0];
  assign index = g_level[INDEX_BITS].node_index[0];

endmodule
