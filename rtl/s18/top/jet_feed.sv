// Front end of the jet builder, from the lane pins to the tiles' list ports.
// Words are framed and filtered at the west end and travel east on a two-stage broadcast
// bus with their region masks. Each region's write queue stores the first S words of an
// event in its bank, and a fixed number of cycles after an accepted end every bank
// streams its list to its tile.
module jet_feed
  import jet_pkg::*;
(
  input logic clk,
  input logic core_rst_n,
  input logic scan_en,

  // lanes and vertex, straight from the pins
  input logic [3:0] lane_tvalid,
  input logic [3:0] lane_tlast,
  input logic [255:0] lane_tdata,
  input logic pv_valid,
  input logic [COORD_W-1:0] pv_z,

  // tile list ports
  output logic [REGIONS-1:0] list_valid,
  output logic [REGIONS*LIST_W-1:0] list_data,
  output logic [REGIONS-1:0] list_start,
  output logic [REGIONS*SLOT_W-1:0] list_slot,
  output logic [REGIONS-1:0] list_cfg_apply,
  output logic load_start,

  // configuration take
  input logic cfg_take,
  input feed_cfg_t feed_pending,
  output logic take_allowed,

  // status increments
  output logic [2:0] protocol_error_inc,
  output logic early_event_inc,
  output logic missing_vertex_inc,
  output logic [5:0] region_overflow_inc
);

  localparam int LANES = 4;
  localparam int FIELD_W = 47;
  localparam int BEAT_W = SLOT_INDEX_W;
  localparam int BANK_ADDRESS_W = 2 + BEAT_W;
  localparam int BUS_W = LANES * (LIST_W + REGIONS) + 2;

  // one beat of the broadcast bus
  typedef struct packed {
    logic accept;
    logic last;
    logic [LANES-1:0][REGIONS-1:0] mask;
    list_word_t [LANES-1:0] word;
  } bus_beat_t;

  logic run;
  logic [LANES-1:0] word_valid;
  logic [LANES-1:0][FIELD_W-1:0] word_fields;
  logic in_event;
  logic first_word;
  logic event_open;
  logic event_end;
  logic event_accept;
  logic [2:0] ended_word_errors;
  logic early_event;
  logic [COORD_W-1:0] vertex;
  logic missing_vertex;
  logic extra_vertex;
  feed_cfg_t feed_active;
  bus_beat_t filter_beat;
  logic [BUS_W-1:0] stage0_inverted;
  logic [BUS_W-1:0] stage1;
  logic [BUS_W-1:0] stage2_inverted;
  bus_beat_t stage2;
  logic [1:0] slot;
  logic read_active;
  logic [1:0] read_slot;
  logic [BEAT_W-1:0] read_beat;
  logic start;
  logic [SLOT_W-1:0] beat_index;
  logic apply;
  logic [REGIONS-1:0][2:0] overflow;
  logic [5:0] overflow_sum;

  // lane pins and framing
  jet_lane_input #(
    .LANES(LANES),
    .FIELD_W(FIELD_W)
  ) u_lanes (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .lane_tvalid(lane_tvalid),
    .lane_tlast(lane_tlast),
    .lane_tdata(lane_tdata),
    .run(run),
    .word_valid(word_valid),
    .word_fields(word_fields),
    .in_event(in_event),
    .first_word(first_word),
    .event_open(event_open),
    .event_end(event_end),
    .event_accept(event_accept),
    .ended_word_errors(ended_word_errors),
    .early_event(early_event)
  );

  // vertex
  jet_vertex u_vertex (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .run(run),
    .pv_valid(pv_valid),
    .pv_z(pv_z),
    .in_event(in_event),
    .first_word(first_word),
    .vertex(vertex),
    .missing_vertex(missing_vertex),
    .extra_vertex(extra_vertex)
  );

  // filter, one per lane
  for (genvar j = 0; j < LANES; j++) begin : lane_g
    jet_filter #(
      .FIELD_W(FIELD_W)
    ) u_filter (
      .valid(word_valid[j]),
      .fields(word_fields[j]),
      .vertex(vertex),
      .cfg(feed_active),
      .list_word(filter_beat.word[j]),
      .region_mask(filter_beat.mask[j])
    );
  end

  assign filter_beat.last = event_end;
  assign filter_beat.accept = event_accept;

  // filter register at the west end, then two bus stages along the spine
  // The stages alternate in polarity, the first and the last holding the beat inverted. The
  // library's flops have an inverting output only, so the pin registers, the three stages
  // and the queues' entries then chain with no inverter on the bus.
  jet_bus_stage #(
    .WIDTH(BUS_W)
  ) u_filter_stage (
    .clk(clk),
    .d(~filter_beat),
    .q(stage0_inverted)
  );

  jet_bus_stage #(
    .WIDTH(BUS_W)
  ) u_bus_stage1 (
    .clk(clk),
    .d(~stage0_inverted),
    .q(stage1)
  );

  jet_bus_stage #(
    .WIDTH(BUS_W)
  ) u_bus_stage2 (
    .clk(clk),
    .d(~stage1),
    .q(stage2_inverted)
  );

  assign stage2 = ~stage2_inverted;

  // schedule and apply
  jet_feed_control u_control (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .cfg_take(cfg_take),
    .feed_pending(feed_pending),
    .take_allowed(take_allowed),
    .feed_active(feed_active),
    .event_open(event_open),
    .event_end(event_end),
    .event_accept(event_accept),
    .bus_accept(stage2.accept),
    .slot(slot),
    .read_active(read_active),
    .read_slot(read_slot),
    .read_beat(read_beat),
    .list_start(start),
    .list_slot(beat_index),
    .list_cfg_apply(apply)
  );

  // regions
  for (genvar k = 0; k < REGIONS; k++) begin : region_g
    logic [LANES-1:0] keep;
    logic write_enable;
    logic [BANK_ADDRESS_W-1:0] write_address;
    list_word_t write_data;
    logic [COUNT_W-1:0] event_count;
    logic read_enable;
    list_word_t read_data;

    for (genvar j = 0; j < LANES; j++) begin : keep_g
      assign keep[j] = stage2.mask[j][k];
    end

    jet_write_queue #(
      .LANES(LANES)
    ) u_queue (
      .clk(clk),
      .core_rst_n(core_rst_n),
      .scan_en(scan_en),
      .lane_word(stage2.word),
      .lane_keep(keep),
      .event_end(stage2.last),
      .event_accept(stage2.accept),
      .slot(slot),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data),
      .event_count(event_count),
      .overflow(overflow[k])
    );

    jet_bank_ram u_bank (
      .clk(clk),
      .read_enable(read_enable),
      .read_address({read_slot, read_beat}),
      .read_data(read_data),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data)
    );

    jet_bank_reader u_reader (
      .clk(clk),
      .core_rst_n(core_rst_n),
      .read_active(read_active),
      .read_beat(read_beat),
      .event_count(event_count),
      .read_enable(read_enable),
      .read_data(read_data),
      .list_valid(list_valid[k]),
      .list_data(list_data[k*LIST_W +: LIST_W])
    );
  end

  assign list_start = {REGIONS{start}};
  assign list_slot = {REGIONS{beat_index}};
  assign list_cfg_apply = {REGIONS{apply}};
  assign load_start = start;

  // status increments
  always_comb begin
    overflow_sum = '0;
    for (int k = 0; k < REGIONS; k++) begin
      overflow_sum = overflow_sum + 6'(overflow[k]);
    end
  end

  always_ff @(posedge clk) begin
    protocol_error_inc <= ended_word_errors + 3'(extra_vertex);
    early_event_inc <= early_event;
    missing_vertex_inc <= missing_vertex;
    region_overflow_inc <= overflow_sum;
  end

endmodule
