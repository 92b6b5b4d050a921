// Jet collection, jet buffer and output merge of the top level.
// The north tiles (0 to 3) and the south tiles (4 to 7) each feed a collection chain that writes
// one jet memory at {event slot, tile in the row, jet index}, and each memory's reader moves the
// event's jets into a sorted list as they are written. At a fixed cycle after the event's load,
// when its last jet has been written and read, the two lists are merged onto the jet lane, each
// beat with the event's number and truncation flags. At the minimum interval the next event is
// loaded before this merge starts, so every event has its own timer, slot state and flags.
module jet_merge
  import jet_pkg::*;
#(
  parameter int OVERFLOW_W = 6
) (
  input logic clk,
  input logic core_rst_n,
  input logic scan_en,
  input logic [7:0] tile_jet_valid,
  // bit 43 of each tile's jet word is its row
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [8*JET_W-1:0] tile_jet_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input logic [8*INDEX_W-1:0] tile_jet_index,
  input logic load_start,
  input logic early_event,
  input logic [OVERFLOW_W-1:0] region_overflow_inc,
  input logic [3:0] jets_dropped,
  output logic jet_tvalid,
  output logic jet_tlast,
  output logic [63:0] jet_tdata
);

  // The high bit of a jet's tile number is its row, which the chain it takes already tells, so
  // the rows carry the jet word without it and the output merge puts it back.
  localparam int ROW_W = JET_W - 1;
  localparam int NUMBER_W = 8;

  logic load_seen;
  logic [1:0] load_slot;
  logic [1:0] timer_start;
  logic [1:0][1:0] timer_slot;
  logic [1:0] timer_write_switch;
  logic [1:0] timer_read_close;
  logic [1:0] timer_merge_start;
  logic [1:0] write_slot;
  logic [1:0] merge_slot;
  logic read_close;
  logic read_open;
  logic merge_start;
  logic merge_done;
  logic early_end;
  logic [NUMBER_W-1:0] burst_number;
  logic [1:0] burst_flags;
  logic [4*ROW_W-1:0] north_tile_data;
  logic [4*ROW_W-1:0] south_tile_data;
  logic north_write_valid;
  logic [ROW_W-1:0] north_write_data;
  logic [INDEX_W-1:0] north_write_index;
  logic south_write_valid;
  logic [ROW_W-1:0] south_write_data;
  logic [INDEX_W-1:0] south_write_index;
  logic north_read_valid;
  logic [ROW_W-1:0] north_read_data;
  logic south_read_valid;
  logic [ROW_W-1:0] south_read_data;
  logic north_head_valid;
  logic [ROW_W-1:0] north_head_data;
  logic south_head_valid;
  logic [ROW_W-1:0] south_head_data;
  logic north_pop;
  logic south_pop;

  // The slot counts the loads since the core reset, mod 4, and each load starts the timer of
  // its slot's parity, so consecutive events take the two timers in turn.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      load_seen <= 1'b0;
      load_slot <= '0;
    end else begin
      load_seen <= load_start;
      load_slot <= load_slot + 2'(load_seen);
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_timer
    assign timer_start[t] = load_seen & (load_slot[0] == 1'(t));

    jet_event_timer u_timer (
      .clk(clk),
      .core_rst_n(core_rst_n),
      .start(timer_start[t]),
      .start_slot(load_slot),
      .slot(timer_slot[t]),
      .write_switch(timer_write_switch[t]),
      .read_close(timer_read_close[t]),
      .merge_start(timer_merge_start[t])
    );
  end

  // The two timers run at least an interval apart, so no two of their pulses of one kind meet.
  assign read_close = |timer_read_close;
  assign merge_start = |timer_merge_start;
  assign merge_slot = timer_slot[timer_merge_start[1]];

  // The write slot turns to an event's slot after the previous event's last write and before
  // its own first one. Each memory's reader keeps its own read slot.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_slot <= '0;
    end else if (|timer_write_switch) begin
      write_slot <= timer_slot[timer_write_switch[1]];
    end
  end

  // Reads stop before the merge because a read still in flight at the first pop would land in
  // a list that is being sent, and they open again once the last beat has cleared the lists.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_open <= 1'b1;
    end else begin
      read_open <= merge_done | (read_open & ~read_close);
    end
  end

  // row words
  for (genvar k = 0; k < 4; k++) begin : g_row_word
    assign north_tile_data[k*ROW_W +: ROW_W] = tile_jet_data[k*JET_W +: ROW_W];
    assign south_tile_data[k*ROW_W +: ROW_W] = tile_jet_data[(k+4)*JET_W +: ROW_W];
  end

  // north row
  jet_collect #(
    .DATA_W(ROW_W)
  ) u_north_collect (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .tile_valid(tile_jet_valid[3:0]),
    .tile_data(north_tile_data),
    .tile_index(tile_jet_index[4*INDEX_W-1:0]),
    .write_valid(north_write_valid),
    .write_data(north_write_data),
    .write_index(north_write_index)
  );

  jet_buffer #(
    .DATA_W(ROW_W)
  ) u_north_buffer (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .event_clear(load_seen),
    .clear_slot(load_slot),
    .write_slot(write_slot),
    .read_close(read_close),
    .read_open(read_open),
    .write_valid(north_write_valid),
    .write_data(north_write_data),
    .write_index(north_write_index),
    .jet_valid(north_read_valid),
    .jet_data(north_read_data)
  );

  jet_insert_list #(
    .DATA_W(ROW_W)
  ) u_north_list (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .insert_valid(north_read_valid),
    .insert_data(north_read_data),
    .pop(north_pop),
    .clear(merge_done),
    .head_valid(north_head_valid),
    .head_data(north_head_data)
  );

  // south row
  jet_collect #(
    .DATA_W(ROW_W)
  ) u_south_collect (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .tile_valid(tile_jet_valid[7:4]),
    .tile_data(south_tile_data),
    .tile_index(tile_jet_index[8*INDEX_W-1:4*INDEX_W]),
    .write_valid(south_write_valid),
    .write_data(south_write_data),
    .write_index(south_write_index)
  );

  jet_buffer #(
    .DATA_W(ROW_W)
  ) u_south_buffer (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .event_clear(load_seen),
    .clear_slot(load_slot),
    .write_slot(write_slot),
    .read_close(read_close),
    .read_open(read_open),
    .write_valid(south_write_valid),
    .write_data(south_write_data),
    .write_index(south_write_index),
    .jet_valid(south_read_valid),
    .jet_data(south_read_data)
  );

  jet_insert_list #(
    .DATA_W(ROW_W)
  ) u_south_list (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .insert_valid(south_read_valid),
    .insert_data(south_read_data),
    .pop(south_pop),
    .clear(merge_done),
    .head_valid(south_head_valid),
    .head_data(south_head_data)
  );

  // event number and truncation flags
  jet_event_number #(
    .NUMBER_W(NUMBER_W)
  ) u_number (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .load_start(load_start),
    .load_slot(load_slot),
    .early_event(early_event),
    .merge_start(merge_start),
    .merge_slot(merge_slot),
    .burst_number(burst_number),
    .early_end(early_end)
  );

  jet_truncation_flags #(
    .OVERFLOW_W(OVERFLOW_W)
  ) u_flags (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .load_start(load_start),
    .load_slot(load_slot),
    .early_end(early_end),
    .region_overflow_inc(region_overflow_inc),
    .jets_dropped(jets_dropped),
    .write_slot(write_slot),
    .merge_start(merge_start),
    .merge_slot(merge_slot),
    .burst_flags(burst_flags)
  );

  // jet lane
  jet_output_merge #(
    .DATA_W(ROW_W),
    .NUMBER_W(NUMBER_W)
  ) u_output (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .merge_start(merge_start),
    .event_number(burst_number),
    .event_flags(burst_flags),
    .north_valid(north_head_valid),
    .north_data(north_head_data),
    .south_valid(south_head_valid),
    .south_data(south_head_data),
    .north_pop(north_pop),
    .south_pop(south_pop),
    .merge_done(merge_done),
    .jet_tvalid(jet_tvalid),
    .jet_tlast(jet_tlast),
    .jet_tdata(jet_tdata)
  );

endmodule
