// Miss buffer, fills, replay check, gate table, rewinds and key invalidation.
module qe_miss_handler
  import qe_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   port_reset,
  input  logic                                   test_enable,
  input  logic                                   sweep_done,
  input  logic                                   drain_active,

  // DECISION
  input  logic                                   miss_write,
  input  logic                                   miss_behind,
  input  logic [MISS_SLOTS-1:0]                  miss_ahead,
  input  logic                                   check_epoch,
  input  logic                                   check_format,
  input  logic [WQ_BITS-1:0]                     check_wq,
  input  logic [INDEX_BITS-1:0]                  check_index,
  input  logic [PD_BITS-1:0]                     check_pd,
  input  logic [7:0]                             check_opcode,
  input  logic [2:0]                             check_count,
  input  logic [31:0]                            check_immediate,
  input  logic [ENTRIES-1:0]                     check_missed,
  input  logic [ENTRIES-1:0][31:0]               check_length,
  input  logic [ENTRIES-1:0][63:0]               check_result,
  input  logic                                   gate_set,
  input  logic [GATE_SLOTS-1:0]                  gate_clear,
  output logic [MISS_SLOTS-1:0]                  miss_valid,
  output logic [MISS_SLOTS-1:0][WQ_BITS-1:0]     miss_wq,
  output logic [GATE_SLOTS-1:0]                  gate_valid,
  output logic [GATE_SLOTS-1:0][WQ_BITS-1:0]     gate_wq,
  output logic [GATE_SLOTS-1:0][INDEX_BITS-1:0]  gate_index,

  // REPLAY
  output logic                                   replay_valid,
  output logic                                   replay_epoch,
  output logic [399:0]                           replay_data,
  input  logic                                   replay_taken,

  // NORTH PORT
  output logic                                   mem_req_valid,
  input  logic                                   mem_req_ready,
  output logic [63:0]                            mem_req_data,
  input  logic                                   mem_rsp_valid,
  output logic                                   mem_rsp_ready,
  input  logic [5:0]                             mem_rsp_tag,
  input  logic [127:0]                           mem_rsp_data,

  // CACHE MAINTENANCE
  output logic                                   maint_valid,
  input  logic                                   maint_ready,
  output logic                                   maint_invalidate,
  output logic [KEY_BITS-1:0]                    maint_key,
  output logic [PD_BITS-1:0]                     maint_pd,
  output logic [63:0]                            maint_data,
  input  logic                                   maint_done,

  // INVALIDATION
  input  logic                                   invalidate_valid,
  output logic                                   invalidate_ready,
  input  logic [KEY_BITS-1:0]                    invalidate_key,
  output logic                                   invalidate_done,
  input  logic [1:0]                             epoch_present,   // outside the miss buffer
  output logic                                   epoch,

  // REWIND
  output logic                                   rewind_valid,
  input  logic                                   rewind_ready,
  output logic [WQ_BITS-1:0]                     rewind_wq,
  output logic [INDEX_BITS-1:0]                  rewind_index,

  // EVENTS
  output logic                                   fill_event
);

  localparam int FILLS = MISS_SLOTS * ENTRIES;

  // Fill data kept per entry: {registered, pd, rights, pages, page_base}.
  localparam int FILL_BITS = 1 + PD_BITS + 4 + REGION_BITS + PAGE_BITS;

  // ENTRY CONTROL
  logic [MISS_SLOTS-1:0] behind;                             // waits for an older entry of its queue
  logic [MISS_SLOTS-1:0][MISS_SLOTS-1:0] ahead;
  logic [MISS_SLOTS-1:0][ENTRIES-1:0] waiting;               // fill not returned
  logic [MISS_SLOTS-1:0][ENTRIES-1:0] requested;
  logic [MISS_SLOTS-1:0][ENTRIES-1:0] cache_ok;              // not marked by an invalidation
  logic [MISS_SLOTS-1:0][ENTRIES-1:0] cache_pending;

  // ENTRY DATA
  logic [MISS_SLOTS-1:0] entry_epoch;
  logic [MISS_SLOTS-1:0] entry_format;
  logic [MISS_SLOTS-1:0][INDEX_BITS-1:0] entry_index;
  logic [MISS_SLOTS-1:0][PD_BITS-1:0] entry_pd;
  logic [MISS_SLOTS-1:0][7:0] entry_opcode;
  logic [MISS_SLOTS-1:0][2:0] entry_count;
  logic [MISS_SLOTS-1:0][31:0] entry_immediate;
  logic [MISS_SLOTS-1:0][ENTRIES-1:0] entry_missed;
  logic [MISS_SLOTS-1:0][ENTRIES-1:0][31:0] entry_length;
  logic [MISS_SLOTS-1:0][ENTRIES-1:0][63:0] entry_result;
  logic [MISS_SLOTS-1:0][ENTRIES-1:0][FILL_BITS-1:0] entry_fill;

  // FREE ENTRY
  logic [MISS_SLOTS-1:0] free_slot;
  logic [MISS_SLOTS-1:0] slot_write;

  always_comb begin
    free_slot = '0;
    for (int s = MISS_SLOTS - 1; s >= 0; s--) begin
      if (!miss_valid[s]) begin
        free_slot = '0;
        free_slot[s] = 1'b1;
      end
    end
  end

  assign slot_write = {MISS_SLOTS{miss_write}} & free_slot;

  // INVALIDATION STATE
  typedef enum logic [2:0] {
    INVALIDATE_IDLE,
    INVALIDATE_FLIP,
    INVALIDATE_SEND,
    INVALIDATE_WAIT,
    INVALIDATE_DRAIN
  } invalidate_state_t;

  invalidate_state_t invalidate_state;
  invalidate_state_t invalidate_next;
  logic invalidate_accept;
  logic [KEY_BITS-1:0] held_key;
  logic [1:0] present;
  logic [2:0] maint_outstanding;
  logic maint_load;
  logic send_invalidate;

  assign invalidate_accept = invalidate_valid & invalidate_ready;

  // FILL RETURN PORT REGISTERS
  fill_return_t response;
  logic return_valid;
  logic [5:0] return_tag;
  logic [FILL_BITS-1:0] return_fill;
  logic [2:0] return_slot;
  logic [1:0] return_entry;
  logic return_match;
  logic [ENTRIES-1:0] return_waiting;
  logic [ENTRIES-1:0] return_requested;
  logic [MISS_SLOTS-1:0][ENTRIES-1:0] fill_write;

  assign response = fill_return_t'(mem_rsp_data);

  always_ff @(posedge clk) begin
    if (port_reset) begin
      mem_rsp_ready <= 1'b0;
    end else begin
      mem_rsp_ready <= sweep_done;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= mem_rsp_valid & mem_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    return_tag <= mem_rsp_tag;
    return_fill <= {response.registered, response.pd, response.data.rights, response.data.pages, response.data.page_base};
  end

  // A return that matches no outstanding fill is dropped, for example one issued before a core reset.
  assign return_slot = return_tag[4:2];
  assign return_entry = return_tag[1:0];
  assign return_waiting = waiting[return_slot];
  assign return_requested = requested[return_slot];
  assign return_match = return_valid & !return_tag[5] & miss_valid[return_slot]
                        & return_waiting[return_entry] & return_requested[return_entry];

  for (genvar s = 0; s < MISS_SLOTS; s++) begin : g_fill_write
    for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
      assign fill_write[s][k] = return_match & (return_slot == 3'(s)) & (return_entry == 2'(k));
    end
  end

  // ENTRY STORAGE, CLOCK GATED BY ENTRY
  for (genvar s = 0; s < MISS_SLOTS; s++) begin : g_slot
    logic slot_clk;

    qe_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[s]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    logic epoch_bit;
    logic format;
    logic [WQ_BITS-1:0] wq;
    logic [INDEX_BITS-1:0] index;
    logic [PD_BITS-1:0] pd;
    logic [7:0] opcode;
    logic [2:0] count;
    logic [31:0] immediate;
    logic [ENTRIES-1:0] missed;
    logic [ENTRIES-1:0][31:0] length;
    logic [ENTRIES-1:0][63:0] result;

    always_ff @(posedge slot_clk) begin
      epoch_bit <= check_epoch;
      format <= check_format;
      wq <= check_wq;
      index <= check_index;
      pd <= check_pd;
      opcode <= check_opcode;
      count <= check_count;
      immediate <= check_immediate;
      missed <= check_missed;
      length <= check_length;
      result <= check_result;
    end

    assign entry_epoch[s] = epoch_bit;
    assign entry_format[s] = format;
    assign miss_wq[s] = wq;
    assign entry_index[s] = index;
    assign entry_pd[s] = pd;
    assign entry_opcode[s] = opcode;
    assign entry_count[s] = count;
    assign entry_immediate[s] = immediate;
    assign entry_missed[s] = missed;
    assign entry_length[s] = length;
    assign entry_result[s] = result;

    for (genvar k = 0; k < ENTRIES; k++) begin : g_fill
      logic fill_clk;

      qe_clock_gate u_gate (
        .clk         (clk),
        .enable      (fill_write[s][k]),
        .test_enable (test_enable),
        .gated_clk   (fill_clk)
      );

      logic [FILL_BITS-1:0] fill;

      always_ff @(posedge fill_clk) begin
        fill <= return_fill;
      end

      assign entry_fill[s][k] = fill;
    end
  end

  // FILL REQUESTS
  logic [FILLS-1:0] fill_candidate;
  logic [FILLS-1:0][KEY_BITS-1:0] candidate_key;
  logic [FILLS-1:0] fill_pick;
  logic [FILLS-1:0] picked;
  logic picked_valid;
  logic pick_load;
  logic [5:0] fill_tag;
  logic [KEY_BITS-1:0] fill_key;
  logic request_load;
  logic second_valid;
  fill_request_t request_out;

  for (genvar s = 0; s < MISS_SLOTS; s++) begin : g_fill_candidate
    for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
      assign fill_candidate[s * ENTRIES + k] = miss_valid[s] & waiting[s][k] & !requested[s][k];
      assign candidate_key[s * ENTRIES + k] = entry_result[s][k][63:32];
    end
  end

  assign fill_pick = fill_candidate & ~(fill_candidate - FILLS'(1));

  // No fill leaves while returns of fills issued before a core reset may still arrive.
  // A fill enters the port queue only while its second entry is free, so the pick
  // and the requested bits never wait for mem_req_ready.
  assign request_load = picked_valid & !second_valid;
  assign pick_load = (!picked_valid | request_load) & !drain_active & (|fill_candidate);

  // The pick is registered and its key selected in the next cycle, so the pick
  // and the 32:1 key select do not meet in one cycle on the way to the port.
  always_ff @(posedge clk) begin
    if (reset) begin
      picked_valid <= 1'b0;
    end else if (pick_load) begin
      picked_valid <= 1'b1;
    end else if (request_load) begin
      picked_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      picked <= fill_pick;
    end
  end

  always_comb begin
    fill_tag = '0;
    fill_key = '0;
    for (int n = 0; n < FILLS; n++) begin
      if (picked[n]) begin
        fill_tag = fill_tag | {1'b0, 5'(n)};
        fill_key = fill_key | candidate_key[n];
      end
    end
  end

  assign request_out.reserved = '0;
  assign request_out.tag = fill_tag;
  assign request_out.key = fill_key;

  // NORTH PORT QUEUE
  // The head drives the port. mem_req_ready only moves the queue, so it reaches
  // the queue registers and their clock gates through one or two gates.
  logic head_open;
  logic head_load;
  logic second_load;
  fill_request_t second_request;

  assign head_open = !mem_req_valid | mem_req_ready;
  assign head_load = head_open & (second_valid | request_load);
  assign second_load = !head_open & request_load;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      mem_req_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      mem_req_valid <= !head_open | second_valid | request_load;
      second_valid <= !head_open & (second_valid | request_load);
    end
  end

  // Clock gates rather than data enables, so mem_req_ready drives no fan-out tree.
  logic head_clk;
  logic second_clk;

  qe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  qe_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge head_clk) begin
    mem_req_data <= second_valid ? second_request : request_out;
  end

  always_ff @(posedge second_clk) begin
    second_request <= request_out;
  end

  // CACHE FILLS
  logic [FILLS-1:0] write_candidate;
  logic [FILLS-1:0][FILL_BITS-2:0] candidate_fill;
  logic [FILLS-1:0] write_pick;
  logic [KEY_BITS-1:0] write_key;
  logic [FILL_BITS-2:0] write_fill;                          // without the registered bit
  logic fill_load;

  for (genvar s = 0; s < MISS_SLOTS; s++) begin : g_write_candidate
    for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
      assign write_candidate[s * ENTRIES + k] = cache_pending[s][k];
      assign candidate_fill[s * ENTRIES + k] = entry_fill[s][k][FILL_BITS-2:0];
    end
  end

  always_comb begin
    write_pick = '0;
    write_key = '0;
    write_fill = '0;
    for (int n = FILLS - 1; n >= 0; n--) begin
      if (write_candidate[n]) begin
        write_pick = '0;
        write_pick[n] = 1'b1;
        write_key = candidate_key[n];
        write_fill = candidate_fill[n];
      end
    end
  end

  // Fill writes wait while an invalidation is in the bank, so its completion is the last pulse.
  assign maint_load = !maint_valid | maint_ready;
  assign send_invalidate = maint_load & (invalidate_state == INVALIDATE_SEND);
  assign fill_load = maint_load & !send_invalidate & (invalidate_state != INVALIDATE_WAIT)
                     & !invalidate_accept & (|write_candidate);

  always_ff @(posedge clk) begin
    if (reset) begin
      maint_valid <= 1'b0;
    end else if (maint_load) begin
      maint_valid <= send_invalidate | fill_load;
    end
  end

  always_ff @(posedge clk) begin
    if (send_invalidate) begin
      maint_invalidate <= 1'b1;
      maint_key <= held_key;
      maint_pd <= '0;
      maint_data <= '0;
    end else if (fill_load) begin
      maint_invalidate <= 1'b0;
      maint_key <= write_key;
      maint_pd <= write_fill[FILL_BITS-2 -: PD_BITS];
      maint_data <= {4'd0, write_fill[4 + REGION_BITS + PAGE_BITS - 1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      maint_outstanding <= '0;
    end else begin
      maint_outstanding <= maint_outstanding + 3'(maint_valid & maint_ready) - 3'(maint_done);
    end
  end

  // REPLAY CHOICE
  logic [MISS_SLOTS-1:0] releasable;
  logic [MISS_SLOTS-1:0] choice;
  logic [MISS_SLOTS-1:0] choice_next;
  logic [MISS_SLOTS-1:0] taken;

  assign taken = {MISS_SLOTS{replay_taken}} & choice;

  always_comb begin
    for (int s = 0; s < MISS_SLOTS; s++) begin
      releasable[s] = miss_valid[s] & !behind[s] & (waiting[s] == '0) & (cache_pending[s] == '0) & !taken[s];
    end
    choice_next = '0;
    for (int s = MISS_SLOTS - 1; s >= 0; s--) begin
      if (releasable[s]) begin
        choice_next = '0;
        choice_next[s] = 1'b1;
      end
    end
  end

  logic choice_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      choice_valid <= 1'b0;
      choice <= '0;
    end else if (!choice_valid | replay_taken) begin
      choice_valid <= |choice_next;
      choice <= choice_next;
    end
  end

  // REPLAY CHECK
  logic selected_epoch;
  logic replay_format;
  logic [WQ_BITS-1:0] replay_wq;
  logic [INDEX_BITS-1:0] replay_index;
  logic [PD_BITS-1:0] replay_pd;
  logic [7:0] replay_opcode;
  logic [2:0] replay_count;
  logic [31:0] replay_immediate;
  logic [ENTRIES-1:0] replay_missed;
  logic [ENTRIES-1:0][31:0] replay_length;
  logic [ENTRIES-1:0][63:0] replay_result;
  logic [ENTRIES-1:0][FILL_BITS-1:0] replay_fill;
  logic [ENTRIES-1:0][3:0] replay_status;
  logic [ENTRIES-1:0][47:0] replay_address;
  logic [ENTRIES-1:0][3:0] fill_status;
  logic replay_right_write;

  logic chosen_epoch;
  logic chosen_format;
  logic [WQ_BITS-1:0] chosen_wq;
  logic [INDEX_BITS-1:0] chosen_index;
  logic [PD_BITS-1:0] chosen_pd;
  logic [7:0] chosen_opcode;
  logic [2:0] chosen_count;
  logic [31:0] chosen_immediate;
  logic [ENTRIES-1:0] chosen_missed;
  logic [ENTRIES-1:0][31:0] chosen_length;
  logic [ENTRIES-1:0][63:0] chosen_result;
  logic [ENTRIES-1:0][FILL_BITS-1:0] chosen_fill;

  always_comb begin
    chosen_epoch = 1'b0;
    chosen_format = 1'b0;
    chosen_wq = '0;
    chosen_index = '0;
    chosen_pd = '0;
    chosen_opcode = '0;
    chosen_count = '0;
    chosen_immediate = '0;
    chosen_missed = '0;
    chosen_length = '0;
    chosen_result = '0;
    chosen_fill = '0;
    for (int s = 0; s < MISS_SLOTS; s++) begin
      if (choice[s]) begin
        chosen_epoch = chosen_epoch | entry_epoch[s];
        chosen_format = chosen_format | entry_format[s];
        chosen_wq = chosen_wq | miss_wq[s];
        chosen_index = chosen_index | entry_index[s];
        chosen_pd = chosen_pd | entry_pd[s];
        chosen_opcode = chosen_opcode | entry_opcode[s];
        chosen_count = chosen_count | entry_count[s];
        chosen_immediate = chosen_immediate | entry_immediate[s];
        chosen_missed = chosen_missed | entry_missed[s];
        chosen_length = chosen_length | entry_length[s];
        chosen_result = chosen_result | entry_result[s];
        chosen_fill = chosen_fill | entry_fill[s];
      end
    end
  end

  // CHOSEN ENTRY REGISTER
  // The entry is copied out before the page add and the checks, so neither
  // follows the 8:1 entry select in the same cycle.
  logic selected_ready;
  logic selected_load;
  logic selected_clk;

  assign selected_load = choice_valid & !selected_ready;

  qe_clock_gate u_selected_gate (
    .clk         (clk),
    .enable      (selected_load),
    .test_enable (test_enable),
    .gated_clk   (selected_clk)
  );

  always_ff @(posedge selected_clk) begin
    selected_epoch <= chosen_epoch;
    replay_format <= chosen_format;
    replay_wq <= chosen_wq;
    replay_index <= chosen_index;
    replay_pd <= chosen_pd;
    replay_opcode <= chosen_opcode;
    replay_count <= chosen_count;
    replay_immediate <= chosen_immediate;
    replay_missed <= chosen_missed;
    replay_length <= chosen_length;
    replay_result <= chosen_result;
    replay_fill <= chosen_fill;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      selected_ready <= 1'b0;
    end else if (replay_taken) begin
      selected_ready <= 1'b0;
    end else if (selected_load) begin
      selected_ready <= 1'b1;
    end
  end

  assign replay_right_write = replay_wq[0] | (replay_opcode == OPCODE_READ);

  // END OFFSETS AND PAGES OF THE CHOSEN ENTRY
  // Registered one cycle ahead of the checks, so the bounds compare and the
  // address do not follow an add in the same cycle.
  logic [ENTRIES-1:0][32:0] replay_end;
  logic [ENTRIES-1:0][PAGE_BITS-1:0] replay_page;
  logic end_ready;
  logic end_load;
  logic end_clk;

  assign end_load = selected_ready & !end_ready;

  qe_clock_gate u_end_gate (
    .clk         (clk),
    .enable      (end_load),
    .test_enable (test_enable),
    .gated_clk   (end_clk)
  );

  for (genvar k = 0; k < ENTRIES; k++) begin : g_end
    always_ff @(posedge end_clk) begin
      replay_end[k] <= {1'b0, replay_result[k][31:0]} + {1'b0, replay_length[k]};
      replay_page[k] <= replay_fill[k][PAGE_BITS-1:0] + {{(PAGE_BITS - 20){1'b0}}, replay_result[k][31:12]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      end_ready <= 1'b0;
    end else if (replay_taken) begin
      end_ready <= 1'b0;
    end else if (end_load) begin
      end_ready <= 1'b1;
    end
  end

  for (genvar k = 0; k < ENTRIES; k++) begin : g_check
    qe_lane u_check (
      .found       (replay_fill[k][FILL_BITS-1]),
      .way_pd      (replay_fill[k][FILL_BITS-2 -: PD_BITS]),
      .way_data    ({4'd0, replay_fill[k][4 + REGION_BITS + PAGE_BITS - 1:0]}),
      .request_pd  (replay_pd),
      .right_write (replay_right_write),
      .offset      (replay_result[k][31:0]),
      .end_offset  (replay_end[k]),
      .status      (fill_status[k]),
      .address     ()
    );

    assign replay_status[k] = replay_missed[k] ? fill_status[k] : replay_result[k][51:48];
    assign replay_address[k] = replay_missed[k] ? {replay_page[k], replay_result[k][11:0]} : replay_result[k][47:0];
  end

  tx_request_t replayed;
  tx_entry_t [ENTRIES-1:0] replayed_entry;
  logic [3:0] first_status;
  logic [1:0] first_entry;

  always_comb begin
    first_status = STATUS_OK;
    first_entry = '0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      if (replay_status[k] != STATUS_OK) begin
        first_status = replay_status[k];
        first_entry = 2'(k);
      end
    end
    if (replay_format) begin
      first_status = STATUS_FORMAT;
      first_entry = '0;
    end
  end

  for (genvar k = 0; k < ENTRIES; k++) begin : g_replayed_entry
    assign replayed_entry[k].length = replay_length[k];
    assign replayed_entry[k].address = replay_address[k];
  end

  always_comb begin
    replayed.entry = replayed_entry;
    replayed.immediate = replay_immediate;
    replayed.reserved = '0;
    replayed.pd = replay_pd;
    replayed.failed_entry = first_entry;
    replayed.status = first_status;
    replayed.count = replay_count;
    replayed.opcode = replay_opcode;
    replayed.index = replay_index;
    replayed.wq = replay_wq;
  end

  // REPLAY REGISTER
  // The checked request is registered before it is offered to the skid buffer,
  // so the checks do not meet the skid write in one cycle.
  logic replay_load;
  logic replay_clk;

  assign replay_load = end_ready & !replay_valid;

  qe_clock_gate u_replay_gate (
    .clk         (clk),
    .enable      (replay_load),
    .test_enable (test_enable),
    .gated_clk   (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    replay_data <= replayed;
    replay_epoch <= selected_epoch;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_valid <= 1'b0;
    end else if (replay_taken) begin
      replay_valid <= 1'b0;
    end else if (replay_load) begin
      replay_valid <= 1'b1;
    end
  end

  // ENTRY CONTROL UPDATE
  logic [MISS_SLOTS-1:0] follower;

  for (genvar s = 0; s < MISS_SLOTS; s++) begin : g_follower
    logic [MISS_SLOTS-1:0] followers;

    for (genvar t = 0; t < MISS_SLOTS; t++) begin : g_entry
      assign followers[t] = miss_valid[t] & behind[t] & ahead[t][s];
    end

    assign follower[s] = |followers;
  end

  for (genvar s = 0; s < MISS_SLOTS; s++) begin : g_control
    always_ff @(posedge clk) begin
      if (reset) begin
        miss_valid[s] <= 1'b0;
        behind[s] <= 1'b0;
        ahead[s] <= '0;
        waiting[s] <= '0;
        requested[s] <= '0;
        cache_ok[s] <= '0;
        cache_pending[s] <= '0;
      end else if (slot_write[s]) begin
        miss_valid[s] <= 1'b1;
        behind[s] <= miss_behind;
        ahead[s] <= miss_ahead;
        waiting[s] <= check_missed;
        requested[s] <= '0;
        cache_ok[s] <= check_missed;
        cache_pending[s] <= '0;
      end else begin
        if (taken[s]) begin
          miss_valid[s] <= 1'b0;
        end
        if (|(ahead[s] & taken)) begin
          behind[s] <= 1'b0;
        end
        for (int k = 0; k < ENTRIES; k++) begin
          if (pick_load & fill_pick[s * ENTRIES + k]) begin
            requested[s][k] <= 1'b1;
          end
          if (fill_write[s][k]) begin
            waiting[s][k] <= 1'b0;
          end
          // Every fill outstanding when an invalidation arrives is kept out of the cache.
          if (invalidate_accept) begin
            cache_ok[s][k] <= 1'b0;
            cache_pending[s][k] <= 1'b0;
          end else if (fill_write[s][k]) begin
            cache_pending[s][k] <= cache_ok[s][k] & return_fill[FILL_BITS-1];
          end else if (fill_load & write_pick[s * ENTRIES + k]) begin
            cache_pending[s][k] <= 1'b0;
          end
        end
      end
    end
  end

  // GATE TABLE
  logic [GATE_SLOTS-1:0] gate_free;
  logic [GATE_SLOTS-1:0] rewind_pending;
  logic [GATE_SLOTS-1:0] rewind_start;
  logic [GATE_SLOTS-1:0] rewind_pick;
  logic [WQ_BITS-1:0] taken_wq;
  logic rewind_load;

  always_comb begin
    gate_free = '0;
    for (int g = GATE_SLOTS - 1; g >= 0; g--) begin
      if (!gate_valid[g]) begin
        gate_free = '0;
        gate_free[g] = 1'b1;
      end
    end
    taken_wq = '0;
    for (int s = 0; s < MISS_SLOTS; s++) begin
      if (taken[s]) begin
        taken_wq = taken_wq | miss_wq[s];
      end
    end
    // The queue's last entry leaves, so its dropped requests are fetched again.
    for (int g = 0; g < GATE_SLOTS; g++) begin
      rewind_start[g] = replay_taken & !(|(follower & choice)) & gate_valid[g] & (gate_wq[g] == taken_wq);
    end
    rewind_pick = '0;
    for (int g = GATE_SLOTS - 1; g >= 0; g--) begin
      if (rewind_pending[g]) begin
        rewind_pick = '0;
        rewind_pick[g] = 1'b1;
      end
    end
  end

  assign rewind_load = (!rewind_valid | rewind_ready) & (|rewind_pending);

  always_ff @(posedge clk) begin
    if (reset) begin
      gate_valid <= '0;
      rewind_pending <= '0;
      rewind_valid <= 1'b0;
    end else begin
      for (int g = 0; g < GATE_SLOTS; g++) begin
        if (gate_set & gate_free[g]) begin
          gate_valid[g] <= 1'b1;
        end else if (gate_clear[g]) begin
          gate_valid[g] <= 1'b0;
        end
        if (rewind_start[g]) begin
          rewind_pending[g] <= 1'b1;
        end else if (rewind_load & rewind_pick[g]) begin
          rewind_pending[g] <= 1'b0;
        end
      end
      if (!rewind_valid | rewind_ready) begin
        rewind_valid <= rewind_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GATE_SLOTS; g++) begin
      if (gate_set & gate_free[g]) begin
        gate_wq[g] <= check_wq;
        gate_index[g] <= check_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rewind_load) begin
      rewind_wq <= '0;
      rewind_index <= '0;
      for (int g = 0; g < GATE_SLOTS; g++) begin
        if (rewind_pick[g]) begin
          rewind_wq <= gate_wq[g];
          rewind_index <= gate_index[g];
        end
      end
    end
  end

  // INVALIDATION AND EPOCHS
  // Requests accepted before an invalidation carry the old epoch, and the
  // invalidation completes only when none of them is left in the block.
  assign present[0] = epoch_present[0] | (|(miss_valid & ~entry_epoch));
  assign present[1] = epoch_present[1] | (|(miss_valid & entry_epoch));

  always_comb begin
    invalidate_next = invalidate_state;
    case (invalidate_state)
      INVALIDATE_IDLE: begin
        if (invalidate_accept) begin
          invalidate_next = INVALIDATE_FLIP;
        end
      end
      INVALIDATE_FLIP: begin
        if (!present[!epoch]) begin
          invalidate_next = INVALIDATE_SEND;
        end
      end
      INVALIDATE_SEND: begin
        if (send_invalidate) begin
          invalidate_next = INVALIDATE_WAIT;
        end
      end
      INVALIDATE_WAIT: begin
        if (!maint_valid & (maint_outstanding == '0)) begin
          invalidate_next = INVALIDATE_DRAIN;
        end
      end
      INVALIDATE_DRAIN: begin
        if (!present[!epoch]) begin
          invalidate_next = INVALIDATE_IDLE;
        end
      end
      default: begin
        invalidate_next = INVALIDATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      invalidate_state <= INVALIDATE_IDLE;
      invalidate_ready <= 1'b0;
      invalidate_done <= 1'b0;
      epoch <= 1'b0;
    end else begin
      invalidate_state <= invalidate_next;
      invalidate_ready <= sweep_done & (invalidate_next == INVALIDATE_IDLE);
      invalidate_done <= (invalidate_state == INVALIDATE_DRAIN) & (invalidate_next == INVALIDATE_IDLE);
      if ((invalidate_state == INVALIDATE_FLIP) & (invalidate_next == INVALIDATE_SEND)) begin
        epoch <= !epoch;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (invalidate_accept) begin
      held_key <= invalidate_key;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_event <= 1'b0;
    end else begin
      fill_event <= mem_req_valid & mem_req_ready;
    end
  end

  // ASSERTIONS
  logic [MISS_SLOTS-1:0][MISS_SLOTS-1:0] same_queue;

  for (genvar s = 0; s < MISS_SLOTS; s++) begin : g_same_queue
    for (genvar t = 0; t < MISS_SLOTS; t++) begin : g_entry
      assign same_queue[s][t] = miss_valid[s] & miss_valid[t] & (miss_wq[s] == miss_wq[t]);
    end
  end

  for (genvar s = 0; s < MISS_SLOTS; s++) begin : g_limit
    assert property (@(posedge clk) disable iff (reset) $countones(same_queue[s]) <= MISS_PER_WQ)
      else $error("miss buffer holds more than two entries of one work queue");
  end

  assert property (@(posedge clk) disable iff (reset) !miss_write || (free_slot != '0))
    else $error("miss buffer overflow");

  assert property (@(posedge clk) disable iff (reset) !gate_set || (gate_free != '0))
    else $error("gate table overflow");

  assert property (@(posedge clk) disable iff (reset) !(miss_write & replay_taken))
    else $error("replay in a cycle with a decision");

endmodule
