// Jet collection, jet buffer and output merge of the top level.
// The north tiles (0 to 3) and the south tiles (4 to 7) each feed a collection chain that writes
// one jet memory at {event slot, tile in the row, jet index}, and each memory's reader moves the
// event's jets into a sorted list as they are written. At a fixed cycle after the event's load,
// when the last jet has been written and read, the two lists are merged onto the jet lane.
module jet_merge
  import jet_pkg::*;
(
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
  output logic jet_tvalid,
  output logic jet_tlast,
  output logic [63:0] jet_tdata
);

  // Schedule in cycles after load_start. A tile's last jet is at its port by LAST_JET, and the
  // chain writes the last of up to eight final jets a memory eight cycles later. The last read
  // follows one cycle after that write, its word is in the list three cycles later, and the
  // first of the 16 beats is then popped. The phase counter reads the cycle number minus two.
  localparam int LAST_JET = 8 * SLOTS + 4;
  localparam int LAST_WRITE = LAST_JET + 8;
  localparam int LAST_READ = LAST_WRITE + 1;
  localparam int FIRST_POP = LAST_READ + 3;
  localparam logic [7:0] READ_CLOSE = 8'(LAST_READ - 2);
  localparam logic [7:0] MERGE_ARM = 8'(FIRST_POP - 3);

  // The high bit of a jet's tile number is its row, which the chain it takes already tells, so
  // the rows carry the jet word without it and the output merge puts it back.
  localparam int ROW_W = JET_W - 1;

  logic load_seen;
  logic [1:0] event_slot;
  logic phase_run;
  logic [7:0] phase;
  logic read_close;
  logic read_open;
  logic merge_start;
  logic merge_done;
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

  // event slot and phase
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      load_seen <= 1'b0;
      event_slot <= '0;
      phase_run <= 1'b0;
    end else begin
      load_seen <= load_start;
      event_slot <= event_slot + 2'(load_seen);
      phase_run <= load_seen | (phase_run & ~merge_start);
    end
  end

  always_ff @(posedge clk) begin
    if (load_seen) begin
      phase <= '0;
    end else if (phase_run) begin
      phase <= phase + 8'd1;
    end
  end

  assign read_close = phase_run & (phase == READ_CLOSE);
  assign merge_start = phase_run & (phase == MERGE_ARM);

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
    .event_slot(event_slot),
    .event_clear(load_seen),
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
    .event_slot(event_slot),
    .event_clear(load_seen),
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

  // jet lane
  jet_output_merge #(
    .DATA_W(ROW_W)
  ) u_output (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .merge_start(merge_start),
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
