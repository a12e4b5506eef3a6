// Lowest set bit of a vector, found by a balanced tree.
module qe_find_first #(
  parameter int INDEX_BITS = 7
) (
  input  logic [(1 << INDEX_BITS)-1:0] vector,
  output logic                         found,
  output logic [INDEX_BITS-1:0]        index
);

  localparam int WIDTH = 1 << INDEX_BITS;

  // Each level halves the nodes in place; node n takes its children 2n and 2n+1.
  logic [WIDTH-1:0] node_found;
  logic [INDEX_BITS-1:0] node_index [WIDTH];

  always_comb begin
    node_found = vector;
    for (int node = 0; node < WIDTH; node++) begin
      node_index[node] = '0;
    end
    for (int level = 0; level < INDEX_BITS; level++) begin
      for (int node = 0; node < (WIDTH >> (level + 1)); node++) begin
        if (node_found[2 * node]) begin
          node_index[node] = node_index[2 * node];
        end else begin
          node_index[node] = node_index[2 * node + 1] | INDEX_BITS'(1 << level);
        end
        node_found[node] = node_found[2 * node] | node_found[2 * node + 1];
      end
    end
  end

  assign found = node_found[0];
  assign index = node_index[0];

endmodule
