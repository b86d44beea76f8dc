diff --git a/doc/interface.rst b/doc/interface.rst
index 44ebd9e..8e6aa70 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -380,9 +380,8 @@ or with a size other than a word are ignored.
      - ``MODE``
      - RW
      - 0x00000000
-     - Bit 0 ``ROUND``: rounding of the final multiplies, reserved for
-       round-to-nearest-even. This revision truncates whatever its value.
-       Bits 31:1 read as zero.
+     - Bit 0 ``ROUND``: rounding of the final multiplies, 0 to truncate
+       and 1 to round to nearest with ties to even. Bits 31:1 read as zero.
    * - 0x04
      - ``COMMIT``
      - WO
@@ -515,7 +514,8 @@ gradients and its position. All values are IEEE 754 single precision
 * a result whose biased exponent would be 255 or more is an infinity of
   the result's sign;
 * every NaN produced is the canonical NaN 0x7FC00000;
-* every result is truncated (rounded toward zero), never rounded up.
+* every result is truncated (rounded toward zero), except the final
+  multiplies while ``MODE.ROUND`` is set.
 
 For a finite nonzero FP32 value ``a`` we write ``e(a)`` for its biased
 exponent and ``M(a) = 2^23 + mantissa`` for its 24-bit significand, so
@@ -615,13 +615,28 @@ product of the evaluated plane value and ``w``:
 * a NaN operand, or zero times infinity, gives the canonical NaN;
 * otherwise an infinite operand gives an infinity, and a zero operand a
   zero, with the exclusive OR of the signs;
-* otherwise ``P = M(a) * M(b)`` (48 bits). If bit 47 of ``P`` is set, the
-  mantissa is bits 46:24 and ``E = e(a) + e(b) - 126``; else the mantissa
-  is bits 45:23 and ``E = e(a) + e(b) - 127``. The sign is the exclusive
-  OR of the signs, and ``E`` is limited as above.
-
-``MODE.ROUND`` is wired to these multipliers as ``cfg_round`` and has no
-effect in this revision.
+* otherwise ``P = M(a) * M(b)`` (48 bits), normalized by one bit. If bit
+  47 of ``P`` is set, the 24-bit significand ``F`` is bits 47:24, the guard
+  bit ``G`` is bit 23, the sticky bit ``S`` is the OR of bits 22:0 and
+  ``E = e(a) + e(b) - 126``. Else ``F`` is bits 46:23, ``G`` is bit 22,
+  ``S`` is the OR of bits 21:0 and ``E = e(a) + e(b) - 127``.
+* with ``MODE.ROUND`` clear, ``F`` is kept as it is (truncation). With
+  ``MODE.ROUND`` set, one is added to ``F`` when ``G`` is set and either
+  ``S`` or bit 0 of ``F`` is set (round to nearest, ties to even). If the
+  addition carries out of 24 bits, ``F`` becomes 2^23 and ``E`` increases
+  by one.
+* the mantissa is the 23 bits of ``F`` below its leading one, the sign is
+  the exclusive OR of the signs, and ``E`` is then limited as above. A
+  product that rounds up to ``E = 255`` is an infinity, and one that rounds
+  up from ``E = 0`` to ``E = 1`` is the smallest normal number.
+
+The core's shadow of ``MODE.ROUND`` reaches these multipliers as
+``cfg_round``. Because a quad uses the configuration in force at its
+acceptance, every sample of a quad is rounded the same way. The rounding
+carry can only occur when bit 47 of ``P`` is clear, since
+``(2^24 - 1)^2 < 2^48 - 2^24``. The reference model rounds only when it is
+built with ``revision="eco"``, so expectations of the base revision do not
+change.
 
 Accuracy
 ~~~~~~~~
