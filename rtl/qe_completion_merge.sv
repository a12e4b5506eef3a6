// Completion buffer, ordered release into the shared completion queues, and the records sent west.
module qe_completion_merge
  import qe_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         test_enable,
  input  logic         init_active,
  input  logic [7:0]   init_index,
  input  logic         enable,

  // completions from the transport engine
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [127:0] cpl_data,

  // completion records
  output logic         cq_valid,
  input  logic         cq_ready,
  output logic [63:0]  cq_addr,
  output logic [255:0] cq_data,

  // consumer index from a completion-queue doorbell
  input  logic         consumer_valid,
  input  logic [6:0]   consumer_cq,
  input  logic [11:0]  consumer_index,

  // indirect context access
  input  logic         cq_request_valid,
  output logic         cq_request_ready,
  input  logic         cq_request_write,
  input  logic [6:0]   cq_request_cq,
  input  logic [63:0]  cq_request_data,
  output logic         cq_response_valid,
  output logic [63:0]  cq_response_data,

  output logic [3:0]   completion_events
);

  localparam int SKID_DEPTH = 5;             // releases in flight behind the arbiter, plus one
  localparam int RECORD_BITS = 184;          // {address[47:5], phase, producer, completion}

  // PORT OPENING
  logic ports_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      ports_open <= 1'b0;
    end else if (init_active && init_index == 8'd255) begin
      ports_open <= 1'b1;
    end
  end

  // CONSUMER UPDATES
  // Updates from the doorbell unit are registered here first, because the doorbell unit
  // sits across the die and the update is forwarded into the full check and the lists.
  logic update_valid;
  logic [CQ_BITS-1:0] update_cq;
  logic [INDEX_BITS-1:0] update_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= consumer_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_cq <= consumer_cq;
    update_index <= consumer_index;
  end

  // INPUT QUEUE
  logic input_accept;
  logic input_pop;
  logic [1:0] input_count;
  logic [1:0] input_count_next;
  completion_t input_head;
  completion_t input_second;

  assign input_accept = cpl_valid && cpl_ready;
  assign input_count_next = input_count + 2'(input_accept) - 2'(input_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      input_count <= '0;
    end else begin
      input_count <= input_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (input_pop && input_count == 2'd2) begin
      input_head <= input_second;
    end else if (input_accept && (input_count == 2'd0 || input_pop)) begin
      input_head <= completion_t'(cpl_data);
    end
    if (input_accept) begin
      input_second <= completion_t'(cpl_data);
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      cpl_ready <= 1'b0;
    end else begin
      cpl_ready <= ports_open && input_count_next != 2'd2;
    end
  end

  // ACCEPT STAGE
  // The head completion takes a free slot and joins its queue's list, or is discarded
  // while control.enable is low or its queue is in overflow.
  logic [CQ_COUNT-1:0] blocked;
  logic [CQ_COUNT-1:0] overflow;
  logic input_present;
  logic discard_arriving;
  logic allocate;
  logic slot_valid;
  logic [6:0] free_slot;
  logic buffer_full;
  logic enter_overflow;
  logic release_free;
  logic [6:0] release_slot;

  assign input_present = input_count != 2'd0;
  assign discard_arriving = input_present && (!enable || overflow[input_head.cq]);
  assign allocate = input_present && !discard_arriving && slot_valid;
  assign input_pop = discard_arriving || allocate;

  // A completion that finds no free slot while some queue is blocked puts every blocked queue in overflow.
  assign enter_overflow = input_present && !discard_arriving && buffer_full && !release_free && blocked != '0;

  qe_slot_allocator #(
    .INDEX_BITS (7)
  ) u_slots (
    .clk           (clk),
    .reset         (reset),
    .allocate      (allocate),
    .release_valid (release_free),
    .release_slot  (release_slot),
    .slot_valid    (slot_valid),
    .slot          (free_slot),
    .buffer_full   (buffer_full)
  );

  // COMPLETION BUFFER
  logic pop_request;
  logic pop_valid;
  logic [6:0] pop_slot;
  logic [63:0] slot_low_data;
  logic [63:0] slot_high_data;

  qe_regfile_128x64 u_buffer_low (
    .clk           (clk),
    .read_enable   (pop_request),
    .read_address  (pop_slot),
    .read_data     (slot_low_data),
    .write_enable  (allocate),
    .write_address (free_slot),
    .write_data    (input_head[63:0])
  );

  qe_regfile_128x64 u_buffer_high (
    .clk           (clk),
    .read_enable   (pop_request),
    .read_address  (pop_slot),
    .read_data     (slot_high_data),
    .write_enable  (allocate),
    .write_address (free_slot),
    .write_data    (input_head[127:64])
  );

  // QUEUE LISTS
  logic a1_valid;
  logic a1_ring;
  logic [CQ_BITS-1:0] a1_cq;
  logic a1_credit;
  logic restore_valid;
  logic [CQ_BITS-1:0] r2_cq;
  logic [6:0] r2_slot;
  logic [CQ_COUNT-1:0] nonempty;

  qe_completion_lists u_lists (
    .clk           (clk),
    .reset         (reset),
    .push_valid    (allocate),
    .push_cq       (input_head.cq),
    .push_slot     (free_slot),
    .pop_request   (pop_request),
    .pop_cq        (a1_cq),
    .pop_valid     (pop_valid),
    .pop_slot      (pop_slot),
    .restore_valid (restore_valid),
    .restore_cq    (r2_cq),
    .restore_slot  (r2_slot),
    .check_cq      (r2_cq),
    .check_slot    (r2_slot),
    .release_valid (release_free),
    .nonempty      (nonempty)
  );

  // CONTEXT REQUEST
  logic ring_held;
  logic ring_held_next;
  logic ring_grant;
  logic held_ring_write;
  logic [CQ_BITS-1:0] held_ring_cq;
  logic [63:0] held_ring_data;

  assign ring_held_next = (ring_held && !ring_grant) || (cq_request_valid && cq_request_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_held <= 1'b0;
      cq_request_ready <= 1'b0;
    end else begin
      ring_held <= ring_held_next;
      cq_request_ready <= ports_open && !ring_held_next;
    end
  end

  // The held data stays until the next request, which the registers send only after the response.
  always_ff @(posedge clk) begin
    if (cq_request_valid && cq_request_ready) begin
      held_ring_write <= cq_request_write;
      held_ring_cq <= cq_request_cq;
      held_ring_data <= {10'd0, cq_request_data[53:0]};
    end
  end

  // RELEASE ARBITER (A0)
  // Each release that may still send a record holds one skid entry until it leaves,
  // so the pipeline behind the macro read never stalls. Overflowed queues are drained
  // without a record, so they need no entry.
  logic r1_valid;
  logic r1_credit;
  logic r2_valid;
  logic r2_credit;
  logic r3_send;
  logic [2:0] skid_held;
  logic [3:0] credits_used;
  logic credit_available;
  logic [CQ_COUNT-1:0] queue_request;
  logic pick_valid;
  logic [CQ_BITS-1:0] pick_cq;
  logic pick_grant;
  logic issue_open;

  assign credits_used = 4'(skid_held) + 4'(a1_credit) + 4'(r1_credit) + 4'(r2_credit) + 4'(r3_send);
  assign credit_available = credits_used < 4'(SKID_DEPTH);
  assign queue_request = nonempty & ~blocked & ({CQ_COUNT{credit_available}} | overflow);
  assign issue_open = ports_open && !init_active;
  // A context write to an overflowed queue waits until the queue holds no completion, so
  // nothing held from before the reset is released into the new context. Picks go on
  // meanwhile, since they are what discards the held completions.
  logic ring_waits;
  logic ring_go;

  assign ring_waits = held_ring_write && overflow[held_ring_cq] && nonempty[held_ring_cq];
  assign ring_go = ring_held && !ring_waits;
  assign ring_grant = issue_open && ring_go;
  assign pick_grant = issue_open && !ring_go && pick_valid;

  qe_round_robin #(
    .INDEX_BITS (CQ_BITS)
  ) u_arbiter (
    .clk         (clk),
    .reset       (reset),
    .request     (queue_request),
    .advance     (a1_credit),
    .last_index  (a1_cq),
    .grant_valid (pick_valid),
    .grant_index (pick_cq)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      a1_valid <= 1'b0;
      a1_credit <= 1'b0;
    end else begin
      a1_valid <= ring_grant || pick_grant;
      a1_credit <= pick_grant;
    end
  end

  always_ff @(posedge clk) begin
    a1_ring <= ring_grant;
    a1_cq <= ring_grant ? held_ring_cq : pick_cq;
  end

  // HEAD STAGE (A1)
  // A pick made in the cycle that blocked its queue, or after its last slot was taken, is
  // dropped here. Both are found from registers (r3_restore here, the popped stage in the
  // lists), so the list update never waits for a lookup of blocked or nonempty.
  cq_context_t context_read_data;
  logic [CQ_BITS-1:0] r1_cq;
  logic r1_ring;
  logic [6:0] r1_slot;
  logic r3_write;
  logic [CQ_BITS-1:0] r3_cq;
  cq_context_t r3_context;

  logic r3_restore;

  assign pop_request = a1_valid && !a1_ring && !(r3_restore && r3_cq == a1_cq);

  qe_regfile_128x64 u_context (
    .clk           (clk),
    .read_enable   (a1_valid),
    .read_address  (a1_cq),
    .read_data     (context_read_data),
    .write_enable  (init_active || r3_write),
    .write_address (init_active ? init_index[6:0] : r3_cq),
    .write_data    (init_active ? '0 : r3_context)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      r1_valid <= 1'b0;
      r1_credit <= 1'b0;
    end else begin
      r1_valid <= a1_valid && (a1_ring || pop_valid);
      r1_credit <= a1_credit && pop_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_ring <= a1_ring;
    r1_cq <= a1_cq;
    r1_slot <= pop_slot;
  end

  // READ STAGE (R1)
  // The context read misses the writes of the two releases ahead of it, and returns
  // unknown data when one of them writes its address in the same cycle, so both are
  // forwarded.
  logic w4_write;
  logic [CQ_BITS-1:0] w4_cq;
  cq_context_t w4_context;
  cq_context_t r1_context;
  logic [INDEX_BITS-1:0] consumer [CQ_COUNT];
  logic [INDEX_BITS-1:0] r1_consumer;
  logic r1_cancel;
  logic r2_ring;
  cq_context_t r2_context;
  logic [INDEX_BITS-1:0] r2_consumer;
  completion_t r2_completion;
  logic r2_same_queue;                       // r2 and r3 hold the same queue
  logic r2_overflow;
  logic ring_write;

  always_comb begin
    if (r3_write && r3_cq == r1_cq) begin
      r1_context = r3_context;
    end else if (w4_write && w4_cq == r1_cq) begin
      r1_context = w4_context;
    end else begin
      r1_context = context_read_data;
    end
  end

  assign r1_consumer = (update_valid && update_cq == r1_cq) ? update_index : consumer[r1_cq];
  assign r1_cancel = restore_valid && !r1_ring && r1_cq == r2_cq;

  always_ff @(posedge clk) begin
    if (reset) begin
      r2_valid <= 1'b0;
      r2_credit <= 1'b0;
    end else begin
      r2_valid <= r1_valid && !r1_cancel;
      r2_credit <= r1_credit && !r1_cancel;
    end
  end

  always_ff @(posedge clk) begin
    r2_ring <= r1_ring;
    r2_cq <= r1_cq;
    r2_slot <= r1_slot;
    r2_context <= r1_context;
    r2_consumer <= r1_consumer;
    r2_completion <= {slot_high_data, slot_low_data};
    r2_same_queue <= r1_cq == r2_cq;
    r2_overflow <= overflow[r1_cq] && !(ring_write && r2_cq == r1_cq);
  end

  // CHECK STAGE (R2)
  // The producer comes from the release just ahead, the consumer from an update in this
  // cycle, so back-to-back releases of one queue and a consumer update in any cycle are
  // both seen by the full check. The queue compare against the release ahead and the
  // overflow bit are registered in R1 to keep lookups out of the path to the restore.
  // The overflow bit takes a context write in R2 of the same cycle. Entering overflow
  // needs no forwarding, because a blocked queue has no release in flight.
  logic r3_ring_write;
  cq_context_t check_context;
  logic [INDEX_BITS-1:0] used_stored;
  logic [INDEX_BITS-1:0] used_update;
  logic [INDEX_BITS-1:0] used_written;
  logic full_stored;
  logic full_update;
  logic full_written;
  logic [INDEX_BITS-1:0] queue_mask;
  logic [INDEX_BITS-1:0] space_mask;
  logic [INDEX_BITS-1:0] producer_slot;
  logic queue_full;
  logic release_check;
  logic release_discard;
  logic release_send;
  cq_context_t released_context;
  cq_context_t written_context;
  logic [42:0] record_address;             // address[47:5]

  assign check_context = (r3_write && r2_same_queue) ? r3_context : r2_context;


  // A queue holds at most 2048 records at once, so a full queue differs from an empty one.
  always_comb begin
    for (int position = 0; position < INDEX_BITS; position++) begin
      queue_mask[position] = 4'(position) < check_context.log_size;
      space_mask[position] = position < 11 && 4'(position) < check_context.log_size;
    end
  end

  // The three candidate consumer indices are checked side by side and the result is
  // selected last, so the compare of the update's queue runs beside the subtraction.
  assign used_stored = check_context.producer - r2_consumer;
  assign used_update = check_context.producer - update_index;
  assign used_written = check_context.producer - r3_context.producer;
  assign full_stored = (used_stored & ~space_mask) != '0;
  assign full_update = (used_update & ~space_mask) != '0;
  assign full_written = (used_written & ~space_mask) != '0;

  always_comb begin
    if (update_valid && update_cq == r2_cq) begin
      queue_full = full_update;
    end else if (r3_ring_write && r2_same_queue) begin
      queue_full = full_written;
    end else begin
      queue_full = full_stored;
    end
  end
  assign producer_slot = check_context.producer & queue_mask;

  assign release_check = r2_valid && !r2_ring;
  assign release_discard = release_check && (r2_overflow || !check_context.enabled);
  assign restore_valid = release_check && !release_discard && queue_full;
  assign release_send = release_check && !release_discard && !queue_full;
  assign ring_write = r2_valid && r2_ring && held_ring_write;

  always_comb begin
    released_context = check_context;
    released_context.producer = check_context.producer + 12'd1;
    released_context.phase = check_context.phase ^ (producer_slot == queue_mask);
  end

  assign written_context = cq_context_t'(held_ring_data);
  assign record_address = {check_context.base, 7'd0} + 43'(producer_slot);

  // RECORD STAGE (R3)
  logic r3_free;
  logic [6:0] r3_slot;
  logic [RECORD_BITS-1:0] r3_record;

  always_ff @(posedge clk) begin
    if (reset) begin
      r3_send <= 1'b0;
      r3_write <= 1'b0;
      r3_free <= 1'b0;
      r3_ring_write <= 1'b0;
      r3_restore <= 1'b0;
    end else begin
      r3_restore <= restore_valid;
      r3_send <= release_send;
      r3_write <= release_send || ring_write;
      r3_free <= release_send || release_discard;
      r3_ring_write <= ring_write;
    end
  end

  always_ff @(posedge clk) begin
    r3_cq <= r2_cq;
    r3_slot <= r2_slot;
    r3_context <= ring_write ? written_context : released_context;
    r3_record <= {record_address, check_context.phase, check_context.producer, r2_completion};
  end

  assign release_free = r3_free;
  assign release_slot = r3_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      w4_write <= 1'b0;
    end else begin
      w4_write <= r3_write;
    end
  end

  always_ff @(posedge clk) begin
    w4_cq <= r3_cq;
    w4_context <= r3_context;
  end

  // RECORD PORT
  logic [RECORD_BITS-1:0] port_record;

  qe_completion_output #(
    .DEPTH (SKID_DEPTH),
    .WIDTH (RECORD_BITS)
  ) u_output (
    .clk          (clk),
    .reset        (reset),
    .port_reset   (port_reset),
    .test_enable  (test_enable),
    .record_valid (r3_send),
    .record       (r3_record),
    .held         (skid_held),
    .port_valid   (cq_valid),
    .port_ready   (cq_ready),
    .port_record  (port_record)
  );

  assign cq_addr = {16'd0, port_record[183:141], 5'd0};
  assign cq_data = {111'd0, port_record[140], 4'd0, port_record[139:0]};

  // CONSUMER INDICES
  // One gated register per queue. The init sweep and a context write from the ring
  // share one write path, which has priority over a doorbell's update of that queue.
  logic [CQ_COUNT-1:0] ring_select;
  logic [CQ_COUNT-1:0] consumer_select;
  logic [INDEX_BITS-1:0] ring_consumer;

  assign ring_consumer = init_active ? '0 : written_context.producer;

  always_comb begin
    for (int queue = 0; queue < CQ_COUNT; queue++) begin
      ring_select[queue] = init_active ? init_index[6:0] == CQ_BITS'(queue) : ring_write && r2_cq == CQ_BITS'(queue);
      consumer_select[queue] = update_valid && update_cq == CQ_BITS'(queue);
    end
  end

  for (genvar queue = 0; queue < CQ_COUNT; queue++) begin : g_consumer
    logic consumer_clk;
    logic [INDEX_BITS-1:0] stored;

    qe_clock_gate u_gate (
      .clk         (clk),
      .enable      (ring_select[queue] || consumer_select[queue]),
      .test_enable (test_enable),
      .gated_clk   (consumer_clk)
    );

    always_ff @(posedge consumer_clk) begin
      stored <= ring_select[queue] ? ring_consumer : update_index;
    end

    assign consumer[queue] = stored;
  end

  // BLOCKED AND OVERFLOW
  always_ff @(posedge clk) begin
    if (reset) begin
      blocked <= '0;
      overflow <= '0;
    end else begin
      for (int queue = 0; queue < CQ_COUNT; queue++) begin
        if (ring_write && r2_cq == CQ_BITS'(queue)) begin
          blocked[queue] <= 1'b0;
          overflow[queue] <= 1'b0;
        end else if (enter_overflow && blocked[queue]) begin
          blocked[queue] <= 1'b0;
          overflow[queue] <= 1'b1;
        end else if (restore_valid && r2_cq == CQ_BITS'(queue)) begin
          blocked[queue] <= 1'b1;
        end else if (consumer_select[queue]) begin
          blocked[queue] <= 1'b0;
        end
      end
    end
  end

  // RESPONSES AND EVENTS
  // Two discards can meet in one cycle (arrival and release), and every blocked queue enters overflow in the same
  // cycle, so both events are counted out one a cycle. The queues entering overflow are counted a cycle late, to
  // keep the count of the 128 blocked bits off the accept stage. A queue whose context is written in that cycle
  // stays out of overflow. Each queue is blocked by a restore, one a cycle, before it can enter overflow, so the
  // overflow backlog never exceeds CQ_COUNT.
  logic [7:0] discard_backlog;
  logic [7:0] discard_total;
  logic [7:0] blocked_count;
  logic [7:0] entering_count;
  logic entering_cleared;
  logic [7:0] overflow_backlog;
  logic [7:0] overflow_total;

  assign discard_total = discard_backlog + 8'(discard_arriving) + 8'(release_discard);

  // the 128 blocked bits counted in a balanced tree: sixteen groups of eight, then pairs of groups
  logic [3:0] group_count [16];
  logic [4:0] pair_count [8];
  logic [5:0] quad_count [4];
  logic [6:0] half_count [2];

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_count[group] = '0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        group_count[group] = group_count[group] + 4'(blocked[group * 8 + bit_index]);
      end
    end
    for (int pair = 0; pair < 8; pair++) begin
      pair_count[pair] = 5'(group_count[2 * pair]) + 5'(group_count[2 * pair + 1]);
    end
    for (int quad = 0; quad < 4; quad++) begin
      quad_count[quad] = 6'(pair_count[2 * quad]) + 6'(pair_count[2 * quad + 1]);
    end
    for (int half = 0; half < 2; half++) begin
      half_count[half] = 7'(quad_count[2 * half]) + 7'(quad_count[2 * half + 1]);
    end
    blocked_count = 8'(half_count[0]) + 8'(half_count[1]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entering_count <= '0;
      entering_cleared <= 1'b0;
    end else begin
      entering_count <= enter_overflow ? blocked_count : 8'd0;
      entering_cleared <= enter_overflow && ring_write && blocked[r2_cq];
    end
  end

  assign overflow_total = overflow_backlog + entering_count - 8'(entering_cleared);

  always_ff @(posedge clk) begin
    if (reset) begin
      cq_response_valid <= 1'b0;
      completion_events <= '0;
      discard_backlog <= '0;
      overflow_backlog <= '0;
    end else begin
      cq_response_valid <= r2_valid && r2_ring;
      completion_events[0] <= input_accept;
      completion_events[1] <= cq_valid && cq_ready;
      completion_events[2] <= discard_total != 8'd0;
      completion_events[3] <= overflow_total != 8'd0;
      discard_backlog <= discard_total - 8'(discard_total != 8'd0);
      overflow_backlog <= overflow_total - 8'(overflow_total != 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (r2_valid && r2_ring) begin
      cq_response_data <= {overflow[r2_cq], blocked[r2_cq], check_context[61:0]};
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (reset) !(allocate && pop_valid && free_slot == pop_slot));
  assert property (@(posedge clk) disable iff (reset) !(restore_valid && ring_write));

endmodule
