// Reciprocal of the 1/w plane value by a seed table and two Newton-Raphson steps.
module siu_reciprocal (
  input  logic [7:0]  stage_clk,      // gated clocks of the eight register stages
  input  logic [31:0] value,
  output logic [31:0] reciprocal
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // Result kinds carried beside the iteration
  localparam logic [1:0] KIND_NORMAL = 2'd0;
  localparam logic [1:0] KIND_ZERO = 2'd1;
  localparam logic [1:0] KIND_INFINITY = 2'd2;
  localparam logic [1:0] KIND_NAN = 2'd3;

  // STAGE 1 SEED AND X * Y0

  logic [7:0] exponent;
  logic [22:0] mantissa;
  logic [23:0] significand;
  logic [9:0] seed;
  logic [8:0] result_exponent;
  logic [1:0] kind;

  assign exponent = value[30:23];
  assign mantissa = value[22:0];
  assign significand = {1'b1, mantissa};

  // Y2 has bit 25 set for every significand (checked over all 2^23 of them), so the
  // result exponent is always 253 - e, and e of 253 or more underflows.
  assign result_exponent = 9'd253 - {1'b0, exponent};

  always_comb begin
    if (exponent == 8'hFF) begin
      kind = (mantissa != 23'd0) ? KIND_NAN : KIND_ZERO;
    end else if (exponent == 8'd0) begin
      kind = KIND_INFINITY;
    end else if (result_exponent[8] || result_exponent == 9'd0) begin
      kind = KIND_ZERO;
    end else begin
      kind = KIND_NORMAL;
    end
  end

  siu_recip_seed u_seed (
    .index (mantissa[22:16]),
    .seed  (seed)
  );

  logic [33:0] first_sum;
  logic [33:0] first_carry;

  // Negated product: the sum pair holds 2^34 - X * Y0 directly.
  siu_booth_mult #(
    .MULTIPLICAND_WIDTH (24),
    .MULTIPLIER_WIDTH   (10),
    .NEGATE             (1'b1)
  ) u_first_mult (
    .multiplicand (significand),
    .multiplier   (seed),
    .addend       (34'd0),
    .sum          (first_sum),
    .carry        (first_carry)
  );

  logic [33:0] first_sum_s1;
  logic [33:0] first_carry_s1;
  logic [9:0]  seed_s1;

  always_ff @(posedge stage_clk[0]) begin
    first_sum_s1 <= first_sum;
    first_carry_s1 <= first_carry;
    seed_s1 <= seed;
  end

  // SIGN, EXPONENT AND KIND PIPELINE
  for (genvar stage = 1; stage <= 7; stage++) begin : g_side
    logic       side_sign;
    logic [7:0] side_exponent;
    logic [1:0] side_kind;

    if (stage == 1) begin : g_first
      always_ff @(posedge stage_clk[stage-1]) begin
        side_sign <= value[31];
        side_exponent <= result_exponent[7:0];
        side_kind <= kind;
      end
    end else begin : g_later
      always_ff @(posedge stage_clk[stage-1]) begin
        side_sign <= g_side[stage-1].side_sign;
        side_exponent <= g_side[stage-1].side_exponent;
        side_kind <= g_side[stage-1].side_kind;
      end
    end
  end

  // X is needed again in stage 5.
  for (genvar stage = 1; stage <= 4; stage++) begin : g_significand
    logic [23:0] held;

    if (stage == 1) begin : g_first
      always_ff @(posedge stage_clk[stage-1]) begin
        held <= significand;
      end
    end else begin : g_later
      always_ff @(posedge stage_clk[stage-1]) begin
        held <= g_significand[stage-1].held;
      end
    end
  end

  // STAGE 2 D1

  logic [33:0] first_remainder;
  logic [19:0] d1;
  logic [13:0] unused_d1_low;

  siu_prefix_adder #(
    .WIDTH (34)
  ) u_first_adder (
    .a   (first_sum_s1),
    .b   (first_carry_s1),
    .sum (first_remainder)
  );

  assign {d1, unused_d1_low} = first_remainder;

  logic [19:0] d1_s2;
  logic [9:0]  seed_s2;

  always_ff @(posedge stage_clk[1]) begin
    d1_s2 <= d1;
    seed_s2 <= seed_s1;
  end

  // STAGE 3 Y0 * D1

  logic [29:0] second_sum;
  logic [29:0] second_carry;

  siu_booth_mult #(
    .MULTIPLICAND_WIDTH (20),
    .MULTIPLIER_WIDTH   (10)
  ) u_second_mult (
    .multiplicand (d1_s2),
    .multiplier   (seed_s2),
    .addend       (30'd0),
    .sum          (second_sum),
    .carry        (second_carry)
  );

  // Y0 * D1 stays below 2^29 for every significand, so bit 29 is dropped.
  logic [28:0] second_sum_s3;
  logic [28:0] second_carry_s3;
  logic [1:0]  unused_second_top;

  assign unused_second_top = {second_sum[29], second_carry[29]};

  always_ff @(posedge stage_clk[2]) begin
    second_sum_s3 <= second_sum[28:0];
    second_carry_s3 <= second_carry[28:0];
  end

  // STAGE 4 Y1

  logic [28:0] second_product;
  logic [17:0] y1;
  logic [10:0] unused_y1_low;

  siu_prefix_adder #(
    .WIDTH (29)
  ) u_second_adder (
    .a   (second_sum_s3),
    .b   (second_carry_s3),
    .sum (second_product)
  );

  assign {y1, unused_y1_low} = second_product;

  // Y1 PIPELINE
  for (genvar stage = 4; stage <= 6; stage++) begin : g_y1
    logic [17:0] held;

    if (stage == 4) begin : g_first
      always_ff @(posedge stage_clk[stage-1]) begin
        held <= y1;
      end
    end else begin : g_later
      always_ff @(posedge stage_clk[stage-1]) begin
        held <= g_y1[stage-1].held;
      end
    end
  end

  // STAGE 5 X * Y1

  logic [41:0] third_sum;
  logic [41:0] third_carry;

  siu_booth_mult #(
    .MULTIPLICAND_WIDTH (24),
    .MULTIPLIER_WIDTH   (18),
    .NEGATE             (1'b1)
  ) u_third_mult (
    .multiplicand (g_significand[4].held),
    .multiplier   (g_y1[4].held),
    .addend       (42'd0),
    .sum          (third_sum),
    .carry        (third_carry)
  );

  // D2 = 2^28 + E2 with E2 below 2^13 for every significand (checked over all 2^23 of them),
  // so only bits 25:0 of 2^42 - X * Y1 are kept, and bits 25:13 give E2.
  logic [25:0] third_sum_s5;
  logic [25:0] third_carry_s5;
  logic [31:0] unused_third_top;

  assign unused_third_top = {third_sum[41:26], third_carry[41:26]};

  always_ff @(posedge stage_clk[4]) begin
    third_sum_s5 <= third_sum[25:0];
    third_carry_s5 <= third_carry[25:0];
  end

  // STAGE 6 D2

  logic [25:0] third_remainder;
  logic [12:0] d2_excess;
  logic [12:0] unused_d2_low;

  siu_prefix_adder #(
    .WIDTH (26)
  ) u_third_adder (
    .a   (third_sum_s5),
    .b   (third_carry_s5),
    .sum (third_remainder)
  );

  assign {d2_excess, unused_d2_low} = third_remainder;

  logic [12:0] d2_excess_s6;

  always_ff @(posedge stage_clk[5]) begin
    d2_excess_s6 <= d2_excess;
  end

  // STAGE 7 Y1 * D2 AS Y1 * 2^28 + Y1 * E2

  logic [44:0] fourth_sum;
  logic [44:0] fourth_carry;

  siu_booth_mult #(
    .MULTIPLICAND_WIDTH (18),
    .MULTIPLIER_WIDTH   (13),
    .WIDTH              (45),
    .ADDEND             (1'b1)
  ) u_fourth_mult (
    .multiplicand (g_y1[6].held),
    .multiplier   (d2_excess_s6),
    .addend       ({g_y1[6].held[16:0], 28'd0}),
    .sum          (fourth_sum),
    .carry        (fourth_carry)
  );

  logic [44:0] fourth_sum_s7;
  logic [44:0] fourth_carry_s7;

  always_ff @(posedge stage_clk[6]) begin
    fourth_sum_s7 <= fourth_sum;
    fourth_carry_s7 <= fourth_carry;
  end

  // STAGE 8 Y2 AND PACK

  logic [44:0] fourth_product;
  logic [22:0] result_mantissa;
  logic [21:0] unused_y2_low;
  logic [31:0] packed_value;

  siu_prefix_adder #(
    .WIDTH (45)
  ) u_fourth_adder (
    .a   (fourth_sum_s7),
    .b   (fourth_carry_s7),
    .sum (fourth_product)
  );

  // Y2 is bits 45:20 of the product and its mantissa bits 24:2 of Y2.
  assign {result_mantissa, unused_y2_low} = fourth_product;

  always_comb begin
    case (g_side[7].side_kind)
      KIND_NORMAL: packed_value = {g_side[7].side_sign, g_side[7].side_exponent, result_mantissa};
      KIND_ZERO: packed_value = {g_side[7].side_sign, 31'd0};
      KIND_INFINITY: packed_value = {g_side[7].side_sign, 8'hFF, 23'd0};
      default: packed_value = CANONICAL_NAN;
    endcase
  end

  always_ff @(posedge stage_clk[7]) begin
    reciprocal <= packed_value;
  end

endmodule