diff --git a/rtl/siu_fp_mult.sv b/rtl/siu_fp_mult.sv
index 5e19b36..0abc805 100644
--- a/rtl/siu_fp_mult.sv
+++ b/rtl/siu_fp_mult.sv
@@ -1,6 +1,7 @@
-// Truncating FP32 multiply in three stages.
+// FP32 multiply in three stages, truncating or rounding to nearest even.
 module siu_fp_mult (
   input  logic [2:0]  stage_clk,      // gated clocks of the three register stages
+  input  logic        round,          // static while samples are in flight
   input  logic [31:0] operand_a,      // Booth recoded
   input  logic [31:0] operand_b,
   output logic [31:0] product
@@ -55,11 +56,34 @@ module siu_fp_mult (
     .carry        (partial_carry)
   );
 
+  // Product bits 21:0 are all clear exactly when the trailing zeros of the two
+  // significands add up to 22 or more, so the sticky bit is taken from the
+  // operands here and registered as one bit.
+  logic [22:0] clear_a;         // bit k: significand bits k-1:0 of a clear
+  logic [22:0] clear_b;
+  logic [22:0] clear_both;
+  logic        sticky_low;
+
+  assign clear_a[0] = 1'b1;
+  assign clear_b[0] = 1'b1;
+
+  for (genvar bit_index = 1; bit_index < 23; bit_index++) begin : g_clear
+    assign clear_a[bit_index] = operand_a[bit_index - 1:0] == '0;
+    assign clear_b[bit_index] = operand_b[bit_index - 1:0] == '0;
+  end
+
+  for (genvar bit_index = 0; bit_index < 23; bit_index++) begin : g_pair
+    assign clear_both[bit_index] = clear_a[bit_index] && clear_b[22 - bit_index];
+  end
+
+  assign sticky_low = clear_both == '0;
+
   logic [47:0] partial_sum_s1;
   logic [47:0] partial_carry_s1;
   logic        sign_s1;
   logic [1:0]  kind_s1;
   logic [9:0]  exponent_s1;     // e(a) + e(b) - 127, two's complement
+  logic        sticky_s1;       // OR of product bits 21:0
 
   always_ff @(posedge stage_clk[0]) begin
     partial_sum_s1 <= partial_sum;
@@ -67,6 +91,7 @@ module siu_fp_mult (
     sign_s1 <= operand_a[31] ^ operand_b[31];
     kind_s1 <= kind;
     exponent_s1 <= {2'd0, exponent_a} + {2'd0, exponent_b} - 10'd127;
+    sticky_s1 <= sticky_low;
   end
 
   // STAGE 2 FINAL ADDER
@@ -78,7 +103,7 @@ module siu_fp_mult (
   logic [23:0] upper_sum;
   logic [24:0] upper_sum_wide;      // bit 0 only holds the carry in
   logic [23:0] upper_sum_carry;
-  logic [22:0] unused_product_low;
+  logic [21:0] unused_product_low;
   logic        unused_carry_bit;
 
   // The low half keeps its prefix tree through mapping. Mapped freely it was
@@ -110,7 +135,7 @@ module siu_fp_mult (
   );
 
   assign {upper_sum_carry, unused_carry_bit} = upper_sum_wide;
-  assign unused_product_low = low_sum[22:0];
+  assign unused_product_low = low_sum[21:0];
 
   logic [9:0] exponent_high;
 
@@ -119,7 +144,8 @@ module siu_fp_mult (
   logic [23:0] upper_sum_s2;        // product bits 47:24 without the low carry
   logic [23:0] upper_sum_carry_s2;  // product bits 47:24 with the low carry
   logic        low_carry_s2;
-  logic        low_top_s2;          // product bit 23
+  logic [1:0]  low_top_s2;          // product bits 23:22
+  logic        sticky_s2;           // OR of product bits 21:0
   logic        sign_s2;
   logic [1:0]  kind_s2;
   logic [7:0]  exponent_low_s2;
@@ -133,7 +159,8 @@ module siu_fp_mult (
     upper_sum_s2 <= upper_sum;
     upper_sum_carry_s2 <= upper_sum_carry;
     low_carry_s2 <= low_sum[24];
-    low_top_s2 <= low_sum[23];
+    low_top_s2 <= low_sum[23:22];
+    sticky_s2 <= sticky_s1;
     sign_s2 <= sign_s1;
     kind_s2 <= kind_s1;
     exponent_low_s2 <= exponent_s1[7:0];
@@ -144,10 +171,17 @@ module siu_fp_mult (
     overflow_high_s2 <= !exponent_high[9] && exponent_high >= 10'd255;
   end
 
-  // STAGE 3 CARRY SELECT, NORMALIZE AND PACK
+  // STAGE 3 CARRY SELECT, NORMALIZE, ROUND AND PACK
 
-  logic [24:0] product_high;        // product bits 47:23
+  logic [25:0] product_high;        // product bits 47:22
   logic high;
+  logic [22:0] fraction;
+  logic guard;
+  logic sticky;
+  logic round_up;
+  logic ones_high;                  // fraction bits all set, bit 47 set
+  logic ones_low;                   // fraction bits all set, bit 47 clear
+  logic carry;
   logic [22:0] mantissa;
   logic [7:0] exponent;
   logic underflow;
@@ -156,11 +190,27 @@ module siu_fp_mult (
 
   assign product_high = {low_carry_s2 ? upper_sum_carry_s2 : upper_sum_s2, low_top_s2};
 
-  assign high = product_high[24];
-  assign mantissa = high ? product_high[23:1] : product_high[22:0];
-  assign exponent = high ? exponent_high_s2 : exponent_low_s2;
-  assign underflow = high ? underflow_high_s2 : underflow_low_s2;
-  assign overflow = high ? overflow_high_s2 : overflow_low_s2;
+  assign high = product_high[25];
+  assign fraction = high ? product_high[24:2] : product_high[23:1];
+  assign guard = high ? product_high[1] : product_high[0];
+  assign sticky = sticky_s2 || (high && product_high[0]);
+
+  // Ties go to even
+  assign round_up = round && guard && (sticky || fraction[0]);
+
+  // The carry out is taken from AND trees of the product bits of both alignments,
+  // so the exponent select does not wait for the incremented fraction.
+  assign ones_high = &product_high[24:2];
+  assign ones_low = &product_high[23:1];
+  assign carry = round_up && (high ? ones_high : ones_low);
+  assign mantissa = fraction + 23'(round_up);
+
+  // A carry out of the fraction leaves it at zero, so the significand is
+  // 2^23 one exponent up. It can only happen with bit 47 clear, because
+  // (2^24 - 1)^2 is below 2^48 - 2^24, so it takes the exponent of the high case.
+  assign exponent = (high || carry) ? exponent_high_s2 : exponent_low_s2;
+  assign underflow = (high || carry) ? underflow_high_s2 : underflow_low_s2;
+  assign overflow = (high || carry) ? overflow_high_s2 : overflow_low_s2;
 
   always_comb begin
     case (kind_s2)
diff --git a/rtl/siu_lane.sv b/rtl/siu_lane.sv
index 793e45b..7e2e30a 100644
--- a/rtl/siu_lane.sv
+++ b/rtl/siu_lane.sv
@@ -45,7 +45,7 @@ module siu_lane (
   logic         sample_valid;
   logic         write_valid;
   logic         pop;
-  logic         round_mode;                 // no load while rounding is not implemented
+  logic         round_mode;
   logic [11:0]  sample_info;                // end, last, tag, pixel, sample
   logic [5:0]   sample_slot;
   logic [4:0]   offset_x;
@@ -296,6 +296,7 @@ module siu_lane (
 
   siu_fp_mult u_mult_i (
     .stage_clk (stage_clk[16:14]),
+    .round     (round_mode),
     .operand_a (g_waiting[13].values[63:32]),
     .operand_b (weight),
     .product   (result_i)
@@ -303,6 +304,7 @@ module siu_lane (
 
   siu_fp_mult u_mult_j (
     .stage_clk (stage_clk[16:14]),
+    .round     (round_mode),
     .operand_a (g_waiting[13].values[31:0]),
     .operand_b (weight),
     .product   (result_j)
