// Layer configuration registers

module layer_cfg #(
  parameter int WALKERS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cfg_rst_n,

  input  logic               cfg_valid,
  input  logic               cfg_write,
  input  logic [3:0]         cfg_address,
  input  logic [2:0]         cfg_write_data,
  output logic [15:0]        cfg_read_data,

  input  logic               initialized,
  input  logic               write_buffer,
  input  logic [1:0]         buffer_closed,
  input  logic               write_overflow,
  input  logic [9:0]         hit_count,
  input  logic               overflow_closed,
  input  logic [WALKERS-1:0] walker_busy,

  output logic [2:0]         active_walkers
);

  localparam logic [3:0] CONTROL = 4'h0;
  localparam logic [3:0] STATUS = 4'h1;
  localparam logic [3:0] HIT_COUNT = 4'h2;
  localparam logic [3:0] OVERFLOW_EVENTS = 4'h3;

  logic        access_valid;
  logic        access_write;
  logic [3:0]  access_address;
  logic [2:0]  access_data;
  logic [15:0] overflow_events;
  logic [3:0]  busy_count;
  logic [15:0] read_value;

  // Register the port
  always_ff @(posedge clk) begin
    if (!cfg_rst_n)
      access_valid <= 1'b0;
    else
      access_valid <= cfg_valid;
  end

  always_ff @(posedge clk) begin
    access_write <= cfg_write;
    access_address <= cfg_address;
    access_data <= cfg_write_data;
  end

  // Write the control register
  always_ff @(posedge clk) begin
    if (!cfg_rst_n)
      active_walkers <= 3'd4;
    else if (access_valid && access_write && access_address == CONTROL)
      active_walkers <= access_data;
  end

  // Count events closed with dropped hits
  always_ff @(posedge clk) begin
    if (!rst_n)
      overflow_events <= '0;
    else if (overflow_closed && overflow_events != 16'hFFFF)
      overflow_events <= overflow_events + 1'b1;
  end

  // Count busy walkers
  always_comb begin
    busy_count = '0;
    for (int walker = 0; walker < WALKERS; walker++)
      busy_count = busy_count + 4'(walker_busy[walker]);
  end

  // Select and hold the read data
  always_comb begin
    case (access_address)
      CONTROL:         read_value = {13'd0, active_walkers};
      STATUS:          read_value = {4'd0, busy_count, 3'd0, write_overflow, buffer_closed, write_buffer, initialized};
      HIT_COUNT:       read_value = {6'd0, hit_count};
      OVERFLOW_EVENTS: read_value = overflow_events;
      default:         read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!cfg_rst_n)
      cfg_read_data <= '0;
    else if (access_valid && !access_write)
      cfg_read_data <= read_value;
  end

endmodule
