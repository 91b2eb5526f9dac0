// Grade and hit-cap lockstep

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

  timeunit 1ns;
  timeprecision 1ps;

  // Outputs of both copies
  logic [7:0]   grade_hit_ready,   cap_hit_ready;
  logic         grade_road_ready,  cap_road_ready;
  logic         grade_trk_valid,   cap_trk_valid;
  logic [223:0] grade_trk_lane,    cap_trk_lane;
  logic [27:0]  grade_trk_done,    cap_trk_done;
  logic [31:0]  grade_apb_prdata,  cap_apb_prdata;
  logic         grade_apb_pready,  cap_apb_pready;
  logic         grade_apb_pslverr, cap_apb_pslverr;
  logic [39:0]  grade_scan_out,    cap_scan_out;

  // Grade copy
  hru_grade u_grade (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .hit_valid   (hit_valid),
    .hit_ready   (grade_hit_ready),
    .hit_eoe     (hit_eoe),
    .hit_data    (hit_data),
    .road_valid  (road_valid),
    .road_ready  (grade_road_ready),
    .road_data   (road_data),
    .trk_valid   (grade_trk_valid),
    .trk_ready   (trk_ready),
    .trk_lane    (grade_trk_lane),
    .trk_done    (grade_trk_done),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (grade_apb_prdata),
    .apb_pready  (grade_apb_pready),
    .apb_pslverr (grade_apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (grade_scan_out)
  );

  // Hit-cap copy
  hru_cap u_cap (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .hit_valid   (hit_valid),
    .hit_ready   (cap_hit_ready),
    .hit_eoe     (hit_eoe),
    .hit_data    (hit_data),
    .road_valid  (road_valid),
    .road_ready  (cap_road_ready),
    .road_data   (road_data),
    .trk_valid   (cap_trk_valid),
    .trk_ready   (trk_ready),
    .trk_lane    (cap_trk_lane),
    .trk_done    (cap_trk_done),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (cap_apb_prdata),
    .apb_pready  (cap_apb_pready),
    .apb_pslverr (cap_apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (cap_scan_out)
  );

  // Drive the ports from the grade
  assign hit_ready   = grade_hit_ready;
  assign road_ready  = grade_road_ready;
  assign trk_valid   = grade_trk_valid;
  assign trk_lane    = grade_trk_lane;
  assign trk_done    = grade_trk_done;
  assign apb_prdata  = grade_apb_prdata;
  assign apb_pready  = grade_apb_pready;
  assign apb_pslverr = grade_apb_pslverr;
  assign scan_out    = grade_scan_out;

  // Comparison state
  longint clk_cycles = 0;
  longint pclk_cycles = 0;
  bit stopped = 0;

  // Compare one port, stopping at the first difference
  function automatic void compare(string port, string domain, longint cycles, logic [255:0] grade_value,
                                  logic [255:0] cap_value);
    if (grade_value === cap_value)
      return;
    stopped = 1;
    $fatal(1, "lockstep: %s differs at %0.3f ns, on the %s edge after %0d %s cycles compared: grade 0x%0h, hit cap 0x%0h",
           port, $realtime, domain, cycles, domain, grade_value, cap_value);
  endfunction

  // Compare every port on clk
  always @(posedge clk) begin
    compare("hit_ready", "clk", clk_cycles, 256'(grade_hit_ready), 256'(cap_hit_ready));
    compare("road_ready", "clk", clk_cycles, 256'(grade_road_ready), 256'(cap_road_ready));
    compare("trk_valid", "clk", clk_cycles, 256'(grade_trk_valid), 256'(cap_trk_valid));
    compare("trk_lane", "clk", clk_cycles, 256'(grade_trk_lane), 256'(cap_trk_lane));
    compare("trk_done", "clk", clk_cycles, 256'(grade_trk_done), 256'(cap_trk_done));
    compare("apb_prdata", "clk", clk_cycles, 256'(grade_apb_prdata), 256'(cap_apb_prdata));
    compare("apb_pready", "clk", clk_cycles, 256'(grade_apb_pready), 256'(cap_apb_pready));
    compare("apb_pslverr", "clk", clk_cycles, 256'(grade_apb_pslverr), 256'(cap_apb_pslverr));
    compare("scan_out", "clk", clk_cycles, 256'(grade_scan_out), 256'(cap_scan_out));
    clk_cycles++;
  end

  // Compare the APB ports on pclk
  always @(posedge pclk) begin
    compare("apb_prdata", "pclk", pclk_cycles, 256'(grade_apb_prdata), 256'(cap_apb_prdata));
    compare("apb_pready", "pclk", pclk_cycles, 256'(grade_apb_pready), 256'(cap_apb_pready));
    compare("apb_pslverr", "pclk", pclk_cycles, 256'(grade_apb_pslverr), 256'(cap_apb_pslverr));
    pclk_cycles++;
  end

  // Report the count for the script
  final begin
    if (stopped)
      $display("LOCKSTEP stopped at the first difference");
    else
      $display("LOCKSTEP clk %0d pclk %0d identical", clk_cycles, pclk_cycles);
  end

endmodule
