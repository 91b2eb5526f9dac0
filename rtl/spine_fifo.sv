// Queue with clock-gated storage

module spine_fifo #(
  parameter int WIDTH = 29,
  parameter int DEPTH = 16,
  localparam int INDEX = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             write,
  input  logic             push,
  input  logic [WIDTH-1:0] write_data,
  input  logic             pop,

  output logic [WIDTH-1:0] head,
  output logic [INDEX:0]   count
);

  logic [INDEX-1:0]            write_pointer;
  logic [INDEX-1:0]            read_pointer;
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      count <= count + (INDEX+1)'(push) - (INDEX+1)'(pop);
    end
  end

  // Store each entry behind its own clock gate.
  // The tail entry is written whenever write is high, also in a cycle that
  // does not push, so the gate enable does not depend on the reader.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_pointer == INDEX'(entry)),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= write_data;
    end

    assign storage[entry] = word;
  end

  assign head = storage[read_pointer];

endmodule
