// Port enable check

module port_enable_check (
  input logic       clk,
  input logic       pclk,
  input logic       rst_n,
  input logic       presetn,
  input logic [7:0] layer_up
);

  logic port_enable;
  logic core_quiet;
  logic core_ready;
  logic past_valid = 1'b0;

  reset_sync u_reset (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .layer_up        (layer_up),
    .core_rst_n      (),
    .layer_rst_n     (),
    .cfg_rst_n       (),
    .layer_cfg_rst_n (),
    .apb_rst_n       (),
    .core_quiet      (core_quiet),
    .core_in_reset   (),
    .core_ready      (core_ready),
    .port_enable     (port_enable)
  );

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  // Match the registered port enable with the whole reset chain from the
  // second cycle on, whatever the start state
  always_comb begin
    if (past_valid)
      assert (port_enable == (core_quiet && core_ready));
  end

endmodule
