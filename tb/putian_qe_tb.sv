module putian_qe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import qe_pkg::*;
  import qe_model_pkg::*;

  // PORTS
  logic db_valid;
  logic db_ready;
  logic [127:0] db_data;
  logic df_valid;
  logic df_ready;
  logic [95:0] df_data;
  logic wr_valid;
  logic wr_ready;
  logic [511:0] wr_data;
  logic [7:0] wr_tag;
  logic cq_valid;
  logic cq_ready;
  logic [63:0] cq_addr;
  logic [255:0] cq_data;
  logic tx_valid;
  logic tx_ready;
  logic [399:0] tx_data;
  logic cpl_valid;
  logic cpl_ready;
  logic [127:0] cpl_data;
  logic mem_req_valid;
  logic mem_req_ready;
  logic [63:0] mem_req_data;
  logic mem_rsp_valid;
  logic mem_rsp_ready;
  logic [5:0] mem_rsp_tag;
  logic [127:0] mem_rsp_data;
  logic ring_in_valid;
  logic [63:0] ring_in_data;
  logic ring_out_valid;
  logic [63:0] ring_out_data;
  logic [5:0] ring_node_id;
  logic clk_core;
  logic clk_ring;
  logic rst_core_n;
  logic rst_ring_n;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  putian_qe dut (
    .db_valid       (db_valid),
    .db_ready       (db_ready),
    .db_data        (db_data),
    .df_valid       (df_valid),
    .df_ready       (df_ready),
    .df_data        (df_data),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_data        (wr_data),
    .wr_tag         (wr_tag),
    .cq_valid       (cq_valid),
    .cq_ready       (cq_ready),
    .cq_addr        (cq_addr),
    .cq_data        (cq_data),
    .tx_valid       (tx_valid),
    .tx_ready       (tx_ready),
    .tx_data        (tx_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_data   (mem_req_data),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_ready  (mem_rsp_ready),
    .mem_rsp_tag    (mem_rsp_tag),
    .mem_rsp_data   (mem_rsp_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  string test_name;
  int unsigned seed;
  real core_period;
  real ring_period;
  longint cycle_limit;

  qe_model model;

  // ERRORS
  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    end
  endfunction

  // KNOBS OF THE NEIGHBOURS
  int tx_ready_percent;       // transport engine, chance of tx_ready high each cycle
  bit tx_ready_hold;          // tx_ready forced low while set
  int cq_ready_percent;
  bit cq_ready_hold;
  int df_ready_percent;
  int mem_req_ready_percent;
  int mem_latency_min;
  int mem_latency_max;
  int host_latency_min;
  int host_latency_max;
  int te_latency_min;
  int te_latency_max;
  bit te_complete;            // post a completion for every translated request
  int cpl_gap_percent;
  int bogus_every;            // a work request with a wrong tag before every Nth one
  int consumer_batch;         // consumer doorbell after this many records, 0 for none
  int mem_key_latency[bit [31:0]];

  task automatic default_knobs();
    tx_ready_percent = 100;
    tx_ready_hold = 0;
    cq_ready_percent = 100;
    cq_ready_hold = 0;
    df_ready_percent = 100;
    mem_req_ready_percent = 100;
    mem_latency_min = 20;
    mem_latency_max = 60;
    host_latency_min = 8;
    host_latency_max = 16;
    te_latency_min = 4;
    te_latency_max = 20;
    te_complete = 1;
    cpl_gap_percent = 0;
    bogus_every = 0;
    consumer_batch = 8;
  endtask

  // CLOCKS
  longint cycle;
  longint ring_cycle;
  event core_tick;
  event ring_tick;

  initial begin
    clk_core = 0;
    cycle = 0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.25;
    forever begin
      #(core_period / 2.0);
      sample_core();
      clk_core = 1;
      cycle++;
      #(core_period * 0.2);
      core_step();
      ->core_tick;
      #(core_period * 0.3);
      clk_core = 0;
    end
  end

  real ring_phase;

  initial begin
    clk_ring = 0;
    ring_cycle = 0;
    if (!$value$plusargs("ring_period_ns=%f", ring_period)) ring_period = 10.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    ring_phase = real'((seed * 7919) % 1000) * ring_period / 1000.0;
    #(ring_phase);
    forever begin
      #(ring_period / 2.0);
      sample_ring();
      clk_ring = 1;
      ring_cycle++;
      #(ring_period * 0.2);
      ring_step();
      ->ring_tick;
      #(ring_period * 0.3);
      clk_ring = 0;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(ring_tick);
  endtask

  // SAMPLES BEFORE AND AFTER EACH CORE EDGE
  // Transfers are judged on the values just before the edge. The values seen
  // just after the edge must still stand at the next one, so a port that moves
  // between edges is caught.
  logic pre_db_ready;
  logic pre_df_valid;
  logic [95:0] pre_df_data;
  logic pre_wr_ready;
  logic pre_cq_valid;
  logic [63:0] pre_cq_addr;
  logic [255:0] pre_cq_data;
  logic pre_tx_valid;
  logic [399:0] pre_tx_data;
  logic pre_cpl_ready;
  logic pre_mem_req_valid;
  logic [63:0] pre_mem_req_data;
  logic pre_mem_rsp_ready;
  logic pre_rst_core_n;
  logic [8:0] post_controls;

  function automatic logic [8:0] core_controls();
    return {db_ready, df_valid, wr_ready, cq_valid, tx_valid, cpl_ready, mem_req_valid, mem_rsp_ready, 1'b0};
  endfunction

  function automatic void sample_core();
    pre_db_ready = db_ready;
    pre_df_valid = df_valid;
    pre_df_data = df_data;
    pre_wr_ready = wr_ready;
    pre_cq_valid = cq_valid;
    pre_cq_addr = cq_addr;
    pre_cq_data = cq_data;
    pre_tx_valid = tx_valid;
    pre_tx_data = tx_data;
    pre_cpl_ready = cpl_ready;
    pre_mem_req_valid = mem_req_valid;
    pre_mem_req_data = mem_req_data;
    pre_mem_rsp_ready = mem_rsp_ready;
    pre_rst_core_n = rst_core_n;
    if (cycle > 2 && core_controls() != post_controls) begin
      fail($sformatf("core port control moved between edges: %b after the edge, %b before the next",
                     post_controls, core_controls()));
    end
  endfunction

  // RESET STATE AS SEEN AT THE PORTS
  int core_reset_edges;
  longint core_release;
  int core_resets;
  bit core_reset_pulse_seen;

  // HOST INTERFACE
  typedef struct {
    logic [7:0] tag;
    work_request_t data;
    int id;
    longint due;
    bit stale;
  } host_item_t;

  work_request_t host_memory[longint];
  host_item_t host_items[$];
  doorbell_t doorbell_queue[$];
  string recent_doorbells[$];
  longint consumer_accepted_at[CQ_COUNT];
  int suspect_endpoint;
  string recent_fetches[$];
  int trace_cq;
  int owner_of_cq[CQ_COUNT];
  bit consumer_off[CQ_COUNT];
  logic [INDEX_BITS-1:0] sw_seen[CQ_COUNT];
  logic [INDEX_BITS-1:0] sw_consumer[CQ_COUNT];

  // TRANSPORT ENGINE
  typedef struct {
    completion_t completion;
    longint due;
  } te_item_t;

  te_item_t te_queue[int][$];
  int te_active[$];

  // MEMORY CONTROLLER
  typedef struct {
    logic [5:0] tag;
    bit [31:0] key;
    fill_return_t data;
    longint due;
  } fill_t;

  fill_t fills[$];
  fill_t fill_presented;
  int fill_requests[bit [31:0]];

  // MEASUREMENTS
  longint tx_offer_start;
  bit tx_offer_open;
  int max_hit_latency;
  int hit_count;
  longint accepted_requests;
  longint accepted_completions;
  longint accepted_doorbells;
  longint sent_requests;
  longint sent_records;
  longint last_progress;
  longint cq_last_record[CQ_COUNT];
  bit cq_back_to_back[CQ_COUNT];

  // PORT PROTOCOL
  bit df_offered;
  logic [399:0] df_offer;
  bit cq_offered;
  logic [399:0] cq_offer;
  bit tx_offered;
  logic [399:0] tx_offer;
  bit mem_offered;
  logic [399:0] mem_offer;

  function automatic void check_offer(string port, logic valid, logic [399:0] data, logic ready, ref bit offered,
                                      ref logic [399:0] offer);
    if (offered && core_reset_edges == 0 && !core_reset_pulse_seen) begin
      if (!valid) begin
        fail($sformatf("%s_valid fell before the transfer", port));
      end else if (data != offer) begin
        fail($sformatf("%s data changed before the transfer: %h, then %h", port, offer, data));
      end
    end
    offered = valid && !ready;
    offer = data;
  endfunction

  // CORE CYCLE
  function automatic void core_step();
    bit closed;
    bit drained;

    // reset as the ports see it
    if (!pre_rst_core_n) begin
      core_reset_edges++;
    end else if (core_reset_edges > 0) begin
      core_reset_edges = 0;
      core_release = cycle;
    end
    closed = (core_reset_edges >= 3) || (core_reset_edges == 0 && cycle - core_release <= INIT_CYCLES);
    drained = core_release == 0 || (cycle - core_release > INIT_CYCLES + DRAIN_CYCLES);
    if (closed) begin
      if (pre_db_ready || pre_wr_ready || pre_cpl_ready || pre_mem_rsp_ready) begin
        fail($sformatf("a port is ready in reset or in the sweep: db %b wr %b cpl %b mem_rsp %b", pre_db_ready,
                       pre_wr_ready, pre_cpl_ready, pre_mem_rsp_ready));
      end
      if (pre_df_valid || pre_tx_valid || pre_cq_valid || pre_mem_req_valid) begin
        fail($sformatf("a port is valid in reset or in the sweep: df %b tx %b cq %b mem_req %b", pre_df_valid,
                       pre_tx_valid, pre_cq_valid, pre_mem_req_valid));
      end
    end
    if (!drained && (pre_df_valid || pre_mem_req_valid)) begin
      fail($sformatf("fetch or fill offered %0d cycles after the core reset, within the sweep and drain time",
                     cycle - core_release));
    end

    // output protocol
    check_offer("df", pre_df_valid, 400'(pre_df_data), df_ready, df_offered, df_offer);
    check_offer("cq", pre_cq_valid, 400'({pre_cq_addr, pre_cq_data}), cq_ready, cq_offered, cq_offer);
    check_offer("tx", pre_tx_valid, pre_tx_data, tx_ready, tx_offered, tx_offer);
    check_offer("mem_req", pre_mem_req_valid, 400'(pre_mem_req_data), mem_req_ready, mem_offered, mem_offer);
    core_reset_pulse_seen = 0;

    // Before the first reset has acted the outputs are unknown, so nothing
    // is judged.
    if (core_release == 0) begin
      drive_core();
      post_controls = core_controls();
      return;
    end

    // transfers at this edge
    if (db_valid && pre_db_ready) doorbell_transfer();
    if (pre_df_valid && df_ready) fetch_transfer();
    if (wr_valid && pre_wr_ready) work_request_transfer();
    if (pre_tx_valid && tx_ready) begin
      translated_transfer();
      tx_offer_open = 0;
    end else if (pre_tx_valid && !tx_offer_open) begin
      tx_offer_open = 1;
      tx_offer_start = cycle;
    end
    if (cpl_valid && pre_cpl_ready) completion_transfer();
    if (pre_cq_valid && cq_ready) record_transfer();
    if (pre_mem_req_valid && mem_req_ready) fill_request_transfer();
    if (mem_rsp_valid && pre_mem_rsp_ready) mem_rsp_valid = 0;

    model.note_overflow_risk(cycle);

    // the block's state is gone once its internal reset is in
    if (core_reset_edges == 2) begin
      core_reset_seen();
    end

    software_step();
    drive_core();
    post_controls = core_controls();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", cycle_limit));
      finish_run();
    end
    if (cycle - last_progress > 30000 && !hang_seen) begin
      fail("watchdog: nothing has left the block for 30000 cycles");
      report_state();
      hang_seen = 1;
      ->hang;
    end
  endfunction

  // TRANSFER HANDLERS
  function automatic void doorbell_transfer();
    string message;
    doorbell_t record;
    record = db_data;
    message = model.doorbell_accepted(record, cycle);
    if (message != "") fail(message);
    if (record.offset == DOORBELL_COMPLETION) consumer_accepted_at[model.endpoint[record.endpoint].cq] = cycle;
    if (trace_cq >= 0 && record.offset == DOORBELL_COMPLETION && model.endpoint[record.endpoint].cq == trace_cq) begin
      $display("TRACE cycle %0d: consumer doorbell %0d to cq %0d", cycle, record.index, trace_cq);
    end
    recent_doorbells.push_back($sformatf("cycle %0d endpoint %0d offset %h index %0d", cycle, record.endpoint,
                                         record.offset, record.index));
    if (recent_doorbells.size() > 4) void'(recent_doorbells.pop_front());
    accepted_doorbells++;
    if (doorbell_queue.size() > 0) void'(doorbell_queue.pop_front());
    db_valid = 0;
  endfunction

  function automatic void fetch_transfer();
    string message;
    fetch_request_t request;
    int wq;
    logic [INDEX_BITS-1:0] start;
    longint due;
    request = pre_df_data;
    if (!model.enable) begin
      fail("descriptor fetch while control.enable is 0");
    end
    message = model.fetch_issued(request, wq, start);
    if (message != "") begin
      fail(message);
      foreach (recent_doorbells[i]) $display("  doorbell accepted at %s", recent_doorbells[i]);
      foreach (recent_fetches[i]) $display("  fetch issued at %s", recent_fetches[i]);
      if (wq < 0 || model.fetches.size() == 0 || model.fetches[$].tag != request.tag) return;
      suspect_endpoint = wq / 2;
    end

    recent_fetches.push_back($sformatf("cycle %0d wq %0d index %0d count %0d tag %0d", cycle, wq, start,
                                       request.count, request.tag));
    if (recent_fetches.size() > 4) void'(recent_fetches.pop_front());

    // the host answers in issue order
    due = cycle + longint'($urandom_range(host_latency_max, host_latency_min));
    if (host_items.size() > 0 && host_items[$].due > due) due = host_items[$].due;
    for (int i = 0; i < int'(request.count); i++) begin
      host_item_t item;
      longint address;
      address = longint'(request.address) + 64 * i;
      item.tag = request.tag;
      item.id = qe_model::request_id(wq, INDEX_BITS'(start + i));
      item.data = host_memory.exists(address) ? host_memory[address] : '0;
      item.due = due;
      item.stale = 0;
      host_items.push_back(item);
    end
  endfunction

  function automatic void work_request_transfer();
    int id;
    id = model.work_request_accepted(wr_tag, cycle);
    accepted_requests++;
    if (host_items.size() > 0 && host_items[0].tag == wr_tag && host_items[0].data == wr_data) begin
      if (!host_items[0].stale && id != host_items[0].id) begin
        fail($sformatf("bench: host sent request %0d, the fetch table gives %0d", host_items[0].id, id));
      end
      void'(host_items.pop_front());
    end
    wr_valid = 0;
  endfunction

  function automatic void translated_transfer();
    string message;
    tx_request_t observed;
    int id;
    int latency;
    observed = pre_tx_data;
    message = model.request_sent(observed, cycle, id);
    sent_requests++;
    last_progress = cycle;
    if (message != "") begin
      fail(message);
      return;
    end
    latency = int'((tx_offer_open ? tx_offer_start : cycle) - model.accepted_at[id]);
    if (model.latency_bound.exists(id)) begin
      hit_count++;
      if (latency > max_hit_latency) max_hit_latency = latency;
      if (latency > model.latency_bound[id]) begin
        fail($sformatf("wq %0d index %0d: hit latency %0d cycles, limit %0d", observed.wq, observed.index, latency,
                       model.latency_bound[id]));
      end
    end

    // the transport engine completes every request in the order they left
    if (te_complete) begin
      completion_t completion;
      int bytes;
      bytes = 0;
      for (int i = 0; i < int'(observed.count) && i < ENTRIES; i++) bytes += int'(observed.entry[i].length);
      completion = '0;
      completion.immediate = observed.immediate;
      completion.byte_count = bytes;
      completion.status = 8'(observed.status);
      completion.index = observed.index;
      completion.cq = model.endpoint[observed.wq / 2].cq;
      completion.wq = observed.wq;
      te_post(completion, cycle + longint'($urandom_range(te_latency_max, te_latency_min)));
    end
  endfunction

  function automatic void completion_transfer();
    completion_t completion;
    completion = cpl_data;
    model.completion_accepted(completion);
    accepted_completions++;
    te_pop(int'(completion.wq));
    cpl_valid = 0;
  endfunction

  function automatic void record_transfer();
    string message;
    cq_record_t record;
    int queue;
    record = pre_cq_data;
    queue = int'(record.completion.cq);
    message = model.record_sent(pre_cq_addr, record);
    sent_records++;
    last_progress = cycle;
    if (message != "") fail(message);
    if (cq_back_to_back[queue] && cq_last_record[queue] != 0 && cycle != cq_last_record[queue] + 1) begin
      fail($sformatf("cq %0d: back-to-back completions released %0d cycles apart", queue,
                     cycle - cq_last_record[queue]));
    end
    cq_last_record[queue] = cycle;
    if (queue == trace_cq) $display("TRACE cycle %0d: record producer %0d of cq %0d", cycle, record.producer, queue);
    sw_seen[queue] = INDEX_BITS'(record.producer + 1);
  endfunction

  function automatic void fill_request_transfer();
    fill_request_t request;
    fill_t fill;
    int latency;
    request = pre_mem_req_data;
    if (request.tag[5] != 0 || request.reserved != 0) begin
      fail($sformatf("fill request with tag %h reserved %h", request.tag, request.reserved));
    end
    foreach (fills[i]) begin
      if (fills[i].tag == request.tag) fail($sformatf("fill tag %h reused while outstanding", request.tag));
    end
    if (mem_rsp_valid && fill_presented.tag == request.tag) begin
      fail($sformatf("fill tag %h reused while its return is offered", request.tag));
    end
    latency = $urandom_range(mem_latency_max, mem_latency_min);
    if (mem_key_latency.exists(request.key)) latency = mem_key_latency[request.key];
    fill.tag = request.tag;
    fill.key = request.key;
    fill.data = model.keys.read(request.key);
    fill.due = cycle + longint'(latency);
    fills.push_back(fill);
    if (fill_requests.exists(request.key)) fill_requests[request.key]++;
    else fill_requests[request.key] = 1;
    model.fills_issued++;
  endfunction

  // TRANSPORT ENGINE QUEUES
  function automatic void te_post(completion_t completion, longint due);
    int wq;
    wq = int'(completion.wq);
    if (!te_queue.exists(wq) || te_queue[wq].size() == 0) te_active.push_back(wq);
    if (te_queue.exists(wq) && te_queue[wq].size() > 0 && te_queue[wq][$].due > due) due = te_queue[wq][$].due;
    te_queue[wq].push_back('{completion, due});
  endfunction

  function automatic void te_pop(int wq);
    if (!te_queue.exists(wq) || te_queue[wq].size() == 0) begin
      fail($sformatf("bench: completion of wq %0d accepted but none was offered", wq));
      return;
    end
    void'(te_queue[wq].pop_front());
    if (te_queue[wq].size() == 0) begin
      foreach (te_active[i]) begin
        if (te_active[i] == wq) begin
          te_active.delete(i);
          break;
        end
      end
    end
  endfunction

  function automatic int te_pending();
    int total;
    total = 0;
    foreach (te_active[i]) total += te_queue[te_active[i]].size();
    return total;
  endfunction

  // DRIVING THE INPUTS FOR THE NEXT EDGE
  int bogus_countdown;

  function automatic void drive_core();
    // doorbells
    if (!db_valid && doorbell_queue.size() > 0) begin
      db_valid = 1;
      db_data = doorbell_queue[0];
    end

    // fetched work requests, in issue order, with an occasional wrong tag
    if (!wr_valid && host_items.size() > 0 && host_items[0].due <= cycle) begin
      wr_valid = 1;
      bogus_countdown--;
      if (bogus_every > 0 && bogus_countdown <= 0) begin
        bogus_countdown = bogus_every;
        wr_tag = host_items[0].tag ^ 8'(1 + $urandom_range(254));
        wr_data = random_words();
      end else begin
        wr_tag = host_items[0].tag;
        wr_data = host_items[0].data;
      end
    end

    // completions, each work queue in posting order
    if (!cpl_valid && te_active.size() > 0 && $urandom_range(99) >= cpl_gap_percent) begin
      int first;
      first = $urandom_range(te_active.size() - 1);
      for (int i = 0; i < te_active.size(); i++) begin
        int wq;
        wq = te_active[(first + i) % te_active.size()];
        if (te_queue[wq][0].due <= cycle) begin
          cpl_valid = 1;
          cpl_data = te_queue[wq][0].completion;
          break;
        end
      end
    end

    // fill returns, any due one first
    if (!mem_rsp_valid) begin
      int due[$];
      foreach (fills[i]) begin
        if (fills[i].due <= cycle) due.push_back(i);
      end
      if (due.size() > 0) begin
        int pick;
        pick = due[$urandom_range(due.size() - 1)];
        fill_presented = fills[pick];
        fills.delete(pick);
        mem_rsp_valid = 1;
        mem_rsp_tag = fill_presented.tag;
        mem_rsp_data = fill_presented.data;
      end
    end

    // readies, low until the first reset has been released
    tx_ready = !tx_ready_hold && ($urandom_range(99) < tx_ready_percent) && core_release != 0;
    cq_ready = !cq_ready_hold && ($urandom_range(99) < cq_ready_percent) && core_release != 0;
    df_ready = $urandom_range(99) < df_ready_percent && core_release != 0;
    mem_req_ready = $urandom_range(99) < mem_req_ready_percent && core_release != 0;
  endfunction

  function automatic logic [511:0] random_words();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = $urandom();
    return value;
  endfunction

  // SOFTWARE
  // Software posts work requests to the queues in auto_queues and keeps them
  // at least half full, and rings a consumer doorbell after every
  // consumer_batch records of a completion queue.
  int auto_queues[$];
  int auto_mode[int];
  longint auto_budget;
  int auto_batch;
  int auto_bound;

  function automatic void software_step();
    foreach (auto_queues[i]) begin
      int wq;
      int size;
      wq = auto_queues[i];
      size = model.queue_size(wq);
      if (auto_budget > 0 && model.pending(wq) + auto_batch <= size) begin
        for (int n = 0; n < auto_batch; n++) begin
          int id;
          id = post_request(wq, build_request(wq, auto_mode[wq]));
          if (auto_bound > 0) model.latency_bound[id] = auto_bound;
        end
        auto_budget -= auto_batch;
        ring_work_doorbell(wq);
      end
    end
    if (consumer_batch > 0) begin
      for (int queue = 0; queue < CQ_COUNT; queue++) begin
        if (model.cq[queue].enabled && !consumer_off[queue] &&
            int'(INDEX_BITS'(sw_seen[queue] - sw_consumer[queue])) >= consumer_batch) begin
          ring_consumer_doorbell(queue, sw_seen[queue]);
        end
      end
    end
  endfunction

  function automatic int post_request(int wq, work_request_t request);
    int id;
    logic [INDEX_BITS-1:0] index;
    longint address;
    index = model.posted[wq];
    id = qe_model::request_id(wq, index);
    if (model.pending(wq) >= model.queue_size(wq)) begin
      fail($sformatf("bench: wq %0d overfilled by software", wq));
    end
    address = longint'(fetch_address(model.queue_base(wq), wq % 2 ? model.endpoint[wq / 2].receive_log_size :
                                     model.endpoint[wq / 2].send_log_size, index));
    host_memory[address] = request;
    model.descriptor[id] = request;
    if (model.latency_bound.exists(id)) model.latency_bound.delete(id);
    model.posted[wq] = INDEX_BITS'(index + 1);
    return id;
  endfunction

  function automatic void ring_work_doorbell(int wq);
    doorbell_t record;
    record = '0;
    record.endpoint = EP_BITS'(wq / 2);
    record.offset = (wq % 2) ? DOORBELL_RECEIVE : DOORBELL_SEND;
    record.index = 16'(model.posted[wq]);
    record.window = {12'h5a5, 32'(wq)};
    doorbell_queue.push_back(record);
  endfunction

  function automatic void ring_consumer_doorbell(int queue, logic [INDEX_BITS-1:0] index);
    doorbell_t record;
    record = '0;
    record.endpoint = EP_BITS'(owner_of_cq[queue]);
    record.offset = DOORBELL_COMPLETION;
    record.index = 16'(index);
    if (queue == trace_cq) begin
      $display("TRACE cycle %0d: consumer doorbell %0d to cq %0d queued behind %0d doorbells, db_ready %b", cycle,
               index, queue, doorbell_queue.size(), db_ready);
    end
    doorbell_queue.push_back(record);
    sw_consumer[queue] = index;
  endfunction

  // KEYS AND WORK REQUESTS
  // Warm keys sit in sets 0 to 127, one key a set, so they never evict each
  // other; cold keys use sets 128 to 255.
  localparam logic [7:0] PD_MAIN = 8'h3c;
  localparam logic [7:0] PD_OTHER = 8'hc3;

  localparam int MODE_SPREAD = 0;     // four entries, one key in each bank
  localparam int MODE_RANDOM = 1;     // four entries, random warm keys
  localparam int MODE_MIXED = 2;      // 0 to 4 entries, warm and cold keys, some errors
  localparam int MODE_ONE_KEY = 3;    // four entries of one warm key
  localparam int MODE_COLD = 4;       // first entry a fresh cold key
  localparam int MODE_ERRORS = 5;     // mostly protection failures

  bit [31:0] warm_keys[4][$];
  bit [31:0] cold_keys[$];
  bit [31:0] error_keys[$];
  bit set_used[4][256];

  function automatic bit [31:0] make_key(int bank, int set, int high, int variant);
    return {14'(high), 8'(set), 2'(bank), 8'(variant)};
  endfunction

  function automatic fill_return_t key_entry(logic [7:0] pd, int pages, logic [3:0] rights);
    fill_return_t value;
    value = '0;
    value.registered = 1;
    value.pd = pd;
    value.data.rights = rights;
    value.data.pages = 20'(pages);
    value.data.page_base = {4'h0, $urandom()};
    return value;
  endfunction

  function automatic bit [31:0] new_key(int bank, bit cold);
    int set;
    do begin
      set = cold ? 128 + $urandom_range(127) : $urandom_range(127);
    end while (!cold && set_used[bank][set]);
    if (!cold) set_used[bank][set] = 1;
    return make_key(bank, set, $urandom_range(16383), $urandom_range(255));
  endfunction

  function automatic void make_keys(int per_bank, int cold_count);
    for (int bank = 0; bank < 4; bank++) begin
      for (int i = 0; i < per_bank; i++) begin
        bit [31:0] key;
        key = new_key(bank, 0);
        warm_keys[bank].push_back(key);
        model.keys.write(key, key_entry(PD_MAIN, 16 + $urandom_range(64), 4'hf));
      end
    end
    for (int i = 0; i < cold_count; i++) begin
      bit [31:0] key;
      key = new_key($urandom_range(3), 1);
      cold_keys.push_back(key);
      model.keys.write(key, key_entry(PD_MAIN, 16 + $urandom_range(64), 4'hf));
    end
    error_keys.push_back(make_key(0, 200, 1, 1));                  // never registered
    model.keys.write(make_key(1, 201, 2, 2), key_entry(PD_OTHER, 32, 4'hf));
    error_keys.push_back(make_key(1, 201, 2, 2));
    model.keys.write(make_key(2, 202, 3, 3), key_entry(PD_MAIN, 32, 4'h0));
    error_keys.push_back(make_key(2, 202, 3, 3));
    model.keys.write(make_key(3, 203, 4, 4), key_entry(PD_MAIN, 1, 4'hf));
    error_keys.push_back(make_key(3, 203, 4, 4));
    model.keys.replaced.delete();
  endfunction

  function automatic sge_t make_entry(bit [31:0] key, bit in_bounds);
    sge_t entry;
    fill_return_t value;
    int limit;
    value = model.keys.read(key);
    limit = value.registered ? int'(value.data.pages) * 4096 : 65536;
    entry.key = key;
    entry.length = 32'(1 + $urandom_range(limit > 4096 ? 4095 : limit - 2));
    if (in_bounds) begin
      entry.offset = 32'($urandom_range(limit - int'(entry.length)));
    end else begin
      entry.offset = 32'(limit - int'(entry.length) + 1 + $urandom_range(4095));
    end
    return entry;
  endfunction

  function automatic bit [31:0] pick_warm(int bank);
    return warm_keys[bank][$urandom_range(warm_keys[bank].size() - 1)];
  endfunction

  function automatic work_request_t build_request(int wq, int mode);
    work_request_t request;
    int count;
    request = '0;
    request.header.user = {$urandom(), $urandom()};
    request.header.immediate = $urandom();
    request.header.flags = 5'($urandom());
    request.header.opcode = (wq % 2) ? OPCODE_SEND : 8'($urandom_range(2));
    count = 4;
    if (mode == MODE_MIXED || mode == MODE_ERRORS) count = $urandom_range(4);
    request.header.count = 3'(count);
    for (int i = 0; i < count; i++) begin
      bit [31:0] key;
      bit in_bounds;
      in_bounds = 1;
      case (mode)
        MODE_SPREAD: key = pick_warm(i);
        MODE_ONE_KEY: key = (i == 0) ? pick_warm($urandom_range(3)) : request.entry[0].key;
        MODE_COLD: key = (i == 0) ? next_cold() : pick_warm($urandom_range(3));
        MODE_MIXED: begin
          key = ($urandom_range(3) == 0) ? cold_keys[$urandom_range(cold_keys.size() - 1)] :
                                           pick_warm($urandom_range(3));
          if ($urandom_range(15) == 0) key = error_keys[$urandom_range(error_keys.size() - 1)];
          in_bounds = $urandom_range(31) != 0;
        end
        MODE_ERRORS: begin
          key = error_keys[$urandom_range(error_keys.size() - 1)];
          if ($urandom_range(2) == 0) key = pick_warm($urandom_range(3));
          in_bounds = $urandom_range(3) != 0;
        end
        default: key = pick_warm($urandom_range(3));
      endcase
      request.entry[i] = make_entry(key, in_bounds);
    end
    if (mode == MODE_ERRORS && $urandom_range(7) == 0) begin
      request.header.count = 3'(5 + $urandom_range(2));
    end
    for (int i = count; i < ENTRIES; i++) begin
      request.entry[i] = {$urandom(), $urandom(), $urandom()};
    end
    return request;
  endfunction

  function automatic bit [31:0] next_cold(int bank = -1);
    bit [31:0] key;
    key = new_key(bank < 0 ? $urandom_range(3) : bank, 1);
    model.keys.write(key, key_entry(PD_MAIN, 16 + $urandom_range(64), 4'hf));
    model.keys.forget(key);
    return key;
  endfunction

  // REGISTER RING
  localparam int RING_TIMEOUT = 3000;

  typedef struct {
    ring_flit_t flit;
    longint due;
    bit optional;
  } passing_t;

  passing_t passing[$];
  ring_flit_t ring_send_queue[$];
  ring_flit_t ring_answers[int];
  ring_flit_t ring_requests[int];
  bit ring_abandoned[int];
  longint ring_sent_at[int];
  bit ring_sent_in_reset[int];
  int ring_serial;
  int ring_reset_edges;
  longint ring_release;
  int ring_resets;
  int pass_percent;
  logic pre_ring_out_valid;
  logic [63:0] pre_ring_out_data;
  logic pre_rst_ring_n;
  logic post_ring_out_valid;

  function automatic void sample_ring();
    pre_ring_out_valid = ring_out_valid;
    pre_ring_out_data = ring_out_data;
    pre_rst_ring_n = rst_ring_n;
    if (ring_cycle > 2 && ring_out_valid != post_ring_out_valid) begin
      fail("ring_out_valid moved between ring edges");
    end
  endfunction

  // Flits for other nodes leave one ring cycle after they enter. A response
  // echoes serial, address and write, names this node, and carries the write
  // data of a write.
  function automatic void ring_step();
    ring_flit_t flit;
    bit closed;

    if (!pre_rst_ring_n) begin
      ring_reset_edges++;
      foreach (passing[i]) passing[i].optional = 1;
    end else if (ring_reset_edges > 0) begin
      ring_reset_edges = 0;
      ring_release = ring_cycle;
      ring_abandoned.delete();
    end
    if (ring_reset_edges >= 4 && pre_ring_out_valid) begin
      fail("ring_out_valid high from the third ring edge of a ring reset");
    end

    // flits leaving the node, judged once the first reset has acted
    if (ring_release == 0) pre_ring_out_valid = 0;
    while (passing.size() > 0 && passing[0].due < ring_cycle) begin
      if (!passing[0].optional) fail($sformatf("flit %h for node %0d was not passed on", passing[0].flit,
                                               passing[0].flit.node));
      void'(passing.pop_front());
    end
    if (passing.size() > 0 && passing[0].due == ring_cycle) begin
      if (pre_ring_out_valid && pre_ring_out_data == passing[0].flit) begin
        void'(passing.pop_front());
      end else begin
        if (!passing[0].optional) begin
          fail($sformatf("flit %h for node %0d: ring_out has %b %h one cycle later", passing[0].flit,
                         passing[0].flit.node, pre_ring_out_valid, pre_ring_out_data));
        end
        void'(passing.pop_front());
        if (pre_ring_out_valid) fail($sformatf("unexpected flit on ring_out: %h", pre_ring_out_data));
      end
    end else if (pre_ring_out_valid) begin
      ring_flit_t request;
      int serial;
      flit = pre_ring_out_data;
      serial = int'(flit.serial);
      if (flit.response && ring_abandoned.exists(serial) && ring_reset_edges > 0 && ring_reset_edges < 4) begin
        ring_abandoned.delete(serial);
      end else if (!flit.response || !ring_requests.exists(serial)) begin
        fail($sformatf("unexpected flit on ring_out: %h", flit));
      end else begin
        request = ring_requests[serial];
        if (flit.node != ring_node_id || flit.address != request.address || flit.write != request.write ||
            (request.write && flit.status == RING_OK && flit.data != request.data)) begin
          fail($sformatf("ring response %h to request %h", flit, request));
        end
        ring_answers[serial] = flit;
        ring_requests.delete(serial);
      end
    end

    // flits entering the node; those sent in reset or just after may be lost
    closed = ring_reset_edges > 0 || ring_cycle - ring_release < 4 || !rst_ring_n;
    ring_in_valid = 0;
    ring_in_data = {$urandom(), $urandom()};
    if (ring_send_queue.size() > 0) begin
      flit = ring_send_queue.pop_front();
      ring_in_valid = 1;
      ring_in_data = flit;
      ring_sent_in_reset[int'(flit.serial)] = closed;
      ring_sent_at[int'(flit.serial)] = cycle;
    end else if ($urandom_range(99) < pass_percent) begin
      flit = {$urandom(), $urandom()};
      if ($urandom_range(3) != 0) flit.node = ring_node_id ^ 6'(1 + $urandom_range(62));
      else flit.response = 1;
      ring_in_valid = 1;
      ring_in_data = flit;
      passing.push_back('{flit, ring_cycle + 2, closed});
    end
    post_ring_out_valid = ring_out_valid;
  endfunction

  // One access. It is lost when a ring reset comes before its answer or when
  // it entered the node in reset; a time-out otherwise is an error.
  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] read_data, output bit answered,
                             output bit lost, input int timeout = RING_TIMEOUT);
    ring_flit_t flit;
    int serial;
    int resets;
    serial = ring_serial;
    ring_serial = (ring_serial + 1) % 64;
    flit = '0;
    flit.node = ring_node_id;
    flit.write = write;
    flit.serial = 6'(serial);
    flit.address = address;
    flit.data = data;
    if (ring_answers.exists(serial)) ring_answers.delete(serial);
    ring_requests[serial] = flit;
    ring_sent_in_reset[serial] = 0;
    resets = ring_resets;
    ring_send_queue.push_back(flit);
    answered = 0;
    lost = 0;
    status = RING_OK;
    read_data = '0;
    for (int waited = 0; waited < timeout; waited++) begin
      @(ring_tick);
      if (ring_answers.exists(serial)) begin
        flit = ring_answers[serial];
        ring_answers.delete(serial);
        answered = 1;
        status = flit.status;
        read_data = flit.data;
        return;
      end
      if (ring_resets != resets || (ring_sent_in_reset[serial] && waited > 100)) begin
        lost = 1;
        ring_requests.delete(serial);
        if (ring_resets != resets) ring_abandoned[serial] = 1;
        return;
      end
    end
    ring_requests.delete(serial);
  endtask

  // Register access by software: repeated while the core is in reset, the
  // node is busy or the ring lost the access.
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output longint sent, input int timeout = RING_TIMEOUT);
    logic [1:0] status;
    bit answered;
    bit lost;
    for (int attempt = 0; attempt < 400; attempt++) begin
      int serial;
      serial = ring_serial;
      ring_access(write, address, data, status, read_data, answered, lost, timeout);
      sent = ring_sent_at.exists(serial) ? ring_sent_at[serial] : cycle;
      if (answered && status == RING_OK) return;
      if (answered && status == RING_BAD_ADDRESS) begin
        fail($sformatf("ring %s %h: bad address", write ? "write" : "read", address));
        return;
      end
      if (!answered && !lost) begin
        fail($sformatf("ring %s %h: no response in %0d ring cycles", write ? "write" : "read", address, timeout));
        return;
      end
      wait_ring_cycles(4);
    end
    fail($sformatf("ring %s %h: never accepted", write ? "write" : "read", address));
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data, input int timeout = RING_TIMEOUT);
    logic [31:0] read_data;
    longint sent;
    reg_access(1, address, data, read_data, sent, timeout);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    longint sent;
    reg_access(0, address, 0, data, sent);
  endtask

  task automatic write_endpoint(int endpoint, endpoint_context_t value);
    reg_write(REG_ENDPOINT_INDEX, 32'(endpoint));
    for (int i = 0; i < 4; i++) reg_write(REG_ENDPOINT_DATA + 16'(4 * i), value[32*i +: 32]);
    reg_write(REG_ENDPOINT_COMMAND, COMMAND_WRITE);
  endtask

  task automatic read_endpoint(int endpoint, output endpoint_context_t value);
    logic [31:0] word;
    reg_write(REG_ENDPOINT_INDEX, 32'(endpoint));
    reg_write(REG_ENDPOINT_COMMAND, COMMAND_READ);
    for (int i = 0; i < 4; i++) begin
      reg_read(REG_ENDPOINT_DATA + 16'(4 * i), word);
      value[32*i +: 32] = word;
    end
  endtask

  task automatic write_cq(int queue, cq_context_t value);
    reg_write(REG_QUEUE_INDEX, 32'(queue));
    reg_write(REG_QUEUE_DATA, value[31:0]);
    reg_write(REG_QUEUE_DATA + 16'd4, value[63:32]);
    reg_write(REG_QUEUE_COMMAND, COMMAND_WRITE);
  endtask

  task automatic read_cq(int queue, output logic [63:0] value);
    logic [31:0] word;
    reg_write(REG_QUEUE_INDEX, 32'(queue));
    reg_write(REG_QUEUE_COMMAND, COMMAND_READ);
    reg_read(REG_QUEUE_DATA, word);
    value[31:0] = word;
    reg_read(REG_QUEUE_DATA + 16'd4, word);
    value[63:32] = word;
  endtask

  task automatic set_enable(bit value);
    reg_write(REG_CONTROL, {31'd0, value});
    model.enable = value;
  endtask

  // An invalidation is answered only when no request that may hold the old
  // entry is left in the block.
  task automatic invalidate(bit [31:0] key);
    logic [31:0] read_data;
    longint sent;
    reg_access(1, REG_INVALIDATE, key, read_data, sent, 20000);
    model.invalidation_done(key, sent, cycle);
  endtask

  // SET-UP
  int endpoints[$];
  int queues[$];

  // Each queue gets queue_pages host pages, 32 by default; a queue of 2^12
  // work requests needs 64.
  task automatic configure_endpoint(int endpoint, int cq, int send_log, int receive_log, int queue_pages = 32);
    endpoint_context_t value;
    value = '0;
    value.enabled = 1;
    value.send_log_size = 4'(send_log);
    value.receive_log_size = 4'(receive_log);
    value.cq = CQ_BITS'(cq);
    value.pd = PD_MAIN;
    value.send_base = HOST_PAGE_BITS'(28'h0100000 + endpoint * 2 * queue_pages);
    value.receive_base = HOST_PAGE_BITS'(28'h0100000 + endpoint * 2 * queue_pages + queue_pages);
    value.send_producer = model.posted[wq_of(endpoint, 0)];
    value.send_fetch = value.send_producer;
    value.receive_producer = model.posted[wq_of(endpoint, 1)];
    value.receive_fetch = value.receive_producer;
    write_endpoint(endpoint, value);
    model.endpoint[endpoint] = value;
    for (int receive = 0; receive < 2; receive++) begin
      int wq;
      wq = wq_of(endpoint, receive);
      model.rung[wq] = model.posted[wq];
      model.fetched[wq] = model.posted[wq];
      model.sent[wq] = model.posted[wq];
    end
    owner_of_cq[cq] = endpoint;
  endtask

  task automatic configure_cq(int queue, int log_size, logic [INDEX_BITS-1:0] producer);
    cq_context_t value;
    value = '0;
    value.enabled = 1;
    value.phase = 1;
    value.producer = producer;
    value.log_size = 4'(log_size);
    value.base = CQ_PAGE_BITS'(36'h0200000 + queue * 64);
    write_cq(queue, value);
    model.cq[queue] = value;
    model.consumer[queue] = producer;
    model.consumer_before[queue] = producer;
    if (model.overflow_allowed[queue]) model.held[queue].delete();
    model.overflow_allowed[queue] = 0;
    sw_seen[queue] = producer;
    sw_consumer[queue] = producer;
  endtask

  // Endpoints are spread over the range so that the endpoint number takes every bit.
  task automatic set_up(int endpoint_count, int queue_count, int send_log, int receive_log, int cq_log);
    endpoints.delete();
    queues.delete();
    for (int q = 0; q < queue_count; q++) begin
      queues.push_back((q * 41 + 3) % CQ_COUNT);
      configure_cq(queues[q], cq_log, 12'(q * 5));
    end
    for (int e = 0; e < endpoint_count; e++) begin
      endpoints.push_back((e * 37 + 5) % ENDPOINTS);
      configure_endpoint(endpoints[e], queues[e % queue_count], send_log, receive_log);
    end
    set_enable(1);
  endtask

  // RESETS
  task automatic apply_core_reset(real length_ns);
    rst_core_n = 0;
    core_resets++;
    core_reset_pulse_seen = 1;
    #(length_ns);
    rst_core_n = 1;
  endtask

  task automatic apply_ring_reset(real length_ns);
    rst_ring_n = 0;
    ring_resets++;
    #(length_ns);
    rst_ring_n = 1;
  endtask

  // The block forgets everything at its internal reset. The host, the memory
  // controller and the transport engine keep what they hold and return it
  // later, and software starts its queues again where it stopped posting.
  function automatic void core_reset_seen();
    model.core_reset(cycle);
    foreach (host_items[i]) host_items[i].stale = 1;
    doorbell_queue.delete();
    if (db_valid) db_valid = 0;
    tx_offer_open = 0;
    foreach (sw_seen[i]) begin
      sw_seen[i] = '0;
      sw_consumer[i] = '0;
    end
    auto_queues.delete();
  endfunction

  // Wait until the sweep has ended after a core reset.
  task automatic wait_sweep();
    while (rst_core_n !== 1'b1 || core_reset_edges != 0) @(core_tick);
    while (cycle - core_release <= INIT_CYCLES + 8) @(core_tick);
  endtask

  task automatic wait_drain();
    while (cycle - core_release <= INIT_CYCLES + DRAIN_CYCLES + 8) @(core_tick);
  endtask

  // Wait until everything posted has left east and every completion has
  // gone west.
  task automatic wait_idle(int limit = 60000);
    longint start;
    start = cycle;
    while (cycle - start < limit) begin
      bit idle;
      idle = (doorbell_queue.size() == 0) && (host_items.size() == 0) && (te_pending() == 0) && !cpl_valid &&
             !db_valid && !wr_valid;
      for (int e = 0; e < endpoints.size() && idle; e++) begin
        if (model.pending(wq_of(endpoints[e], 0)) != 0 || model.pending(wq_of(endpoints[e], 1)) != 0) idle = 0;
      end
      for (int q = 0; q < CQ_COUNT && idle; q++) begin
        if (model.held[q].size() != 0 && !model.overflow_allowed[q]) idle = 0;
      end
      if (idle) begin
        wait_cycles(20);
        return;
      end
      @(core_tick);
    end
    fail($sformatf("not idle after %0d cycles", limit));
    report_state();
  endtask

  function automatic void report_state();
    $display("STATE cycle %0d: doorbells queued %0d, host items %0d, completions at the transport engine %0d, fills %0d",
             cycle, doorbell_queue.size(), host_items.size(), te_pending(), fills.size());
    foreach (endpoints[e]) begin
      for (int receive = 0; receive < 2; receive++) begin
        int wq;
        wq = wq_of(endpoints[e], receive);
        if (model.pending(wq) != 0) begin
          $display("STATE wq %0d: posted %0d rung %0d fetched %0d sent %0d", wq, model.posted[wq], model.rung[wq],
                   model.fetched[wq], model.sent[wq]);
        end
      end
    end
    foreach (model.held[q]) begin
      if (model.held[q].size() != 0) begin
        $display("STATE cq %0d: %0d completions held, producer %0d consumer %0d", q, model.held[q].size(),
                 model.cq[q].producer, model.consumer[q]);
      end
    end
    $display("STATE ports: db %b/%b wr %b/%b tx %b/%b cpl %b/%b cq %b/%b df %b/%b mem_req %b/%b mem_rsp %b/%b",
             db_valid, db_ready, wr_valid, wr_ready, tx_valid, tx_ready, cpl_valid, cpl_ready, cq_valid, cq_ready,
             df_valid, df_ready, mem_req_valid, mem_req_ready, mem_rsp_valid, mem_rsp_ready);
  endfunction

  // A queue that may have overflowed is read, and reset when it has.
  task automatic recover_overflows();
    for (int q = 0; q < CQ_COUNT; q++) begin
      if (model.overflow_allowed[q]) begin
        logic [63:0] value;
        read_cq(q, value);
        $display("cq %0d could overflow: context %h, overflow %b", q, value, value[63]);
        if (value[63]) configure_cq(q, int'(model.cq[q].log_size), model.cq[q].producer);
        else if (model.held[q].size() != 0) fail($sformatf("cq %0d holds %0d completions without overflow", q,
                                                            model.held[q].size()));
      end
    end
  endtask

  // EVENT COUNTERS
  // Read when the block is idle. Every accepted work request has left east,
  // or was dropped for its tag or at a gate, and every gate led to one rewind.
  task automatic check_counters();
    logic [31:0] count[16];
    longint gated;
    for (int n = 0; n < 16; n++) reg_read(REG_COUNTER + 16'(4 * n), count[n]);
    gated = model.requests - model.dropped_requests - model.sent_requests;
    $display("counters: %0d misses, %0d gates set, %0d gate drops, %0d rewinds, %0d fills, %0d overflows",
             count[COUNT_MISS], count[COUNT_GATE_SET], count[COUNT_GATE_DROP], count[COUNT_REWIND],
             count[COUNT_FILL], count[COUNT_OVERFLOW]);
    expect_count("doorbells accepted", count[COUNT_DOORBELL], model.doorbells);
    expect_count("doorbells dropped", count[COUNT_DOORBELL_DROPPED], model.dropped_doorbells);
    expect_count("fetches", count[COUNT_FETCH], model.fetches_issued);
    expect_count("work requests accepted", count[COUNT_REQUEST], model.requests);
    expect_count("work requests dropped for their tag", count[COUNT_REQUEST_DROPPED], model.dropped_requests);
    expect_count("requests sent east", count[COUNT_SENT], model.sent_requests);
    expect_count("requests sent east with an error", count[COUNT_SENT_ERROR], model.error_requests);
    expect_count("gate drops", longint'(count[COUNT_GATE_SET]) + longint'(count[COUNT_GATE_DROP]), gated);
    expect_count("rewinds", count[COUNT_REWIND], longint'(count[COUNT_GATE_SET]));
    expect_count("fills", count[COUNT_FILL], model.fills_issued);
    expect_count("completions accepted", count[COUNT_COMPLETION], model.completions);
    expect_count("records sent", count[COUNT_RECORD], model.sent_records);
    expect_count("completions discarded", count[COUNT_DISCARDED], model.completions - model.sent_records);
  endtask

  function automatic void expect_count(string name, longint counted, longint expected);
    if (counted != expected) fail($sformatf("event counter of %s reads %0d, expected %0d", name, counted, expected));
  endfunction

  // A hang is reported with the completion-queue contexts, then the run ends.
  bit hang_seen;
  event hang;

  initial begin
    hang_seen = 0;
    suspect_endpoint = -1;
    @(hang);
    for (int q = 0; q < CQ_COUNT; q++) begin
      if (model.held[q].size() != 0) begin
        logic [63:0] value;
        read_cq(q, value);
        $display("STATE cq %0d context %h: blocked %b overflow %b producer %0d", q, value, value[62], value[63],
                 value[51:40]);
        $display("STATE cq %0d: last consumer doorbell to endpoint %0d, index %0d, accepted at cycle %0d, last record at %0d",
                 q, owner_of_cq[q], model.consumer[q], consumer_accepted_at[q], cq_last_record[q]);
      end
    end
    for (int n = 0; n < 16; n++) begin
      logic [31:0] count;
      reg_read(REG_COUNTER + 16'(4 * n), count);
      $display("STATE event counter %0d: %0d", n, count);
    end
    $display("STATE model: %0d doorbells taken, %0d dropped", model.doorbells, model.dropped_doorbells);
    if (suspect_endpoint >= 0) begin
      endpoint_context_t value;
      read_endpoint(suspect_endpoint, value);
      $display("STATE endpoint %0d context: send producer %0d fetch %0d, receive producer %0d fetch %0d",
               suspect_endpoint, value.send_producer, value.send_fetch, value.receive_producer, value.receive_fetch);
      $display("STATE endpoint %0d software: send posted %0d, receive posted %0d", suspect_endpoint,
               model.posted[2 * suspect_endpoint], model.posted[2 * suspect_endpoint + 1]);
    end
    finish_run();
  end

  // END OF A RUN
  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d requests accepted, %0d sent east, %0d completions accepted, %0d records, %0d doorbells",
             test_name, accepted_requests, sent_requests, accepted_completions, sent_records, accepted_doorbells);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  `include "putian_qe_tests.svh"

  // START
  initial begin
    db_valid = 0;
    db_data = '0;
    df_ready = 0;
    wr_valid = 0;
    wr_data = '0;
    wr_tag = '0;
    cq_ready = 0;
    tx_ready = 0;
    cpl_valid = 0;
    cpl_data = '0;
    mem_req_ready = 0;
    mem_rsp_valid = 0;
    mem_rsp_tag = '0;
    mem_rsp_data = '0;
    ring_in_valid = 0;
    ring_in_data = '0;
    rst_core_n = 0;
    rst_ring_n = 0;
    scan_en = 0;
    scan_in = '0;
    errors = 0;
    core_reset_edges = 0;
    core_release = 0;
    core_resets = 0;
    core_reset_pulse_seen = 1;
    ring_reset_edges = 0;
    ring_release = 0;
    ring_resets = 0;
    ring_serial = 0;
    pass_percent = 0;
    last_progress = 0;
    tx_offer_open = 0;
    df_offered = 0;
    cq_offered = 0;
    tx_offered = 0;
    mem_offered = 0;
    max_hit_latency = 0;
    hit_count = 0;
    accepted_requests = 0;
    accepted_completions = 0;
    accepted_doorbells = 0;
    sent_requests = 0;
    sent_records = 0;
    bogus_countdown = 0;
    auto_budget = 0;
    auto_batch = 8;
    auto_bound = 0;
    post_controls = '0;
    post_ring_out_valid = 0;
    foreach (owner_of_cq[i]) owner_of_cq[i] = 0;
    foreach (sw_seen[i]) begin
      sw_seen[i] = '0;
      sw_consumer[i] = '0;
      cq_last_record[i] = 0;
      cq_back_to_back[i] = 0;
      consumer_off[i] = 0;
    end
    foreach (set_used[b, s]) set_used[b][s] = 0;
    default_knobs();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycle_limit)) cycle_limit = 400000;
    if (!$value$plusargs("trace_cq=%d", trace_cq)) trace_cq = -1;
    #0;
    void'($urandom(seed));
    ring_node_id = 6'(5 + $urandom_range(50));
    model = new();
    $display("run %s: seed %0d, clk_core %0.3f ns, clk_ring %0.3f ns, node %0d", test_name, seed, core_period,
             ring_period, ring_node_id);

    // both resets from power-up, ten ring cycles
    #(ring_period * 10.0 + ring_phase + 0.37);
    rst_ring_n = 1;
    #(core_period * 3.3);
    rst_core_n = 1;
    wait_sweep();

    run_test();
    finish_run();
  end

endmodule
