// Lowest set bit

module spine_lowest #(
  parameter int WIDTH = 32,
  localparam int INDEX = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] request,
  output logic             found,
  output logic [INDEX-1:0] index
);

  logic [INDEX:0][WIDTH-1:0]            level_found;
  logic [INDEX:0][WIDTH-1:0][INDEX-1:0] level_index;

  // Merge pairs level by level, so the depth grows with the log of the width
  always_comb begin
    level_found = '0;
    level_index = '0;
    level_found[0] = request;
    for (int level = 1; level <= INDEX; level++) begin
      for (int pair = 0; pair < (WIDTH >> level); pair++) begin
        level_found[level][pair] = level_found[level-1][2*pair] || level_found[level-1][2*pair+1];
        if (level_found[level-1][2*pair])
          level_index[level][pair] = level_index[level-1][2*pair];
        else
          level_index[level][pair] = level_index[level-1][2*pair+1] | INDEX'(1 << (level - 1));
      end
    end
  end

  assign found = level_found[INDEX][0];
  assign index = level_index[INDEX][0];

endmodule
