// Layer partition

module hru_layer #(
  parameter int WALKERS = 6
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

  logic                     core_rst_n;

  logic                     initialized;
  logic                     write_buffer;
  logic                     issue_slot;
  logic                     pipeline_busy;
  logic                     issue_valid;
  logic [9:0]               issue_superstrip;
  logic [21:0]              issue_hit;
  logic [8:0]               issue_index;
  logic [1:0]               buffer_closed;
  logic [1:0]               buffer_released;
  logic [1:0]               overflow;
  logic                     write_overflow;
  logic [9:0]               hit_count;
  logic                     overflow_closed;

  logic                     bank_write_valid;
  logic [1:0]               bank_write_bank;
  logic [7:0]               bank_write_row;
  logic [30:0]              bank_write_data;

  logic                     lookup_valid;
  logic                     lookup_buffer;
  logic [9:0]               lookup_superstrip;
  logic [1:0]               lookup_blocked;
  logic [8:0]               lookup_tail;
  logic [8:0]               lookup_head;
  logic                     lookup_live;

  logic [2:0]               active_walkers;
  logic [WALKERS-1:0]       walker_busy;
  logic [WALKERS-1:0]       walker_available;
  logic [WALKERS-1:0]       walker_load;
  logic [4:0]               load_slot;
  logic                     load_buffer;
  logic                     load_overflow;
  logic [WALKERS-1:0]       walker_request;
  logic [WALKERS-1:0][1:0]  walker_bank;
  logic [WALKERS-1:0][7:0]  walker_row;
  logic [WALKERS-1:0]       walker_grant;
  logic [WALKERS-1:0][30:0] walker_data;
  logic [WALKERS-1:0]       hit_valid;
  logic [WALKERS-1:0][28:0] hit_entry;
  logic [WALKERS-1:0]       hit_pop;

  logic                     token_valid;
  logic [4:0]               token_slot;
  logic                     token_overflow;
  logic                     token_space;

  // Retime the core reset once for its fanout. The logic leaves reset one cycle after the port, which is long
  // before the first transfer, because link_ready stays low through table initialization.
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // Leave the chains to scan insertion
  assign scan_out = '0;

  layer_link u_link (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .link_valid       (link_valid),
    .link_eoe         (link_eoe),
    .link_data        (link_data),
    .link_ready       (link_ready),
    .initialized      (initialized),
    .buffer_closed    (buffer_closed),
    .issue_slot       (issue_slot),
    .pipeline_busy    (pipeline_busy),
    .buffer_released  (buffer_released),
    .write_buffer     (write_buffer),
    .issue_valid      (issue_valid),
    .issue_superstrip (issue_superstrip),
    .issue_hit        (issue_hit),
    .issue_index      (issue_index),
    .evt_close        (evt_close),
    .evt_close_buffer (evt_close_buffer),
    .overflow         (overflow),
    .write_overflow   (write_overflow),
    .hit_count        (hit_count),
    .overflow_closed  (overflow_closed)
  );

  layer_table u_table (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_mode          (scan_mode),
    .initialized        (initialized),
    .write_buffer       (write_buffer),
    .issue_valid        (issue_valid),
    .issue_superstrip   (issue_superstrip),
    .issue_hit          (issue_hit),
    .issue_index        (issue_index),
    .issue_slot         (issue_slot),
    .pipeline_busy      (pipeline_busy),
    .bank_write_valid   (bank_write_valid),
    .bank_write_bank    (bank_write_bank),
    .bank_write_row     (bank_write_row),
    .bank_write_data    (bank_write_data),
    .evt_close          (evt_close),
    .evt_close_buffer   (evt_close_buffer),
    .evt_release        (evt_release),
    .evt_release_buffer (evt_release_buffer),
    .buffer_closed      (buffer_closed),
    .buffer_released    (buffer_released),
    .lookup_valid       (lookup_valid),
    .lookup_buffer      (lookup_buffer),
    .lookup_superstrip  (lookup_superstrip),
    .lookup_blocked     (lookup_blocked),
    .lookup_tail        (lookup_tail),
    .lookup_head        (lookup_head),
    .lookup_live        (lookup_live)
  );

  layer_dispatch #(
    .WALKERS (WALKERS)
  ) u_dispatch (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_mode         (scan_mode),
    .req_valid         (req_valid),
    .req_slot          (req_slot),
    .req_event         (req_event),
    .req_superstrip    (req_superstrip),
    .active_walkers    (active_walkers),
    .walker_available  (walker_available),
    .overflow          (overflow),
    .token_space       (token_space),
    .lookup_valid      (lookup_valid),
    .lookup_buffer     (lookup_buffer),
    .lookup_superstrip (lookup_superstrip),
    .lookup_blocked    (lookup_blocked),
    .lookup_live       (lookup_live),
    .walker_load       (walker_load),
    .load_slot         (load_slot),
    .load_buffer       (load_buffer),
    .load_overflow     (load_overflow),
    .token_valid       (token_valid),
    .token_slot        (token_slot),
    .token_overflow    (token_overflow)
  );

  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_walker
    layer_walker u_walker (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_mode     (scan_mode),
      .load          (walker_load[walker]),
      .load_slot     (load_slot),
      .load_tail     (lookup_tail),
      .load_head     (lookup_head),
      .load_buffer   (load_buffer),
      .load_overflow (load_overflow),
      .busy          (walker_busy[walker]),
      .available     (walker_available[walker]),
      .bank_request  (walker_request[walker]),
      .bank          (walker_bank[walker]),
      .bank_row      (walker_row[walker]),
      .bank_grant    (walker_grant[walker]),
      .bank_data     (walker_data[walker]),
      .hit_valid     (hit_valid[walker]),
      .hit_entry     (hit_entry[walker]),
      .hit_pop       (hit_pop[walker])
    );
  end

  layer_banks #(
    .WALKERS (WALKERS)
  ) u_banks (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .writer_valid   (bank_write_valid),
    .writer_bank    (bank_write_bank),
    .writer_row     (bank_write_row),
    .writer_data    (bank_write_data),
    .walker_request (walker_request),
    .walker_bank    (walker_bank),
    .walker_row     (walker_row),
    .walker_grant   (walker_grant),
    .walker_data    (walker_data)
  );

  layer_resp #(
    .WALKERS (WALKERS)
  ) u_resp (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_mode           (scan_mode),
    .hit_valid           (hit_valid),
    .hit_entry           (hit_entry),
    .hit_pop             (hit_pop),
    .token_valid         (token_valid),
    .token_slot          (token_slot),
    .token_overflow      (token_overflow),
    .token_space         (token_space),
    .resp_ready          (resp_ready),
    .resp_valid          (resp_valid),
    .resp_slot           (resp_slot),
    .resp_hit            (resp_hit),
    .resp_last           (resp_last),
    .resp_overflow       (resp_overflow),
    .resp_token_valid    (resp_token_valid),
    .resp_token_slot     (resp_token_slot),
    .resp_token_overflow (resp_token_overflow)
  );

  layer_cfg #(
    .WALKERS (WALKERS)
  ) u_cfg (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_address     (cfg_address),
    .cfg_write_data  (cfg_write_data[2:0]),
    .cfg_read_data   (cfg_read_data),
    .initialized     (initialized),
    .write_buffer    (write_buffer),
    .buffer_closed   (buffer_closed),
    .write_overflow  (write_overflow),
    .hit_count       (hit_count),
    .overflow_closed (overflow_closed),
    .walker_busy     (walker_busy),
    .active_walkers  (active_walkers)
  );

endmodule
