// Lowest set bit

module spine_lowest #(
  parameter int WIDTH = 32,
  localparam int INDEX = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] request,
  output logic             found,
  output logic [INDEX-1:0] index
);

  // Merge pairs level by level, so the depth grows with the log of the width
  for (genvar level = 0; level <= INDEX; level++) begin : g_level
    logic [(WIDTH >> level)-1:0]            any;
    logic [(WIDTH >> level)-1:0][INDEX-1:0] position;

    if (level == 0) begin : g_leaf
      assign any = request;

      for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
        assign position[bit_index] = INDEX'(bit_index);
      end
    end else begin : g_pair
      for (genvar pair = 0; pair < (WIDTH >> level); pair++) begin : g_node
        assign any[pair] = g_level[level-1].any[2*pair] || g_level[level-1].any[2*pair+1];
        assign position[pair] = g_level[level-1].any[2*pair] ? g_level[level-1].position[2*pair]
                                                             : g_level[level-1].position[2*pair+1];
      end
    end
  end

  assign found = g_level[INDEX].any[0];
  assign index = g_level[INDEX].position[0];

endmodule
