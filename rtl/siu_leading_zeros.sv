// Leading-zero count of a power-of-two wide vector, built from two half-width counts.
module siu_leading_zeros #(
  parameter int LEVELS = 6                    // the vector holds 2^LEVELS bits
) (
  input  logic [(1<<LEVELS)-1:0] value,
  output logic [LEVELS-1:0]      count,       // undefined when zero is set
  output logic                   zero
);

  localparam int HALF = 1 << (LEVELS - 1);

  if (LEVELS == 1) begin : g_pair
    assign zero = ~value[1] & ~value[0];
    assign count = ~value[1];
  end else begin : g_split
    logic [LEVELS-2:0] high_count;
    logic [LEVELS-2:0] low_count;
    logic              high_zero;
    logic              low_zero;

    siu_leading_zeros #(
      .LEVELS (LEVELS - 1)
    ) u_high (
      .value (value[2*HALF-1:HALF]),
      .count (high_count),
      .zero  (high_zero)
    );

    siu_leading_zeros #(
      .LEVELS (LEVELS - 1)
    ) u_low (
      .value (value[HALF-1:0]),
      .count (low_count),
      .zero  (low_zero)
    );

    assign zero = high_zero & low_zero;
    assign count = high_zero ? {1'b1, low_count} : {1'b0, high_count};
  end

endmodule
