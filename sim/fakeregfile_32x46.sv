// Simulation model of the kit's 32 x 46 register file, one write and one read port.
module fakeregfile_32x46 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [4:0]  waddr_in,
  input  logic [4:0]  raddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in,     // a set bit writes that bit
  output logic [45:0] rdata_out
);

  logic [45:0] memory [32];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // A read of the word being written returns the old word.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
