// Bank read port and list registers of one region
module jet_bank_reader
  import jet_pkg::*;
(
  input logic clk,
  input logic core_rst_n,

  // schedule, common to every region
  input logic read_active,
  input logic [$clog2(SLOTS)-1:0] read_beat,
  input logic [COUNT_W-1:0] event_count,

  // bank read port
  output logic read_enable,
  input list_word_t read_data,

  // tile list port
  output logic list_valid,
  output list_word_t list_data
);

  logic data_valid;

  // beats beyond the event's words are not read
  assign read_enable = read_active && (COUNT_W'(read_beat) < event_count);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      data_valid <= 1'b0;
      list_valid <= 1'b0;
    end else begin
      data_valid <= read_enable;
      list_valid <= data_valid;
    end
  end

  // empty beats carry zero
  always_ff @(posedge clk) begin
    list_data <= data_valid ? read_data : '0;
  end

endmodule
