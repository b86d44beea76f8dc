// Row of 4:2 compressors that reduces four addends to a carry-save pair.
module siu_compressor_4to2 #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic [WIDTH-1:0] third,
  input  logic [WIDTH-1:0] fourth,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] partial;
  logic [WIDTH-2:0] lateral;
  logic [WIDTH-1:0] lateral_in;
  logic [WIDTH-2:0] carry_out;

  // The lateral carry depends only on the first three inputs, so it never ripples further than one column.
  assign partial = first ^ second ^ third;
  assign lateral = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);
  assign lateral_in = {lateral, 1'b0};

  assign sum = partial ^ fourth ^ lateral_in;
  assign carry_out = (partial[WIDTH-2:0] & fourth[WIDTH-2:0]) | (partial[WIDTH-2:0] & lateral_in[WIDTH-2:0]) | (fourth[WIDTH-2:0] & lateral_in[WIDTH-2:0]);
  assign carry = {carry_out, 1'b0};

endmodule
