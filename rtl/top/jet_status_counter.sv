// 16-bit saturating event counter
module jet_status_counter #(
  parameter int INC_W = 1
) (
  input logic clk,
  input logic rst_n,
  input logic [INC_W-1:0] inc,
  output logic [15:0] count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + 17'(inc);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (sum[16]) begin
      count <= '1;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
