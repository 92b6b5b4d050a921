// Back-end schedule of one event, from its load to its merge start.
// Two of these take turns, one for the events in even slots and one for those in odd slots, so
// that the next load, which can come before this event's merge start, never restarts it. The
// phase counts from two cycles after load_start, and the timer stops after its merge start.
module jet_event_timer
  import jet_pkg::*;
(
  input logic clk,
  input logic core_rst_n,
  input logic start,
  input logic [1:0] start_slot,
  output logic [1:0] slot,
  output logic write_switch,
  output logic read_close,
  output logic merge_start
);

  // Cycles after load_start. A tile's first iteration always seeds, so its first jet closes in
  // the second iteration and is at its port by FIRST_JET at the earliest, and its last jet by
  // LAST_JET. The east tile of a row presents a jet to its memory two cycles after its port, and
  // the chain presents the last of up to eight final jets a memory eight cycles after LAST_JET.
  // The last read follows one cycle after that write, its word is in the list three cycles
  // later, and the first of the 16 beats is then popped.
  localparam int FIRST_JET = SLOTS + 2 * ITERATION_CYCLES + 1;
  localparam int FIRST_WRITE = FIRST_JET + 2;
  localparam int LAST_JET = 8 * SLOTS + 4;
  localparam int LAST_WRITE = LAST_JET + 8;
  localparam int LAST_READ = LAST_WRITE + 1;
  localparam int FIRST_POP = LAST_READ + 3;

  // The write slot holds this event's slot from the edge that brings its first write.
  localparam int WRITE_SWITCH = FIRST_WRITE;

  localparam int PHASE_W = $clog2(FIRST_POP);

  logic running;
  logic [PHASE_W-1:0] phase;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= start | (running & ~merge_start);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      phase <= '0;
      slot <= start_slot;
    end else if (running) begin
      phase <= phase + 1'b1;
    end
  end

  // Each pulse is seen in the cycle before the edge that acts on it.
  assign write_switch = running & (phase == PHASE_W'(WRITE_SWITCH - 3));
  assign read_close = running & (phase == PHASE_W'(LAST_READ - 2));
  assign merge_start = running & (phase == PHASE_W'(FIRST_POP - 3));

endmodule
