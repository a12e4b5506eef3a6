// Work request path from the west work request port to the east translated request port.
module qe_work_path
  import qe_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   port_reset,
  input  logic                   test_enable,
  input  logic                   init_active,
  input  logic [7:0]             init_index,
  input  logic                   drain_active,
  input  logic                   sweep_done,

  // WEST: WORK REQUESTS
  input  logic                   wr_valid,
  output logic                   wr_ready,
  input  logic [511:0]           wr_data,
  input  logic [7:0]             wr_tag,

  // EAST: TRANSLATED REQUESTS
  output logic                   tx_valid,
  input  logic                   tx_ready,
  output logic [399:0]           tx_data,

  // NORTH: FILLS
  output logic                   mem_req_valid,
  input  logic                   mem_req_ready,
  output logic [63:0]            mem_req_data,
  input  logic                   mem_rsp_valid,
  output logic                   mem_rsp_ready,
  input  logic [5:0]             mem_rsp_tag,
  input  logic [127:0]           mem_rsp_data,

  // FETCH TABLE
  input  logic                   fetch_valid,
  input  logic [7:0]             fetch_tag,
  input  logic [WQ_BITS-1:0]     fetch_wq,
  input  logic [PD_BITS-1:0]     fetch_pd,
  input  logic [INDEX_BITS-1:0]  fetch_index,
  output logic                   fetch_consume,
  output logic                   rewind_valid,
  input  logic                   rewind_ready,
  output logic [WQ_BITS-1:0]     rewind_wq,
  output logic [INDEX_BITS-1:0]  rewind_index,

  // REGISTERS
  input  logic                   invalidate_valid,
  output logic                   invalidate_ready,
  input  logic [KEY_BITS-1:0]    invalidate_key,
  output logic                   invalidate_done,
  output logic [7:0]             request_events
);

  localparam int SKID_DEPTH = 8;                              // seven requests in flight and one replay
  localparam int FLIGHT = 5;                                  // split, request, bank, response, check

  typedef struct packed {
    logic first;
    logic last;
    logic [LANES-1:0] active;
    logic [LANES-1:0][1:0] lane_entry;
    logic epoch;
    logic gate;
    logic format;
    logic right_write;
    logic [WQ_BITS-1:0] wq;
    logic [INDEX_BITS-1:0] index;
    logic [PD_BITS-1:0] pd;
    logic [7:0] opcode;
    logic [2:0] count;
    logic [31:0] immediate;
    logic [ENTRIES-1:0][KEY_BITS-1:0] key;
    logic [ENTRIES-1:0][31:0] offset;
    logic [ENTRIES-1:0][31:0] length;
    logic [ENTRIES-1:0][32:0] end_offset;
  } beat_t;

  // STAGE STATE SEEN BY THE SPLIT STAGE
  logic epoch;
  logic [BANKS-1:0] bank_busy;
  logic [FLIGHT-1:0] flight_valid;
  logic [FLIGHT-1:0][WQ_BITS-1:0] flight_wq;
  logic [FLIGHT-1:0] flight_gate;
  logic [3:0] skid_count;
  logic [3:0] in_flight;
  logic [MISS_SLOTS-1:0] miss_valid;
  logic [MISS_SLOTS-1:0][WQ_BITS-1:0] miss_wq;
  logic [GATE_SLOTS-1:0] gate_valid;
  logic [GATE_SLOTS-1:0][WQ_BITS-1:0] gate_wq;
  logic [GATE_SLOTS-1:0][INDEX_BITS-1:0] gate_index;
  logic replay_waiting;
  logic [1:0] descriptor_present;
  logic [1:0] issue_present;
  logic [1:0] stage_present;

  // SPLIT (EDGE 1)
  beat_t split;
  logic split_valid;
  logic [LANES-1:0] lookup_valid;
  logic [LANES-1:0][KEY_BITS-1:0] lookup_key;
  logic accepted_event;
  logic dropped_event;

  qe_descriptor #(
    .LANES      (LANES),
    .SKID_DEPTH (SKID_DEPTH),
    .FLIGHT     (FLIGHT)
  ) u_descriptor (
    .clk               (clk),
    .reset             (reset),
    .port_reset        (port_reset),
    .test_enable       (test_enable),
    .sweep_done        (sweep_done),
    .wr_valid          (wr_valid),
    .wr_ready          (wr_ready),
    .wr_data           (wr_data),
    .wr_tag            (wr_tag),
    .fetch_valid       (fetch_valid),
    .fetch_tag         (fetch_tag),
    .fetch_wq          (fetch_wq),
    .fetch_pd          (fetch_pd),
    .fetch_index       (fetch_index),
    .fetch_consume     (fetch_consume),
    .epoch             (epoch),
    .bank_busy         (bank_busy),
    .flight_valid      (flight_valid),
    .flight_wq         (flight_wq),
    .flight_gate       (flight_gate),
    .skid_count        (skid_count),
    .miss_valid        (miss_valid),
    .miss_wq           (miss_wq),
    .gate_valid        (gate_valid),
    .gate_wq           (gate_wq),
    .gate_index        (gate_index),
    .replay_waiting    (replay_waiting),
    .in_flight         (in_flight),
    .epoch_present     (descriptor_present),
    .split_valid       (split_valid),
    .split_first       (split.first),
    .split_last        (split.last),
    .lookup_valid      (lookup_valid),
    .lookup_key        (lookup_key),
    .lane_entry        (split.lane_entry),
    .split_epoch       (split.epoch),
    .split_gate        (split.gate),
    .split_format      (split.format),
    .split_right_write (split.right_write),
    .split_wq          (split.wq),
    .split_index       (split.index),
    .split_pd          (split.pd),
    .split_opcode      (split.opcode),
    .split_count       (split.count),
    .split_immediate   (split.immediate),
    .split_key         (split.key),
    .split_offset      (split.offset),
    .split_length      (split.length),
    .split_end         (split.end_offset),
    .accepted_event    (accepted_event),
    .dropped_event     (dropped_event)
  );

  assign split.active = lookup_valid;

  // LOOKUP (EDGES 2 TO 4)
  logic [LANES-1:0] result_valid;
  logic [LANES-1:0] result_hit;
  logic [LANES-1:0][PD_BITS-1:0] result_pd;
  logic [LANES-1:0][63:0] result_data;
  logic maint_valid;
  logic maint_ready;
  logic maint_invalidate;
  logic [KEY_BITS-1:0] maint_key;
  logic [PD_BITS-1:0] maint_pd;
  logic [63:0] maint_data;
  logic maint_done;

  qe_lookup #(
    .LANES (LANES)
  ) u_lookup (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (test_enable),
    .init_active      (init_active),
    .init_index       (init_index),
    .lookup_valid     (lookup_valid),
    .lookup_key       (lookup_key),
    .result_valid     (result_valid),
    .result_hit       (result_hit),
    .result_pd        (result_pd),
    .result_data      (result_data),
    .bank_busy        (bank_busy),
    .maint_valid      (maint_valid),
    .maint_ready      (maint_ready),
    .maint_invalidate (maint_invalidate),
    .maint_key        (maint_key),
    .maint_pd         (maint_pd),
    .maint_data       (maint_data),
    .maint_done       (maint_done)
  );

  // REQUEST FIELDS ALONGSIDE THE LOOKUP
  beat_t request_stage;
  beat_t bank_stage;
  beat_t response_stage;
  logic request_valid;
  logic bank_valid;
  logic response_valid;

  qe_pipeline_register #(
    .WIDTH ($bits(beat_t))
  ) u_request_stage (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (split_valid),
    .in_data   (split),
    .out_valid (request_valid),
    .out_data  (request_stage)
  );

  qe_pipeline_register #(
    .WIDTH ($bits(beat_t))
  ) u_bank_stage (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (request_valid),
    .in_data   (request_stage),
    .out_valid (bank_valid),
    .out_data  (bank_stage)
  );

  qe_pipeline_register #(
    .WIDTH ($bits(beat_t))
  ) u_response_stage (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (bank_valid),
    .in_data   (bank_stage),
    .out_valid (response_valid),
    .out_data  (response_stage)
  );

  // LANE CHECKS (EDGE 4 TO 5)
  logic [LANES-1:0][3:0] lane_status;
  logic [LANES-1:0][47:0] lane_address;
  logic [LANES-1:0][1:0] lane_entry;
  logic [ENTRIES-1:0][31:0] response_offset;
  logic [ENTRIES-1:0][32:0] response_end;

  assign response_offset = response_stage.offset;
  assign response_end = response_stage.end_offset;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [1:0] entry;

    // With a lane per entry the mapping is fixed, so no entry mux sits in front of the checks.
    if (LANES == ENTRIES) begin : g_fixed
      assign entry = 2'(l);
    end else begin : g_shared
      assign entry = response_stage.lane_entry[l];
    end

    qe_lane u_lane (
      .found       (result_hit[l]),
      .way_pd      (result_pd[l]),
      .way_data    (result_data[l]),
      .request_pd  (response_stage.pd),
      .right_write (response_stage.right_write),
      .offset      (response_offset[entry]),
      .end_offset  (response_end[entry]),
      .status      (lane_status[l]),
      .address     (lane_address[l])
    );

    assign lane_entry[l] = entry;
  end

  // CHECK, DECIDE AND EAST PORT (EDGES 5 TO 7)
  logic check_valid;
  logic check_epoch;
  logic check_gate;
  logic check_format;
  logic [WQ_BITS-1:0] check_wq;
  logic [INDEX_BITS-1:0] check_index;
  logic [PD_BITS-1:0] check_pd;
  logic [7:0] check_opcode;
  logic [2:0] check_count;
  logic [31:0] check_immediate;
  logic [ENTRIES-1:0] check_missed;
  logic [ENTRIES-1:0][31:0] check_length;
  logic [ENTRIES-1:0][63:0] check_result;
  logic miss_write;
  logic miss_behind;
  logic [MISS_SLOTS-1:0] miss_ahead;
  logic gate_set;
  logic [GATE_SLOTS-1:0] gate_clear;
  logic replay_valid;
  logic replay_epoch;
  logic [399:0] replay_data;
  logic replay_taken;
  logic sent_event;
  logic error_event;
  logic miss_event;
  logic limit_event;
  logic gate_event;
  logic fill_event;

  qe_issue #(
    .LANES      (LANES),
    .SKID_DEPTH (SKID_DEPTH)
  ) u_issue (
    .clk             (clk),
    .reset           (reset),
    .port_reset      (port_reset),
    .test_enable     (test_enable),
    .lane_valid      (response_valid),
    .lane_first      (response_stage.first),
    .lane_last       (response_stage.last),
    .lane_active     (response_stage.active),
    .lane_entry      (lane_entry),
    .lane_hit        (result_hit),
    .lane_status     (lane_status),
    .lane_address    (lane_address),
    .lane_epoch      (response_stage.epoch),
    .lane_gate       (response_stage.gate),
    .lane_format     (response_stage.format),
    .lane_wq         (response_stage.wq),
    .lane_index      (response_stage.index),
    .lane_pd         (response_stage.pd),
    .lane_opcode     (response_stage.opcode),
    .lane_count      (response_stage.count),
    .lane_immediate  (response_stage.immediate),
    .lane_key        (response_stage.key),
    .lane_offset     (response_stage.offset),
    .lane_length     (response_stage.length),
    .check_valid     (check_valid),
    .check_epoch     (check_epoch),
    .check_gate      (check_gate),
    .check_format    (check_format),
    .check_wq        (check_wq),
    .check_index     (check_index),
    .check_pd        (check_pd),
    .check_opcode    (check_opcode),
    .check_count     (check_count),
    .check_immediate (check_immediate),
    .check_missed    (check_missed),
    .check_length    (check_length),
    .check_result    (check_result),
    .miss_valid      (miss_valid),
    .miss_wq         (miss_wq),
    .gate_valid      (gate_valid),
    .gate_wq         (gate_wq),
    .gate_index      (gate_index),
    .miss_write      (miss_write),
    .miss_behind     (miss_behind),
    .miss_ahead      (miss_ahead),
    .gate_set        (gate_set),
    .gate_clear      (gate_clear),
    .replay_valid    (replay_valid),
    .replay_epoch    (replay_epoch),
    .replay_data     (replay_data),
    .in_flight       (in_flight),
    .replay_taken    (replay_taken),
    .skid_count      (skid_count),
    .epoch_present   (issue_present),
    .tx_valid        (tx_valid),
    .tx_ready        (tx_ready),
    .tx_data         (tx_data),
    .sent_event      (sent_event),
    .error_event     (error_event),
    .miss_event      (miss_event),
    .limit_event     (limit_event),
    .gate_event      (gate_event)
  );

  // MISS HANDLER
  logic [1:0] outside_present;

  assign outside_present = descriptor_present | stage_present | issue_present;

  qe_miss_handler u_miss (
    .clk              (clk),
    .reset            (reset),
    .port_reset       (port_reset),
    .test_enable      (test_enable),
    .sweep_done       (sweep_done),
    .drain_active     (drain_active),
    .miss_write       (miss_write),
    .miss_behind      (miss_behind),
    .miss_ahead       (miss_ahead),
    .check_epoch      (check_epoch),
    .check_format     (check_format),
    .check_wq         (check_wq),
    .check_index      (check_index),
    .check_pd         (check_pd),
    .check_opcode     (check_opcode),
    .check_count      (check_count),
    .check_immediate  (check_immediate),
    .check_missed     (check_missed),
    .check_length     (check_length),
    .check_result     (check_result),
    .gate_set         (gate_set),
    .gate_clear       (gate_clear),
    .miss_valid       (miss_valid),
    .miss_wq          (miss_wq),
    .gate_valid       (gate_valid),
    .gate_wq          (gate_wq),
    .gate_index       (gate_index),
    .replay_valid     (replay_valid),
    .replay_epoch     (replay_epoch),
    .replay_data      (replay_data),
    .replay_taken     (replay_taken),
    .mem_req_valid    (mem_req_valid),
    .mem_req_ready    (mem_req_ready),
    .mem_req_data     (mem_req_data),
    .mem_rsp_valid    (mem_rsp_valid),
    .mem_rsp_ready    (mem_rsp_ready),
    .mem_rsp_tag      (mem_rsp_tag),
    .mem_rsp_data     (mem_rsp_data),
    .maint_valid      (maint_valid),
    .maint_ready      (maint_ready),
    .maint_invalidate (maint_invalidate),
    .maint_key        (maint_key),
    .maint_pd         (maint_pd),
    .maint_data       (maint_data),
    .maint_done       (maint_done),
    .invalidate_valid (invalidate_valid),
    .invalidate_ready (invalidate_ready),
    .invalidate_key   (invalidate_key),
    .invalidate_done  (invalidate_done),
    .epoch_present    (outside_present),
    .epoch            (epoch),
    .rewind_valid     (rewind_valid),
    .rewind_ready     (rewind_ready),
    .rewind_wq        (rewind_wq),
    .rewind_index     (rewind_index),
    .fill_event       (fill_event)
  );

  assign replay_waiting = replay_valid;

  // REQUESTS IN FLIGHT BETWEEN SPLIT AND DECIDE
  assign flight_valid = {check_valid,
                         response_valid & response_stage.last,
                         bank_valid & bank_stage.last,
                         request_valid & request_stage.last,
                         split_valid & split.last};
  assign flight_wq = {check_wq, response_stage.wq, bank_stage.wq, request_stage.wq, split.wq};
  assign flight_gate = {check_gate, response_stage.gate, bank_stage.gate, request_stage.gate, split.gate};

  assign stage_present[0] = (split_valid & !split.epoch) | (request_valid & !request_stage.epoch)
                            | (bank_valid & !bank_stage.epoch) | (response_valid & !response_stage.epoch);
  assign stage_present[1] = (split_valid & split.epoch) | (request_valid & request_stage.epoch)
                            | (bank_valid & bank_stage.epoch) | (response_valid & response_stage.epoch);

  // EVENTS
  assign request_events = {fill_event, gate_event, limit_event, miss_event,
                           error_event, sent_event, dropped_event, accepted_event};

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (reset) result_valid == (response_valid ? response_stage.active : '0))
    else $error("lookup result without a request");

endmodule
