module siu_lane_xcheck;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 4;
  localparam int QUIET_CYCLES = 300;
  localparam int SAMPLES = 4;
  localparam int DRAIN_CYCLES = 60;
  localparam int REPORT_LIMIT = 10;
  localparam real TIMEOUT_NS = 2000.0;
  localparam logic [5:0] SLOT = 6'd3;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         iss_valid = 1'b0;
  logic         iss_end = 1'b0;
  logic         iss_last = 1'b0;
  logic [5:0]   iss_tag = '0;
  logic [1:0]   iss_pixel = '0;
  logic [1:0]   iss_sample = '0;
  logic [5:0]   iss_slot = '0;
  logic [4:0]   iss_offset_x = '0;
  logic [4:0]   iss_offset_y = '0;
  logic [31:0]  iss_origin_i = '0;
  logic [31:0]  iss_origin_j = '0;
  logic [31:0]  iss_origin_w = '0;
  logic         grd_valid = 1'b0;
  logic [5:0]   grd_slot = '0;
  logic [191:0] grd_data = '0;
  logic         res_pop = 1'b0;
  logic         res_valid;
  logic         res_end;
  logic         res_last;
  logic [5:0]   res_tag;
  logic [1:0]   res_pixel;
  logic [1:0]   res_sample;
  logic [31:0]  res_i;
  logic [31:0]  res_j;
  logic         cfg_round = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [1:0]   scan_in = '0;
  logic [1:0]   scan_out;

  siu_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .iss_valid    (iss_valid),
    .iss_end      (iss_end),
    .iss_last     (iss_last),
    .iss_tag      (iss_tag),
    .iss_pixel    (iss_pixel),
    .iss_sample   (iss_sample),
    .iss_slot     (iss_slot),
    .iss_offset_x (iss_offset_x),
    .iss_offset_y (iss_offset_y),
    .iss_origin_i (iss_origin_i),
    .iss_origin_j (iss_origin_j),
    .iss_origin_w (iss_origin_w),
    .grd_valid    (grd_valid),
    .grd_slot     (grd_slot),
    .grd_data     (grd_data),
    .res_pop      (res_pop),
    .res_valid    (res_valid),
    .res_end      (res_end),
    .res_last     (res_last),
    .res_tag      (res_tag),
    .res_pixel    (res_pixel),
    .res_sample   (res_sample),
    .res_i        (res_i),
    .res_j        (res_j),
    .cfg_round    (cfg_round),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCK
  // The high phase is 1 ps shorter than the low phase because 941 ps does
  // not split into whole picoseconds.
  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  // CHECK
  logic  checking = 1'b0;
  int    unknown_count = 0;
  int    checked_cycles = 0;
  int    results = 0;
  string phase = "reset";

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(res_valid)) begin
        unknown_count++;
        if (unknown_count <= REPORT_LIMIT) begin
          $display("%0.3f ns (%s): res_valid is %b", $realtime, phase, res_valid);
        end
      end
      if (res_valid === 1'b1) begin
        results++;
      end
    end
  end

  function automatic void finish_check(input string stop_reason);
    string summary;

    summary = $sformatf("%0d unknown in %0d clk cycles, %0d of %0d results%s",
                        unknown_count, checked_cycles, results, SAMPLES, stop_reason);
    if (unknown_count == 0 && results == SAMPLES && stop_reason == "") begin
      $display("siu_lane xcheck: PASS, %s", summary);
      $finish;
    end else begin
      $display("siu_lane xcheck: FAIL, %s", summary);
      $fatal(1, "siu_lane xcheck failed");
    end
  endfunction

  // STIMULUS
  // Inputs change through nonblocking assignments at the rising edge, as if
  // they came from the top's transport flops.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    checking <= 1'b1;
    phase = "quiet";
    repeat (QUIET_CYCLES) @(posedge clk);

    // Gradient write
    phase = "traffic";
    grd_valid <= 1'b1;
    grd_slot <= SLOT;
    grd_data <= {32'h0000_0000, 32'h3C80_0000, 32'h3C80_0000, 32'h0000_0000,
                 32'h0000_0000, 32'h3C80_0000};
    @(posedge clk);
    grd_valid <= 1'b0;
    repeat (4) @(posedge clk);

    // One pixel of four samples in one beat
    for (int s = 0; s < SAMPLES; s++) begin
      iss_valid <= 1'b1;
      iss_end <= (s == SAMPLES - 1);
      iss_last <= (s == SAMPLES - 1);
      iss_tag <= 6'd9;
      iss_pixel <= 2'd0;
      iss_sample <= 2'(s);
      iss_slot <= SLOT;
      iss_offset_x <= 5'(2 + 4 * s);
      iss_offset_y <= 5'(14 - 4 * s);
      iss_origin_i <= 32'h3E80_0000;
      iss_origin_j <= 32'h3E00_0000;
      iss_origin_w <= 32'h3F80_0000;
      @(posedge clk);
    end
    iss_valid <= 1'b0;

    // Result requests
    repeat (SAMPLES) begin
      res_pop <= 1'b1;
      @(posedge clk);
    end
    res_pop <= 1'b0;

    phase = "drain";
    repeat (DRAIN_CYCLES) @(posedge clk);
    @(negedge clk);
    finish_check("");
  end

  initial begin
    #(TIMEOUT_NS);
    finish_check($sformatf(", stopped by the %0.0f ns timeout in phase %s", TIMEOUT_NS, phase));
  end

endmodule
