// Four-state reset check

`timescale 1ps/1ps

module fourstate_tb;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [7:0]   hit_ready;
  logic         road_ready;
  logic         trk_valid;
  logic [223:0] trk_lane;
  logic [27:0]  trk_done;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [39:0]  scan_out;
  logic [7:0]   lane_valid;
  integer       unknown = 0;

  always #555 clk = ~clk;
  always #5000 pclk = ~pclk;

  hru dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .hit_valid   (8'h00),
    .hit_ready   (hit_ready),
    .hit_eoe     (8'h00),
    .hit_data    (256'd0),
    .road_valid  (1'b0),
    .road_ready  (road_ready),
    .road_data   (100'd0),
    .trk_valid   (trk_valid),
    .trk_ready   (1'b1),
    .trk_lane    (trk_lane),
    .trk_done    (trk_done),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h000),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (40'd0),
    .scan_out    (scan_out)
  );

  for (genvar layer = 0; layer < 8; layer++) begin : g_lane
    assign lane_valid[layer] = trk_lane[28 * layer + 27];
  end

  // Count control outputs that are not 0 or 1
  task automatic check(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      unknown = unknown + 1;
      if (unknown <= 10)
        $display("fourstate: %s is %b at %0t ps", name, value, $time);
    end
  endtask

  // Hold both resets, release them, and watch the outputs after initialization
  initial begin
    $display("fourstate: resets low for 40 ns");
    #40000;
    presetn = 1'b1;
    rst_n = 1'b1;
    $display("fourstate: resets released, waiting 400 cycles");
    repeat (400) @(posedge clk);
    $display("fourstate: checking the control outputs for 100 cycles");
    repeat (100) begin
      @(negedge clk);
      check("hit_ready", hit_ready);
      check("road_ready", {7'd0, road_ready});
      check("trk_valid", {7'd0, trk_valid});
      check("trk_lane valid bits", lane_valid);
      check("trk_done valid", {7'd0, trk_done[26]});
      check("apb_pready", {7'd0, apb_pready});
      check("apb_pslverr", {7'd0, apb_pslverr});
    end
    if (hit_ready !== 8'hFF || road_ready !== 1'b0)
      $display("fourstate: after reset hit_ready is %b and road_ready %b, expected all ready and no road", hit_ready, road_ready);
    if (unknown == 0 && hit_ready === 8'hFF && road_ready === 1'b0)
      $display("fourstate: PASS");
    else
      $display("fourstate: FAIL with %0d unknown samples", unknown);
    $finish;
  end

endmodule
