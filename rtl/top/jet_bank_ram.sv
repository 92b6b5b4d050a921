// Region list bank, 64 words of which the low 36 bits hold a list word
module jet_bank_ram
  import jet_pkg::*;
(
  input logic clk,
  input logic read_enable,
  input logic [5:0] read_address,
  output logic [LIST_W-1:0] read_data,
  input logic write_enable,
  input logic [5:0] write_address,
  input logic [LIST_W-1:0] write_data
);

  // bits 63:36 are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic ram_read_enable;

  // A read of the word that is being written is dropped. The schedule never issues one, but
  // the state before the first core reset can, and the memory's result is then undefined.
  assign ram_read_enable = read_enable && !(write_enable && (read_address == write_address));

  fakeregfile_64x64 u_ram (
    .rclk(clk),
    .wclk(clk),
    .ren_in(ram_read_enable),
    .wen_in(write_enable),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wdata_in({{(64 - LIST_W){1'b0}}, write_data}),
    .wmask_in({64{1'b1}}),
    .rdata_out(ram_read_data)
  );

  assign read_data = ram_read_data[LIST_W-1:0];

endmodule
