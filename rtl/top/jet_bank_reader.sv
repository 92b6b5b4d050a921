// Bank read port and list valid of one region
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

  // beats beyond the event's words are not read
  assign read_enable = read_active && (COUNT_W'(read_beat) < event_count);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      list_valid <= 1'b0;
    end else begin
      list_valid <= read_enable;
    end
  end

  // The bank's read data is held in the memory's own output register, so it goes to the
  // tile without another flop. It changes only on a read, and empty beats keep the last word.
  assign list_data = read_data;

endmodule
