// Write queue of one region, between the broadcast bus and the region's bank.
// It keeps the first S words of each event that carry this region's mask bit, lane 0 first,
// in four single-write columns filled round-robin, and drains one word a cycle into the
// bank at {slot, index}. At the end of an early event the tail goes back to the event's
// start, so the words of accepted events stay untouched and the slot is used again.
module jet_write_queue
  import jet_pkg::*;
#(
  parameter int LANES = 4
) (
  input logic clk,
  input logic core_rst_n,
  input logic scan_en,

  // bus
  input list_word_t [LANES-1:0] lane_word,
  input logic [LANES-1:0] lane_keep,
  input logic event_end,
  input logic event_accept,
  input logic [1:0] slot,

  // bank write port
  output logic write_enable,
  output logic [SLOT_INDEX_W+1:0] write_address,
  output list_word_t write_data,

  // event size for the reader, overflows for the counters
  output logic [COUNT_W-1:0] event_count,
  output logic [2:0] overflow
);

  localparam int COLUMNS = LANES;
  localparam int COLUMN_W = $clog2(COLUMNS);

  // The worst stream, the last S words of one event and at once the first S of the next, four
  // a cycle, leaves at most 2S - 2 ceil(S/4) + 1 words in the queue (27 at S = 18). The columns
  // are written and drained in one order, so they work as one ring of ROWS x 4 entries, and
  // ceil(peak / 4) rows hold it (7 at S = 16 and at S = 18).
  localparam int STREAM_CYCLES = (SLOTS + LANES - 1) / LANES;
  localparam int STREAM_PEAK = 2 * SLOTS - 2 * STREAM_CYCLES + 1;
  localparam int ROWS = (STREAM_PEAK + COLUMNS - 1) / COLUMNS;
  localparam int ROW_W = $clog2(ROWS);
  localparam int BEAT_W = SLOT_INDEX_W;

  if ($clog2(SLOTS + 1) > COUNT_W) begin : g_count_too_narrow
    $error("an event count of %0d needs more than %0d bits", SLOTS, COUNT_W);
  end

  if (ROWS * COLUMNS < STREAM_PEAK) begin : g_too_shallow
    $error("%0d entries cannot hold the worst stream of %0d words", ROWS * COLUMNS, STREAM_PEAK);
  end

  logic [ROW_W-1:0] head_row;
  logic [COLUMN_W-1:0] head_col;
  logic [ROW_W-1:0] tail_row;
  logic [COLUMN_W-1:0] tail_col;
  logic [ROW_W-1:0] mark_row;
  logic [COLUMN_W-1:0] mark_col;
  logic [COUNT_W-1:0] room;
  logic [COUNT_W-1:0] queued;
  logic [COUNT_W-1:0] old_count;
  logic [BEAT_W-1:0] drain_index;

  logic [LANES-1:0][COLUMN_W-1:0] rank;
  logic [LANES-1:0] kept;
  logic [COLUMN_W:0] kept_count;
  logic [COLUMN_W:0] keep_count;
  logic [COLUMNS-1:0] column_write;
  list_word_t [COLUMNS-1:0] column_data;
  logic [COLUMNS-1:0][ROW_W-1:0] column_row;
  list_word_t entry [ROWS][COLUMNS];

  logic draining;
  logic old_pending;
  logic [ROW_W-1:0] head_row_after;
  logic [COLUMN_W-1:0] head_col_after;
  logic [ROW_W-1:0] tail_row_after;
  logic [COLUMN_W-1:0] tail_col_after;
  logic old_last;
  logic [BEAT_W-1:0] index_after;
  logic [COUNT_W-1:0] room_after;
  logic [COUNT_W-1:0] queued_after;
  logic [COLUMN_W:0] tail_sum;
  logic [COLUMN_W:0] head_sum;

  function automatic logic [ROW_W-1:0] next_row(input logic [ROW_W-1:0] row);
    return (row == ROW_W'(ROWS - 1)) ? '0 : row + 1'b1;
  endfunction

  // rank of each lane among this cycle's words, and the first S of the event
  always_comb begin
    logic [COLUMN_W-1:0] count;
    count = '0;
    for (int j = 0; j < LANES; j++) begin
      rank[j] = count;
      count = count + COLUMN_W'(lane_keep[j]);
    end
  end

  always_comb begin
    kept_count = '0;
    keep_count = '0;
    for (int j = 0; j < LANES; j++) begin
      kept[j] = lane_keep[j] && (COUNT_W'(rank[j]) < room);
      kept_count = kept_count + (COLUMN_W+1)'(kept[j]);
      keep_count = keep_count + (COLUMN_W+1)'(lane_keep[j]);
    end
  end

  // The word of rank r goes to column tail + r, so each column takes at most one a cycle.
  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      column_data[c] = '0;
      column_write[c] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        if (kept[j] && (rank[j] == COLUMN_W'(c - int'(tail_col)))) begin
          column_data[c] = column_data[c] | lane_word[j];
          column_write[c] = 1'b1;
        end
      end
      column_row[c] = (COLUMN_W'(c) >= tail_col) ? tail_row : next_row(tail_row);
    end
  end

  // Entries, one clock gate each. An entry holds its word inverted, so that the flops'
  // inverting output feeds the drain without an inverter.
  for (genvar r = 0; r < ROWS; r++) begin : row_g
    for (genvar c = 0; c < COLUMNS; c++) begin : column_g
      logic entry_clk;
      list_word_t value_inverted;

      jet_clock_gate u_gate (
        .clk(clk),
        .enable(column_write[c] && (column_row[c] == ROW_W'(r))),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value_inverted <= ~column_data[c];
      end

      assign entry[r][c] = ~value_inverted;
    end
  end

  // drain, the previous event's words first
  assign old_pending = old_count != '0;
  assign old_last = old_count == COUNT_W'(1);
  assign draining = old_pending || (queued != '0);
  assign write_enable = draining;

  always_comb begin
    write_data = '0;
    for (int r = 0; r < ROWS; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (head_row == ROW_W'(r) && head_col == COLUMN_W'(c)) begin
          write_data = write_data | entry[r][c];
        end
      end
    end
  end

  assign write_address = {old_pending ? slot - 1'b1 : slot, drain_index};

  // pointers and counts after this cycle's words and drain
  assign tail_sum = {1'b0, tail_col} + kept_count;
  assign tail_col_after = tail_sum[COLUMN_W-1:0];
  assign tail_row_after = tail_sum[COLUMN_W] ? next_row(tail_row) : tail_row;
  assign head_sum = {1'b0, head_col} + (COLUMN_W+1)'(draining);
  assign head_col_after = head_sum[COLUMN_W-1:0];
  assign head_row_after = head_sum[COLUMN_W] ? next_row(head_row) : head_row;
  assign room_after = room - COUNT_W'(kept_count);
  assign queued_after = queued + COUNT_W'(kept_count) - COUNT_W'(draining && !old_pending);
  assign index_after = old_last ? '0 : drain_index + BEAT_W'(draining);

  // An accepted end hands the event's undrained words to the old count. The previous
  // accepted event has drained long before, because accepted ends are an interval apart.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_row <= '0;
      head_col <= '0;
      tail_row <= '0;
      tail_col <= '0;
      mark_row <= '0;
      mark_col <= '0;
      room <= COUNT_W'(SLOTS);
      queued <= '0;
      old_count <= '0;
      drain_index <= '0;
    end else begin
      head_row <= head_row_after;
      head_col <= head_col_after;
      tail_row <= tail_row_after;
      tail_col <= tail_col_after;
      room <= room_after;
      queued <= queued_after;
      old_count <= old_count - COUNT_W'(old_pending);
      drain_index <= index_after;
      if (event_end && event_accept) begin
        mark_row <= tail_row_after;
        mark_col <= tail_col_after;
        room <= COUNT_W'(SLOTS);
        queued <= '0;
        old_count <= queued_after;
        if (queued_after == '0) begin
          drain_index <= '0;
        end
      end
      if (event_end && !event_accept) begin
        room <= COUNT_W'(SLOTS);
        queued <= '0;
        if (old_pending && !old_last) begin
          tail_row <= mark_row;
          tail_col <= mark_col;
        end else begin
          tail_row <= head_row_after;
          tail_col <= head_col_after;
          mark_row <= head_row_after;
          mark_col <= head_col_after;
          drain_index <= '0;
        end
      end
    end
  end

  // reader and counter outputs
  always_ff @(posedge clk) begin
    if (event_end && event_accept) begin
      event_count <= COUNT_W'(SLOTS) - room_after;
    end
  end

  always_ff @(posedge clk) begin
    overflow <= 3'(keep_count - kept_count);
  end

endmodule
