// Lane pin registers and event framing.
// Every lane is unframed after a core reset and drops words until one with sof frames it.
// A framed lane's tlast ends its part of the event, later words on it are dropped and
// counted, and the event ends in the cycle in which every lane has ended. An end less than
// one interval after the last accepted end marks the event early, and only an accepted end
// restarts the interval.
module jet_lane_input
  import jet_pkg::*;
#(
  parameter int LANES = 4,
  parameter int FIELD_W = 47
) (
  input logic clk,
  input logic core_rst_n,

  // lane pins
  input logic [LANES-1:0] lane_tvalid,
  input logic [LANES-1:0] lane_tlast,
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [LANES*WORD_W-1:0] lane_tdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // framed words, in the cycle in which the pin registers hold them
  output logic run,
  output logic [LANES-1:0] word_valid,
  output logic [LANES-1:0][FIELD_W-1:0] word_fields,
  output logic in_event,
  output logic first_word,
  output logic event_open,
  output logic event_end,
  output logic event_accept,

  // counts
  output logic [2:0] ended_word_errors,
  output logic early_event
);

  localparam int GAP_W = $clog2(INTERVAL);

  logic [LANES-1:0] tvalid_q;
  logic [LANES-1:0] tlast_q;
  logic [LANES-1:0] sof_q;
  logic [LANES-1:0][FIELD_W-1:0] fields_q;
  logic [2:0] release_q;
  logic [LANES-1:0] framed;
  logic [LANES-1:0] ended;
  logic [GAP_W-1:0] gap;
  logic [LANES-1:0] sampled;
  logic [LANES-1:0] take;
  logic [LANES-1:0] last;
  logic [LANES-1:0] after_last;
  logic early;

  // pin registers, data bits 62:47 are reserved
  always_ff @(posedge clk) begin
    tvalid_q <= lane_tvalid;
    tlast_q <= lane_tlast;
    for (int k = 0; k < LANES; k++) begin
      sof_q[k] <= lane_tdata[k*WORD_W + WORD_W - 1];
      fields_q[k] <= lane_tdata[k*WORD_W +: FIELD_W];
    end
  end

  // The lanes open two edges after the reset release, so the first word taken is the one
  // captured at the third edge that samples core_rst_n high.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      release_q <= '0;
    end else begin
      release_q <= {release_q[1:0], 1'b1};
    end
  end

  assign run = release_q[2];

  // framing
  assign sampled = tvalid_q & {LANES{run}};
  assign take = sampled & (framed | sof_q) & ~ended;
  assign last = take & tlast_q;
  assign after_last = sampled & framed & ended;
  assign event_end = &(ended | last);
  assign event_open = in_event | (|take);
  assign first_word = !in_event && (|take);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      framed <= '0;
      ended <= '0;
      in_event <= 1'b0;
    end else begin
      framed <= framed | take;
      ended <= event_end ? '0 : (ended | last);
      in_event <= event_open && !event_end;
    end
  end

  // early-event rule
  assign early = gap != '0;
  assign event_accept = event_end && !early;
  assign early_event = event_end && early;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      gap <= '0;
    end else if (event_accept) begin
      gap <= GAP_W'(INTERVAL - 1);
    end else if (early) begin
      gap <= gap - 1'b1;
    end
  end

  // framed words and errors
  assign word_valid = take;
  assign word_fields = fields_q;

  always_comb begin
    ended_word_errors = '0;
    for (int k = 0; k < LANES; k++) begin
      ended_word_errors = ended_word_errors + 3'(after_last[k]);
    end
  end

endmodule
