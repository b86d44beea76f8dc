module siu_credit_check (
  input logic clk,
  input logic rst_n,
  input logic iss_valid,
  input logic res_pop,
  input logic res_valid
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CREDITS = 32;

  int in_lane = 0;              // issued, result not yet returned
  int requested = 0;            // res_pop not yet answered
  bit armed = 1'b0;

  // Sampled at the falling edge, where the flops on both sides of the ports
  // have settled. Counting starts at the first reset, since the state before
  // it is arbitrary.
  always @(negedge clk) begin
    if (!rst_n) begin
      in_lane = 0;
      requested = 0;
      armed = 1'b1;
    end else if (armed) begin
      in_lane += int'(iss_valid) - int'(res_valid);
      requested += int'(res_pop) - int'(res_valid);

      if (in_lane > CREDITS)
        $error("%m: %0d samples in the lane have no result yet, more than its %0d credits", in_lane, CREDITS);
      if (in_lane < 0)
        $error("%m: a result came back for a sample that was never issued");
      if (requested > in_lane)
        $error("%m: %0d requests outstanding for %0d samples in the lane", requested, in_lane);
    end
  end

endmodule

// WATCHED INSTANCES
bind siu_lane siu_credit_check u_credit_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .iss_valid (iss_valid),
  .res_pop   (res_pop),
  .res_valid (res_valid)
);
