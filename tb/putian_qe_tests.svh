  // TASKS OF THE TESTS
  bit background_done;
  logic [INDEX_BITS-1:0] synthetic_index[int];

  function automatic int send_wq(int e);
    return int'(wq_of(endpoints[e], 0));
  endfunction

  function automatic int receive_wq(int e);
    return int'(wq_of(endpoints[e], 1));
  endfunction

  function automatic int post(int wq, work_request_t request, int bound = 0);
    int id;
    id = post_request(wq, request);
    if (bound > 0) model.latency_bound[id] = bound;
    return id;
  endfunction

  function automatic work_request_t request_with_keys(int wq, bit [31:0] keys[$]);
    work_request_t request;
    request = build_request(wq, MODE_SPREAD);
    request.header.count = 3'(keys.size());
    foreach (keys[i]) request.entry[i] = make_entry(keys[i], 1);
    return request;
  endfunction

  // A completion that the transport engine posts on its own.
  function automatic void synthetic_completion(int wq, int queue, longint due = 0);
    completion_t completion;
    if (!synthetic_index.exists(wq)) synthetic_index[wq] = '0;
    completion = '0;
    completion.wq = WQ_BITS'(wq);
    completion.cq = CQ_BITS'(queue);
    completion.index = synthetic_index[wq];
    completion.immediate = $urandom();
    completion.byte_count = $urandom();
    completion.status = 8'($urandom_range(7) == 0 ? 3 : 0);
    synthetic_index[wq] = INDEX_BITS'(synthetic_index[wq] + 1);
    te_post(completion, due == 0 ? cycle : due);
  endfunction

  // Every warm key is used once, so the cache holds them all.
  task automatic warm_up(int wq);
    int most;
    most = 0;
    for (int bank = 0; bank < 4; bank++) begin
      if (warm_keys[bank].size() > most) most = warm_keys[bank].size();
    end
    for (int i = 0; i < most; i++) begin
      bit [31:0] keys[$];
      for (int bank = 0; bank < 4; bank++) keys.push_back(warm_keys[bank][i % warm_keys[bank].size()]);
      void'(post(wq, request_with_keys(wq, keys)));
      if (i % 8 == 7 || i == most - 1) ring_work_doorbell(wq);
      if (model.pending(wq) > model.queue_size(wq) - 8) wait_idle();
    end
    wait_idle();
  endtask

  task automatic start_auto(int queues_in[$], int mode, longint budget, int bound = 0, int batch = 8);
    auto_queues = queues_in;
    foreach (queues_in[i]) auto_mode[queues_in[i]] = mode;
    auto_budget = budget;
    auto_bound = bound;
    auto_batch = batch;
  endtask

  task automatic stop_auto();
    auto_budget = 0;
    auto_queues.delete();
  endtask

  function automatic int all_send_queues(ref int list[$]);
    list.delete();
    foreach (endpoints[e]) list.push_back(send_wq(e));
    return list.size();
  endfunction

  function automatic void change_key(bit [31:0] key);
    fill_return_t value;
    value = model.keys.read(key);
    if (!value.registered) value = key_entry(PD_MAIN, 16 + $urandom_range(64), 4'hf);
    value.data.page_base = {4'h0, $urandom()};
    case ($urandom_range(7))
      0: value.registered = 0;
      1: value.data.rights = 4'(value.data.rights ^ 4'h2);
      2: value.data.pages = 20'(1 + $urandom_range(64));
      default: ;
    endcase
    model.keys.write(key, value);
  endfunction

  function automatic void figure(string name, longint count, longint cycles);
    $display("FIGURE %s %0d", name, (count * 1000 + cycles / 2) / cycles);
  endfunction

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    int list[$];
    longint start;
    longint requests;
    longint completions;
    longint doorbells;
    make_keys(16, 16);
    set_up(8, 8, 8, 8, 8);
    warm_up(send_wq(0));
    void'(all_send_queues(list));
    consumer_batch = 32;

    // contention-free four-entry hits, one completion for each
    start_auto(list, MODE_SPREAD, 1000000, 10, 16);
    wait_cycles(1000);
    start = cycle;
    requests = accepted_requests;
    completions = accepted_completions;
    max_hit_latency = 0;
    hit_count = 0;
    wait_cycles(4000);
    figure("wr_per_kcycle", accepted_requests - requests, cycle - start);
    figure("cpl_per_kcycle", accepted_completions - completions, cycle - start);
    $display("FIGURE hit_latency %0d", max_hit_latency);
    if (hit_count == 0) fail("no hit measured");
    stop_auto();
    wait_idle();

    // four random warm keys a request
    start_auto(list, MODE_RANDOM, 1000000, 0, 16);
    wait_cycles(500);
    start = cycle;
    requests = accepted_requests;
    wait_cycles(2000);
    figure("random_key_wr_per_kcycle", accepted_requests - requests, cycle - start);
    stop_auto();
    wait_idle();

    // one work request a doorbell, back to back
    for (int i = 0; i < 256; i++) begin
      int wq;
      wq = list[i % list.size()];
      void'(post(wq, build_request(wq, MODE_SPREAD)));
      ring_work_doorbell(wq);
    end
    while (db_valid !== 1'b1) @(core_tick);
    start = cycle;
    doorbells = accepted_doorbells;
    while (doorbell_queue.size() > 0) @(core_tick);
    figure("doorbell_per_kcycle", accepted_doorbells - doorbells, cycle - start);
    wait_idle();
  endtask

  // DOORBELL RATE AFTER THE FETCH TABLE HAS FILLED
  // The first requests miss, so wr_ready falls while the host keeps taking
  // fetches, and the fetch table fills. Doorbells must still be taken at the
  // stated rate of one every two cycles.
  task automatic test_doorbell_rate();
    longint first_offer;
    longint window_start;
    longint doorbells;
    longint fetches;
    int taken;
    int wr_held;
    bit ran_out;
    make_keys(8, 0);
    endpoints.delete();
    queues = '{20};
    configure_cq(20, 11, 12'd0);
    for (int e = 20; e < 24; e++) begin
      endpoints.push_back(e);
      configure_endpoint(e, 20, 12, 12, 64);
    end
    set_enable(1);
    te_complete = 0;
    host_latency_min = 2;
    host_latency_max = 30;
    wait_drain();

    // one new work request a doorbell, to a random queue
    for (int i = 0; i < 1500; i++) begin
      int wq;
      wq = $urandom_range(1) ? receive_wq($urandom_range(3)) : send_wq($urandom_range(3));
      void'(post(wq, build_request(wq, MODE_SPREAD)));
      ring_work_doorbell(wq);
    end
    while (db_valid !== 1'b1) @(core_tick);
    first_offer = cycle;

    // The window opens in the first cycle after the ports show a full fetch
    // table, 32 fetches taken at df_ whose work requests have not all been
    // taken at wr_. From then on a doorbell can find no room for its fetch.
    while (model.fetches.size() < FETCH_SLOTS && doorbell_queue.size() > 0) @(core_tick);
    if (model.fetches.size() < FETCH_SLOTS) begin
      fail("the fetch table never filled, so the rate was not measured");
      wait_idle();
      return;
    end

    // doorbells taken in 1000 cycles
    window_start = cycle;
    doorbells = accepted_doorbells;
    fetches = model.fetches_issued;
    wr_held = 0;
    ran_out = 0;
    while (cycle < window_start + 1000) begin
      @(core_tick);
      if (!pre_wr_ready) wr_held++;
      if (doorbell_queue.size() == 0) ran_out = 1;
    end
    taken = int'(accepted_doorbells - doorbells);
    $display("doorbell rate: fetch table full %0d cycles after the first doorbell offered", window_start - first_offer);
    $display("doorbell rate: %0d doorbells taken in the next 1000 cycles, %0d fetches issued, wr_ready low in %0d cycles",
             taken, model.fetches_issued - fetches, wr_held);
    if (ran_out) fail("the doorbells ran out within the window");

    // Half the cycles is the stated rate. The 20 below it cover the rewinds
    // of gated queues, which take context operations too, and an operation
    // cut by each end of the window.
    if (taken < 480) fail($sformatf("%0d doorbells taken in 1000 cycles, at least 480 expected", taken));
    wait_idle();
  endtask

  // Whether a cold key of the bank lies in the set.
  function automatic bit cold_set(int bank, int set);
    foreach (cold_keys[i]) begin
      if (int'(cold_keys[i][9:8]) == bank && int'(cold_keys[i][17:10]) == set) return 1;
    end
    return 0;
  endfunction

  // FILL INTO A FULL SET
  // Keys A and B fill ways 0 and 1 of an empty set, then key C, with bit 18
  // equal to way, fills the full set. C must replace way key[18], as the
  // putian-qe interface gives it (section Same set): the key left in the other
  // way hits, with no fill request, and the replaced key misses and is fetched
  // once more.
  task automatic fill_full_set(int bank, int set, bit way);
    bit [31:0] keys[$];
    bit [31:0] key_a;
    bit [31:0] key_b;
    bit [31:0] key_c;
    bit [31:0] kept;
    bit [31:0] replaced;
    key_a = make_key(bank, set, 2 * $urandom_range(4095) + 1, 11);
    key_b = make_key(bank, set, 2 * $urandom_range(4095), 22);
    key_c = make_key(bank, set, 2 * (4096 + $urandom_range(4095)) + int'(way), 33);
    set_used[bank][set] = 1;
    keys = '{key_a, key_b, key_c};
    foreach (keys[i]) begin
      model.keys.write(keys[i], key_entry(PD_MAIN, 32, 4'hf));
      model.keys.forget(keys[i]);
    end
    foreach (keys[i]) begin
      bit [31:0] one[$];
      one = '{keys[i]};
      void'(post(send_wq(1), request_with_keys(send_wq(1), one)));
      ring_work_doorbell(send_wq(1));
      wait_idle();
      if (!fill_requests.exists(keys[i]) || fill_requests[keys[i]] != 1) begin
        fail($sformatf("key %h, new to set %0d of bank %0d, was not fetched exactly once", keys[i], set, bank));
      end
    end
    kept = way ? key_a : key_b;
    replaced = way ? key_b : key_a;
    keys = '{kept, replaced};
    foreach (keys[i]) begin
      bit [31:0] one[$];
      one = '{keys[i]};
      void'(post(send_wq(1), request_with_keys(send_wq(1), one)));
      ring_work_doorbell(send_wq(1));
      wait_idle();
    end
    if (fill_requests[kept] != 1) begin
      fail($sformatf("key %h in way %0d of full set %0d of bank %0d was replaced by key %h, whose bit 18 names way %0d",
                     kept, int'(!way), set, bank, key_c, int'(way)));
    end
    if (fill_requests[replaced] != 2) begin
      fail($sformatf("key %h in way %0d of full set %0d of bank %0d was not replaced by key %h, whose bit 18 names it",
                     replaced, int'(way), set, bank, key_c));
    end
  endtask

  // MISSES: FOUR ENTRIES OF ONE KEY, A SLOW MISS WITH ANOTHER QUEUE FLOWING,
  // MISSES FILLING THE PIPELINE
  task automatic test_misses();
    int list[$];
    bit [31:0] pair[$];
    bit [31:0] cold;
    int queue_a;
    int queue_b;
    make_keys(8, 48);
    set_up(12, 4, 6, 6, 8);
    warm_up(send_wq(0));

    // fills into full sets, whose victim way is key bit 18: one in a set whose
    // top bit (key bit 17) is one with bit 18 zero, one in a set whose top bit
    // is zero with bit 18 one
    for (int set = 255; set >= 128; set--) begin
      if (set != 201 && !cold_set(1, set)) begin
        fill_full_set(1, set, 0);
        break;
      end
    end
    for (int set = 0; set < 128; set++) begin
      if (!set_used[2][set]) begin
        fill_full_set(2, set, 1);
        break;
      end
    end

    // four entries of one key and of two keys in one set share a read
    pair.push_back(warm_keys[2][0]);
    pair.push_back({~warm_keys[2][0][31:18], warm_keys[2][0][17:0]});
    model.keys.write(pair[1], key_entry(PD_MAIN, 32, 4'hf));
    model.keys.forget(pair[1]);
    void'(post(send_wq(1), request_with_keys(send_wq(1), pair)));
    ring_work_doorbell(send_wq(1));
    wait_idle();
    for (int i = 0; i < 24; i++) begin
      int wq;
      wq = send_wq(i % 3);
      if (i % 2 == 0) begin
        void'(post(wq, build_request(wq, MODE_ONE_KEY), 10));
      end else begin
        bit [31:0] keys[$];
        keys = '{pair[0], pair[1], pair[1], pair[0]};
        void'(post(wq, request_with_keys(wq, keys), 10));
      end
      ring_work_doorbell(wq);
      wait_cycles(24);
    end
    wait_idle();

    // queue A waits for a slow fill behind its first request, queue B's hits pass
    queue_a = send_wq(3);
    queue_b = send_wq(4);
    cold = next_cold();
    mem_key_latency[cold] = 1200;
    begin
      bit [31:0] keys[$];
      keys = '{cold, pick_warm(1), pick_warm(2), pick_warm(3)};
      void'(post(queue_a, request_with_keys(queue_a, keys)));
    end
    for (int i = 0; i < 15; i++) void'(post(queue_a, build_request(queue_a, MODE_SPREAD)));
    ring_work_doorbell(queue_a);
    wait_cycles(4);
    for (int i = 0; i < 48; i++) begin
      void'(post(queue_b, build_request(queue_b, MODE_SPREAD), 10));
      if (i % 8 == 7) ring_work_doorbell(queue_b);
    end
    wait_cycles(600);
    if (model.pending(queue_b) != 0) begin
      fail($sformatf("wq %0d: %0d hits still held while wq %0d waits for its fill", queue_b,
                     model.pending(queue_b), queue_a));
    end
    wait_idle();

    // misses from many queues fill the miss buffer, fills return out of order
    mem_latency_min = 30;
    mem_latency_max = 400;
    mem_req_ready_percent = 60;
    df_ready_percent = 70;
    list.delete();
    for (int e = 0; e < 12; e++) list.push_back(e % 2 ? receive_wq(e) : send_wq(e));
    start_auto(list, MODE_MIXED, 1200, 0, 4);
    while (auto_budget > 0) @(core_tick);
    stop_auto();
    wait_idle();
  endtask

  // REPLAYS WITH RANDOM READIES, A REPLAY BEHIND AN OLDER HIT WITH TX_READY LOW
  task automatic test_replay();
    int list[$];
    make_keys(8, 32);
    set_up(8, 4, 6, 6, 8);
    warm_up(send_wq(0));

    tx_ready_percent = 50;
    cq_ready_percent = 50;
    mem_latency_min = 10;
    mem_latency_max = 150;
    for (int e = 0; e < 8; e++) list.push_back(e % 3 == 0 ? receive_wq(e) : send_wq(e));
    start_auto(list, MODE_MIXED, 1500, 0, 4);
    while (auto_budget > 0) @(core_tick);
    stop_auto();
    wait_idle();

    tx_ready_percent = 100;
    cq_ready_percent = 100;
    for (int round = 0; round < 6; round++) begin
      int queue_a;
      int queue_b;
      queue_a = send_wq(round % 8);
      queue_b = receive_wq((round + 3) % 8);
      mem_latency_min = 20 + 20 * round;
      mem_latency_max = 20 + 20 * round;
      tx_ready_hold = 1;
      void'(post(queue_a, build_request(queue_a, MODE_SPREAD)));
      void'(post(queue_a, build_request(queue_a, MODE_COLD)));
      void'(post(queue_a, build_request(queue_a, MODE_SPREAD)));
      ring_work_doorbell(queue_a);
      for (int i = 0; i < 3; i++) void'(post(queue_b, build_request(queue_b, i == 1 ? MODE_COLD : MODE_SPREAD)));
      ring_work_doorbell(queue_b);
      wait_cycles(300 + 40 * round);
      tx_ready_hold = 0;
      if (round % 2 == 1) tx_ready_percent = 30;
      wait_idle();
      tx_ready_percent = 100;
    end
  endtask

  // GATES: MORE QUEUES AT THEIR LIMIT THAN GATE ENTRIES
  task automatic test_gate();
    make_keys(8, 0);
    set_up(16, 4, 6, 6, 8);
    warm_up(send_wq(0));
    host_latency_min = 250;
    host_latency_max = 350;
    mem_latency_min = 60;
    mem_latency_max = 220;
    for (int round = 0; round < 3; round++) begin
      df_ready_percent = round == 2 ? 50 : 100;
      for (int e = 0; e < 16; e++) begin
        int wq;
        wq = (e + round) % 3 == 0 ? receive_wq(e) : send_wq(e);
        void'(post(wq, build_request(wq, MODE_COLD)));
        for (int i = 0; i < 5 + round; i++) void'(post(wq, build_request(wq, i % 3 == 2 ? MODE_COLD : MODE_SPREAD)));
        ring_work_doorbell(wq);
      end
      wait_idle();
    end

    // doorbells to a queue while it is gated and rewound
    host_latency_min = 20;
    host_latency_max = 60;
    df_ready_percent = 100;
    for (int round = 0; round < 6; round++) begin
      int wq;
      bit [31:0] slow;
      wq = round % 2 ? receive_wq(round) : send_wq(round);
      slow = next_cold();
      mem_key_latency[slow] = 200 + 40 * round;
      begin
        bit [31:0] keys[$];
        keys = '{slow};
        void'(post(wq, request_with_keys(wq, keys)));
      end
      for (int i = 0; i < 5; i++) void'(post(wq, build_request(wq, MODE_SPREAD)));
      ring_work_doorbell(wq);
      for (int i = 0; i < 40; i++) begin
        wait_cycles(4 + $urandom_range(12));
        void'(post(wq, build_request(wq, MODE_SPREAD)));
        ring_work_doorbell(wq);
      end
      wait_idle();
    end
  endtask

  // INVALIDATIONS
  task automatic test_invalidate();
    bit [31:0] first;
    bit [31:0] second;
    bit [31:0] third;
    bit [31:0] held_key;
    bit [31:0] slow;
    bit [31:0] keys[$];
    int survivor_fills;
    int list[$];
    make_keys(8, 16);
    set_up(6, 3, 6, 6, 8);
    warm_up(send_wq(0));

    // two keys of one set cached, a third key's fill outstanding while the first is invalidated
    first = make_key(1, 140, 100, 1);
    second = make_key(1, 140, 200, 2);
    third = make_key(1, 140, 300, 3);
    model.keys.write(first, key_entry(PD_MAIN, 32, 4'hf));
    model.keys.write(second, key_entry(PD_MAIN, 32, 4'hf));
    model.keys.write(third, key_entry(PD_MAIN, 32, 4'hf));
    model.keys.replaced.delete();
    keys = '{first};
    void'(post(send_wq(1), request_with_keys(send_wq(1), keys)));
    ring_work_doorbell(send_wq(1));
    wait_idle();
    keys = '{second};
    void'(post(send_wq(1), request_with_keys(send_wq(1), keys)));
    ring_work_doorbell(send_wq(1));
    wait_idle();
    mem_key_latency[third] = 500;
    keys = '{third};
    void'(post(send_wq(2), request_with_keys(send_wq(2), keys)));
    ring_work_doorbell(send_wq(2));
    wait_cycles(200);
    change_key(first);
    invalidate(first);
    survivor_fills = fill_requests.exists(second) ? fill_requests[second] : 0;
    keys = '{first, second};
    void'(post(send_wq(1), request_with_keys(send_wq(1), keys)));
    ring_work_doorbell(send_wq(1));
    wait_idle();
    if (fill_requests[second] != survivor_fills) begin
      fail($sformatf("key %h was evicted by the invalidation of key %h in its set", second, first));
    end

    // a hit waiting behind a miss of its queue, its key invalidated meanwhile
    held_key = pick_warm(0);
    slow = next_cold();
    mem_key_latency[slow] = 700;
    keys = '{slow};
    void'(post(send_wq(3), request_with_keys(send_wq(3), keys)));
    keys = '{held_key, pick_warm(1)};
    void'(post(send_wq(3), request_with_keys(send_wq(3), keys)));
    ring_work_doorbell(send_wq(3));
    wait_cycles(150);
    change_key(held_key);
    invalidate(held_key);
    keys = '{held_key};
    void'(post(send_wq(4), request_with_keys(send_wq(4), keys)));
    ring_work_doorbell(send_wq(4));
    wait_idle();

    // invalidations racing fills and hits, on keys that share few sets
    mem_latency_min = 10;
    mem_latency_max = 200;
    for (int e = 0; e < 6; e++) list.push_back(e % 2 ? receive_wq(e) : send_wq(e));
    start_auto(list, MODE_MIXED, 100000, 0, 4);
    for (int i = 0; i < 24; i++) begin
      bit [31:0] key;
      case ($urandom_range(2))
        0: key = pick_warm($urandom_range(3));
        1: key = cold_keys[$urandom_range(cold_keys.size() - 1)];
        default: key = error_keys[$urandom_range(error_keys.size() - 1)];
      endcase
      change_key(key);
      wait_cycles($urandom_range(30));
      invalidate(key);
      wait_cycles($urandom_range(150));
    end
    stop_auto();
    wait_idle();

    // two rounds, so that the drain waits for each epoch value once
    for (int round = 0; round < 2; round++) invalidate_behind_fill_writes();
  endtask

  // INVALIDATION WITH REQUESTS HELD AT SPLIT BY FILL WRITES
  // Eight slow misses outside bank 3 fill the miss buffer, so two requests of
  // bank 3 wait at the split stage while the invalidation is sent. The slow
  // fills return during the drain. The second one comes 34 cycles after the
  // first, when the quick fills of the first bank 3 request are being written,
  // so the second old request, which holds the invalidated key, waits at split
  // for bank 3.
  task automatic invalidate_behind_fill_writes();
    bit [31:0] held_key;
    bit [31:0] keys[$];
    mem_latency_min = 8;
    mem_latency_max = 12;

    // slow misses, one a queue
    for (int i = 0; i < 8; i++) begin
      int wq;
      bit [31:0] slow;
      wq = i < 6 ? send_wq(i) : receive_wq(i - 6);
      slow = next_cold(i % 3);
      mem_key_latency[slow] = i == 0 ? 300 : 320 + 14 * i;
      keys = '{slow};
      void'(post(wq, request_with_keys(wq, keys)));
      ring_work_doorbell(wq);
    end
    wait_cycles(60);

    // two requests on each of four queues, a cached key and three cold keys of bank 3 each
    held_key = pick_warm(3);
    for (int i = 0; i < 8; i++) begin
      int wq;
      wq = receive_wq(2 + i / 2);
      keys = '{i == 1 ? held_key : pick_warm(3), next_cold(3), next_cold(3), next_cold(3)};
      for (int k = 1; k < 4; k++) mem_key_latency[keys[k]] = 10;
      void'(post(wq, request_with_keys(wq, keys)));
      if (i % 2 == 1) ring_work_doorbell(wq);
    end
    wait_cycles(80);

    change_key(held_key);
    invalidate(held_key);
    keys = '{held_key};
    void'(post(send_wq(0), request_with_keys(send_wq(0), keys)));
    ring_work_doorbell(send_wq(0));
    wait_idle();
  endtask

  // FULL COMPLETION QUEUES
  task automatic test_completion();
    int queue;
    int other;
    make_keys(4, 0);
    set_up(4, 4, 6, 6, 8);
    te_complete = 0;
    queue = queues[0];
    configure_cq(queue, 4, 12'd4000);
    other = queues[1];

    // back-to-back completions to one queue leave on consecutive cycles
    consumer_batch = 64;
    cq_back_to_back[other] = 1;
    for (int i = 0; i < 96; i++) synthetic_completion(400, other);
    wait_idle();
    cq_back_to_back[other] = 0;

    // consumer updates in every cycle offset against back-to-back releases,
    // while two other queues take every other completion
    consumer_batch = 4;
    consumer_off[queue] = 1;
    for (int spacing = 2; spacing <= 17; spacing++) begin
      for (int i = 0; i < 48; i++) begin
        synthetic_completion(401 + spacing % 3, queue);
        synthetic_completion(410 + i % 2, queues[2 + i % 2]);
      end
      wait_cycles(120);
      for (int step = 0; step < 16; step++) begin
        int ahead;
        int advance;
        ahead = int'(INDEX_BITS'(sw_seen[queue] - sw_consumer[queue]));
        advance = 1 + (spacing + step) % 3;
        if (advance > ahead) advance = ahead;
        ring_consumer_doorbell(queue, INDEX_BITS'(sw_consumer[queue] + advance));
        wait_cycles(spacing);
      end
      while (sw_consumer[queue] != sw_seen[queue] || model.held[queue].size() > 0) begin
        ring_consumer_doorbell(queue, sw_seen[queue]);
        wait_cycles(spacing);
      end
      if (spacing == 9) cq_ready_percent = 50;
    end
    consumer_off[queue] = 0;
    wait_idle();

    // every completion queue, posted in pairs whose numbers differ in one bit
    consumer_batch = 0;
    cq_ready_percent = 100;
    for (int q = 0; q < CQ_COUNT; q++) begin
      configure_cq(q, 4, 12'(q * 29));
      last_progress = cycle;
    end
    for (int bit_number = 0; bit_number < CQ_BITS; bit_number++) begin
      for (int q = 0; q < CQ_COUNT; q++) begin
        if (q & (1 << bit_number)) continue;
        synthetic_completion(128 + q, q);
        synthetic_completion(128 + (q ^ (1 << bit_number)), q ^ (1 << bit_number));
      end
    end
    wait_idle();
  endtask

  // A FULL QUEUE OVERFLOWS WHILE THE OTHERS FLOW, THEN TWO BLOCKED QUEUES
  // OVERFLOW IN ONE CYCLE
  task automatic test_overflow();
    int stalled;
    logic [63:0] value;
    logic [31:0] word;
    logic [31:0] overflows_before;
    int records_before[2];
    longint start;
    bit buffer_full;
    make_keys(4, 0);
    set_up(4, 4, 6, 6, 8);
    te_complete = 0;
    stalled = queues[0];
    configure_cq(stalled, 4, 12'd10);
    consumer_off[stalled] = 1;
    model.overflow_allowed[stalled] = 1;
    consumer_batch = 16;
    cq_ready_percent = 80;
    for (int i = 0; i < 900; i++) begin
      if (i % 4 == 0) synthetic_completion(300, stalled);
      else synthetic_completion(301 + i % 3, queues[1 + i % 3]);
    end
    start = cycle;
    wait_idle();
    $display("overflow run: %0d completions accepted and %0d records sent in %0d cycles",
             accepted_completions, sent_records, cycle - start);
    if (model.records[stalled] != 16) begin
      fail($sformatf("stalled cq %0d sent %0d records, its size is 16", stalled, model.records[stalled]));
    end
    read_cq(stalled, value);
    if (!value[63]) fail($sformatf("cq %0d context %h: overflow not reported", stalled, value));
    reg_read(REG_COUNTER + 16'(4 * COUNT_OVERFLOW), word);
    if (word != 1) fail($sformatf("overflow counter reads %0d, one queue overflowed", word));
    for (int q = 1; q < 4; q++) begin
      read_cq(queues[q], value);
      if (value[63]) fail($sformatf("cq %0d context %h: overflow though it was served", queues[q], value));
    end

    // a completion-queue reset brings the queue back
    configure_cq(stalled, 4, 12'd700);
    consumer_off[stalled] = 0;
    read_cq(stalled, value);
    if (value[63] || value[62]) fail($sformatf("cq %0d context %h after its reset", stalled, value));
    for (int i = 0; i < 60; i++) synthetic_completion(300, stalled);
    wait_idle();
    if (model.held[stalled].size() != 0) fail($sformatf("cq %0d still holds completions after its reset", stalled));

    // Queues 0 and 1 hold two records and are never consumed. The third
    // completion of each blocks it, the buffer then fills with their held
    // completions, and both queues enter overflow at the same edge, which
    // counts as two events. The counter still holds the stalled queue's
    // event, so the pair is judged by how far it rises.
    reg_read(REG_COUNTER + 16'(4 * COUNT_OVERFLOW), overflows_before);
    for (int q = 0; q < 2; q++) records_before[q] = model.records[q];
    cq_ready_percent = 100;
    consumer_batch = 0;
    configure_cq(0, 1, 12'd0);
    configure_cq(1, 1, 12'd0);
    model.overflow_allowed[0] = 1;
    model.overflow_allowed[1] = 1;

    // 200 completions on consecutive cycles, queues 0 and 1 in turn
    start = cycle + 2;
    for (int i = 0; i < 200; i++) synthetic_completion(40 + i % 2, i % 2, start + i);
    buffer_full = 0;
    while (te_pending() > 0) begin
      @(core_tick);
      if (!pre_cpl_ready) buffer_full = 1;
    end
    wait_idle();
    if (!buffer_full) fail("cpl_ready never fell, so the completion buffer never filled");

    for (int q = 0; q < 2; q++) begin
      int records;
      records = model.records[q] - records_before[q];
      if (records != 2) fail($sformatf("cq %0d sent %0d records, its size is 2", q, records));
      read_cq(q, value);
      $display("overflow pair: cq %0d context %h, blocked %b overflow %b", q, value, value[62], value[63]);
      if (!value[63]) fail($sformatf("cq %0d context %h: overflow not reported", q, value));
    end
    reg_read(REG_COUNTER + 16'(4 * COUNT_OVERFLOW), word);
    $display("overflow pair: overflow counter reads %0d, %0d before the pair, expected a rise of 2", word,
             overflows_before);
    if (word - overflows_before != 2) begin
      fail($sformatf("overflow counter rose by %0d, two queues entered overflow", word - overflows_before));
    end

    // both queues back from overflow
    recover_overflows();
  endtask

  // PORT RULES AND ERRORS
  task automatic test_protocol();
    int list[$];
    endpoint_context_t value;
    int endpoint;
    make_keys(8, 16);
    set_up(6, 3, 5, 5, 8);
    warm_up(send_wq(0));
    pass_percent = 20;

    // wrong tags, a work request with no fetch outstanding, protection failures
    bogus_every = 7;
    for (int e = 0; e < 6; e++) list.push_back(e % 2 ? receive_wq(e) : send_wq(e));
    start_auto(list, MODE_ERRORS, 400, 0, 4);
    while (auto_budget > 0) @(core_tick);
    stop_auto();
    wait_idle();
    for (int i = 0; i < 6; i++) begin
      host_item_t item;
      item.tag = 8'($urandom());
      item.data = random_words();
      item.id = -1;
      item.due = cycle;
      item.stale = 1;
      host_items.push_back(item);
      wait_cycles(3);
    end
    bogus_every = 0;
    wait_idle();

    // a read-only and a write-only key in every entry position, against every
    // opcode of a send queue and against a receive queue
    begin
      bit [31:0] limited[2];
      limited[0] = make_key(0, 204, 5, 5);
      limited[1] = make_key(1, 205, 6, 6);
      model.keys.write(limited[0], key_entry(PD_MAIN, 32, 4'h1));
      model.keys.write(limited[1], key_entry(PD_MAIN, 32, 4'h2));
      foreach (limited[k]) model.keys.forget(limited[k]);
      for (int position = 0; position < ENTRIES; position++) begin
        foreach (limited[k]) begin
          for (int opcode = 0; opcode < 4; opcode++) begin
            bit [31:0] keys[$];
            work_request_t request;
            int wq;
            wq = opcode == 3 ? receive_wq(1) : send_wq(1);
            keys = '{pick_warm(0), pick_warm(1), pick_warm(2), pick_warm(3)};
            keys[position] = limited[k];
            request = request_with_keys(wq, keys);
            request.header.opcode = opcode == 3 ? OPCODE_SEND : 8'(opcode);
            void'(post(wq, request));
          end
        end
        ring_work_doorbell(send_wq(1));
        ring_work_doorbell(receive_wq(1));
        wait_idle();
      end
    end

    // doorbells with a bad offset or to a disabled endpoint change nothing
    for (int i = 0; i < 8; i++) begin
      doorbell_t record;
      record = '0;
      record.endpoint = EP_BITS'(i % 2 ? endpoints[i % 6] : 8'd250);
      record.offset = i % 2 ? 12'h018 + 12'(i) : DOORBELL_SEND;
      record.index = 16'(5 + i);
      doorbell_queue.push_back(record);
    end
    wait_idle();

    // send, receive and completion doorbells to one endpoint on consecutive
    // cycles; its completion queue holds 8 records, so a lost consumer update
    // stops it
    endpoint = endpoints[2];
    configure_cq(queues[2], 3, 12'd100);
    consumer_batch = 1;
    for (int i = 0; i < 30; i++) begin
      void'(post(send_wq(2), build_request(send_wq(2), MODE_SPREAD)));
      ring_work_doorbell(send_wq(2));
      void'(post(receive_wq(2), build_request(receive_wq(2), MODE_SPREAD)));
      ring_work_doorbell(receive_wq(2));
      wait_cycles($urandom_range(6));
    end
    wait_idle();
    read_endpoint(endpoint, value);
    if (value.send_producer != model.posted[send_wq(2)] || value.send_fetch != model.posted[send_wq(2)] ||
        value.receive_producer != model.posted[receive_wq(2)] || value.receive_fetch != model.posted[receive_wq(2)]) begin
      fail($sformatf("endpoint %0d context %h: indices send %0d/%0d receive %0d/%0d, expected %0d and %0d", endpoint,
                     value, value.send_producer, value.send_fetch, value.receive_producer, value.receive_fetch,
                     model.posted[send_wq(2)], model.posted[receive_wq(2)]));
    end
    pass_percent = 0;
    wait_ring_cycles(40);
  endtask

  // CORE RESET IN MID-TRAFFIC
  task automatic test_core_reset();
    int list[$];
    make_keys(8, 24);
    set_up(6, 3, 6, 6, 6);
    warm_up(send_wq(0));
    for (int round = 0; round < 3; round++) begin
      logic [1:0] status;
      logic [31:0] data;
      bit answered;
      bit lost;
      bit [31:0] reused;
      list.delete();
      for (int e = 0; e < 6; e++) list.push_back(e % 2 ? receive_wq(e) : send_wq(e));
      mem_latency_min = 40;
      mem_latency_max = 400;
      host_latency_min = 20;
      host_latency_max = 80;
      te_latency_min = 20;
      te_latency_max = 300;
      tx_ready_percent = 80;
      cq_ready_percent = 70;
      start_auto(list, MODE_MIXED, 100000, 0, 8);
      wait_cycles(300 + $urandom_range(1200));

      // reset between edges, with fills, fetches and completions outstanding
      #(core_period * real'($urandom_range(70, 10)) / 100.0);
      $display("core reset %0d at cycle %0d: %0d fills, %0d fetched requests, %0d completions outstanding", round,
               cycle, fills.size(), host_items.size(), te_pending());
      fork
        apply_core_reset(ring_period * 8.0 + real'($urandom_range(40)));
      join_none
      wait_ring_cycles(2);
      ring_access(0, REG_CONTROL, 0, status, data, answered, lost);
      if (!answered || status != RING_CORE_RESET) begin
        fail($sformatf("ring read in a core reset: answered %0d status %0d, expected CORE_RESET", answered, status));
      end
      wait_sweep();

      // old completions are dropped while control.enable is 0
      while (te_pending() > 0) @(core_tick);
      wait_cycles(20);

      // a key re-registered after the reset is used as registered now
      reused = pick_warm($urandom_range(3));
      change_key(reused);
      model.keys.forget(reused);
      tx_ready_percent = 100;
      cq_ready_percent = 100;
      te_latency_min = 4;
      te_latency_max = 20;
      set_up(6, 3, 6, 6, 6);
      for (int i = 0; i < 8; i++) begin
        bit [31:0] keys[$];
        keys = '{reused, pick_warm(i % 4)};
        void'(post(send_wq(i % 6), request_with_keys(send_wq(i % 6), keys)));
        ring_work_doorbell(send_wq(i % 6));
      end
      wait_idle();
    end
    test_set_keys_across_reset();
  endtask

  // EVERY SET OF EVERY BANK
  // All keys share one tag, so a set address that reaches another set finds a
  // matching tag there and reads the wrong data way.
  bit [31:0] set_keys[4][256];

  function automatic void register_set_keys(bit fresh);
    logic [13:0] high;
    logic [7:0] variant;
    high = 14'($urandom());
    variant = 8'($urandom());
    for (int bank = 0; bank < 4; bank++) begin
      for (int set = 0; set < 256; set++) begin
        if (fresh) set_keys[bank][set] = make_key(bank, set, int'(high), int'(variant));
        model.keys.write(set_keys[bank][set], key_entry(PD_MAIN, 16 + $urandom_range(64), 4'hf));
        model.keys.forget(set_keys[bank][set]);
      end
    end
  endfunction

  // Each key once, the four banks of one set in a request. Every queue takes
  // two requests at a time, so the eight miss-buffer entries fill with four
  // missed entries each and no gate is set.
  task automatic request_set_keys(int fills_expected);
    int list[$];
    int fills_before[4][256];
    foreach (set_keys[bank, set]) begin
      fills_before[bank][set] = fill_requests.exists(set_keys[bank][set]) ? fill_requests[set_keys[bank][set]] : 0;
    end
    foreach (endpoints[e]) begin
      list.push_back(send_wq(e));
      list.push_back(receive_wq(e));
    end
    for (int set = 0; set < 256;) begin
      for (int n = 0; n < 2 * list.size() && set < 256; n++) begin
        bit [31:0] keys[$];
        int wq;
        wq = list[n % list.size()];
        keys = '{set_keys[0][set], set_keys[1][set], set_keys[2][set], set_keys[3][set]};
        void'(post(wq, request_with_keys(wq, keys)));
        set++;
      end
      foreach (list[i]) ring_work_doorbell(list[i]);
      wait_idle();
    end
    foreach (set_keys[bank, set]) begin
      int count;
      count = fill_requests.exists(set_keys[bank][set]) ? fill_requests[set_keys[bank][set]] : 0;
      if (count - fills_before[bank][set] != fills_expected) begin
        fail($sformatf("key %h of bank %0d set %0d: %0d fill requests, expected %0d", set_keys[bank][set], bank, set,
                       count - fills_before[bank][set], fills_expected));
      end
    end
  endtask

  // After a core reset every context reads zero.
  task automatic expect_cleared_contexts();
    logic [31:0] word;
    reg_read(REG_CONTROL, word);
    if (word != 0) fail($sformatf("control reads %h after a core reset", word));
    foreach (endpoints[e]) begin
      endpoint_context_t value;
      read_endpoint(endpoints[e], value);
      if (value != 0) fail($sformatf("endpoint %0d context %h after a core reset", endpoints[e], value));
    end
    foreach (queues[q]) begin
      logic [63:0] value;
      read_cq(queues[q], value);
      if (value != 0) fail($sformatf("cq %0d context %h after a core reset", queues[q], value));
    end
  endtask

  task automatic test_set_keys_across_reset();
    tx_ready_percent = 100;
    cq_ready_percent = 100;
    mem_latency_min = 20;
    mem_latency_max = 80;
    host_latency_min = 8;
    host_latency_max = 16;
    register_set_keys(1);

    // every key misses once, then hits
    request_set_keys(1);
    request_set_keys(0);

    // a quiet core reset clears the cache and both context tables
    apply_core_reset(ring_period * 8.0);
    wait_sweep();
    expect_cleared_contexts();

    // keys registered again with new translations miss once and use them
    register_set_keys(0);
    set_up(6, 3, 6, 6, 6);
    wait_drain();
    request_set_keys(1);
  endtask

  // RING RESET IN MID-TRAFFIC AND MID-ACCESS
  task automatic test_ring_reset();
    int list[$];
    make_keys(8, 8);
    set_up(4, 2, 6, 6, 8);
    warm_up(send_wq(0));
    void'(all_send_queues(list));
    pass_percent = 30;
    start_auto(list, MODE_SPREAD, 100000, 0, 8);
    for (int round = 0; round < 8; round++) begin
      logic [31:0] data;
      logic [1:0] status;
      bit answered;
      bit lost;
      background_done = 0;
      fork
        begin
          logic [31:0] ignored;
          longint ignored_sent;
          reg_access(1, REG_ENDPOINT_INDEX, 32'(round), ignored, ignored_sent);
          background_done = 1;
        end
      join_none
      wait_ring_cycles($urandom_range(14));
      #(ring_period * real'($urandom_range(90, 10)) / 100.0);
      apply_ring_reset(ring_period * 8.0);

      // an access in the first ring cycle after the reset
      ring_access(0, REG_CONTROL, 0, status, data, answered, lost);
      if (answered && (status == RING_CORE_RESET || status == RING_OK && data[0] != 1'b1)) begin
        fail($sformatf("first access after a ring reset: status %0d data %h", status, data));
      end
      while (!background_done) @(ring_tick);
      reg_write(REG_ENDPOINT_INDEX, 32'(round + 50));
      reg_read(REG_ENDPOINT_INDEX, data);
      if (data != 32'(round + 50)) fail($sformatf("register reads %h after a ring reset, %h written", data, round + 50));
      wait_cycles(100 + $urandom_range(400));
    end
    stop_auto();
    pass_percent = 0;
    wait_idle();
    wait_ring_cycles(40);
    if (passing.size() > 0 && !passing[0].optional) fail("a flit for another node was not passed on");
  endtask

  // RESETS AT THEIR MINIMUM LENGTH IN EACH CYCLE OF A RING ACCESS
  task automatic test_resets();
    int list[$];
    longint sent;
    int latency;
    int step;
    logic [31:0] data;
    logic [31:0] scratch;
    scratch = 0;
    make_keys(4, 8);
    set_up(2, 1, 6, 6, 8);

    // length of one register access in core cycles
    sent = cycle;
    reg_read(REG_CONTROL, data);
    latency = int'(cycle - sent);
    if (!$value$plusargs("offset_step=%d", step)) step = 1;
    $display("register access takes %0d core cycles; resets every %0d cycles of it", latency, step);

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= latency; offset += step) begin
        logic [1:0] status;
        bit answered;
        bit lost;
        if ((offset / step) % 8 == 0) begin
          set_up(2, 1, 6, 6, 8);
          void'(all_send_queues(list));
          start_auto(list, MODE_MIXED, 40, 0, 4);
          for (int i = 0; i < 40; i++) synthetic_completion(300 + i % 4, queues[0]);
          wait_cycles($urandom_range(200));
        end
        background_done = 0;
        fork
          begin
            logic [1:0] ignored_status;
            logic [31:0] ignored_data;
            bit ignored_answered;
            bit ignored_lost;
            ring_access(1, REG_ENDPOINT_INDEX, 32'(offset), ignored_status, ignored_data, ignored_answered, ignored_lost);
            background_done = 1;
          end
        join_none
        while (ring_in_valid !== 1'b1) @(ring_tick);
        wait_cycles(offset);
        #(core_period * 0.5);
        fork
          if (kind != 1) apply_core_reset(ring_period * 8.0);
          if (kind != 0) apply_ring_reset(ring_period * 8.0);
        join

        // an access right after the reset, then one that must work
        ring_access(0, REG_ENDPOINT_INDEX, 0, status, data, answered, lost);
        if (answered && status == RING_OK && kind == 1 && data != 32'(offset) && data != scratch) begin
          fail($sformatf("endpoint index reads %h after a ring reset at offset %0d, %h or %h written", data, offset,
                         scratch, offset));
        end
        while (!background_done) @(ring_tick);
        if (kind != 1) wait_sweep();
        scratch = 32'((offset * 3 + 128) % 256);
        reg_write(REG_ENDPOINT_INDEX, scratch);
        reg_read(REG_ENDPOINT_INDEX, data);
        if (data != scratch) begin
          fail($sformatf("endpoint index reads %h after a reset at offset %0d, %h written", data, offset, scratch));
        end
      end
    end

    // A core reset of three clk_core edges, shorter than the minimum, in each
    // part of a register write. A write raised before the reset is never
    // carried out after it, so the index keeps its reset value.
    for (int offset = 0; offset <= latency; offset += 4) begin
      background_done = 0;
      fork
        begin
          logic [1:0] ignored_status;
          logic [31:0] ignored_data;
          bit ignored_answered;
          bit ignored_lost;
          ring_access(1, REG_ENDPOINT_INDEX, 32'(offset + 1), ignored_status, ignored_data, ignored_answered,
                      ignored_lost);
          background_done = 1;
        end
      join_none
      while (ring_in_valid !== 1'b1) @(ring_tick);
      wait_cycles(offset);
      #(core_period * 0.5);
      apply_core_reset(core_period * 2.6);
      while (!background_done) @(ring_tick);
      wait_sweep();
      reg_read(REG_ENDPOINT_INDEX, data);
      if (data != 0) begin
        fail($sformatf("endpoint index reads %h after a short core reset at offset %0d of its write", data, offset));
      end
    end

    // the block still works
    set_up(2, 1, 6, 6, 8);
    warm_up(send_wq(0));
    void'(all_send_queues(list));
    start_auto(list, MODE_MIXED, 200, 0, 4);
    while (auto_budget > 0) @(core_tick);
    stop_auto();
    wait_idle();
  endtask

  // RANDOM MIX
  task automatic test_random();
    int list[$];
    make_keys(12, 24);
    set_up(10, 5, 5, 6, 6);
    warm_up(send_wq(0));
    for (int e = 0; e < 10; e++) list.push_back($urandom_range(1) ? receive_wq(e) : send_wq(e));
    tx_ready_percent = 40 + $urandom_range(60);
    cq_ready_percent = 40 + $urandom_range(60);
    mem_req_ready_percent = 50 + $urandom_range(50);
    df_ready_percent = 50 + $urandom_range(50);
    mem_latency_min = 5;
    mem_latency_max = 50 + $urandom_range(300);
    host_latency_max = 16 + $urandom_range(100);
    te_latency_max = 20 + $urandom_range(100);
    cpl_gap_percent = $urandom_range(30);
    bogus_every = 20 + $urandom_range(20);
    consumer_batch = 1 + $urandom_range(15);
    pass_percent = 10;
    $display("random: tx_ready %0d%%, cq_ready %0d%%, mem_req_ready %0d%%, df_ready %0d%%, fills up to %0d cycles, consumer batch %0d",
             tx_ready_percent, cq_ready_percent, mem_req_ready_percent, df_ready_percent, mem_latency_max,
             consumer_batch);
    start_auto(list, MODE_MIXED, 2500, 0, 1 + $urandom_range(7));
    for (int i = 0; i < 10; i++) begin
      bit [31:0] key;
      wait_cycles(200 + $urandom_range(400));
      key = $urandom_range(1) ? pick_warm($urandom_range(3)) : cold_keys[$urandom_range(cold_keys.size() - 1)];
      change_key(key);
      invalidate(key);
    end
    while (auto_budget > 0) @(core_tick);
    stop_auto();
    bogus_every = 0;
    wait_idle();
    pass_percent = 0;
    wait_ring_cycles(40);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "misses": test_misses();
      "replay": test_replay();
      "gate": test_gate();
      "invalidate": test_invalidate();
      "completion": test_completion();
      "overflow": test_overflow();
      "doorbell_rate": test_doorbell_rate();
      "protocol": test_protocol();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "resets": test_resets();
      "random": test_random();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    if (test_name != "overflow") recover_overflows();
    check_counters();
  endtask
