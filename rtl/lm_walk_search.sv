module lm_walk_search (
  input  logic [63:0] levels,
  input  logic        started,
  input  logic [5:0]  previous,
  input  logic [5:0]  last,
  output logic        found,
  output logic [5:0]  position,
  output logic        more,
  output logic        before_last
);

  logic [63:0] candidates;

  // range mask
  always_comb begin
    for (int index = 0; index < 64; index++) begin
      candidates[index] = levels[index] && (!started || 6'(index) > previous) && 6'(index) <= last;
    end
  end

  // balanced priority tree, lowest position first
  for (genvar level = 0; level <= 6; level++) begin : tree
    localparam int NODES = 64 >> level;

    logic [NODES-1:0]      any;
    logic [NODES-1:0]      many;
    logic [NODES-1:0][5:0] lowest;

    if (level == 0) begin : leaf
      for (genvar node = 0; node < NODES; node++) begin : node_leaf
        assign any[node] = candidates[node];
        assign many[node] = 1'b0;
        assign lowest[node] = 6'(node);
      end
    end else begin : pair
      for (genvar node = 0; node < NODES; node++) begin : node_pair
        logic lower_any;
        logic upper_any;

        assign lower_any = tree[level-1].any[2*node];
        assign upper_any = tree[level-1].any[2*node+1];
        assign any[node] = lower_any || upper_any;
        assign many[node] = tree[level-1].many[2*node] || tree[level-1].many[2*node+1] || (lower_any && upper_any);
        assign lowest[node] = lower_any ? tree[level-1].lowest[2*node] : tree[level-1].lowest[2*node+1];
      end
    end
  end

  // a shadow level in range short of the last position, reduced beside the tree
  always_comb begin
    before_last = 1'b0;
    for (int index = 0; index < 64; index++) begin
      before_last = before_last || (candidates[index] && 6'(index) != last);
    end
  end

  assign found = tree[6].any[0];
  assign position = tree[6].lowest[0];
  assign more = tree[6].many[0];

endmodule
