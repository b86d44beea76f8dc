// Top level of the sample-shading interpolation unit.
module siu_top #(
  parameter int WINDOW_QUADS = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         q_valid,
  output logic         q_ready,
  input  logic [159:0] q_data,
  input  logic         s_valid,
  output logic         s_ready,
  input  logic [223:0] s_data,
  output logic         o_valid,
  input  logic         o_ready,
  output logic [303:0] o_data,
  input  logic         ahb_hsel,
  input  logic [4:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  scan_in,          // 3:0 are stitched after synthesis
  // verilator lint_on UNUSEDSIGNAL
  output logic [11:0]  scan_out
);

  // RESET
  logic core_rst_n;

  siu_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_n)
  );

  // CONFIGURATION
  logic         snapshot_round;
  logic [127:0] snapshot_sample_pos;
  logic         cfg_request;
  logic         cfg_acknowledge;
  logic         cfg_need;
  logic         quads_stopped;
  logic         pipeline_empty;
  logic         hold_quads;
  logic         config_valid;
  logic         shadow_round;
  logic [127:0] shadow_sample_pos;

  siu_ahb_regs u_ahb_regs (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .scan_en             (scan_en),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .snapshot_round      (snapshot_round),
    .snapshot_sample_pos (snapshot_sample_pos),
    .cfg_request         (cfg_request),
    .cfg_acknowledge     (cfg_acknowledge),
    .cfg_need            (cfg_need)
  );

  siu_config_shadow u_config_shadow (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .cfg_request         (cfg_request),
    .cfg_acknowledge     (cfg_acknowledge),
    .cfg_need            (cfg_need),
    .snapshot_round      (snapshot_round),
    .snapshot_sample_pos (snapshot_sample_pos),
    .quads_stopped       (quads_stopped),
    .pipeline_empty      (pipeline_empty),
    .hold_quads          (hold_quads),
    .config_valid        (config_valid),
    .shadow_round        (shadow_round),
    .shadow_sample_pos   (shadow_sample_pos)
  );

  // SETUP PACKETS
  logic         setup_accept;
  logic [1:0]   setups_accepted;
  logic         setup_valid;
  logic [5:0]   setup_slot;
  logic [191:0] setup_data;
  logic         setup_pop;

  siu_setup_buffer u_setup_buffer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .s_valid         (s_valid),
    .s_ready         (s_ready),
    .s_data          (s_data),
    .config_valid    (config_valid),
    .setup_accept    (setup_accept),
    .setups_accepted (setups_accepted),
    .head_valid      (setup_valid),
    .head_slot       (setup_slot),
    .head_data       (setup_data),
    .head_pop        (setup_pop)
  );

  // QUAD INGRESS
  logic         quad_accept;
  logic [1:0]   quad_accept_setups;
  logic         ingress_advance;
  logic         ingress_valid;
  logic [15:0]  ingress_coverage;
  logic [5:0]   ingress_slot;
  logic [5:0]   ingress_tag;
  logic [1:0]   ingress_setups;
  logic [95:0]  ingress_origin;

  siu_quad_ingress u_quad_ingress (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .q_valid            (q_valid),
    .q_ready            (q_ready),
    .q_data             (q_data),
    .config_valid       (config_valid),
    .hold_quads         (hold_quads),
    .setups_accepted    (setups_accepted),
    .setup_accept       (setup_accept),
    .quad_accept        (quad_accept),
    .quad_accept_setups (quad_accept_setups),
    .quads_stopped      (quads_stopped),
    .ingress_advance    (ingress_advance),
    .ingress_valid      (ingress_valid),
    .ingress_coverage   (ingress_coverage),
    .ingress_slot       (ingress_slot),
    .ingress_tag        (ingress_tag),
    .ingress_setups     (ingress_setups),
    .ingress_origin     (ingress_origin)
  );

  // QUAD QUEUE
  logic [3:0]   setups_waiting;
  logic         prefetch_valid;
  logic [5:0]   prefetch_slot;
  logic [5:0]   prefetch_tag;
  logic [1:0]   prefetch_setups;
  logic [95:0]  prefetch_origin;
  logic [63:0]  prefetch_order;
  logic [4:0]   prefetch_total;
  logic         window_take;
  logic         queue_idle;
  logic         queue_active;

  siu_quad_queue u_quad_queue (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .ingress_valid      (ingress_valid),
    .ingress_coverage   (ingress_coverage),
    .ingress_slot       (ingress_slot),
    .ingress_tag        (ingress_tag),
    .ingress_setups     (ingress_setups),
    .ingress_origin     (ingress_origin),
    .ingress_advance    (ingress_advance),
    .quad_accept        (quad_accept),
    .quad_accept_setups (quad_accept_setups),
    .setups_waiting     (setups_waiting),
    .prefetch_valid     (prefetch_valid),
    .prefetch_slot      (prefetch_slot),
    .prefetch_tag       (prefetch_tag),
    .prefetch_setups    (prefetch_setups),
    .prefetch_origin    (prefetch_origin),
    .prefetch_order     (prefetch_order),
    .prefetch_total     (prefetch_total),
    .window_take        (window_take),
    .queue_idle         (queue_idle),
    .queue_active       (queue_active)
  );

  // COMPACTION AND CROSSBAR
  logic [3:0]   result_return;
  logic [3:0]   cross_valid;
  logic [3:0]   cross_end;
  logic [3:0]   cross_last;
  logic [5:0]   cross_tag [4];
  logic [1:0]   cross_pixel [4];
  logic [1:0]   cross_sample [4];
  logic [5:0]   cross_slot [4];
  logic [95:0]  cross_origin [4];
  logic         cross_grd_valid;
  logic [5:0]   cross_grd_slot;
  logic [191:0] cross_grd_data;
  logic         window_empty;
  logic         credits_full;

  siu_compact #(
    .WINDOW_QUADS (WINDOW_QUADS)
  ) u_compact (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .prefetch_valid  (prefetch_valid),
    .prefetch_slot   (prefetch_slot),
    .prefetch_tag    (prefetch_tag),
    .prefetch_setups (prefetch_setups),
    .prefetch_origin (prefetch_origin),
    .prefetch_order  (prefetch_order),
    .prefetch_total  (prefetch_total),
    .window_take     (window_take),
    .queue_active    (queue_active),
    .setups_waiting  (setups_waiting),
    .setup_valid     (setup_valid),
    .setup_slot      (setup_slot),
    .setup_data      (setup_data),
    .setup_pop       (setup_pop),
    .result_return   (result_return),
    .cross_valid     (cross_valid),
    .cross_end       (cross_end),
    .cross_last      (cross_last),
    .cross_tag       (cross_tag),
    .cross_pixel     (cross_pixel),
    .cross_sample    (cross_sample),
    .cross_slot      (cross_slot),
    .cross_origin    (cross_origin),
    .cross_grd_valid (cross_grd_valid),
    .cross_grd_slot  (cross_grd_slot),
    .cross_grd_data  (cross_grd_data),
    .window_empty    (window_empty),
    .credits_full    (credits_full)
  );

  assign pipeline_empty = !ingress_valid && queue_idle && window_empty && credits_full;

  // LANE PORTS
  logic         lane_rst_n [4];
  logic         iss_valid [4];
  logic         iss_end [4];
  logic         iss_last [4];
  logic [5:0]   iss_tag [4];
  logic [1:0]   iss_pixel [4];
  logic [1:0]   iss_sample [4];
  logic [5:0]   iss_slot [4];
  logic [4:0]   iss_offset_x [4];
  logic [4:0]   iss_offset_y [4];
  logic [31:0]  iss_origin_i [4];
  logic [31:0]  iss_origin_j [4];
  logic [31:0]  iss_origin_w [4];
  logic         grd_valid [4];
  logic [5:0]   grd_slot [4];
  logic [191:0] grd_data [4];
  logic         cfg_round [4];
  logic         res_pop [4];
  logic         res_valid [4];
  logic         res_end [4];
  logic         res_last [4];
  logic [5:0]   res_tag [4];
  logic [1:0]   res_pixel [4];
  logic [1:0]   res_sample [4];
  logic [31:0]  res_i [4];
  logic [31:0]  res_j [4];
  logic [3:0]   head_valid;
  logic [3:0]   head_end;
  logic [74:0]  head_sample [4];
  logic [3:0]   head_pop;

  for (genvar k = 0; k < 4; k++) begin : g_port
    siu_transport u_transport (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .cross_valid     (cross_valid[k]),
      .cross_end       (cross_end[k]),
      .cross_last      (cross_last[k]),
      .cross_tag       (cross_tag[k]),
      .cross_pixel     (cross_pixel[k]),
      .cross_sample    (cross_sample[k]),
      .cross_slot      (cross_slot[k]),
      .cross_origin    (cross_origin[k]),
      .cross_grd_valid (cross_grd_valid),
      .cross_grd_slot  (cross_grd_slot),
      .cross_grd_data  (cross_grd_data),
      .sample_pos      (shadow_sample_pos),
      .shadow_round    (shadow_round),
      .lane_rst_n      (lane_rst_n[k]),
      .iss_valid       (iss_valid[k]),
      .iss_end         (iss_end[k]),
      .iss_last        (iss_last[k]),
      .iss_tag         (iss_tag[k]),
      .iss_pixel       (iss_pixel[k]),
      .iss_sample      (iss_sample[k]),
      .iss_slot        (iss_slot[k]),
      .iss_offset_x    (iss_offset_x[k]),
      .iss_offset_y    (iss_offset_y[k]),
      .iss_origin_i    (iss_origin_i[k]),
      .iss_origin_j    (iss_origin_j[k]),
      .iss_origin_w    (iss_origin_w[k]),
      .grd_valid       (grd_valid[k]),
      .grd_slot        (grd_slot[k]),
      .grd_data        (grd_data[k]),
      .cfg_round       (cfg_round[k])
    );

    siu_return_fifo u_return_fifo (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .issued        (cross_valid[k]),
      .res_pop       (res_pop[k]),
      .res_valid     (res_valid[k]),
      .res_end       (res_end[k]),
      .res_last      (res_last[k]),
      .res_tag       (res_tag[k]),
      .res_pixel     (res_pixel[k]),
      .res_sample    (res_sample[k]),
      .res_i         (res_i[k]),
      .res_j         (res_j[k]),
      .result_return (result_return[k]),
      .head_valid    (head_valid[k]),
      .head_end      (head_end[k]),
      .head_sample   (head_sample[k]),
      .head_pop      (head_pop[k])
    );
  end

  // PARTITIONS
  siu_lane u_lane0 (
    .clk          (clk),
    .rst_n        (lane_rst_n[0]),
    .iss_valid    (iss_valid[0]),
    .iss_end      (iss_end[0]),
    .iss_last     (iss_last[0]),
    .iss_tag      (iss_tag[0]),
    .iss_pixel    (iss_pixel[0]),
    .iss_sample   (iss_sample[0]),
    .iss_slot     (iss_slot[0]),
    .iss_offset_x (iss_offset_x[0]),
    .iss_offset_y (iss_offset_y[0]),
    .iss_origin_i (iss_origin_i[0]),
    .iss_origin_j (iss_origin_j[0]),
    .iss_origin_w (iss_origin_w[0]),
    .grd_valid    (grd_valid[0]),
    .grd_slot     (grd_slot[0]),
    .grd_data     (grd_data[0]),
    .res_pop      (res_pop[0]),
    .res_valid    (res_valid[0]),
    .res_end      (res_end[0]),
    .res_last     (res_last[0]),
    .res_tag      (res_tag[0]),
    .res_pixel    (res_pixel[0]),
    .res_sample   (res_sample[0]),
    .res_i        (res_i[0]),
    .res_j        (res_j[0]),
    .cfg_round    (cfg_round[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4])
  );

  siu_lane u_lane1 (
    .clk          (clk),
    .rst_n        (lane_rst_n[1]),
    .iss_valid    (iss_valid[1]),
    .iss_end      (iss_end[1]),
    .iss_last     (iss_last[1]),
    .iss_tag      (iss_tag[1]),
    .iss_pixel    (iss_pixel[1]),
    .iss_sample   (iss_sample[1]),
    .iss_slot     (iss_slot[1]),
    .iss_offset_x (iss_offset_x[1]),
    .iss_offset_y (iss_offset_y[1]),
    .iss_origin_i (iss_origin_i[1]),
    .iss_origin_j (iss_origin_j[1]),
    .iss_origin_w (iss_origin_w[1]),
    .grd_valid    (grd_valid[1]),
    .grd_slot     (grd_slot[1]),
    .grd_data     (grd_data[1]),
    .res_pop      (res_pop[1]),
    .res_valid    (res_valid[1]),
    .res_end      (res_end[1]),
    .res_last     (res_last[1]),
    .res_tag      (res_tag[1]),
    .res_pixel    (res_pixel[1]),
    .res_sample   (res_sample[1]),
    .res_i        (res_i[1]),
    .res_j        (res_j[1]),
    .cfg_round    (cfg_round[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6])
  );

  siu_lane u_lane2 (
    .clk          (clk),
    .rst_n        (lane_rst_n[2]),
    .iss_valid    (iss_valid[2]),
    .iss_end      (iss_end[2]),
    .iss_last     (iss_last[2]),
    .iss_tag      (iss_tag[2]),
    .iss_pixel    (iss_pixel[2]),
    .iss_sample   (iss_sample[2]),
    .iss_slot     (iss_slot[2]),
    .iss_offset_x (iss_offset_x[2]),
    .iss_offset_y (iss_offset_y[2]),
    .iss_origin_i (iss_origin_i[2]),
    .iss_origin_j (iss_origin_j[2]),
    .iss_origin_w (iss_origin_w[2]),
    .grd_valid    (grd_valid[2]),
    .grd_slot     (grd_slot[2]),
    .grd_data     (grd_data[2]),
    .res_pop      (res_pop[2]),
    .res_valid    (res_valid[2]),
    .res_end      (res_end[2]),
    .res_last     (res_last[2]),
    .res_tag      (res_tag[2]),
    .res_pixel    (res_pixel[2]),
    .res_sample   (res_sample[2]),
    .res_i        (res_i[2]),
    .res_j        (res_j[2]),
    .cfg_round    (cfg_round[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[9:8]),
    .scan_out     (scan_out[9:8])
  );

  siu_lane u_lane3 (
    .clk          (clk),
    .rst_n        (lane_rst_n[3]),
    .iss_valid    (iss_valid[3]),
    .iss_end      (iss_end[3]),
    .iss_last     (iss_last[3]),
    .iss_tag      (iss_tag[3]),
    .iss_pixel    (iss_pixel[3]),
    .iss_sample   (iss_sample[3]),
    .iss_slot     (iss_slot[3]),
    .iss_offset_x (iss_offset_x[3]),
    .iss_offset_y (iss_offset_y[3]),
    .iss_origin_i (iss_origin_i[3]),
    .iss_origin_j (iss_origin_j[3]),
    .iss_origin_w (iss_origin_w[3]),
    .grd_valid    (grd_valid[3]),
    .grd_slot     (grd_slot[3]),
    .grd_data     (grd_data[3]),
    .res_pop      (res_pop[3]),
    .res_valid    (res_valid[3]),
    .res_end      (res_end[3]),
    .res_last     (res_last[3]),
    .res_tag      (res_tag[3]),
    .res_pixel    (res_pixel[3]),
    .res_sample   (res_sample[3]),
    .res_i        (res_i[3]),
    .res_j        (res_j[3]),
    .cfg_round    (cfg_round[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:10]),
    .scan_out     (scan_out[11:10])
  );

  assign scan_out[3:0] = 4'b0000;

  // OUTPUT
  siu_drain u_drain (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_end    (head_end),
    .head_sample (head_sample),
    .head_pop    (head_pop),
    .o_valid     (o_valid),
    .o_ready     (o_ready),
    .o_data      (o_data)
  );

endmodule
