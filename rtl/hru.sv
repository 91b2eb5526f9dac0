// Hit organizer and retrieval unit

module hru (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [7:0]   hit_valid,
  output logic [7:0]   hit_ready,
  input  logic [7:0]   hit_eoe,
  input  logic [255:0] hit_data,

  input  logic         road_valid,
  output logic         road_ready,
  input  logic [99:0]  road_data,

  output logic         trk_valid,
  input  logic         trk_ready,
  output logic [223:0] trk_lane,
  output logic [27:0]  trk_done,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

endmodule
