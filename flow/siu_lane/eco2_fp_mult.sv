// FP32 multiply in three stages, truncating or rounding to nearest even, with rounding as a correction of the truncated result.
module siu_fp_mult (
  input  logic [2:0]  stage_clk,      // gated clocks of the three register stages
  input  logic        round,          // static while samples are in flight
  input  logic [31:0] operand_a,      // Booth recoded
  input  logic [31:0] operand_b,
  output logic [31:0] product
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  localparam logic [1:0] KIND_NORMAL = 2'd0;
  localparam logic [1:0] KIND_ZERO = 2'd1;
  localparam logic [1:0] KIND_INFINITY = 2'd2;
  localparam logic [1:0] KIND_NAN = 2'd3;

  // STAGE 1 CLASSES AND PARTIAL PRODUCTS

  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic nan_in;
  logic infinite_in;
  logic zero_in;
  logic [1:0] kind;

  assign exponent_a = operand_a[30:23];
  assign exponent_b = operand_b[30:23];

  assign nan_in = (exponent_a == 8'hFF && operand_a[22:0] != 23'd0) || (exponent_b == 8'hFF && operand_b[22:0] != 23'd0);
  assign infinite_in = exponent_a == 8'hFF || exponent_b == 8'hFF;
  assign zero_in = exponent_a == 8'd0 || exponent_b == 8'd0;

  always_comb begin
    if (nan_in || (infinite_in && zero_in)) begin
      kind = KIND_NAN;
    end else if (infinite_in) begin
      kind = KIND_INFINITY;
    end else if (zero_in) begin
      kind = KIND_ZERO;
    end else begin
      kind = KIND_NORMAL;
    end
  end

  logic [47:0] partial_sum;
  logic [47:0] partial_carry;

  siu_booth_mult #(
    .MULTIPLICAND_WIDTH (24),
    .MULTIPLIER_WIDTH   (24)
  ) u_mult (
    .multiplicand ({1'b1, operand_b[22:0]}),
    .multiplier   ({1'b1, operand_a[22:0]}),
    .addend       (48'd0),
    .sum          (partial_sum),
    .carry        (partial_carry)
  );

  // Product bits 21:0 are all clear exactly when the trailing zeros of the two
  // significands add up to 22 or more, so the sticky bit is taken from the
  // operands here and registered as one bit.
  logic [22:0] clear_a;         // bit k: significand bits k-1:0 of a clear
  logic [22:0] clear_b;
  logic [22:0] clear_both;
  logic        sticky_low;

  assign clear_a[0] = 1'b1;
  assign clear_b[0] = 1'b1;

  for (genvar bit_index = 1; bit_index < 23; bit_index++) begin : g_clear
    assign clear_a[bit_index] = operand_a[bit_index - 1:0] == '0;
    assign clear_b[bit_index] = operand_b[bit_index - 1:0] == '0;
  end

  for (genvar bit_index = 0; bit_index < 23; bit_index++) begin : g_pair
    assign clear_both[bit_index] = clear_a[bit_index] && clear_b[22 - bit_index];
  end

  assign sticky_low = clear_both == '0;

  logic [47:0] partial_sum_s1;
  logic [47:0] partial_carry_s1;
  logic        sign_s1;
  logic [1:0]  kind_s1;
  logic [9:0]  exponent_s1;     // e(a) + e(b) - 127, two's complement
  logic        sticky_s1;       // OR of product bits 21:0

  always_ff @(posedge stage_clk[0]) begin
    partial_sum_s1 <= partial_sum;
    partial_carry_s1 <= partial_carry;
    sign_s1 <= operand_a[31] ^ operand_b[31];
    kind_s1 <= kind;
    exponent_s1 <= {2'd0, exponent_a} + {2'd0, exponent_b} - 10'd127;
    sticky_s1 <= sticky_low;
  end

  // STAGE 2 FINAL ADDER

  // The adder is split at bit 24. The upper half is formed for both values of the low
  // half's carry, and stage 3 selects one with the registered carry, so that the long
  // carry path ends here.
  logic [24:0] low_sum;             // carry out and product bits 23:0
  logic [23:0] upper_sum;
  logic [24:0] upper_sum_wide;      // bit 0 only holds the carry in
  logic [23:0] upper_sum_carry;
  logic        unused_carry_bit;

  // The low half keeps its prefix tree through mapping. Mapped freely it was
  // a ripple of majority gates that left the stage 85 ps in the routed
  // partition, where the rounding mode needs 140 ps.
  siu_prefix_adder #(
    .WIDTH     (25),
    .KEEP_TREE (1'b1)
  ) u_low_adder (
    .a   ({1'b0, partial_sum_s1[23:0]}),
    .b   ({1'b0, partial_carry_s1[23:0]}),
    .sum (low_sum)
  );

  siu_prefix_adder #(
    .WIDTH (24)
  ) u_upper_adder (
    .a   (partial_sum_s1[47:24]),
    .b   (partial_carry_s1[47:24]),
    .sum (upper_sum)
  );

  siu_prefix_adder #(
    .WIDTH (25)
  ) u_upper_carry_adder (
    .a   ({partial_sum_s1[47:24], 1'b1}),
    .b   ({partial_carry_s1[47:24], 1'b1}),
    .sum (upper_sum_wide)
  );

  assign {upper_sum_carry, unused_carry_bit} = upper_sum_wide;

  logic [9:0] exponent_high;

  assign exponent_high = exponent_s1 + 10'd1;

  logic [23:0] upper_sum_s2;        // product bits 47:24 without the low carry
  logic [23:0] upper_sum_carry_s2;  // product bits 47:24 with the low carry
  logic        low_carry_s2;
  logic [1:0]  low_top_s2;          // product bits 23:22
  logic        sticky_s2;           // OR of product bits 21:0
  logic        sign_s2;
  logic [1:0]  kind_s2;
  logic [7:0]  exponent_low_s2;
  logic [7:0]  exponent_high_s2;
  logic        underflow_low_s2;
  logic        underflow_high_s2;
  logic        overflow_low_s2;
  logic        overflow_high_s2;

  always_ff @(posedge stage_clk[1]) begin
    upper_sum_s2 <= upper_sum;
    upper_sum_carry_s2 <= upper_sum_carry;
    low_carry_s2 <= low_sum[24];
    low_top_s2 <= low_sum[23:22];
    sticky_s2 <= sticky_s1;
    sign_s2 <= sign_s1;
    kind_s2 <= kind_s1;
    exponent_low_s2 <= exponent_s1[7:0];
    exponent_high_s2 <= exponent_high[7:0];
    underflow_low_s2 <= exponent_s1[9] || exponent_s1 == 10'd0;
    underflow_high_s2 <= exponent_high[9] || exponent_high == 10'd0;
    overflow_low_s2 <= !exponent_s1[9] && exponent_s1 >= 10'd255;
    overflow_high_s2 <= !exponent_high[9] && exponent_high >= 10'd255;
  end

  // STAGE 3 CARRY SELECT, NORMALIZE, ROUND AND PACK
  // The truncated result is formed as in the base revision, in a module of
  // its own that synthesis keeps apart. Rounding then corrects its fields,
  // so that the netlist edit of ECO 2 keeps the base's cells of this stage.

  logic [24:0] product_high;        // product bits 47:23
  logic high;
  logic [22:0] fraction;
  logic underflow;
  logic overflow;
  logic [31:0] truncated;

  assign product_high = {low_carry_s2 ? upper_sum_carry_s2 : upper_sum_s2, low_top_s2[1]};

  assign high = product_high[24];
  assign fraction = high ? product_high[23:1] : product_high[22:0];
  assign underflow = high ? underflow_high_s2 : underflow_low_s2;
  assign overflow = high ? overflow_high_s2 : overflow_low_s2;

  siu_fp_truncate u_truncate (
    .upper_sum         (upper_sum_s2),
    .upper_sum_carry   (upper_sum_carry_s2),
    .low_carry         (low_carry_s2),
    .low_top           (low_top_s2[1]),
    .sign              (sign_s2),
    .kind              (kind_s2),
    .exponent_low      (exponent_low_s2),
    .exponent_high     (exponent_high_s2),
    .underflow_low     (underflow_low_s2),
    .underflow_high    (underflow_high_s2),
    .overflow_low      (overflow_low_s2),
    .overflow_high     (overflow_high_s2),
    .truncated         (truncated)
  );

  // ROUNDING CORRECTION

  logic guard;
  logic sticky;
  logic round_up;
  logic carry;
  logic packed_normal;              // the truncated result carries exponent and fraction
  logic [7:0] exponent_field_high;  // exponent field packed with the selects of bit 47 set

  assign guard = high ? low_top_s2[1] : low_top_s2[0];
  assign sticky = sticky_s2 || (high && low_top_s2[0]);
  assign round_up = round && guard && (sticky || fraction[0]);
  assign packed_normal = kind_s2 == KIND_NORMAL && !underflow && !overflow;

  // The increment flips the packed fraction bits up to their lowest zero. The
  // cells are given by hand, because the flow's mapping of the same logic took
  // about 130 cells more. The run of ones is found by a two-level AND tree
  // with the round decision at its root, since a ripple from the packed
  // fraction missed setup by about 310 ps. A field that is not packed from
  // the fraction takes no increment.
  logic round_normal;
  logic [22:0] corrected;
  logic ones_low;                   // product bits 45:24 all set

  assign round_normal = round_up && packed_normal;
  assign carry = round_up && kind_s2 == KIND_NORMAL && !high && low_top_s2[1] && ones_low;

  siu_fp_round_increment u_increment (
    .upper_sum       (upper_sum_s2[21:0]),
    .upper_sum_carry (upper_sum_carry_s2[21:0]),
    .low_carry       (low_carry_s2),
    .round_any       (round_normal),
    .truncated       (truncated[22:0]),
    .ones_low        (ones_low),
    .corrected       (corrected)
  );

  // A carry out of the fraction leaves it at zero and takes the exponent,
  // underflow and overflow of the high alignment. Only a normal product
  // carries, because the other kinds pack the same exponent field either way.
  always_comb begin
    if (underflow_high_s2) begin
      exponent_field_high = 8'd0;
    end else if (overflow_high_s2) begin
      exponent_field_high = 8'hFF;
    end else begin
      exponent_field_high = exponent_high_s2;
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    product <= {truncated[31], carry ? exponent_field_high : truncated[30:23], corrected};
  end

endmodule

// Truncated FP32 product packed from the stage 2 registers, as in the base revision.
module siu_fp_truncate (
  input  logic [23:0] upper_sum,
  input  logic [23:0] upper_sum_carry,
  input  logic        low_carry,
  input  logic        low_top,        // product bit 23
  input  logic        sign,
  input  logic [1:0]  kind,
  input  logic [7:0]  exponent_low,
  input  logic [7:0]  exponent_high,
  input  logic        underflow_low,
  input  logic        underflow_high,
  input  logic        overflow_low,
  input  logic        overflow_high,
  output logic [31:0] truncated
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  localparam logic [1:0] KIND_NORMAL = 2'd0;
  localparam logic [1:0] KIND_ZERO = 2'd1;
  localparam logic [1:0] KIND_INFINITY = 2'd2;

  logic [24:0] product_high;        // product bits 47:23
  logic high;
  logic [22:0] mantissa;
  logic [7:0] exponent;
  logic underflow;
  logic overflow;

  assign product_high = {low_carry ? upper_sum_carry : upper_sum, low_top};

  assign high = product_high[24];
  assign mantissa = high ? product_high[23:1] : product_high[22:0];
  assign exponent = high ? exponent_high : exponent_low;
  assign underflow = high ? underflow_high : underflow_low;
  assign overflow = high ? overflow_high : overflow_low;

  always_comb begin
    case (kind)
      KIND_NORMAL: begin
        if (underflow) begin
          truncated = {sign, 31'd0};
        end else if (overflow) begin
          truncated = {sign, 8'hFF, 23'd0};
        end else begin
          truncated = {sign, exponent, mantissa};
        end
      end
      KIND_ZERO: truncated = {sign, 31'd0};
      KIND_INFINITY: truncated = {sign, 8'hFF, 23'd0};
      default: truncated = CANONICAL_NAN;
    endcase
  end

endmodule

// Rounding increment of the packed fraction, in cells.
module siu_fp_round_increment (
  input  logic [21:0] upper_sum,        // product bits 45:24 without the low carry
  input  logic [21:0] upper_sum_carry,  // product bits 45:24 with the low carry
  input  logic        low_carry,
  input  logic        round_any,        // the packed fraction takes the increment
  input  logic [22:0] truncated,
  output logic        ones_low,         // product bits 45:24 all set
  output logic [22:0] corrected
);

  // GROUPS OF FOUR FRACTION BITS

  logic [4:0] group_ones;
  logic [5:0] group_flip;               // increment and every group below all set

  for (genvar group = 0; group < 5; group++) begin : g_group
    AND4x1_ASAP7_75t_R u_ones (.A(truncated[4 * group]), .B(truncated[4 * group + 1]), .C(truncated[4 * group + 2]),
                               .D(truncated[4 * group + 3]), .Y(group_ones[group]));
  end

  assign group_flip[0] = round_any;

  AND2x2_ASAP7_75t_R u_group_1 (.A(round_any), .B(group_ones[0]), .Y(group_flip[1]));
  AND3x1_ASAP7_75t_R u_group_2 (.A(round_any), .B(group_ones[0]), .C(group_ones[1]), .Y(group_flip[2]));
  AND4x1_ASAP7_75t_R u_group_3 (.A(round_any), .B(group_ones[0]), .C(group_ones[1]), .D(group_ones[2]), .Y(group_flip[3]));
  AND5x1_ASAP7_75t_R u_group_4 (.A(round_any), .B(group_ones[0]), .C(group_ones[1]), .D(group_ones[2]),
                                .E(group_ones[3]), .Y(group_flip[4]));
  AND2x2_ASAP7_75t_R u_group_5 (.A(group_flip[4]), .B(group_ones[4]), .Y(group_flip[5]));

  // INCREMENT

  logic [22:0] flip;

  for (genvar group = 0; group < 6; group++) begin : g_flip
    localparam int BASE = 4 * group;

    assign flip[BASE] = group_flip[group];

    AND2x2_ASAP7_75t_R u_flip_1 (.A(group_flip[group]), .B(truncated[BASE]), .Y(flip[BASE + 1]));
    AND3x1_ASAP7_75t_R u_flip_2 (.A(group_flip[group]), .B(truncated[BASE]), .C(truncated[BASE + 1]), .Y(flip[BASE + 2]));

    if (group < 5) begin : g_full
      AND4x1_ASAP7_75t_R u_flip_3 (.A(group_flip[group]), .B(truncated[BASE]), .C(truncated[BASE + 1]),
                                   .D(truncated[BASE + 2]), .Y(flip[BASE + 3]));
    end
  end

  for (genvar index = 0; index < 23; index++) begin : g_correct
    XOR2x1_ASAP7_75t_R u_correct (.A(truncated[index]), .B(flip[index]), .Y(corrected[index]));
  end

  // CARRY OUT OF THE FRACTION
  // The fraction of a product that rounds into the exponent has bit 47 clear,
  // so its bits 45:24 are those of the selected upper sum, all set.

  logic [1:0] all_ones;                 // upper sum, then upper sum with carry
  logic [7:0] five_ones;
  logic [1:0] last_ones;

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [21:0] bits;

    assign bits = side ? upper_sum_carry : upper_sum;

    for (genvar part = 0; part < 4; part++) begin : g_part
      AND5x1_ASAP7_75t_R u_part (.A(bits[5 * part]), .B(bits[5 * part + 1]), .C(bits[5 * part + 2]),
                                 .D(bits[5 * part + 3]), .E(bits[5 * part + 4]), .Y(five_ones[4 * side + part]));
    end

    AND2x2_ASAP7_75t_R u_last (.A(bits[20]), .B(bits[21]), .Y(last_ones[side]));
    AND5x1_ASAP7_75t_R u_all (.A(five_ones[4 * side]), .B(five_ones[4 * side + 1]), .C(five_ones[4 * side + 2]),
                              .D(five_ones[4 * side + 3]), .E(last_ones[side]), .Y(all_ones[side]));
  end

  logic low_carry_n;

  INVx1_ASAP7_75t_R u_carry_n (.A(low_carry), .Y(low_carry_n));
  AO22x1_ASAP7_75t_R u_select (.A1(low_carry), .A2(all_ones[1]), .B1(low_carry_n), .B2(all_ones[0]), .Y(ones_low));

endmodule
