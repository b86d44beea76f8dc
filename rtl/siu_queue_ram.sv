// Quad queue storage: five 64x64 register files sharing one address.
module siu_queue_ram (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [319:0] write_data,     // 64 bits a register file, file 0 lowest
  input  logic [319:0] write_mask,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [319:0] read_data
);

  localparam int Macros = 5;

  for (genvar m = 0; m < Macros; m++) begin : g_macro
    fakeregfile_64x64 u_regfile (
      .wclk      (clk),
      .rclk      (clk),
      .wen_in    (write_enable),
      .ren_in    (read_enable),
      .waddr_in  (write_address),
      .raddr_in  (read_address),
      .wdata_in  (write_data[64*m +: 64]),
      .wmask_in  (write_mask[64*m +: 64]),
      .rdata_out (read_data[64*m +: 64])
    );
  end

endmodule
