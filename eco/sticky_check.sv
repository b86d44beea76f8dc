// Trailing-zero form of the rounding sticky bit against the product it stands for.
module sticky_check (
  input  logic [22:0] mantissa_a,
  input  logic [22:0] mantissa_b,
  output logic        same
);

  logic [47:0] product;
  logic [22:0] clear_a;         // bit k: significand bits k-1:0 of a clear
  logic [22:0] clear_b;
  logic [22:0] clear_both;

  assign product = {1'b1, mantissa_a} * {1'b1, mantissa_b};
  assign clear_a[0] = 1'b1;
  assign clear_b[0] = 1'b1;

  for (genvar bit_index = 1; bit_index < 23; bit_index++) begin : g_clear
    assign clear_a[bit_index] = mantissa_a[bit_index - 1:0] == '0;
    assign clear_b[bit_index] = mantissa_b[bit_index - 1:0] == '0;
  end

  for (genvar bit_index = 0; bit_index < 23; bit_index++) begin : g_pair
    assign clear_both[bit_index] = clear_a[bit_index] && clear_b[22 - bit_index];
  end

  assign same = (|product[21:0]) == (clear_both == '0);

endmodule
