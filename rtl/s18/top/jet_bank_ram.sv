// Region list bank, 128 words of which 4 x SLOTS hold list words in their low 36 bits
module jet_bank_ram
  import jet_pkg::*;
#(
  parameter int ADDRESS_W = 2 + SLOT_INDEX_W
) (
  input logic clk,
  input logic read_enable,
  input logic [ADDRESS_W-1:0] read_address,
  output logic [LIST_W-1:0] read_data,
  input logic write_enable,
  input logic [ADDRESS_W-1:0] write_address,
  input logic [LIST_W-1:0] write_data
);

  localparam int WORDS = 128;
  localparam int MACRO_ADDRESS_W = $clog2(WORDS);

  // bits 63:36 are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic ram_read_enable;

  if (ADDRESS_W > MACRO_ADDRESS_W) begin : g_too_deep
    $error("four events of %0d slots do not fit a bank of %0d words", SLOTS, WORDS);
  end

  // A read of the word that is being written is dropped. The schedule never issues one, but
  // the state before the first core reset can, and the memory's result is then undefined.
  assign ram_read_enable = read_enable && !(write_enable && (read_address == write_address));

  fakeregfile_128x64 u_ram (
    .rclk(clk),
    .wclk(clk),
    .ren_in(ram_read_enable),
    .wen_in(write_enable),
    .raddr_in(MACRO_ADDRESS_W'(read_address)),
    .waddr_in(MACRO_ADDRESS_W'(write_address)),
    .wdata_in({{(64 - LIST_W){1'b0}}, write_data}),
    .wmask_in({64{1'b1}}),
    .rdata_out(ram_read_data)
  );

  assign read_data = ram_read_data[LIST_W-1:0];

endmodule
