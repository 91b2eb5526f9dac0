// Round-robin arbiter

module layer_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             accept,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] after_winner;
  logic [WIDTH-1:0] masked;

  // Prefer requesters above the last winner
  assign masked = request & after_winner;
  assign grant = (masked != '0) ? (masked & (~masked + 1'b1)) : (request & (~request + 1'b1));

  // Move the priority past the winner
  always_ff @(posedge clk) begin
    if (!rst_n)
      after_winner <= '1;
    else if (accept && request != '0)
      after_winner <= ~(grant | (grant - 1'b1));
  end

endmodule
