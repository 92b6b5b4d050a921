// Jet buffer memory, 128 words of which the low DATA_W bits are used
module jet_buffer_ram
  import jet_pkg::*;
#(
  parameter int DATA_W = JET_W - 1
) (
  input logic clk,
  input logic read_enable,
  input logic [6:0] read_address,
  output logic [DATA_W-1:0] read_data,
  input logic write_enable,
  input logic [6:0] write_address,
  input logic [DATA_W-1:0] write_data
);

  // the bits above DATA_W are never written and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic ram_read_enable;

  // A read of the word that is being written is dropped. The merge never issues one, but
  // the state before the first core reset can, and the memory's result is then undefined.
  assign ram_read_enable = read_enable && !(write_enable && (read_address == write_address));

  fakeregfile_128x64 u_ram (
    .rclk(clk),
    .wclk(clk),
    .ren_in(ram_read_enable),
    .wen_in(write_enable),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wdata_in({{(64 - DATA_W){1'b0}}, write_data}),
    .wmask_in({{(64 - DATA_W){1'b0}}, {DATA_W{1'b1}}}),
    .rdata_out(ram_read_data)
  );

  assign read_data = ram_read_data[DATA_W-1:0];

endmodule
