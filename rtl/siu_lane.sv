// One lane of the interpolation unit, taking one sample a cycle.
module siu_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         iss_valid,
  input  logic         iss_end,
  input  logic         iss_last,
  input  logic [5:0]   iss_tag,
  input  logic [1:0]   iss_pixel,
  input  logic [1:0]   iss_sample,
  input  logic [5:0]   iss_slot,
  input  logic [4:0]   iss_offset_x,
  input  logic [4:0]   iss_offset_y,
  input  logic [31:0]  iss_origin_i,
  input  logic [31:0]  iss_origin_j,
  input  logic [31:0]  iss_origin_w,
  input  logic         grd_valid,
  input  logic [5:0]   grd_slot,
  input  logic [191:0] grd_data,
  input  logic         res_pop,
  output logic         res_valid,
  output logic         res_end,
  output logic         res_last,
  output logic [5:0]   res_tag,
  output logic [1:0]   res_pixel,
  output logic [1:0]   res_sample,
  output logic [31:0]  res_i,
  output logic [31:0]  res_j,
  input  logic         cfg_round,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // Stage k register of a sample captured at edge N loads at edge N + k:
  // 0 input, 1 gradient read, 2 to 5 plane evaluation, 6 to 13 reciprocal,
  // 14 to 16 final multiplies, 17 output register when the result queue is empty.
  localparam int LAST_STAGE = 16;

  // Scan insertion after synthesis connects the chains.
  assign scan_out = 2'b00;

  // INPUT REGISTERS
  logic         sample_valid;
  logic         write_valid;
  logic         pop;
  logic         round_mode;                 // no load while rounding is not implemented
  logic [11:0]  sample_info;                // end, last, tag, pixel, sample
  logic [5:0]   sample_slot;
  logic [4:0]   offset_x;
  logic [4:0]   offset_y;
  logic [31:0]  origin_i;
  logic [31:0]  origin_j;
  logic [31:0]  origin_w;
  logic [5:0]   write_slot;
  logic [191:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      write_valid <= 1'b0;
      pop <= 1'b0;
    end else begin
      sample_valid <= iss_valid;
      write_valid <= grd_valid;
      pop <= res_pop;
    end
  end

  always_ff @(posedge clk) begin
    round_mode <= cfg_round;
  end

  logic sample_clk;
  logic write_clk;

  siu_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (iss_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_info <= {iss_end, iss_last, iss_tag, iss_pixel, iss_sample};
    sample_slot <= iss_slot;
    offset_x <= iss_offset_x;
    offset_y <= iss_offset_y;
    origin_i <= iss_origin_i;
    origin_j <= iss_origin_j;
    origin_w <= iss_origin_w;
  end

  siu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (grd_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_slot <= grd_slot;
    write_data <= grd_data;
  end

  // PIPELINE VALIDS AND STAGE CLOCKS
  logic [LAST_STAGE:0] stage_valid;
  logic [LAST_STAGE:1] stage_clk;

  assign stage_valid[0] = sample_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[LAST_STAGE:1] <= '0;
    end else begin
      stage_valid[LAST_STAGE:1] <= stage_valid[LAST_STAGE-1:0];
    end
  end

  for (genvar stage = 1; stage <= LAST_STAGE; stage++) begin : g_stage_gate
    siu_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // SAMPLE INFORMATION PIPELINE
  for (genvar stage = 1; stage <= LAST_STAGE; stage++) begin : g_info
    logic [11:0] info;

    if (stage == 1) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        info <= sample_info;
      end
    end else begin : g_later
      always_ff @(posedge stage_clk[stage]) begin
        info <= g_info[stage-1].info;
      end
    end
  end

  // GRADIENT READ
  // The RAM is read only when the slot differs from the previous sample's slot. The top
  // tracks the same rule and sends a gradient write only in a cycle without a read.
  logic [5:0] last_slot;
  logic       last_slot_valid;
  logic       read;
  logic       reload;
  logic       row_load;
  logic       row_from_ram;

  assign read = sample_valid && (!last_slot_valid || sample_slot != last_slot);
  assign reload = write_valid && last_slot_valid && write_slot == last_slot;

  always_ff @(posedge stage_clk[1]) begin
    last_slot <= sample_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_slot_valid <= 1'b0;
      row_load <= 1'b0;
      row_from_ram <= 1'b0;
    end else begin
      last_slot_valid <= last_slot_valid || sample_valid;
      row_load <= read || reload;
      row_from_ram <= read;
    end
  end

  logic [191:0] ram_data;

  siu_grad_ram u_grad_ram (
    .clk        (clk),
    .read       (read),
    .read_slot  (sample_slot),
    .write      (write_valid),
    .write_slot (write_slot),
    .write_data (write_data),
    .read_data  (ram_data)
  );

  // GRADIENT ROW
  // A write to the row's own slot reaches the row one cycle after the RAM, so that the
  // sample of the same beat, now in stage 1, still sees the old gradients.
  logic         copy_clk;
  logic         row_clk;
  logic [191:0] write_copy;
  logic [191:0] row_data;
  logic [191:0] gradients;

  siu_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    write_copy <= write_data;
  end

  siu_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= row_from_ram ? ram_data : write_copy;
  end

  assign gradients = row_from_ram ? ram_data : row_data;

  // STAGE 1 OPERANDS
  logic [31:0] origin_i_s1;
  logic [31:0] origin_j_s1;
  logic [31:0] origin_w_s1;
  logic [4:0]  offset_x_s1;
  logic [4:0]  offset_y_s1;

  always_ff @(posedge stage_clk[1]) begin
    origin_i_s1 <= origin_i;
    origin_j_s1 <= origin_j;
    origin_w_s1 <= origin_w;
    offset_x_s1 <= offset_x;
    offset_y_s1 <= offset_y;
  end

  // PLANE EVALUATION
  logic [31:0] plane_i;
  logic [31:0] plane_j;
  logic [31:0] plane_w;

  siu_plane_eval u_plane_i (
    .stage_clk  (stage_clk[5:2]),
    .origin     (origin_i_s1),
    .gradient_x (gradients[31:0]),
    .gradient_y (gradients[63:32]),
    .offset_x   (offset_x_s1),
    .offset_y   (offset_y_s1),
    .value      (plane_i)
  );

  siu_plane_eval u_plane_j (
    .stage_clk  (stage_clk[5:2]),
    .origin     (origin_j_s1),
    .gradient_x (gradients[95:64]),
    .gradient_y (gradients[127:96]),
    .offset_x   (offset_x_s1),
    .offset_y   (offset_y_s1),
    .value      (plane_j)
  );

  siu_plane_eval u_plane_w (
    .stage_clk  (stage_clk[5:2]),
    .origin     (origin_w_s1),
    .gradient_x (gradients[159:128]),
    .gradient_y (gradients[191:160]),
    .offset_x   (offset_x_s1),
    .offset_y   (offset_y_s1),
    .value      (plane_w)
  );

  // RECIPROCAL
  logic [31:0] weight;

  siu_reciprocal u_reciprocal (
    .stage_clk  (stage_clk[13:6]),
    .value      (plane_w),
    .reciprocal (weight)
  );

  // PLANE VALUES WAITING FOR THE RECIPROCAL
  for (genvar stage = 6; stage <= 13; stage++) begin : g_waiting
    logic [63:0] values;

    if (stage == 6) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        values <= {plane_i, plane_j};
      end
    end else begin : g_later
      always_ff @(posedge stage_clk[stage]) begin
        values <= g_waiting[stage-1].values;
      end
    end
  end

  // FINAL MULTIPLIES
  logic [31:0] result_i;
  logic [31:0] result_j;

  siu_fp_mult u_mult_i (
    .stage_clk (stage_clk[16:14]),
    .operand_a (g_waiting[13].values[63:32]),
    .operand_b (weight),
    .product   (result_i)
  );

  siu_fp_mult u_mult_j (
    .stage_clk (stage_clk[16:14]),
    .operand_a (g_waiting[13].values[31:0]),
    .operand_b (weight),
    .product   (result_j)
  );

  // RESULT QUEUE AND OUTPUT
  siu_result_queue u_result_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid_next (stage_valid[LAST_STAGE-1]),
    .in_valid      (stage_valid[LAST_STAGE]),
    .in_data       ({g_info[LAST_STAGE].info, result_i, result_j}),
    .pop           (pop),
    .out_valid     (res_valid),
    .out_data      ({res_end, res_last, res_tag, res_pixel, res_sample, res_i, res_j})
  );

  // CHECKS
  // Armed by a reset of at least four cycles. The state before it is
  // arbitrary, and from a random start the retimed reset can pulse shorter.
`ifndef SYNTHESIS
  logic       checking = 1'b0;
  logic [1:0] reset_cycles = 2'd0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles == 2'd3) begin
      checking <= 1'b1;
    end else begin
      reset_cycles <= reset_cycles + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(read && write_valid));
    end
  end
`endif

endmodule
