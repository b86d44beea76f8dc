// Kogge-Stone adder of two vectors, carry out dropped.
module siu_prefix_adder #(
  parameter int WIDTH     = 32,     // 2 or more
  parameter bit KEEP_TREE = 1'b0    // keep every level through logic mapping
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  function automatic int ceil_log2(input int count);
    int result;
    result = 0;
    for (int step = 0; step < 31; step = step + 1) begin
      if ((1 << result) < count) result = result + 1;
    end
    ceil_log2 = result;
  endfunction

  // Only the carries into bits 1 to WIDTH-1 are needed.
  localparam int SPREAD = WIDTH - 1;
  localparam int LEVELS = ceil_log2(SPREAD);

  logic [WIDTH-1:0]  half_sum;
  logic [SPREAD-1:0] first_generate;
  logic [SPREAD-1:0] carries;

  assign half_sum = a ^ b;
  assign first_generate = a[SPREAD-1:0] & b[SPREAD-1:0];

  // PREFIX TREE
  // Propagate terms below bit SPAN are no longer needed at a level, so each level keeps only the rest.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    logic [SPREAD-1:0]    generate_in;
    logic [SPREAD-1:SPAN] propagate_in;
    logic [SPREAD-1:0]    merged;
    logic [SPREAD-1:0]    generate_out;

    if (level == 0) begin : g_first
      assign generate_in = first_generate;
      assign propagate_in = half_sum[SPREAD-1:SPAN];
    end else begin : g_later
      assign generate_in = g_level[level-1].generate_out;
      assign propagate_in = g_level[level-1].g_propagate.propagate_out;
    end

    for (genvar index = 0; index < SPREAD; index++) begin : g_bit
      if (index >= SPAN) begin : g_merge
        assign merged[index] = generate_in[index] | (propagate_in[index] & generate_in[index-SPAN]);
      end else begin : g_pass
        assign merged[index] = generate_in[index];
      end
    end

    // Logic mapping meets the clock with a ripple of majority gates where it
    // can, which leaves a stage without the slack that it keeps for an ECO.
    // A kept level cannot be folded into its neighbours.
    if (KEEP_TREE) begin : g_kept
      (* keep *) logic [SPREAD-1:0] kept;
      assign kept = merged;
      assign generate_out = kept;
    end else begin : g_free
      assign generate_out = merged;
    end

    if (level < LEVELS - 1) begin : g_propagate
      logic [SPREAD-1:2*SPAN] propagate_out;

      for (genvar index = 2 * SPAN; index < SPREAD; index++) begin : g_bit
        assign propagate_out[index] = propagate_in[index] & propagate_in[index-SPAN];
      end
    end
  end

  if (LEVELS == 0) begin : g_single
    assign carries = first_generate;
  end else begin : g_carries
    assign carries = g_level[LEVELS-1].generate_out;
  end

  // SUM
  assign sum = half_sum ^ {carries, 1'b0};

endmodule
