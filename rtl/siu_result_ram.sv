// Result memory of the lane, built from two fakeregfile_32x46 side by side.
module siu_result_ram (
  input  logic        clk,
  input  logic        write,
  input  logic [4:0]  write_address,
  input  logic [75:0] write_data,
  input  logic        read,
  input  logic [4:0]  read_address,
  output logic [75:0] read_data
);

  logic [15:0] unused_read_high;

  fakeregfile_32x46 u_low (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write),
    .ren_in    (read),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data[45:0]),
    .wmask_in  ({46{1'b1}}),
    .rdata_out (read_data[45:0])
  );

  fakeregfile_32x46 u_high (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write),
    .ren_in    (read),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  ({16'd0, write_data[75:46]}),
    .wmask_in  ({46{1'b1}}),
    .rdata_out ({unused_read_high, read_data[75:46]})
  );

endmodule
