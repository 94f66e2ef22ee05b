// Behavioral model of the fakeregfile_64x64 macro, with the LEF's pins
// Both ports are meant to share one clock. A read and a write of the same row
// at one edge make rdata_out unknown; the slice asserts that this never
// happens once it is out of reset.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,

  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Read port
  logic collision;

  assign collision = ren_in & wen_in & wclk & (raddr_in == waddr_in);

  always_ff @(posedge rclk) begin
    if (ren_in && !collision)
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= 'x;
  end

endmodule
