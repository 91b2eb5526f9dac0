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

  logic         core_rst_n;
  logic [7:0]   layer_rst_n;
  logic         cfg_rst_n;
  logic [7:0]   layer_cfg_rst_n;
  logic         apb_rst_n;
  logic         core_quiet;
  logic         core_in_reset;
  logic         core_ready;
  logic         port_enable;
  logic [7:0]   layer_up;

  logic [7:0]   hit_ready_core;
  logic         road_ready_core;
  logic         trk_valid_core;
  logic         apb_pready_bus;
  logic         apb_pslverr_bus;

  logic [7:0]   link_valid;
  logic [7:0]   link_eoe;
  logic [255:0] link_data;
  logic [7:0]   link_ready;

  logic [7:0]   req_valid;
  logic [39:0]  req_slot;
  logic [7:0]   req_event;
  logic [79:0]  req_superstrip;

  logic [7:0]   resp_valid;
  logic [39:0]  resp_slot;
  logic [175:0] resp_hit;
  logic [7:0]   resp_last;
  logic [7:0]   resp_overflow;
  logic [7:0]   resp_token_valid;
  logic [39:0]  resp_token_slot;
  logic [7:0]   resp_token_overflow;
  logic [7:0]   resp_ready;

  logic [7:0]   evt_close;
  logic [7:0]   evt_close_buffer;
  logic [7:0]   evt_release;
  logic [7:0]   evt_release_buffer;

  logic [7:0]   cfg_valid;
  logic [7:0]   cfg_write;
  logic [31:0]  cfg_address;
  logic [127:0] cfg_write_data;
  logic [127:0] cfg_read_data;

  logic         alloc_valid;
  logic [4:0]   alloc_slot;
  logic [19:0]  alloc_road;
  logic         alloc_event;
  logic         free_valid;
  logic [4:0]   free_slot;
  logic         free_event;
  logic         release_valid;
  logic         release_event;
  logic         end_pending;
  logic         road_accepted;
  logic         road_open;
  logic         road_event;
  logic [5:0]   busy_slots;
  logic         counter_clear;
  logic [31:0]  count_roads;
  logic [31:0]  count_completions;
  logic [31:0]  count_hits;
  logic [31:0]  count_events;
  logic [31:0]  count_stalls;
  logic [31:0]  count_overflows;

  // Resets
  reset_sync u_reset (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .layer_up        (layer_up),
    .core_rst_n      (core_rst_n),
    .layer_rst_n     (layer_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .layer_cfg_rst_n (layer_cfg_rst_n),
    .apb_rst_n       (apb_rst_n),
    .core_quiet      (core_quiet),
    .core_in_reset   (core_in_reset),
    .core_ready      (core_ready),
    .port_enable     (port_enable)
  );

  // Gate the handshake outputs with the reset pins. The pins reach these
  // outputs only, and close them before the synchronized resets arrive.
  assign hit_ready = hit_ready_core & {8{rst_n}};
  assign road_ready = road_ready_core && rst_n;
  assign trk_valid = trk_valid_core && rst_n;
  assign apb_pready = apb_pready_bus && presetn;
  assign apb_pslverr = apb_pslverr_bus && presetn;

  // Hit links
  for (genvar layer = 0; layer < 8; layer++) begin : g_link
    spine_link u_link (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .port_enable (port_enable),
      .hit_valid   (hit_valid[layer]),
      .hit_ready   (hit_ready_core[layer]),
      .hit_eoe     (hit_eoe[layer]),
      .hit_data    (hit_data[32*layer +: 32]),
      .link_valid  (link_valid[layer]),
      .link_eoe    (link_eoe[layer]),
      .link_data   (link_data[32*layer +: 32]),
      .link_ready  (link_ready[layer]),
      .layer_up    (layer_up[layer])
    );
  end

  // Road input and slots
  spine_road u_road (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .port_enable        (port_enable),
    .road_valid         (road_valid),
    .road_ready         (road_ready_core),
    .road_data          (road_data),
    .evt_close          (evt_close),
    .evt_close_buffer   (evt_close_buffer),
    .evt_release        (evt_release),
    .evt_release_buffer (evt_release_buffer),
    .req_valid          (req_valid),
    .req_slot           (req_slot),
    .req_event          (req_event),
    .req_superstrip     (req_superstrip),
    .alloc_valid        (alloc_valid),
    .alloc_slot         (alloc_slot),
    .alloc_road         (alloc_road),
    .alloc_event        (alloc_event),
    .free_valid         (free_valid),
    .free_slot          (free_slot),
    .free_event         (free_event),
    .release_valid      (release_valid),
    .release_event      (release_event),
    .end_pending        (end_pending),
    .road_accepted      (road_accepted),
    .road_open          (road_open),
    .road_event         (road_event),
    .busy_slots         (busy_slots)
  );

  // Output merge
  spine_merge u_merge (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .port_enable         (port_enable),
    .resp_valid          (resp_valid),
    .resp_slot           (resp_slot),
    .resp_hit            (resp_hit),
    .resp_last           (resp_last),
    .resp_overflow       (resp_overflow),
    .resp_token_valid    (resp_token_valid),
    .resp_token_slot     (resp_token_slot),
    .resp_token_overflow (resp_token_overflow),
    .resp_ready          (resp_ready),
    .trk_valid           (trk_valid_core),
    .trk_ready           (trk_ready),
    .trk_lane            (trk_lane),
    .trk_done            (trk_done),
    .alloc_valid         (alloc_valid),
    .alloc_slot          (alloc_slot),
    .alloc_road          (alloc_road),
    .alloc_event         (alloc_event),
    .release_valid       (release_valid),
    .release_event       (release_event),
    .end_pending         (end_pending),
    .free_valid          (free_valid),
    .free_slot           (free_slot),
    .free_event          (free_event),
    .road_accepted       (road_accepted),
    .counter_clear       (counter_clear),
    .count_roads         (count_roads),
    .count_completions   (count_completions),
    .count_hits          (count_hits),
    .count_events        (count_events),
    .count_stalls        (count_stalls),
    .count_overflows     (count_overflows)
  );

  // Register block
  spine_apb u_apb (
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr[11:2]),
    .apb_pwdata        (apb_pwdata[15:0]),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready_bus),
    .apb_pslverr       (apb_pslverr_bus),
    .clk               (clk),
    .cfg_rst_n         (cfg_rst_n),
    .core_quiet        (core_quiet),
    .core_in_reset     (core_in_reset),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_address       (cfg_address),
    .cfg_write_data    (cfg_write_data),
    .cfg_read_data     (cfg_read_data),
    .core_ready        (core_ready),
    .road_open         (road_open),
    .road_event        (road_event),
    .busy_slots        (busy_slots),
    .count_roads       (count_roads),
    .count_completions (count_completions),
    .count_hits        (count_hits),
    .count_events      (count_events),
    .count_stalls      (count_stalls),
    .count_overflows   (count_overflows),
    .counter_clear     (counter_clear)
  );

  // Spine chains are inserted by the flow
  assign scan_out[39:32] = '0;

  // Layer 0
  hru_layer u_layer0 (
    .clk                 (clk),
    .rst_n               (layer_rst_n[0]),
    .cfg_rst_n           (layer_cfg_rst_n[0]),
    .link_valid          (link_valid[0]),
    .link_eoe            (link_eoe[0]),
    .link_data           (link_data[31:0]),
    .link_ready          (link_ready[0]),
    .req_valid           (req_valid[0]),
    .req_slot            (req_slot[4:0]),
    .req_event           (req_event[0]),
    .req_superstrip      (req_superstrip[9:0]),
    .resp_valid          (resp_valid[0]),
    .resp_slot           (resp_slot[4:0]),
    .resp_hit            (resp_hit[21:0]),
    .resp_last           (resp_last[0]),
    .resp_overflow       (resp_overflow[0]),
    .resp_token_valid    (resp_token_valid[0]),
    .resp_token_slot     (resp_token_slot[4:0]),
    .resp_token_overflow (resp_token_overflow[0]),
    .resp_ready          (resp_ready[0]),
    .evt_close           (evt_close[0]),
    .evt_close_buffer    (evt_close_buffer[0]),
    .evt_release         (evt_release[0]),
    .evt_release_buffer  (evt_release_buffer[0]),
    .cfg_valid           (cfg_valid[0]),
    .cfg_write           (cfg_write[0]),
    .cfg_address         (cfg_address[3:0]),
    .cfg_write_data      (cfg_write_data[15:0]),
    .cfg_read_data       (cfg_read_data[15:0]),
    .scan_en             (scan_en),
    .scan_mode           (test_mode),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0])
  );

  // Layer 1
  hru_layer u_layer1 (
    .clk                 (clk),
    .rst_n               (layer_rst_n[1]),
    .cfg_rst_n           (layer_cfg_rst_n[1]),
    .link_valid          (link_valid[1]),
    .link_eoe            (link_eoe[1]),
    .link_data           (link_data[63:32]),
    .link_ready          (link_ready[1]),
    .req_valid           (req_valid[1]),
    .req_slot            (req_slot[9:5]),
    .req_event           (req_event[1]),
    .req_superstrip      (req_superstrip[19:10]),
    .resp_valid          (resp_valid[1]),
    .resp_slot           (resp_slot[9:5]),
    .resp_hit            (resp_hit[43:22]),
    .resp_last           (resp_last[1]),
    .resp_overflow       (resp_overflow[1]),
    .resp_token_valid    (resp_token_valid[1]),
    .resp_token_slot     (resp_token_slot[9:5]),
    .resp_token_overflow (resp_token_overflow[1]),
    .resp_ready          (resp_ready[1]),
    .evt_close           (evt_close[1]),
    .evt_close_buffer    (evt_close_buffer[1]),
    .evt_release         (evt_release[1]),
    .evt_release_buffer  (evt_release_buffer[1]),
    .cfg_valid           (cfg_valid[1]),
    .cfg_write           (cfg_write[1]),
    .cfg_address         (cfg_address[7:4]),
    .cfg_write_data      (cfg_write_data[31:16]),
    .cfg_read_data       (cfg_read_data[31:16]),
    .scan_en             (scan_en),
    .scan_mode           (test_mode),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4])
  );

  // Layer 2
  hru_layer u_layer2 (
    .clk                 (clk),
    .rst_n               (layer_rst_n[2]),
    .cfg_rst_n           (layer_cfg_rst_n[2]),
    .link_valid          (link_valid[2]),
    .link_eoe            (link_eoe[2]),
    .link_data           (link_data[95:64]),
    .link_ready          (link_ready[2]),
    .req_valid           (req_valid[2]),
    .req_slot            (req_slot[14:10]),
    .req_event           (req_event[2]),
    .req_superstrip      (req_superstrip[29:20]),
    .resp_valid          (resp_valid[2]),
    .resp_slot           (resp_slot[14:10]),
    .resp_hit            (resp_hit[65:44]),
    .resp_last           (resp_last[2]),
    .resp_overflow       (resp_overflow[2]),
    .resp_token_valid    (resp_token_valid[2]),
    .resp_token_slot     (resp_token_slot[14:10]),
    .resp_token_overflow (resp_token_overflow[2]),
    .resp_ready          (resp_ready[2]),
    .evt_close           (evt_close[2]),
    .evt_close_buffer    (evt_close_buffer[2]),
    .evt_release         (evt_release[2]),
    .evt_release_buffer  (evt_release_buffer[2]),
    .cfg_valid           (cfg_valid[2]),
    .cfg_write           (cfg_write[2]),
    .cfg_address         (cfg_address[11:8]),
    .cfg_write_data      (cfg_write_data[47:32]),
    .cfg_read_data       (cfg_read_data[47:32]),
    .scan_en             (scan_en),
    .scan_mode           (test_mode),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8])
  );

  // Layer 3
  hru_layer u_layer3 (
    .clk                 (clk),
    .rst_n               (layer_rst_n[3]),
    .cfg_rst_n           (layer_cfg_rst_n[3]),
    .link_valid          (link_valid[3]),
    .link_eoe            (link_eoe[3]),
    .link_data           (link_data[127:96]),
    .link_ready          (link_ready[3]),
    .req_valid           (req_valid[3]),
    .req_slot            (req_slot[19:15]),
    .req_event           (req_event[3]),
    .req_superstrip      (req_superstrip[39:30]),
    .resp_valid          (resp_valid[3]),
    .resp_slot           (resp_slot[19:15]),
    .resp_hit            (resp_hit[87:66]),
    .resp_last           (resp_last[3]),
    .resp_overflow       (resp_overflow[3]),
    .resp_token_valid    (resp_token_valid[3]),
    .resp_token_slot     (resp_token_slot[19:15]),
    .resp_token_overflow (resp_token_overflow[3]),
    .resp_ready          (resp_ready[3]),
    .evt_close           (evt_close[3]),
    .evt_close_buffer    (evt_close_buffer[3]),
    .evt_release         (evt_release[3]),
    .evt_release_buffer  (evt_release_buffer[3]),
    .cfg_valid           (cfg_valid[3]),
    .cfg_write           (cfg_write[3]),
    .cfg_address         (cfg_address[15:12]),
    .cfg_write_data      (cfg_write_data[63:48]),
    .cfg_read_data       (cfg_read_data[63:48]),
    .scan_en             (scan_en),
    .scan_mode           (test_mode),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12])
  );

  // Layer 4
  hru_layer u_layer4 (
    .clk                 (clk),
    .rst_n               (layer_rst_n[4]),
    .cfg_rst_n           (layer_cfg_rst_n[4]),
    .link_valid          (link_valid[4]),
    .link_eoe            (link_eoe[4]),
    .link_data           (link_data[159:128]),
    .link_ready          (link_ready[4]),
    .req_valid           (req_valid[4]),
    .req_slot            (req_slot[24:20]),
    .req_event           (req_event[4]),
    .req_superstrip      (req_superstrip[49:40]),
    .resp_valid          (resp_valid[4]),
    .resp_slot           (resp_slot[24:20]),
    .resp_hit            (resp_hit[109:88]),
    .resp_last           (resp_last[4]),
    .resp_overflow       (resp_overflow[4]),
    .resp_token_valid    (resp_token_valid[4]),
    .resp_token_slot     (resp_token_slot[24:20]),
    .resp_token_overflow (resp_token_overflow[4]),
    .resp_ready          (resp_ready[4]),
    .evt_close           (evt_close[4]),
    .evt_close_buffer    (evt_close_buffer[4]),
    .evt_release         (evt_release[4]),
    .evt_release_buffer  (evt_release_buffer[4]),
    .cfg_valid           (cfg_valid[4]),
    .cfg_write           (cfg_write[4]),
    .cfg_address         (cfg_address[19:16]),
    .cfg_write_data      (cfg_write_data[79:64]),
    .cfg_read_data       (cfg_read_data[79:64]),
    .scan_en             (scan_en),
    .scan_mode           (test_mode),
    .scan_in             (scan_in[19:16]),
    .scan_out            (scan_out[19:16])
  );

  // Layer 5
  hru_layer u_layer5 (
    .clk                 (clk),
    .rst_n               (layer_rst_n[5]),
    .cfg_rst_n           (layer_cfg_rst_n[5]),
    .link_valid          (link_valid[5]),
    .link_eoe            (link_eoe[5]),
    .link_data           (link_data[191:160]),
    .link_ready          (link_ready[5]),
    .req_valid           (req_valid[5]),
    .req_slot            (req_slot[29:25]),
    .req_event           (req_event[5]),
    .req_superstrip      (req_superstrip[59:50]),
    .resp_valid          (resp_valid[5]),
    .resp_slot           (resp_slot[29:25]),
    .resp_hit            (resp_hit[131:110]),
    .resp_last           (resp_last[5]),
    .resp_overflow       (resp_overflow[5]),
    .resp_token_valid    (resp_token_valid[5]),
    .resp_token_slot     (resp_token_slot[29:25]),
    .resp_token_overflow (resp_token_overflow[5]),
    .resp_ready          (resp_ready[5]),
    .evt_close           (evt_close[5]),
    .evt_close_buffer    (evt_close_buffer[5]),
    .evt_release         (evt_release[5]),
    .evt_release_buffer  (evt_release_buffer[5]),
    .cfg_valid           (cfg_valid[5]),
    .cfg_write           (cfg_write[5]),
    .cfg_address         (cfg_address[23:20]),
    .cfg_write_data      (cfg_write_data[95:80]),
    .cfg_read_data       (cfg_read_data[95:80]),
    .scan_en             (scan_en),
    .scan_mode           (test_mode),
    .scan_in             (scan_in[23:20]),
    .scan_out            (scan_out[23:20])
  );

  // Layer 6
  hru_layer u_layer6 (
    .clk                 (clk),
    .rst_n               (layer_rst_n[6]),
    .cfg_rst_n           (layer_cfg_rst_n[6]),
    .link_valid          (link_valid[6]),
    .link_eoe            (link_eoe[6]),
    .link_data           (link_data[223:192]),
    .link_ready          (link_ready[6]),
    .req_valid           (req_valid[6]),
    .req_slot            (req_slot[34:30]),
    .req_event           (req_event[6]),
    .req_superstrip      (req_superstrip[69:60]),
    .resp_valid          (resp_valid[6]),
    .resp_slot           (resp_slot[34:30]),
    .resp_hit            (resp_hit[153:132]),
    .resp_last           (resp_last[6]),
    .resp_overflow       (resp_overflow[6]),
    .resp_token_valid    (resp_token_valid[6]),
    .resp_token_slot     (resp_token_slot[34:30]),
    .resp_token_overflow (resp_token_overflow[6]),
    .resp_ready          (resp_ready[6]),
    .evt_close           (evt_close[6]),
    .evt_close_buffer    (evt_close_buffer[6]),
    .evt_release         (evt_release[6]),
    .evt_release_buffer  (evt_release_buffer[6]),
    .cfg_valid           (cfg_valid[6]),
    .cfg_write           (cfg_write[6]),
    .cfg_address         (cfg_address[27:24]),
    .cfg_write_data      (cfg_write_data[111:96]),
    .cfg_read_data       (cfg_read_data[111:96]),
    .scan_en             (scan_en),
    .scan_mode           (test_mode),
    .scan_in             (scan_in[27:24]),
    .scan_out            (scan_out[27:24])
  );

  // Layer 7
  hru_layer u_layer7 (
    .clk                 (clk),
    .rst_n               (layer_rst_n[7]),
    .cfg_rst_n           (layer_cfg_rst_n[7]),
    .link_valid          (link_valid[7]),
    .link_eoe            (link_eoe[7]),
    .link_data           (link_data[255:224]),
    .link_ready          (link_ready[7]),
    .req_valid           (req_valid[7]),
    .req_slot            (req_slot[39:35]),
    .req_event           (req_event[7]),
    .req_superstrip      (req_superstrip[79:70]),
    .resp_valid          (resp_valid[7]),
    .resp_slot           (resp_slot[39:35]),
    .resp_hit            (resp_hit[175:154]),
    .resp_last           (resp_last[7]),
    .resp_overflow       (resp_overflow[7]),
    .resp_token_valid    (resp_token_valid[7]),
    .resp_token_slot     (resp_token_slot[39:35]),
    .resp_token_overflow (resp_token_overflow[7]),
    .resp_ready          (resp_ready[7]),
    .evt_close           (evt_close[7]),
    .evt_close_buffer    (evt_close_buffer[7]),
    .evt_release         (evt_release[7]),
    .evt_release_buffer  (evt_release_buffer[7]),
    .cfg_valid           (cfg_valid[7]),
    .cfg_write           (cfg_write[7]),
    .cfg_address         (cfg_address[31:28]),
    .cfg_write_data      (cfg_write_data[127:112]),
    .cfg_read_data       (cfg_read_data[127:112]),
    .scan_en             (scan_en),
    .scan_mode           (test_mode),
    .scan_in             (scan_in[31:28]),
    .scan_out            (scan_out[31:28])
  );

endmodule
