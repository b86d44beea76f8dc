// One interpolation plane evaluated at a sample offset in four stages.
module siu_plane_eval (
  input  logic [3:0]  stage_clk,      // gated clocks of the four register stages
  input  logic [31:0] origin,
  input  logic [31:0] gradient_x,
  input  logic [31:0] gradient_y,
  input  logic [4:0]  offset_x,       // sixteenths of a pixel
  input  logic [4:0]  offset_y,
  output logic [31:0] value
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // STAGE 1 TERMS AND SHIFT AMOUNTS

  logic [7:0] exponent_origin;
  logic [7:0] exponent_x;
  logic [7:0] exponent_y;
  logic live_origin;
  logic live_x;
  logic live_y;

  assign exponent_origin = origin[30:23];
  assign exponent_x = gradient_x[30:23];
  assign exponent_y = gradient_y[30:23];

  assign live_origin = exponent_origin != 8'd0;
  assign live_x = exponent_x != 8'd0 && offset_x != 5'd0;
  assign live_y = exponent_y != 8'd0 && offset_y != 5'd0;

  // Every pairwise key distance is formed in parallel (a gradient key is its exponent plus
  // one), and the comparisons are their signs, so the shift amounts can be registered here.
  logic [9:0] distance_origin_x;    // Y(origin) - Y(x), its sign is the comparison
  logic [9:0] distance_origin_y;
  logic [9:0] distance_x_y;
  logic [8:0] distance_x_origin;    // used only where it is positive
  logic [8:0] distance_y_origin;
  logic [8:0] distance_y_x;

  assign distance_origin_x = {2'd0, exponent_origin} - {2'd0, exponent_x} - 10'd1;
  assign distance_origin_y = {2'd0, exponent_origin} - {2'd0, exponent_y} - 10'd1;
  assign distance_x_y = {2'd0, exponent_x} - {2'd0, exponent_y};
  assign distance_x_origin = {1'b0, exponent_x} + 9'd1 - {1'b0, exponent_origin};
  assign distance_y_origin = {1'b0, exponent_y} + 9'd1 - {1'b0, exponent_origin};
  assign distance_y_x = {1'b0, exponent_y} - {1'b0, exponent_x};

  // A dead term has key 0, below every live key, so it never leads a live one.
  logic origin_over_x;
  logic origin_over_y;
  logic x_over_y;
  logic origin_leads;
  logic x_leads;
  logic y_leads;

  assign origin_over_x = !live_x || (live_origin && !distance_origin_x[9]);
  assign origin_over_y = !live_y || (live_origin && !distance_origin_y[9]);
  assign x_over_y = !live_y || (live_x && !distance_x_y[9]);

  assign origin_leads = origin_over_x && origin_over_y;
  assign x_leads = !origin_leads && x_over_y;
  assign y_leads = !origin_leads && !x_leads;

  // Right shifts of 34 or more clear a term, so distances saturate at 63, as do dead terms.
  function automatic logic [5:0] saturate(input logic [8:0] distance);
    saturate = distance[8:6] != 3'd0 ? 6'd63 : distance[5:0];
  endfunction

  logic [5:0] shift_origin;
  logic [5:0] shift_x;
  logic [5:0] shift_y;

  always_comb begin
    if (!live_origin) begin
      shift_origin = 6'd63;
    end else if (origin_leads) begin
      shift_origin = 6'd0;
    end else if (x_leads) begin
      shift_origin = saturate(distance_x_origin);
    end else begin
      shift_origin = saturate(distance_y_origin);
    end
  end

  always_comb begin
    if (!live_x) begin
      shift_x = 6'd63;
    end else if (x_leads) begin
      shift_x = 6'd0;
    end else if (origin_leads) begin
      shift_x = saturate(distance_origin_x[8:0]);
    end else begin
      shift_x = saturate(distance_y_x);
    end
  end

  always_comb begin
    if (!live_y) begin
      shift_y = 6'd63;
    end else if (y_leads) begin
      shift_y = 6'd0;
    end else if (origin_leads) begin
      shift_y = saturate(distance_origin_y[8:0]);
    end else begin
      shift_y = saturate(distance_x_y[8:0]);
    end
  end

  logic [28:0] term_x_sum;
  logic [28:0] term_x_carry;
  logic [28:0] term_y_sum;
  logic [28:0] term_y_carry;

  siu_booth_mult #(
    .MULTIPLICAND_WIDTH (24),
    .MULTIPLIER_WIDTH   (5)
  ) u_term_x_mult (
    .multiplicand ({1'b1, gradient_x[22:0]}),
    .multiplier   (offset_x),
    .addend       (29'd0),
    .sum          (term_x_sum),
    .carry        (term_x_carry)
  );

  siu_booth_mult #(
    .MULTIPLICAND_WIDTH (24),
    .MULTIPLIER_WIDTH   (5)
  ) u_term_y_mult (
    .multiplicand ({1'b1, gradient_y[22:0]}),
    .multiplier   (offset_y),
    .addend       (29'd0),
    .sum          (term_y_sum),
    .carry        (term_y_carry)
  );

  // The RAM's access time opens this stage, so the products stay in carry-save form.
  logic [22:0] mantissa_origin_s1;
  logic [28:0] term_x_sum_s1;
  logic [28:0] term_x_carry_s1;
  logic [28:0] term_y_sum_s1;
  logic [28:0] term_y_carry_s1;
  logic [5:0]  shift_origin_s1;
  logic [5:0]  shift_x_s1;
  logic [5:0]  shift_y_s1;
  logic [7:0]  exponent_origin_s1;
  logic [7:0]  exponent_x_s1;
  logic [7:0]  exponent_y_s1;
  logic [1:0]  leader_s1;       // origin, x; y when neither
  logic [2:0]  sign_s1;
  logic        nan_s1;

  always_ff @(posedge stage_clk[0]) begin
    mantissa_origin_s1 <= origin[22:0];
    term_x_sum_s1 <= term_x_sum;
    term_x_carry_s1 <= term_x_carry;
    term_y_sum_s1 <= term_y_sum;
    term_y_carry_s1 <= term_y_carry;
    shift_origin_s1 <= shift_origin;
    shift_x_s1 <= shift_x;
    shift_y_s1 <= shift_y;
    exponent_origin_s1 <= exponent_origin;
    exponent_x_s1 <= exponent_x;
    exponent_y_s1 <= exponent_y;
    leader_s1 <= {origin_leads, x_leads};
    sign_s1 <= {origin[31], gradient_x[31], gradient_y[31]};
    nan_s1 <= exponent_origin == 8'hFF || exponent_x == 8'hFF || exponent_y == 8'hFF;
  end

  // STAGE 2 ALIGN

  logic [28:0] term_x;
  logic [28:0] term_y;

  siu_prefix_adder #(
    .WIDTH (29)
  ) u_term_x_adder (
    .a   (term_x_sum_s1),
    .b   (term_x_carry_s1),
    .sum (term_x)
  );

  siu_prefix_adder #(
    .WIDTH (29)
  ) u_term_y_adder (
    .a   (term_y_sum_s1),
    .b   (term_y_carry_s1),
    .sum (term_y)
  );

  // With every term dead the origin leads with key 0.
  logic [7:0] key_max;

  always_comb begin
    if (leader_s1[1]) begin
      key_max = exponent_origin_s1;
    end else if (leader_s1[0]) begin
      key_max = exponent_x_s1 + 8'd1;
    end else begin
      key_max = exponent_y_s1 + 8'd1;
    end
  end

  logic [33:0] aligned_origin_s2;
  logic [33:0] aligned_x_s2;
  logic [33:0] aligned_y_s2;
  logic [2:0]  sign_s2;
  logic [7:0]  key_s2;
  logic        nan_s2;

  always_ff @(posedge stage_clk[1]) begin
    aligned_origin_s2 <= {1'b1, mantissa_origin_s1, 10'd0} >> shift_origin_s1;
    aligned_x_s2 <= {term_x, 5'd0} >> shift_x_s1;
    aligned_y_s2 <= {term_y, 5'd0} >> shift_y_s1;
    sign_s2 <= sign_s1;
    key_s2 <= key_max;
    nan_s2 <= nan_s1;
  end

  // STAGE 3 SIGNED SUM

  // The sum and its negation are formed side by side, so that stage 4 starts from the magnitude.
  logic [36:0] plus_origin;
  logic [36:0] plus_x;
  logic [36:0] plus_y;
  logic [36:0] plus_ones;
  logic [35:0] minus_origin;
  logic [35:0] minus_x;
  logic [35:0] minus_y;
  logic [35:0] minus_ones;

  logic sign_origin;
  logic sign_x;
  logic sign_y;

  assign {sign_origin, sign_x, sign_y} = sign_s2;

  assign plus_origin = {3'd0, aligned_origin_s2} ^ {37{sign_origin}};
  assign plus_x = {3'd0, aligned_x_s2} ^ {37{sign_x}};
  assign plus_y = {3'd0, aligned_y_s2} ^ {37{sign_y}};
  assign plus_ones = {35'd0, (sign_origin & sign_x) | (sign_origin & sign_y) | (sign_x & sign_y), sign_origin ^ sign_x ^ sign_y};

  assign minus_origin = ~plus_origin[35:0];
  assign minus_x = ~plus_x[35:0];
  assign minus_y = ~plus_y[35:0];
  assign minus_ones = {34'd0, (!sign_origin & !sign_x) | (!sign_origin & !sign_y) | (!sign_x & !sign_y), !(sign_origin ^ sign_x ^ sign_y)};

  logic [36:0] plus_sum;
  logic [36:0] plus_carry;
  logic [35:0] minus_sum;
  logic [35:0] minus_carry;
  logic [36:0] total;
  logic [35:0] negated_total;

  siu_compressor_4to2 #(
    .WIDTH (37)
  ) u_plus_compressor (
    .first  (plus_origin),
    .second (plus_x),
    .third  (plus_y),
    .fourth (plus_ones),
    .sum    (plus_sum),
    .carry  (plus_carry)
  );

  siu_prefix_adder #(
    .WIDTH (37)
  ) u_plus_adder (
    .a   (plus_sum),
    .b   (plus_carry),
    .sum (total)
  );

  siu_compressor_4to2 #(
    .WIDTH (36)
  ) u_minus_compressor (
    .first  (minus_origin),
    .second (minus_x),
    .third  (minus_y),
    .fourth (minus_ones),
    .sum    (minus_sum),
    .carry  (minus_carry)
  );

  siu_prefix_adder #(
    .WIDTH (36)
  ) u_minus_adder (
    .a   (minus_sum),
    .b   (minus_carry),
    .sum (negated_total)
  );

  // The leading one at bit L gives the exponent L + K - 33, which is K + 2 less the
  // leading zeros. Its limits are found here and compared with the zero count in stage 4.
  logic [8:0] exponent_base;

  assign exponent_base = {1'b0, key_s2} + 9'd2;

  logic [35:0] magnitude_s3;
  logic        sign_s3;
  logic [7:0]  exponent_base_s3;
  logic        base_small_s3;     // base below 36, so that enough leading zeros underflow
  logic        base_large_s3;     // base 255 or more, so that few leading zeros overflow
  logic [1:0]  overflow_limit_s3;
  logic        nan_s3;

  always_ff @(posedge stage_clk[2]) begin
    magnitude_s3 <= total[36] ? negated_total : total[35:0];
    sign_s3 <= total[36];
    exponent_base_s3 <= exponent_base[7:0];
    base_small_s3 <= exponent_base < 9'd36;
    base_large_s3 <= exponent_base >= 9'd255;
    overflow_limit_s3 <= exponent_base[1:0] + 2'd1;
    nan_s3 <= nan_s2;
  end

  // STAGE 4 NORMALIZE AND PACK

  logic [5:0]  leading_zeros;
  logic        magnitude_zero;
  logic [35:0] normalized;
  logic        unused_leading_one;
  logic [22:0] mantissa;
  logic [11:0] unused_normalized_low;
  logic [7:0]  exponent;
  logic        underflow;
  logic        overflow;

  siu_leading_zeros #(
    .LEVELS (6)
  ) u_leading_zeros (
    .value ({magnitude_s3, 28'd0}),
    .count (leading_zeros),
    .zero  (magnitude_zero)
  );

  assign normalized = magnitude_s3 << leading_zeros;
  assign {unused_leading_one, mantissa, unused_normalized_low} = normalized;

  assign exponent = exponent_base_s3 - {2'd0, leading_zeros};
  assign underflow = base_small_s3 && leading_zeros >= exponent_base_s3[5:0];
  assign overflow = base_large_s3 && leading_zeros <= {4'd0, overflow_limit_s3};

  logic [31:0] packed_value;

  always_comb begin
    if (nan_s3) begin
      packed_value = CANONICAL_NAN;
    end else if (magnitude_zero) begin
      packed_value = 32'd0;
    end else if (underflow) begin
      packed_value = {sign_s3, 31'd0};
    end else if (overflow) begin
      packed_value = {sign_s3, 8'hFF, 23'd0};
    end else begin
      packed_value = {sign_s3, exponent, mantissa};
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    value <= packed_value;
  end

endmodule
