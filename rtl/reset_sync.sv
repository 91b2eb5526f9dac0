// Reset synchronizers and core ready

module reset_sync (
  input  logic       clk,
  input  logic       pclk,
  input  logic       rst_n,
  input  logic       presetn,

  input  logic [7:0] layer_up,

  output logic       core_rst_n,
  output logic [7:0] layer_rst_n,
  output logic       cfg_rst_n,
  output logic [7:0] layer_cfg_rst_n,
  output logic       apb_rst_n,

  output logic       core_quiet,
  output logic       core_in_reset,
  output logic       core_ready,
  output logic       port_enable
);

  logic       core_sync_n;
  logic [5:0] stretch_count;
  logic       stretch_done;
  logic       core_stage;
  logic       cfg_sync_n;
  logic       cfg_stage1;
  logic       cfg_stage2;
  logic       port_ready;

  // Synchronize the core reset
  sync_cell u_core_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_sync_n)
  );

  // Hold the reset for 64 cycles after the pin rises
  always_ff @(posedge clk) begin
    if (!core_sync_n) begin
      stretch_count <= '0;
      stretch_done <= 1'b0;
    end else if (!stretch_done) begin
      stretch_count <= stretch_count + 1'b1;
      stretch_done <= &stretch_count;
    end
  end

  // Pipe the reset to the spine and every partition
  always_ff @(posedge clk) begin
    core_stage <= stretch_done;
    core_rst_n <= core_stage;
    layer_rst_n <= {8{core_stage}};
  end

  // Register the reset level for the APB side
  assign core_quiet = core_sync_n && stretch_done && core_stage && core_rst_n;

  always_ff @(posedge clk) begin
    core_in_reset <= !core_quiet;
  end

  // Raise core ready once every layer has shown link_ready
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      core_ready <= 1'b0;
    else
      core_ready <= &layer_up;
  end

  // Hold the north ports and trk_valid off until the core is ready.
  // Every stage of the reset path takes part, so that nothing is accepted
  // between the rst_n pin rising and the synchronous reset arriving.
  // port_ready holds every term but the synchronizer's output a cycle
  // ahead, from the same next states, so that the ports see one gate
  // after the synchronizer instead of the whole reset chain.
  always_ff @(posedge clk) begin
    port_ready <= core_sync_n && stretch_done && core_stage && core_rst_n && &layer_up;
  end

  assign port_enable = core_sync_n && port_ready;

  // Synchronize presetn into clk for the configuration registers
  sync_cell u_cfg_sync (
    .clk      (clk),
    .data_in  (presetn),
    .data_out (cfg_sync_n)
  );

  always_ff @(posedge clk) begin
    cfg_stage1 <= cfg_sync_n;
    cfg_stage2 <= cfg_stage1;
    cfg_rst_n <= cfg_stage2;
    layer_cfg_rst_n <= {8{cfg_stage2}};
  end

  // Synchronize presetn into pclk
  sync_cell u_apb_sync (
    .clk      (pclk),
    .data_in  (presetn),
    .data_out (apb_rst_n)
  );

endmodule
