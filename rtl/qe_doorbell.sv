// Doorbell decode, endpoint context update and descriptor fetch issue.
module qe_doorbell
  import qe_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         test_enable,
  input  logic         init_active,
  input  logic [7:0]   init_index,
  input  logic         drain_active,
  input  logic         enable,

  // doorbell port
  input  logic         db_valid,
  output logic         db_ready,
  input  logic [127:0] db_data,

  // descriptor fetch port
  output logic         df_valid,
  input  logic         df_ready,
  output logic [95:0]  df_data,

  // oldest outstanding fetch
  output logic         fetch_valid,
  output logic [7:0]   fetch_tag,
  output logic [8:0]   fetch_wq,
  output logic [7:0]   fetch_pd,
  output logic [11:0]  fetch_index,
  input  logic         fetch_consume,

  // rewind from the miss handler
  input  logic         rewind_valid,
  output logic         rewind_ready,
  input  logic [8:0]   rewind_wq,
  input  logic [11:0]  rewind_index,

  // completion-queue consumer index
  output logic         consumer_valid,
  output logic [6:0]   consumer_cq,
  output logic [11:0]  consumer_index,

  // indirect context access
  input  logic         ctx_request_valid,
  output logic         ctx_request_ready,
  input  logic         ctx_request_write,
  input  logic [7:0]   ctx_request_endpoint,
  input  logic [127:0] ctx_request_data,
  output logic         ctx_response_valid,
  output logic [127:0] ctx_response_data,

  output logic [3:0]   doorbell_events
);

  typedef enum logic [2:0] {
    OP_SEND       = 3'd0,
    OP_RECEIVE    = 3'd1,
    OP_COMPLETION = 3'd2,
    OP_BAD        = 3'd3,                    // unknown doorbell offset, dropped
    OP_REWIND     = 3'd4,
    OP_FETCH      = 3'd5,
    OP_RING_READ  = 3'd6,
    OP_RING_WRITE = 3'd7
  } operation_t;

  typedef struct packed {
    operation_t operation;
    logic [EP_BITS-1:0] endpoint;
    logic [INDEX_BITS-1:0] index;
  } doorbell_entry_t;

  // PORT OPENING
  logic ports_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      ports_open <= 1'b0;
    end else if (init_active && init_index == 8'd255) begin
      ports_open <= 1'b1;
    end
  end

  // DOORBELL QUEUE
  doorbell_t doorbell;
  doorbell_entry_t doorbell_arriving;
  operation_t doorbell_operation;
  logic doorbell_accept;
  logic doorbell_pop;
  logic [1:0] doorbell_count;
  logic [1:0] doorbell_count_next;
  doorbell_entry_t doorbell_head;
  doorbell_entry_t doorbell_second;

  assign doorbell = doorbell_t'(db_data);
  assign doorbell_accept = db_valid && db_ready;

  always_comb begin
    case (doorbell.offset)
      DOORBELL_SEND: doorbell_operation = OP_SEND;
      DOORBELL_RECEIVE: doorbell_operation = OP_RECEIVE;
      DOORBELL_COMPLETION: doorbell_operation = OP_COMPLETION;
      default: doorbell_operation = OP_BAD;
    endcase
  end

  always_comb begin
    doorbell_arriving.operation = doorbell_operation;
    doorbell_arriving.endpoint = doorbell.endpoint;
    doorbell_arriving.index = doorbell.index[INDEX_BITS-1:0];
  end

  assign doorbell_count_next = doorbell_count + 2'(doorbell_accept) - 2'(doorbell_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      doorbell_count <= '0;
    end else begin
      doorbell_count <= doorbell_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (doorbell_pop && doorbell_count == 2'd2) begin
      doorbell_head <= doorbell_second;
    end else if (doorbell_accept && (doorbell_count == 2'd0 || doorbell_pop)) begin
      doorbell_head <= doorbell_arriving;
    end
    if (doorbell_accept) begin
      doorbell_second <= doorbell_arriving;
    end
  end

  // Ready is closed while control.enable is low; doorbells already taken are still served.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      db_ready <= 1'b0;
    end else begin
      db_ready <= ports_open && enable && doorbell_count_next != 2'd2;
    end
  end

  // REWIND REQUEST
  logic rewind_held;
  logic rewind_held_next;
  logic rewind_pop;
  logic [WQ_BITS-1:0] held_rewind_wq;
  logic [INDEX_BITS-1:0] held_rewind_index;

  assign rewind_held_next = (rewind_held && !rewind_pop) || (rewind_valid && rewind_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      rewind_held <= 1'b0;
      rewind_ready <= 1'b0;
    end else begin
      rewind_held <= rewind_held_next;
      rewind_ready <= ports_open && !rewind_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rewind_valid && rewind_ready) begin
      held_rewind_wq <= rewind_wq;
      held_rewind_index <= rewind_index;
    end
  end

  // CONTEXT REQUEST
  // The held data stays until the next request, which the registers send only after the response.
  logic ring_held;
  logic ring_held_next;
  logic ring_pop;
  logic held_ring_write;
  logic [EP_BITS-1:0] held_ring_endpoint;
  endpoint_context_t held_ring_data;

  assign ring_held_next = (ring_held && !ring_pop) || (ctx_request_valid && ctx_request_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_held <= 1'b0;
      ctx_request_ready <= 1'b0;
    end else begin
      ring_held <= ring_held_next;
      ctx_request_ready <= ports_open && !ring_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_request_valid && ctx_request_ready) begin
      held_ring_write <= ctx_request_write;
      held_ring_endpoint <= ctx_request_endpoint;
      held_ring_data <= endpoint_context_t'(ctx_request_data);
    end
  end

  // PENDING WORK QUEUES
  logic pending_mark;
  logic pending_take;
  logic pending_candidate_valid;
  logic [WQ_BITS-1:0] pending_candidate_wq;
  logic pending_any;
  logic [WQ_BITS-1:0] compute_wq;

  qe_doorbell_pending u_pending (
    .clk             (clk),
    .reset           (reset),
    .mark_valid      (pending_mark),
    .mark_wq         (compute_wq),
    .take_valid      (pending_take),
    .take_wq         (pending_candidate_wq),
    .candidate_valid (pending_candidate_valid),
    .candidate_wq    (pending_candidate_wq),
    .any_pending     (pending_any)
  );

  // FETCH TABLE
  logic table_push;
  logic [3:0] table_push_count;
  logic [7:0] table_push_tag;
  logic [5:0] table_occupancy;
  logic [INDEX_BITS-1:0] queue_fetch;
  endpoint_context_t compute_context;

  qe_fetch_table u_fetch_table (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .push_valid    (table_push),
    .push_wq       (compute_wq),
    .push_pd       (compute_context.pd),
    .push_index    (queue_fetch),
    .push_count    (table_push_count),
    .push_tag      (table_push_tag),
    .occupancy     (table_occupancy),
    .fetch_valid   (fetch_valid),
    .fetch_tag     (fetch_tag),
    .fetch_wq      (fetch_wq),
    .fetch_pd      (fetch_pd),
    .fetch_index   (fetch_index),
    .fetch_consume (fetch_consume)
  );

  // OPERATION ARBITER
  // An operation reads the context macro, and writes it three cycles later. A new
  // operation starts only when neither the previous one's read nor its write can meet
  // this one's read, so operations start at most every other cycle.
  logic read_valid;
  logic data_valid;
  logic compute_valid;
  logic df_skid_valid;
  logic issue_slot;
  logic [3:0] source_request;               // doorbell, rewind, ring, fetch
  logic [1:0] source_priority;
  logic [1:0] source_grant;
  logic grant;

  // Room for the fetch of an operation starting now and of one already in flight. The
  // check is a cycle old, so it keeps one more entry free.
  logic fetch_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_room <= 1'b0;
    end else begin
      fetch_room <= table_occupancy < 6'(FETCH_SLOTS - 2);
    end
  end

  assign issue_slot = ports_open && !init_active && !read_valid && !compute_valid;

  assign source_request[0] = doorbell_count != 2'd0;
  assign source_request[1] = rewind_held;
  assign source_request[2] = ring_held;
  assign source_request[3] = pending_candidate_valid && !drain_active && fetch_room && !df_skid_valid;

  always_comb begin
    source_grant = source_priority;
    for (int step = 3; step >= 0; step--) begin
      if (source_request[2'(source_priority + 2'(step))]) begin
        source_grant = 2'(source_priority + 2'(step));
      end
    end
  end

  assign grant = issue_slot && source_request != 4'd0;
  assign doorbell_pop = grant && source_grant == 2'd0;
  assign rewind_pop = grant && source_grant == 2'd1;
  assign ring_pop = grant && source_grant == 2'd2;
  assign pending_take = grant && source_grant == 2'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      source_priority <= '0;
    end else if (grant) begin
      source_priority <= source_grant + 2'd1;
    end
  end

  // READ STAGE
  operation_t read_operation;
  logic [EP_BITS-1:0] read_endpoint;
  logic read_receive;
  logic [INDEX_BITS-1:0] read_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      case (source_grant)
        2'd0: begin
          read_operation <= doorbell_head.operation;
          read_endpoint <= doorbell_head.endpoint;
          read_receive <= doorbell_head.operation == OP_RECEIVE;
          read_index <= doorbell_head.index;
        end
        2'd1: begin
          read_operation <= OP_REWIND;
          read_endpoint <= held_rewind_wq[8:1];
          read_receive <= held_rewind_wq[0];
          read_index <= held_rewind_index;
        end
        2'd2: begin
          if (held_ring_write) begin
            read_operation <= OP_RING_WRITE;
          end else begin
            read_operation <= OP_RING_READ;
          end
          read_endpoint <= held_ring_endpoint;
          read_receive <= 1'b0;
          read_index <= '0;
        end
        default: begin
          read_operation <= OP_FETCH;
          read_endpoint <= pending_candidate_wq[8:1];
          read_receive <= pending_candidate_wq[0];
          read_index <= '0;
        end
      endcase
    end
  end

  // CONTEXT MACRO
  logic write_valid;
  logic [EP_BITS-1:0] write_endpoint;
  endpoint_context_t write_context;
  logic context_enable;
  logic context_write;
  logic [EP_BITS-1:0] context_address;
  logic [127:0] context_write_data;
  endpoint_context_t context_read_data;

  assign context_enable = init_active || read_valid || write_valid;
  assign context_write = init_active || write_valid;

  always_comb begin
    if (init_active) begin
      context_address = init_index;
    end else if (write_valid) begin
      context_address = write_endpoint;
    end else begin
      context_address = read_endpoint;
    end
  end

  assign context_write_data = init_active ? '0 : write_context;

  qe_sram_256x128 u_context (
    .clk        (clk),
    .enable     (context_enable),
    .write      (context_write),
    .address    (context_address),
    .write_data (context_write_data),
    .read_data  (context_read_data)
  );

  // DATA STAGE
  logic forward_write;
  operation_t data_operation;
  logic [EP_BITS-1:0] data_endpoint;
  logic data_receive;
  logic [INDEX_BITS-1:0] data_index;
  endpoint_context_t stored_context;
  endpoint_context_t merged_context;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_operation <= read_operation;
    data_endpoint <= read_endpoint;
    data_receive <= read_receive;
    data_index <= read_index;
  end

  assign stored_context = forward_write ? write_context : context_read_data;

  always_comb begin
    merged_context = stored_context;
    case (data_operation)
      OP_SEND: merged_context.send_producer = data_index;
      OP_RECEIVE: merged_context.receive_producer = data_index;
      OP_REWIND: begin
        if (data_receive) begin
          merged_context.receive_fetch = data_index;
        end else begin
          merged_context.send_fetch = data_index;
        end
      end
      OP_RING_WRITE: merged_context = held_ring_data;
      default: merged_context = stored_context;
    endcase
  end

  // The queue's own fields are selected here, to keep the compute stage short.
  logic [INDEX_BITS-1:0] data_producer;
  logic [INDEX_BITS-1:0] data_fetch;
  logic [3:0] data_log_size;
  logic [HOST_PAGE_BITS-1:0] data_base;
  logic [INDEX_BITS-1:0] data_mask;

  assign data_producer = data_receive ? merged_context.receive_producer : merged_context.send_producer;
  assign data_fetch = data_receive ? merged_context.receive_fetch : merged_context.send_fetch;
  assign data_log_size = data_receive ? merged_context.receive_log_size : merged_context.send_log_size;
  assign data_base = data_receive ? merged_context.receive_base : merged_context.send_base;

  always_comb begin
    for (int position = 0; position < INDEX_BITS; position++) begin
      data_mask[position] = 4'(position) < data_log_size;
    end
  end

  // fetch limits
  // A fetch stops at eight requests, at the producer and at the end of the ring.
  logic [INDEX_BITS-1:0] data_remaining;
  logic data_near_wrap;
  logic [3:0] data_cap;

  assign data_remaining = data_producer - data_fetch;
  assign data_near_wrap = &(data_fetch[11:3] | ~data_mask[11:3]);
  assign data_cap = data_near_wrap ? {1'b0, ~data_fetch[2:0] & data_mask[2:0]} + 4'd1 : 4'd8;

  // fetch address
  // The page number is added in two parts, and the compute stage applies the carry.
  logic [INDEX_BITS-1:0] data_offset;
  logic [6:0] data_page_low;
  logic [HOST_PAGE_BITS-7:0] data_page_high_next;

  assign data_offset = data_fetch & data_mask;
  assign data_page_low = {1'b0, data_base[5:0]} + {1'b0, data_offset[11:6]};
  assign data_page_high_next = data_base[HOST_PAGE_BITS-1:6] + 1'b1;

  // COMPUTE STAGE
  operation_t compute_operation;
  logic compute_receive;
  logic [INDEX_BITS-1:0] compute_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      compute_valid <= 1'b0;
    end else begin
      compute_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    compute_operation <= data_operation;
    compute_wq <= {data_endpoint, data_receive};
    compute_receive <= data_receive;
    compute_index <= data_index;
    compute_context <= merged_context;
  end

  // queue fields
  logic [INDEX_BITS-1:0] queue_producer;
  logic [INDEX_BITS-1:0] queue_remaining;
  logic [3:0] fetch_cap;
  logic [INDEX_BITS-1:0] fetch_step;
  logic [6:0] page_low;
  logic [HOST_PAGE_BITS-7:0] page_high;
  logic [HOST_PAGE_BITS-7:0] page_high_next;
  logic [5:0] request_offset;
  logic [39:0] fetch_address;

  always_ff @(posedge clk) begin
    queue_producer <= data_producer;
    queue_fetch <= data_fetch;
    queue_remaining <= data_remaining;
    fetch_cap <= data_cap;
    fetch_step <= data_fetch + 12'(data_cap);
    page_low <= data_page_low;
    page_high <= data_base[HOST_PAGE_BITS-1:6];
    page_high_next <= data_page_high_next;
    request_offset <= data_offset[5:0];
  end

  // fetch size
  logic fetch_fits;
  logic [INDEX_BITS-1:0] fetch_after;

  assign fetch_address = {page_low[6] ? page_high_next : page_high, page_low[5:0], request_offset, 6'd0};
  assign fetch_fits = queue_remaining[11:4] == 8'd0 && queue_remaining[3:0] <= fetch_cap;
  assign table_push_count = fetch_fits ? queue_remaining[3:0] : fetch_cap;
  assign fetch_after = fetch_fits ? queue_producer : fetch_step;

  // decisions
  logic queue_operation;
  logic compute_doorbell;
  logic doorbell_operation_dropped;
  logic queue_work;
  logic compute_write;
  endpoint_context_t updated_context;

  assign queue_operation = compute_operation == OP_SEND || compute_operation == OP_RECEIVE || compute_operation == OP_REWIND || compute_operation == OP_FETCH;
  assign compute_doorbell = compute_operation == OP_SEND || compute_operation == OP_RECEIVE || compute_operation == OP_COMPLETION;
  assign doorbell_operation_dropped = compute_operation == OP_BAD || (compute_doorbell && !compute_context.enabled);
  assign queue_work = compute_valid && queue_operation && compute_context.enabled && queue_remaining != 12'd0;

  // While no queue waits, a doorbell fetches into any free entry. While queues wait, it fetches only under the
  // same room check as the round-robin fetch, so the two take turns at the room and waiting queues are not
  // passed over, and a doorbell still costs one operation.
  assign table_push = queue_work && !drain_active && table_occupancy != 6'(FETCH_SLOTS) && !df_skid_valid
                      && (compute_operation == OP_FETCH || !pending_any || fetch_room);
  assign pending_mark = queue_work && !(table_push && fetch_fits);

  always_comb begin
    updated_context = compute_context;
    if (table_push) begin
      if (compute_receive) begin
        updated_context.receive_fetch = fetch_after;
      end else begin
        updated_context.send_fetch = fetch_after;
      end
    end
  end

  assign compute_write = compute_valid && (((compute_operation == OP_SEND || compute_operation == OP_RECEIVE) && compute_context.enabled) || compute_operation == OP_REWIND || compute_operation == OP_RING_WRITE || table_push);

  // WRITE STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= compute_write;
    end
  end

  always_ff @(posedge clk) begin
    write_endpoint <= compute_wq[8:1];
    write_context <= updated_context;
  end

  // The operation now in the read stage reads before this write lands, so its data
  // stage takes the written word instead of the macro output.
  always_ff @(posedge clk) begin
    if (reset) begin
      forward_write <= 1'b0;
    end else begin
      forward_write <= compute_write && compute_wq[8:1] == read_endpoint;
    end
  end

  // DESCRIPTOR FETCH PORT
  // Two entries: the port register and one behind it.
  logic df_pop;
  logic [51:0] df_arriving;                 // {tag, count, address}
  logic [51:0] df_held;
  logic [51:0] df_skid;

  assign df_pop = df_valid && df_ready;
  assign df_arriving = {table_push_tag, table_push_count, fetch_address};

  always_ff @(posedge clk) begin
    if (port_reset) begin
      df_valid <= 1'b0;
    end else if (!df_valid || df_pop) begin
      df_valid <= df_skid_valid || table_push;
    end
  end

  // A fetch is pushed only while the skid entry is empty.
  always_ff @(posedge clk) begin
    if (reset) begin
      df_skid_valid <= 1'b0;
    end else if (df_skid_valid) begin
      df_skid_valid <= df_valid && !df_pop;
    end else begin
      df_skid_valid <= table_push && df_valid && !df_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!df_valid || df_pop) begin
      if (df_skid_valid) begin
        df_held <= df_skid;
      end else if (table_push) begin
        df_held <= df_arriving;
      end
    end
    if (table_push && df_valid && !df_pop) begin
      df_skid <= df_arriving;
    end
  end

  assign df_data = {20'd0, df_held[51:44], df_held[43:40], 24'd0, df_held[39:0]};

  // RESPONSES AND EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      consumer_valid <= 1'b0;
      ctx_response_valid <= 1'b0;
      doorbell_events <= '0;
    end else begin
      consumer_valid <= compute_valid && compute_operation == OP_COMPLETION && compute_context.enabled;
      ctx_response_valid <= compute_valid && (compute_operation == OP_RING_READ || compute_operation == OP_RING_WRITE);
      doorbell_events[0] <= doorbell_accept;
      doorbell_events[1] <= compute_valid && doorbell_operation_dropped;
      doorbell_events[2] <= table_push;
      doorbell_events[3] <= compute_valid && compute_operation == OP_REWIND;
    end
  end

  always_ff @(posedge clk) begin
    if (compute_valid) begin
      consumer_cq <= compute_context.cq;
      consumer_index <= compute_index;
      ctx_response_data <= compute_context;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (reset) !(read_valid && write_valid));
  assert property (@(posedge clk) disable iff (reset) !table_push || !df_skid_valid);

endmodule
