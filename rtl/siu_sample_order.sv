// Sample order of one quad: indices of its covered samples, pixel-major.
module siu_sample_order (
  input  logic [15:0] coverage,
  output logic [63:0] order,          // 4 bits a position, position 0 first
  output logic [14:0] pixel_base,     // covered samples before pixels 1, 2 and 3
  output logic [4:0]  total
);

  // PIXEL COUNTS
  logic [2:0] pixel_count [4];
  logic [4:0] base [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pixel_count[p] = 3'(coverage[4*p]) + 3'(coverage[4*p+1])
                     + 3'(coverage[4*p+2]) + 3'(coverage[4*p+3]);
    end
    base[0] = 5'd0;
    base[1] = 5'(pixel_count[0]);
    base[2] = 5'(pixel_count[0]) + 5'(pixel_count[1]);
    base[3] = base[2] + 5'(pixel_count[2]);
  end

  assign pixel_base = {base[3], base[2], base[1]};
  assign total = base[3] + 5'(pixel_count[3]);

  // PREFIX COUNTS
  logic [3:0] rank [16];   // covered samples ahead of each sample

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      rank[4*p]   = base[p][3:0];
      rank[4*p+1] = base[p][3:0] + 4'(coverage[4*p]);
      rank[4*p+2] = base[p][3:0] + 4'(coverage[4*p]) + 4'(coverage[4*p+1]);
      rank[4*p+3] = base[p][3:0] + 4'(coverage[4*p]) + 4'(coverage[4*p+1])
                  + 4'(coverage[4*p+2]);
    end
  end

  // COMPACTION
  always_comb begin
    order = '0;
    for (int position = 0; position < 16; position++) begin
      for (int b = 0; b < 16; b++) begin
        if (coverage[b] && rank[b] == 4'(position)) begin
          order[4*position +: 4] = order[4*position +: 4] | 4'(b);
        end
      end
    end
  end

endmodule
