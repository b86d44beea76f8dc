// Simulation model of the kit's integrated clock gate with test enable.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  timeunit 1ns;
  timeprecision 1ps;

  logic open_latch;

  always_latch begin
    if (!CLK)
      open_latch = ENA || SE;
  end

  assign GCLK = CLK && open_latch;

endmodule
