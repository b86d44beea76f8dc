// Transport register of one lane at its partition's pin edge.
module siu_transport (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cross_valid,
  input  logic         cross_end,
  input  logic         cross_last,
  input  logic [5:0]   cross_tag,
  input  logic [1:0]   cross_pixel,
  input  logic [1:0]   cross_sample,
  input  logic [5:0]   cross_slot,
  input  logic [95:0]  cross_origin,   // {w, j, i}
  input  logic         cross_grd_valid,
  input  logic [5:0]   cross_grd_slot,
  input  logic [191:0] cross_grd_data,
  input  logic [127:0] sample_pos,
  input  logic         shadow_round,

  output logic         lane_rst_n,
  output logic         iss_valid,
  output logic         iss_end,
  output logic         iss_last,
  output logic [5:0]   iss_tag,
  output logic [1:0]   iss_pixel,
  output logic [1:0]   iss_sample,
  output logic [5:0]   iss_slot,
  output logic [4:0]   iss_offset_x,
  output logic [4:0]   iss_offset_y,
  output logic [31:0]  iss_origin_i,
  output logic [31:0]  iss_origin_j,
  output logic [31:0]  iss_origin_w,
  output logic         grd_valid,
  output logic [5:0]   grd_slot,
  output logic [191:0] grd_data,
  output logic         cfg_round
);

  // SAMPLE POSITION
  logic [7:0] position;
  logic [4:0] offset_x;
  logic [4:0] offset_y;

  assign position = sample_pos[{cross_pixel, cross_sample, 3'b000} +: 8];
  assign offset_x = {cross_pixel[0], position[3:0]};
  assign offset_y = {cross_pixel[1], position[7:4]};

  // VALID BITS AND RESET RETIMING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
      grd_valid <= 1'b0;
    end else begin
      iss_valid <= cross_valid;
      grd_valid <= cross_grd_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
    cfg_round <= shadow_round;
  end

  // SAMPLE REGISTER
  logic sample_clk;

  siu_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (cross_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    iss_end <= cross_end;
    iss_last <= cross_last;
    iss_tag <= cross_tag;
    iss_pixel <= cross_pixel;
    iss_sample <= cross_sample;
    iss_slot <= cross_slot;
    iss_offset_x <= offset_x;
    iss_offset_y <= offset_y;
    iss_origin_i <= cross_origin[31:0];
    iss_origin_j <= cross_origin[63:32];
    iss_origin_w <= cross_origin[95:64];
  end

  // GRADIENT WRITE REGISTER
  logic grd_clk;

  siu_clock_gate u_grd_gate (
    .clk         (clk),
    .enable      (cross_grd_valid),
    .test_enable (scan_en),
    .gated_clk   (grd_clk)
  );

  always_ff @(posedge grd_clk) begin
    grd_slot <= cross_grd_slot;
    grd_data <= cross_grd_data;
  end

endmodule
