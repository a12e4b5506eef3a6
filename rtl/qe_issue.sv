// Check register, hit, miss and drop decision, skid buffer and east port registers.
module qe_issue
  import qe_pkg::*;
#(
  parameter int LANES = 4,
  parameter int SKID_DEPTH = 8
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   port_reset,
  input  logic                                   test_enable,

  // LANE STAGE
  input  logic                                   lane_valid,
  input  logic                                   lane_first,
  input  logic                                   lane_last,
  input  logic [LANES-1:0]                       lane_active,
  input  logic [LANES-1:0][1:0]                  lane_entry,
  input  logic [LANES-1:0]                       lane_hit,
  input  logic [LANES-1:0][3:0]                  lane_status,
  input  logic [LANES-1:0][47:0]                 lane_address,
  input  logic                                   lane_epoch,
  input  logic                                   lane_gate,
  input  logic                                   lane_format,
  input  logic [WQ_BITS-1:0]                     lane_wq,
  input  logic [INDEX_BITS-1:0]                  lane_index,
  input  logic [PD_BITS-1:0]                     lane_pd,
  input  logic [7:0]                             lane_opcode,
  input  logic [2:0]                             lane_count,
  input  logic [31:0]                            lane_immediate,
  input  logic [ENTRIES-1:0][KEY_BITS-1:0]       lane_key,
  input  logic [ENTRIES-1:0][31:0]               lane_offset,
  input  logic [ENTRIES-1:0][31:0]               lane_length,

  // CHECK REGISTER
  output logic                                   check_valid,
  output logic                                   check_epoch,
  output logic                                   check_gate,
  output logic                                   check_format,
  output logic [WQ_BITS-1:0]                     check_wq,
  output logic [INDEX_BITS-1:0]                  check_index,
  output logic [PD_BITS-1:0]                     check_pd,
  output logic [7:0]                             check_opcode,
  output logic [2:0]                             check_count,
  output logic [31:0]                            check_immediate,
  output logic [ENTRIES-1:0]                     check_missed,
  output logic [ENTRIES-1:0][31:0]               check_length,
  output logic [ENTRIES-1:0][63:0]               check_result,   // {key, offset} on a miss, else {status, address}

  // MISS BUFFER AND GATE TABLE
  input  logic [MISS_SLOTS-1:0]                  miss_valid,
  input  logic [MISS_SLOTS-1:0][WQ_BITS-1:0]     miss_wq,
  input  logic [GATE_SLOTS-1:0]                  gate_valid,
  input  logic [GATE_SLOTS-1:0][WQ_BITS-1:0]     gate_wq,
  input  logic [GATE_SLOTS-1:0][INDEX_BITS-1:0]  gate_index,
  output logic                                   miss_write,
  output logic                                   miss_behind,
  output logic [MISS_SLOTS-1:0]                  miss_ahead,
  output logic                                   gate_set,
  output logic [GATE_SLOTS-1:0]                  gate_clear,

  // REPLAY
  input  logic                                   replay_valid,
  input  logic                                   replay_epoch,
  input  logic [399:0]                           replay_data,
  input  logic [3:0]                             in_flight,
  output logic                                   replay_taken,

  // SKID BUFFER STATE
  output logic [3:0]                             skid_count,
  output logic [1:0]                             epoch_present,

  // EAST PORT
  output logic                                   tx_valid,
  input  logic                                   tx_ready,
  output logic [399:0]                           tx_data,

  // EVENTS
  output logic                                   sent_event,
  output logic                                   error_event,
  output logic                                   miss_event,
  output logic                                   limit_event,
  output logic                                   gate_event
);

  // CHECK REGISTER, ACCUMULATED OVER THE BEATS OF A REQUEST
  logic [ENTRIES-1:0] entry_write;
  logic [ENTRIES-1:0] entry_load;
  logic [ENTRIES-1:0] entry_hit;
  logic [ENTRIES-1:0][3:0] entry_status;
  logic [ENTRIES-1:0][47:0] entry_address;
  logic [ENTRIES-1:0] entry_clk;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      entry_write[k] = 1'b0;
      entry_hit[k] = 1'b0;
      entry_status[k] = '0;
      entry_address[k] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_active[l] & (lane_entry[l] == 2'(k))) begin
          entry_write[k] = lane_valid;
          entry_hit[k] = lane_hit[l];
          entry_status[k] = lane_status[l];
          entry_address[k] = lane_address[l];
        end
      end
      // Entries not looked up are cleared on the first beat, so unused ones leave as zero.
      entry_load[k] = entry_write[k] | (lane_valid & lane_first);
    end
  end

  for (genvar k = 0; k < ENTRIES; k++) begin : g_check_entry
    qe_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[k]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[k])
    );

    logic missed;
    logic [31:0] length;
    logic [63:0] result;

    always_ff @(posedge entry_clk[k]) begin
      missed <= entry_write[k] & !entry_hit[k];
      length <= entry_write[k] ? lane_length[k] : 32'd0;
      if (!entry_write[k]) begin
        result <= '0;
      end else if (!entry_hit[k]) begin
        result <= {lane_key[k], lane_offset[k]};
      end else begin
        result <= {12'd0, entry_status[k], entry_address[k]};
      end
    end

    assign check_missed[k] = missed;
    assign check_length[k] = length;
    assign check_result[k] = result;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= lane_valid & lane_last;
    end
  end

  always_ff @(posedge clk) begin
    check_epoch <= lane_epoch;
    check_gate <= lane_gate;
    check_format <= lane_format;
    check_wq <= lane_wq;
    check_index <= lane_index;
    check_pd <= lane_pd;
    check_opcode <= lane_opcode;
    check_count <= lane_count;
    check_immediate <= lane_immediate;
  end

  // DECIDE
  logic [MISS_SLOTS-1:0] queue_entry;
  logic queue_two;
  logic [GATE_SLOTS-1:0] queue_gate;
  logic [GATE_SLOTS-1:0] gate_returned;
  logic gated;
  logic drop_gate;
  logic at_limit;
  logic drop_limit;
  logic missed;
  logic to_skid;

  always_comb begin
    for (int s = 0; s < MISS_SLOTS; s++) begin
      queue_entry[s] = miss_valid[s] & (miss_wq[s] == check_wq);
    end
    for (int g = 0; g < GATE_SLOTS; g++) begin
      queue_gate[g] = gate_valid[g] & (gate_wq[g] == check_wq);
      gate_returned[g] = queue_gate[g] & (gate_index[g] == check_index);
    end
    queue_two = 1'b0;
    for (int s = 0; s < MISS_SLOTS; s++) begin
      for (int t = s + 1; t < MISS_SLOTS; t++) begin
        queue_two = queue_two | (queue_entry[s] & queue_entry[t]);
      end
    end
  end

  assign gated = |queue_gate;
  assign drop_gate = check_valid & gated & !(|gate_returned);
  assign at_limit = queue_two;
  assign drop_limit = check_valid & !drop_gate & at_limit;
  assign missed = |check_missed;
  assign miss_write = check_valid & !drop_gate & !at_limit & (missed | (|queue_entry));
  assign to_skid = check_valid & !drop_gate & !at_limit & !missed & !(|queue_entry);
  assign miss_behind = |queue_entry;
  assign miss_ahead = queue_entry;

  // The returning request keeps its gate when its queue is still at the limit.
  assign gate_set = drop_limit & !gated;
  assign gate_clear = {GATE_SLOTS{check_valid & !at_limit}} & gate_returned;

  // TRANSLATED REQUEST OF A HIT
  tx_request_t decided;
  tx_entry_t [ENTRIES-1:0] decided_entry;
  logic [ENTRIES-1:0][3:0] result_status;
  logic [3:0] first_status;
  logic [1:0] first_entry;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_decided_entry
    assign result_status[k] = check_result[k][51:48];
    assign decided_entry[k].length = check_length[k];
    assign decided_entry[k].address = check_result[k][47:0];
  end

  always_comb begin
    first_status = STATUS_OK;
    first_entry = '0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      if (result_status[k] != STATUS_OK) begin
        first_status = result_status[k];
        first_entry = 2'(k);
      end
    end
    if (check_format) begin
      first_status = STATUS_FORMAT;
      first_entry = '0;
    end
  end

  always_comb begin
    decided.entry = decided_entry;
    decided.immediate = check_immediate;
    decided.reserved = '0;
    decided.pd = check_pd;
    decided.failed_entry = first_entry;
    decided.status = first_status;
    decided.count = check_count;
    decided.opcode = check_opcode;
    decided.index = check_index;
    decided.wq = check_wq;
  end

  // SKID BUFFER
  // Decide writes the tail first, and a replay takes only a cycle without a decision.
  localparam int POINTER_BITS = $clog2(SKID_DEPTH);

  logic [SKID_DEPTH-1:0][399:0] skid_data;
  logic [SKID_DEPTH-1:0] skid_epoch;
  logic [SKID_DEPTH-1:0] skid_valid;
  logic [SKID_DEPTH-1:0] skid_write;
  logic [SKID_DEPTH-1:0] skid_clk;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [3:0] stored;
  logic popped;                                               // the east port took the head at the last edge
  logic [POINTER_BITS-1:0] head_pointer;
  logic push;
  logic pop;
  logic [399:0] push_data;
  logic push_epoch;

  // The count and the read pointer take a pop one cycle late, so tx_ready reaches only the
  // east port registers and the pop flop. The skid buffer's occupancy is their difference.
  assign skid_count = stored - 4'(popped);
  assign head_pointer = read_pointer + POINTER_BITS'(popped);

  assign replay_taken = replay_valid & !check_valid & ((5'(skid_count) + 5'(in_flight) + 5'd1) <= 5'(SKID_DEPTH));
  assign push = to_skid | replay_taken;
  assign push_data = check_valid ? decided : replay_data;
  assign push_epoch = check_valid ? check_epoch : replay_epoch;
  assign pop = (skid_count != '0) & (!tx_valid | tx_ready);

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    assign skid_write[i] = push & (write_pointer == POINTER_BITS'(i));

    qe_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_write[i]),
      .test_enable (test_enable),
      .gated_clk   (skid_clk[i])
    );

    logic [399:0] data;
    logic data_epoch;

    always_ff @(posedge skid_clk[i]) begin
      data <= push_data;
      data_epoch <= push_epoch;
    end

    assign skid_data[i] = data;
    assign skid_epoch[i] = data_epoch;
  end

  // A push may take the entry popped at the last edge, so the write wins over the clear.
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= '0;
      stored <= '0;
      popped <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      for (int i = 0; i < SKID_DEPTH; i++) begin
        if (skid_write[i]) begin
          skid_valid[i] <= 1'b1;
        end else if (popped & (read_pointer == POINTER_BITS'(i))) begin
          skid_valid[i] <= 1'b0;
        end
      end
      stored <= stored + 4'(push) - 4'(popped);
      popped <= pop;
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      read_pointer <= head_pointer;
    end
  end

  // EAST PORT REGISTERS
  logic east_clk;
  logic east_epoch;

  qe_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk) begin
    tx_data <= skid_data[head_pointer];
    east_epoch <= skid_epoch[head_pointer];
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      tx_valid <= 1'b0;
    end else if (!tx_valid | tx_ready) begin
      tx_valid <= skid_count != '0;
    end
  end

  assign epoch_present[0] = (check_valid & !check_epoch) | (|(skid_valid & ~skid_epoch)) | (tx_valid & !east_epoch);
  assign epoch_present[1] = (check_valid & check_epoch) | (|(skid_valid & skid_epoch)) | (tx_valid & east_epoch);

  // EVENTS
  tx_request_t sent;
  logic [3:0] sent_status;

  assign sent = tx_request_t'(tx_data);
  assign sent_status = sent.status;

  always_ff @(posedge clk) begin
    if (reset) begin
      sent_event <= 1'b0;
      error_event <= 1'b0;
      miss_event <= 1'b0;
      limit_event <= 1'b0;
      gate_event <= 1'b0;
    end else begin
      sent_event <= tx_valid & tx_ready;
      error_event <= tx_valid & tx_ready & (sent_status != STATUS_OK);
      miss_event <= miss_write;
      limit_event <= drop_limit;
      gate_event <= drop_gate;
    end
  end

endmodule
