// Pointer table macro model

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [0:255];

  // Start with a scrambled word at each address, as an SRAM holds garbage at power-up, so that a missed
  // initialization write shows
  initial begin
    for (int word = 0; word < 256; word++)
      for (int lane = 0; lane < 4; lane++)
        memory[word][lane*32 +: 32] = 32'(word * 32'h9e37_79b1 + lane * 32'h85eb_ca6b);
  end

  // Read the old word, then write; a cycle without ce_in leaves no data
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
