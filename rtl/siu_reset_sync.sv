// Core reset synchronizer with a bypass for test mode.
module siu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_rst_n
);

  logic rst_n_sync;

  // Assertion is synchronized as well as release, because the kit's scan
  // flops have no asynchronous reset to take it directly.
  siu_sync u_rst_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (rst_n_sync)
  );

  assign core_rst_n = test_mode ? rst_n : rst_n_sync;

endmodule
