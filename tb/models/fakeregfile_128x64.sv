// Behavioural model of the kit's 128-word by 64-bit register file, pins as in its LEF
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];

  // Read port
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read and write of one word on one edge
  // The real memory gives no defined result here. The check expects both clocks from one net, so
  // both are high once the second edge of a time step has arrived.
  always @(posedge rclk or posedge wclk) begin
    if (rclk && wclk && ren_in && wen_in && raddr_in == waddr_in) begin
      $error("%m: read and write of address %0d on the same edge", raddr_in);
    end
  end

endmodule
