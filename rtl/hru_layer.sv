// Layer partition

module hru_layer #(
  parameter int WALKERS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  input  logic        link_valid,
  input  logic        link_eoe,
  input  logic [31:0] link_data,
  output logic        link_ready,

  input  logic        req_valid,
  input  logic [4:0]  req_slot,
  input  logic        req_event,
  input  logic [9:0]  req_superstrip,

  output logic        resp_valid,
  output logic [4:0]  resp_slot,
  output logic [21:0] resp_hit,
  output logic        resp_last,
  output logic        resp_overflow,
  output logic        resp_token_valid,
  output logic [4:0]  resp_token_slot,
  output logic        resp_token_overflow,
  input  logic        resp_ready,

  output logic        evt_close,
  output logic        evt_close_buffer,
  input  logic        evt_release,
  input  logic        evt_release_buffer,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_address,
  input  logic [15:0] cfg_write_data,
  output logic [15:0] cfg_read_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

endmodule
