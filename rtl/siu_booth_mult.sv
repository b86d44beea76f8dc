// Unsigned multiplier with radix-4 Booth partial products reduced to a carry-save pair.
module siu_booth_mult #(
  parameter int MULTIPLICAND_WIDTH = 24,
  parameter int MULTIPLIER_WIDTH = 24,                              // at most MULTIPLICAND_WIDTH
  parameter int WIDTH = MULTIPLICAND_WIDTH + MULTIPLIER_WIDTH,      // result kept modulo 2^WIDTH
  parameter bit NEGATE = 1'b0,                                      // form minus the product
  parameter bit ADDEND = 1'b0                                       // add the addend input as one more row
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]   multiplier,
  input  logic [WIDTH-1:0]              addend,
  output logic [WIDTH-1:0]              sum,
  output logic [WIDTH-1:0]              carry
);

  localparam int DIGITS = MULTIPLIER_WIDTH / 2 + 1;
  localparam int ROWS = DIGITS + (ADDEND ? 2 : 1);

  // TREE SHAPE
  function automatic int next_rows(input int count);
    next_rows = 2 * (count / 4) + ((count % 4 == 3) ? 2 : count % 4);
  endfunction

  function automatic int tree_levels(input int count);
    int levels;
    int remaining;
    levels = 0;
    remaining = count;
    for (int step = 0; step < 16; step = step + 1) begin
      if (remaining > 2) begin
        remaining = next_rows(remaining);
        levels = levels + 1;
      end
    end
    tree_levels = levels;
  endfunction

  function automatic int rows_at_level(input int count, input int level);
    int remaining;
    remaining = count;
    for (int index = 0; index < level; index = index + 1) begin
      remaining = next_rows(remaining);
    end
    rows_at_level = remaining;
  endfunction

  localparam int LEVELS = tree_levels(ROWS);

  // Each partial product carries an inverted sign bit in place of a sign extension.
  // This constant row takes back the 2^(MULTIPLICAND_WIDTH+1) that every such bit adds.
  function automatic logic [WIDTH-1:0] sign_constant(input int digits);
    logic [WIDTH-1:0] constant_row;
    constant_row = '0;
    for (int digit = 0; digit < digits; digit = digit + 1) begin
      if (MULTIPLICAND_WIDTH + 1 + 2 * digit < WIDTH) begin
        constant_row = constant_row - ({{(WIDTH - 1){1'b0}}, 1'b1} << (MULTIPLICAND_WIDTH + 1 + 2 * digit));
      end
    end
    sign_constant = constant_row;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant(DIGITS);

  // BOOTH RECODING
  logic [2*DIGITS:0] recoded;
  logic [DIGITS-1:0] negative;
  logic [WIDTH-1:0] partial_rows [ROWS];

  assign recoded = {{(2 * DIGITS - MULTIPLIER_WIDTH){1'b0}}, multiplier, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0] window;
    logic one;
    logic two;
    logic [MULTIPLICAND_WIDTH:0] magnitude;
    logic [MULTIPLICAND_WIDTH+1:0] product;

    assign window = recoded[2*digit +: 3];
    assign negative[digit] = window[2] ^ NEGATE;
    assign one = window[1] ^ window[0];
    assign two = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);

    assign magnitude = ({1'b0, multiplicand} & {(MULTIPLICAND_WIDTH + 1){one}}) | ({multiplicand, 1'b0} & {(MULTIPLICAND_WIDTH + 1){two}});
    assign product = {~negative[digit], magnitude ^ {(MULTIPLICAND_WIDTH + 1){negative[digit]}}};

    // The +1 that completes a negative row sits in the free columns of the next row.
    if (digit == 0) begin : g_first
      assign partial_rows[digit] = WIDTH'(product);
    end else begin : g_later
      assign partial_rows[digit] = (WIDTH'(product) << (2 * digit)) | (WIDTH'(negative[digit-1]) << (2 * digit - 2));
    end
  end

  assign partial_rows[DIGITS] = SIGN_CONSTANT | (WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2));

  if (ADDEND) begin : g_addend
    assign partial_rows[DIGITS+1] = addend;
  end else begin : g_no_addend
    logic [WIDTH-1:0] unused_addend;
    assign unused_addend = addend;
  end

  // COMPRESSOR TREE
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at_level(ROWS, level);
    localparam int NEXT_COUNT = next_rows(COUNT);
    localparam int GROUPS = COUNT / 4;
    localparam int REST = COUNT % 4;

    logic [WIDTH-1:0] in_rows [COUNT];
    logic [WIDTH-1:0] out_rows [NEXT_COUNT];

    if (level == 0) begin : g_first
      assign in_rows = partial_rows;
    end else begin : g_later
      assign in_rows = g_level[level-1].out_rows;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      siu_compressor_4to2 #(
        .WIDTH (WIDTH)
      ) u_compressor (
        .first  (in_rows[4*group]),
        .second (in_rows[4*group+1]),
        .third  (in_rows[4*group+2]),
        .fourth (in_rows[4*group+3]),
        .sum    (out_rows[2*group]),
        .carry  (out_rows[2*group+1])
      );
    end

    if (REST == 3) begin : g_full_adder
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;

      assign first = in_rows[4*GROUPS];
      assign second = in_rows[4*GROUPS+1];
      assign third = in_rows[4*GROUPS+2];
      assign out_rows[2*GROUPS] = first ^ second ^ third;
      assign out_rows[2*GROUPS+1] = {(first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]), 1'b0};
    end else begin : g_pass
      for (genvar index = 0; index < REST; index++) begin : g_row
        assign out_rows[2*GROUPS+index] = in_rows[4*GROUPS+index];
      end
    end
  end

  assign sum = g_level[LEVELS-1].out_rows[0];
  assign carry = g_level[LEVELS-1].out_rows[1];

endmodule
