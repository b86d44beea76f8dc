module siu_gate_check (
  input logic clk,
  input logic enable,
  input logic scan_en,
  input logic gated_clk
);
  timeunit 1ns;
  timeprecision 1ps;

  logic open_next;              // enable or scan_en, latched while clk is low

  always_latch begin
    if (!clk)
      open_next = enable || scan_en;
  end

  // Time zero is skipped, where the simulator sets initial values in any order
  always @(posedge gated_clk) begin
    if ($realtime > 0 && !open_next)
      $error("%m: gated clock pulses with its enable and scan_en both low");
  end

endmodule

// WATCHED INSTANCES
// The cell is compared with the bench's scan_en rather than its own SE pin,
// so that a test enable held high inside the design is seen.
bind ICGx1_ASAP7_75t_R siu_gate_check u_gate_check (
  .clk       (CLK),
  .enable    (ENA),
  .scan_en   (siu_tb.scan_en),
  .gated_clk (GCLK)
);
