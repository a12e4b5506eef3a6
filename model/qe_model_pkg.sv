package qe_model_pkg;
  import qe_pkg::*;

  // REGISTER MAP
  localparam logic [15:0] REG_IDENTIFICATION = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;         // [0] enable
  localparam logic [15:0] REG_STATUS = 16'h0008;          // [0] sweep done, [1] drain, [2] invalidation
  localparam logic [15:0] REG_ENDPOINT_INDEX = 16'h0010;
  localparam logic [15:0] REG_ENDPOINT_DATA = 16'h0014;   // four words, low word first
  localparam logic [15:0] REG_ENDPOINT_COMMAND = 16'h0024;
  localparam logic [15:0] REG_QUEUE_INDEX = 16'h0030;
  localparam logic [15:0] REG_QUEUE_DATA = 16'h0034;      // two words, low word first
  localparam logic [15:0] REG_QUEUE_COMMAND = 16'h003c;
  localparam logic [15:0] REG_INVALIDATE = 16'h0040;      // answered when done
  localparam logic [15:0] REG_COUNTER = 16'h0100;         // event counter n at 0x100 + 4n
  localparam logic [31:0] IDENTIFICATION = 32'h51450001;
  localparam logic [31:0] COMMAND_READ = 32'd1;
  localparam logic [31:0] COMMAND_WRITE = 32'd2;

  // EVENT COUNTERS
  localparam int COUNT_DOORBELL = 0;
  localparam int COUNT_DOORBELL_DROPPED = 1;
  localparam int COUNT_FETCH = 2;
  localparam int COUNT_REWIND = 3;
  localparam int COUNT_REQUEST = 4;
  localparam int COUNT_REQUEST_DROPPED = 5;
  localparam int COUNT_SENT = 6;
  localparam int COUNT_SENT_ERROR = 7;
  localparam int COUNT_MISS = 8;
  localparam int COUNT_GATE_SET = 9;
  localparam int COUNT_GATE_DROP = 10;
  localparam int COUNT_FILL = 11;
  localparam int COUNT_COMPLETION = 12;
  localparam int COUNT_RECORD = 13;
  localparam int COUNT_DISCARDED = 14;
  localparam int COUNT_OVERFLOW = 15;

  // ADDRESSES AND CHECKS
  function automatic logic [63:0] fetch_address(logic [HOST_PAGE_BITS-1:0] base, logic [3:0] log_size,
                                                logic [INDEX_BITS-1:0] index);
    logic [63:0] slot;
    slot = 64'(index) & ((64'd1 << log_size) - 1);
    return (64'(base) << 12) + slot * 64;
  endfunction

  function automatic logic [63:0] record_address(logic [CQ_PAGE_BITS-1:0] base, logic [3:0] log_size,
                                                 logic [INDEX_BITS-1:0] producer);
    logic [63:0] slot;
    slot = 64'(producer) & ((64'd1 << log_size) - 1);
    return (64'(base) << 12) + slot * 32;
  endfunction

  // Receive buffers and the local side of an RDMA read are written, every other
  // buffer is read.
  function automatic int required_right(logic [7:0] opcode, logic receive);
    if (receive || opcode == OPCODE_READ) begin
      return RIGHT_LOCAL_WRITE;
    end
    return RIGHT_LOCAL_READ;
  endfunction

  typedef struct packed {
    logic [3:0] status;
    logic [47:0] address;
  } entry_outcome_t;

  function automatic entry_outcome_t entry_outcome(fill_return_t version, sge_t entry, logic [PD_BITS-1:0] pd,
                                                   int right);
    entry_outcome_t outcome;
    logic [63:0] limit;
    logic [63:0] last;
    outcome.status = STATUS_OK;
    outcome.address = '0;
    limit = 64'(version.data.pages) << 12;
    last = 64'(entry.offset) + 64'(entry.length);
    if (!version.registered) begin
      outcome.status = STATUS_INVALID_KEY;
    end else if (version.pd != pd) begin
      outcome.status = STATUS_DOMAIN;
    end else if (!version.data.rights[right]) begin
      outcome.status = STATUS_RIGHTS;
    end else if (last > limit) begin
      outcome.status = STATUS_BOUNDS;
    end else begin
      outcome.address = 48'((64'(version.data.page_base) << 12) + 64'(entry.offset));
    end
    return outcome;
  endfunction

  function automatic logic [WQ_BITS-1:0] wq_of(int endpoint, bit receive);
    return WQ_BITS'(endpoint * 2 + int'(receive));
  endfunction

  // KEY TABLE OF THE MEMORY CONTROLLER
  // A replaced entry stays usable for requests accepted before the ring
  // answered its invalidation or the core was reset, because requests in
  // flight may still carry it.
  typedef struct {
    fill_return_t value;
    longint retired;
  } replaced_t;

  class qe_key_table;
    fill_return_t current[bit [31:0]];
    replaced_t replaced[bit [31:0]][$];

    function fill_return_t read(bit [31:0] key);
      fill_return_t value;
      value = '0;
      if (current.exists(key)) begin
        value = current[key];
      end
      return value;
    endfunction

    function void write(bit [31:0] key, fill_return_t value);
      replaced[key].push_back('{read(key), 0});
      current[key] = value;
    endfunction

    function void invalidated(bit [31:0] key, longint now);
      if (replaced.exists(key)) begin
        foreach (replaced[key][i]) begin
          if (replaced[key][i].retired == 0) replaced[key][i].retired = now;
        end
      end
    endfunction

    function void forget(bit [31:0] key);
      if (replaced.exists(key)) replaced.delete(key);
    endfunction

    function void core_reset(longint now);
      foreach (replaced[key]) invalidated(key, now);
    endfunction

    function void usable(bit [31:0] key, longint accepted, ref fill_return_t versions[$]);
      versions.delete();
      versions.push_back(read(key));
      if (replaced.exists(key)) begin
        foreach (replaced[key][i]) begin
          if (replaced[key][i].retired == 0 || replaced[key][i].retired > accepted) begin
            versions.push_back(replaced[key][i].value);
          end
        end
      end
    endfunction
  endclass

  // BLOCK MODEL
  typedef struct {
    logic [7:0] tag;
    int wq;
    logic [INDEX_BITS-1:0] start;
    int count;
    int taken;
  } fetch_t;

  class qe_model;
    qe_key_table keys;

    // software's view of the configuration
    bit enable;
    endpoint_context_t endpoint[ENDPOINTS];
    cq_context_t cq[CQ_COUNT];

    // work queues
    logic [INDEX_BITS-1:0] posted[2*ENDPOINTS];
    logic [INDEX_BITS-1:0] rung[2*ENDPOINTS];
    logic [INDEX_BITS-1:0] fetched[2*ENDPOINTS];
    logic [INDEX_BITS-1:0] sent[2*ENDPOINTS];
    work_request_t descriptor[int];
    longint accepted_at[int];
    int latency_bound[int];
    fetch_t fetches[$];
    longint invalidation_request[$];
    longint invalidation_response[$];

    // completions
    completion_t held[CQ_COUNT][$];
    logic [INDEX_BITS-1:0] consumer[CQ_COUNT];
    bit overflow_allowed[CQ_COUNT];
    logic [INDEX_BITS-1:0] consumer_before[CQ_COUNT];
    longint consumer_changed[CQ_COUNT];
    int records[CQ_COUNT];

    // counts
    longint doorbells;
    longint dropped_doorbells;
    longint requests;
    longint dropped_requests;
    longint sent_requests;
    longint error_requests;
    longint completions;
    longint discarded_completions;
    longint sent_records;
    longint fetches_issued;
    longint fills_issued;

    function new();
      keys = new();
      clear();
    endfunction

    function void clear();
      enable = 0;
      doorbells = 0;
      dropped_doorbells = 0;
      requests = 0;
      dropped_requests = 0;
      sent_requests = 0;
      error_requests = 0;
      completions = 0;
      discarded_completions = 0;
      sent_records = 0;
      fetches_issued = 0;
      fills_issued = 0;
      foreach (endpoint[i]) endpoint[i] = '0;
      foreach (cq[i]) cq[i] = '0;
      foreach (fetched[i]) begin
        rung[i] = posted[i];
        fetched[i] = posted[i];
        sent[i] = posted[i];
      end
      fetches.delete();
      accepted_at.delete();
      foreach (held[i]) begin
        held[i].delete();
        consumer[i] = '0;
        consumer_before[i] = '0;
        consumer_changed[i] = 0;
        overflow_allowed[i] = 0;
      end
    endfunction

    static function int request_id(int wq, logic [INDEX_BITS-1:0] index);
      return wq * 4096 + int'(index);
    endfunction

    function int queue_size(int wq);
      endpoint_context_t context_word;
      context_word = endpoint[wq / 2];
      return 1 << ((wq % 2) ? context_word.receive_log_size : context_word.send_log_size);
    endfunction

    function logic [HOST_PAGE_BITS-1:0] queue_base(int wq);
      endpoint_context_t context_word;
      context_word = endpoint[wq / 2];
      return (wq % 2) ? context_word.receive_base : context_word.send_base;
    endfunction

    function int pending(int wq);
      return int'(INDEX_BITS'(posted[wq] - sent[wq]));
    endfunction

    // Work queue of a host address, or -1.
    function int wq_of_address(logic [63:0] address);
      for (int wq = 0; wq < 2 * ENDPOINTS; wq++) begin
        logic [63:0] low;
        if (!endpoint[wq / 2].enabled) continue;
        low = 64'(queue_base(wq)) << 12;
        if (address >= low && address < low + 64'(queue_size(wq)) * 64) begin
          return wq;
        end
      end
      return -1;
    endfunction

    // DOORBELLS
    function string doorbell_accepted(doorbell_t record, longint now);
      endpoint_context_t context_word;
      context_word = endpoint[record.endpoint];
      doorbells++;
      if (!enable) begin
        return "doorbell accepted while control.enable is 0";
      end
      if (!context_word.enabled) begin
        dropped_doorbells++;
        return "";
      end
      case (record.offset)
        DOORBELL_SEND: rung[wq_of(record.endpoint, 0)] = record.index[INDEX_BITS-1:0];
        DOORBELL_RECEIVE: rung[wq_of(record.endpoint, 1)] = record.index[INDEX_BITS-1:0];
        DOORBELL_COMPLETION: begin
          consumer_before[context_word.cq] = consumer[context_word.cq];
          consumer_changed[context_word.cq] = now;
          consumer[context_word.cq] = record.index[INDEX_BITS-1:0];
        end
        default: dropped_doorbells++;
      endcase
      return "";
    endfunction

    // DESCRIPTOR FETCHES
    function string fetch_issued(fetch_request_t request, output int wq, output logic [INDEX_BITS-1:0] start);
      int size;
      int slot;
      int window;
      int found;
      wq = wq_of_address(request.address);
      start = '0;
      if (wq < 0) begin
        return $sformatf("fetch of address %h outside every enabled queue", request.address);
      end
      if (request.address[63:40] != 0 || request.reserved != 0) begin
        return $sformatf("fetch %h with reserved bits set", request);
      end
      if (request.address[5:0] != 0) begin
        return $sformatf("fetch address %h not aligned to a work request", request.address);
      end
      size = queue_size(wq);
      slot = int'((request.address - (64'(queue_base(wq)) << 12)) / 64);
      if (request.count < 1 || request.count > FETCH_MAX) begin
        return $sformatf("fetch of wq %0d with count %0d", wq, request.count);
      end
      if (slot + int'(request.count) > size) begin
        return $sformatf("fetch of wq %0d crosses the wrap: slot %0d count %0d size %0d", wq, slot, request.count, size);
      end

      // a fetch continues the queue or starts again at a dropped request
      found = 0;
      window = int'(INDEX_BITS'(fetched[wq] - sent[wq]));
      // A full window can only be fetched again from its start, since software keeps the
      // producer within one queue of the oldest unsent request, and both ends share a slot.
      if (window >= size) window = size - 1;
      for (int i = window; i >= 0; i--) begin
        logic [INDEX_BITS-1:0] index;
        index = INDEX_BITS'(sent[wq] + i);
        if ((int'(index) & (size - 1)) == slot) begin
          start = index;
          found = 1;
          break;
        end
      end
      if (!found) begin
        return $sformatf("fetch of wq %0d slot %0d matches no index from %0d to %0d", wq, slot, sent[wq], fetched[wq]);
      end
      if (int'(INDEX_BITS'(rung[wq] - start)) < int'(request.count)) begin
        // kept, so that the work requests it returns stay in step with the block
        fetches.push_back('{request.tag, wq, start, int'(request.count), 0});
        fetches_issued++;
        fetched[wq] = INDEX_BITS'(start + request.count);
        return $sformatf("fetch of wq %0d index %0d count %0d beyond the producer index %0d", wq, start, request.count,
                         rung[wq]);
      end
      foreach (fetches[i]) begin
        if (fetches[i].tag == request.tag) begin
          return $sformatf("fetch tag %0d reused while outstanding", request.tag);
        end
      end
      fetches.push_back('{request.tag, wq, start, int'(request.count), 0});
      fetches_issued++;
      fetched[wq] = INDEX_BITS'(start + request.count);
      return "";
    endfunction

    // WORK REQUESTS
    // Returns the request's id, or -1 when the block must drop it.
    function int work_request_accepted(logic [7:0] tag, longint cycle);
      int id;
      requests++;
      if (fetches.size() == 0 || fetches[0].tag != tag) begin
        dropped_requests++;
        return -1;
      end
      id = request_id(fetches[0].wq, INDEX_BITS'(fetches[0].start + fetches[0].taken));
      fetches[0].taken++;
      if (fetches[0].taken == fetches[0].count) begin
        void'(fetches.pop_front());
      end
      accepted_at[id] = cycle;
      return id;
    endfunction

    function void invalidation_done(bit [31:0] key, longint request, longint response);
      keys.invalidated(key, response);
      invalidation_request.push_back(request);
      invalidation_response.push_back(response);
    endfunction

    function string request_sent(tx_request_t observed, longint now, output int id);
      int wq;
      work_request_t request;
      logic [PD_BITS-1:0] pd;
      int right;
      int count;
      int failing;
      fill_return_t versions[$];
      wq = int'(observed.wq);
      id = request_id(wq, observed.index);
      if (observed.index != sent[wq]) begin
        if (INDEX_BITS'(sent[wq] - observed.index) < 12'd2048) begin
          return $sformatf("wq %0d index %0d left east again (next expected %0d)", wq, observed.index, sent[wq]);
        end
        return $sformatf("wq %0d index %0d left east ahead of index %0d", wq, observed.index, sent[wq]);
      end
      if (!accepted_at.exists(id)) begin
        return $sformatf("wq %0d index %0d left east but was never accepted", wq, observed.index);
      end
      request = descriptor[id];
      pd = endpoint[wq / 2].pd;
      foreach (invalidation_request[i]) begin
        if (accepted_at[id] < invalidation_request[i] && now > invalidation_response[i]) begin
          return $sformatf("wq %0d index %0d accepted at %0d left east after the response (%0d) of an invalidation requested at %0d",
                           wq, observed.index, accepted_at[id], invalidation_response[i], invalidation_request[i]);
        end
      end
      right = required_right(request.header.opcode, wq % 2);
      sent[wq] = INDEX_BITS'(sent[wq] + 1);
      sent_requests++;
      if (observed.status != STATUS_OK) error_requests++;

      if (observed.pd != pd || observed.opcode != request.header.opcode || observed.count != request.header.count ||
          observed.immediate != request.header.immediate) begin
        return $sformatf("wq %0d index %0d header: pd %h opcode %h count %0d immediate %h, expected %h %h %0d %h", wq,
                         observed.index, observed.pd, observed.opcode, observed.count, observed.immediate, pd,
                         request.header.opcode, request.header.count, request.header.immediate);
      end
      if (observed.reserved != 0) begin
        return $sformatf("wq %0d index %0d: reserved bits %b", wq, observed.index, observed.reserved);
      end
      if (observed.status == STATUS_OK && observed.failed_entry != 0) begin
        return $sformatf("wq %0d index %0d: failed_entry %0d with status OK", wq, observed.index, observed.failed_entry);
      end
      if (request.header.count > 3'd4) begin
        if (observed.status != STATUS_FORMAT || observed.failed_entry != 0) begin
          return $sformatf("wq %0d index %0d count %0d: status %0d entry %0d, expected FORMAT and 0", wq,
                           observed.index, request.header.count, observed.status, observed.failed_entry);
        end
        return "";
      end

      // each entry must agree with a usable version of its key
      count = int'(request.header.count);
      failing = (observed.status == STATUS_OK) ? count : int'(observed.failed_entry);
      if (observed.status != STATUS_OK && failing >= count) begin
        return $sformatf("wq %0d index %0d status %0d names entry %0d of %0d", wq, observed.index, observed.status,
                         failing, count);
      end
      for (int i = 0; i <= failing && i < count; i++) begin
        sge_t entry;
        bit matched;
        string seen;
        entry = request.entry[i];
        keys.usable(entry.key, accepted_at[id], versions);
        matched = 0;
        seen = "";
        foreach (versions[v]) begin
          entry_outcome_t outcome;
          outcome = entry_outcome(versions[v], entry, pd, right);
          seen = {seen, $sformatf(" (%0d %h)", outcome.status, outcome.address)};
          if (i < failing) begin
            if (outcome.status == STATUS_OK && observed.entry[i].address == outcome.address &&
                observed.entry[i].length == entry.length) begin
              matched = 1;
            end
          end else if (outcome.status == observed.status && outcome.status != STATUS_OK) begin
            matched = 1;
          end
        end
        if (!matched) begin
          if (i < failing) begin
            return $sformatf("wq %0d index %0d entry %0d key %h: status %0d address %h length %0d, usable outcomes%s",
                             wq, observed.index, i, entry.key, observed.status, observed.entry[i].address,
                             observed.entry[i].length, seen);
          end
          return $sformatf("wq %0d index %0d entry %0d key %h: status %0d, usable outcomes%s", wq, observed.index, i,
                           entry.key, observed.status, seen);
        end
      end
      return "";
    endfunction

    // COMPLETIONS
    function void completion_accepted(completion_t completion);
      completions++;
      if (!enable || !cq[completion.cq].enabled) begin
        discarded_completions++;
        return;
      end
      held[completion.cq].push_back(completion);
    endfunction

    function string record_sent(logic [63:0] address, cq_record_t record);
      int queue;
      completion_t expected;
      cq_context_t context_word;
      int size;
      queue = int'(record.completion.cq);
      context_word = cq[queue];
      size = 1 << context_word.log_size;
      sent_records++;
      if (held[queue].size() == 0) begin
        return $sformatf("record for cq %0d (wq %0d index %0d) with no completion held", queue, record.completion.wq,
                         record.completion.index);
      end
      expected = held[queue].pop_front();
      records[queue]++;
      if (record.reserved != 0 || record.reserved_index != 0 || address[63:48] != 0) begin
        return $sformatf("cq %0d record with reserved bits set: %h at %h", queue, record, address);
      end
      if (record.completion != expected) begin
        return $sformatf("cq %0d record %h, expected completion %h", queue, record.completion, expected);
      end
      if (record.producer != context_word.producer || record.phase != context_word.phase) begin
        return $sformatf("cq %0d producer %0d phase %0d, expected %0d %0d", queue, record.producer, record.phase,
                         context_word.producer, context_word.phase);
      end
      if (address != record_address(context_word.base, context_word.log_size, context_word.producer)) begin
        return $sformatf("cq %0d record address %h, expected %h", queue, address,
                         record_address(context_word.base, context_word.log_size, context_word.producer));
      end
      if (int'(INDEX_BITS'(context_word.producer - consumer[queue])) >= size) begin
        return $sformatf("cq %0d record written into a full queue: producer %0d consumer %0d size %0d", queue,
                         context_word.producer, consumer[queue], size);
      end
      context_word.producer = INDEX_BITS'(context_word.producer + 1);
      if ((int'(context_word.producer) & (size - 1)) == 0) begin
        context_word.phase = ~context_word.phase;
      end
      cq[queue] = context_word;
      return "";
    endfunction

    // A queue may enter overflow once the buffer can be full while the queue
    // can be full as the block sees it. The block applies a consumer update a
    // few cycles after the doorbell and holds a few records after their
    // release, so the test allows a margin of 8 records.
    // A consumer update is taken as applied 64 cycles after its doorbell.
    function void note_overflow_risk(longint now);
      int total;
      total = 0;
      foreach (held[q]) total += held[q].size();
      if (total < CPL_SLOTS) return;
      foreach (held[q]) begin
        logic [INDEX_BITS-1:0] applied;
        applied = (now - consumer_changed[q] < 64) ? consumer_before[q] : consumer[q];
        if (held[q].size() > 0 && cq[q].enabled &&
            int'(INDEX_BITS'(cq[q].producer - applied)) >= (1 << cq[q].log_size) - 8) begin
          overflow_allowed[q] = 1;
        end
      end
    endfunction

    // RESETS
    function void core_reset(longint now);
      keys.core_reset(now);
      clear();
    endfunction
  endclass

endpackage
