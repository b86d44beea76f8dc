// Gradient memory of the lane, 64 slots of six FP32 gradients in one fakeram7_64x256.
module siu_grad_ram (
  input  logic         clk,
  input  logic         read,
  input  logic [5:0]   read_slot,
  input  logic         write,
  input  logic [5:0]   write_slot,
  input  logic [191:0] write_data,
  output logic [191:0] read_data
);

  logic [255:0] ram_read_data;
  logic [63:0]  unused_read_high;

  // A write and a read never share a cycle, so the write takes the address port.
  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (write ? write_slot : read_slot),
    .wd_in   ({64'd0, write_data}),
    .rd_out  (ram_read_data)
  );

  assign {unused_read_high, read_data} = ram_read_data;

endmodule
