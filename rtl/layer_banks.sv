// Hit banks and crossbar

module layer_banks #(
  parameter int WALKERS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     writer_valid,
  input  logic [1:0]               writer_bank,
  input  logic [7:0]               writer_row,
  input  logic [30:0]              writer_data,

  input  logic [WALKERS-1:0]       walker_request,
  input  logic [WALKERS-1:0][1:0]  walker_bank,
  input  logic [WALKERS-1:0][7:0]  walker_row,
  output logic [WALKERS-1:0]       walker_grant,
  output logic [WALKERS-1:0][30:0] walker_data
);

  logic [3:0][WALKERS-1:0] bank_grant;
  logic [3:0][31:0]        bank_data;
  logic [WALKERS-1:0][1:0] read_bank;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic               writer_here;
    logic [WALKERS-1:0] request_here;
    logic [WALKERS-1:0] grant_here;
    logic               enable;
    logic [7:0]         address;

    // Give the writer the bank, else arbitrate the walkers
    assign writer_here = writer_valid && writer_bank == 2'(bank);

    for (genvar walker = 0; walker < WALKERS; walker++) begin : g_request
      assign request_here[walker] = walker_request[walker] && walker_bank[walker] == 2'(bank) && !writer_here;
    end

    layer_arbiter #(
      .WIDTH (WALKERS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request_here),
      .accept  (1'b1),
      .grant   (grant_here)
    );

    assign bank_grant[bank] = grant_here;

    // Select the winning address
    always_comb begin
      address = writer_here ? writer_row : 8'd0;
      for (int walker = 0; walker < WALKERS; walker++)
        address = address | (grant_here[walker] ? walker_row[walker] : 8'd0);
    end

    assign enable = writer_here || grant_here != '0;

    sram_256x32 u_bank (
      .clk        (clk),
      .enable     (enable),
      .write      (writer_here),
      .address    (address),
      .write_data ({1'b0, writer_data}),
      .read_data  (bank_data[bank])
    );
  end

  // Return each bank's data to the walker it served
  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_walker
    assign walker_grant[walker] = bank_grant[0][walker] || bank_grant[1][walker] || bank_grant[2][walker] || bank_grant[3][walker];

    always_ff @(posedge clk) begin
      if (walker_grant[walker])
        read_bank[walker] <= walker_bank[walker];
    end

    assign walker_data[walker] = 31'(bank_data[read_bank[walker]]);
  end

endmodule
