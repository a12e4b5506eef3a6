// West work request port, fetch tag check, split into lookups and issue control.
module qe_descriptor
  import qe_pkg::*;
#(
  parameter int LANES = 4,
  parameter int SKID_DEPTH = 8,
  parameter int FLIGHT = 5                                     // split register to check register
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   port_reset,
  input  logic                                   test_enable,
  input  logic                                   sweep_done,

  // WEST PORT
  input  logic                                   wr_valid,
  output logic                                   wr_ready,
  input  logic [511:0]                           wr_data,
  input  logic [7:0]                             wr_tag,

  // OLDEST OUTSTANDING FETCH
  input  logic                                   fetch_valid,
  input  logic [7:0]                             fetch_tag,
  input  logic [WQ_BITS-1:0]                     fetch_wq,
  input  logic [PD_BITS-1:0]                     fetch_pd,
  input  logic [INDEX_BITS-1:0]                  fetch_index,
  output logic                                   fetch_consume,

  // STATE OF THE LATER STAGES
  input  logic                                   epoch,
  input  logic [BANKS-1:0]                       bank_busy,
  input  logic [FLIGHT-1:0]                      flight_valid,  // last beat of a request
  input  logic [FLIGHT-1:0][WQ_BITS-1:0]         flight_wq,
  input  logic [FLIGHT-1:0]                      flight_gate,
  input  logic [3:0]                             skid_count,
  input  logic [MISS_SLOTS-1:0]                  miss_valid,
  input  logic [MISS_SLOTS-1:0][WQ_BITS-1:0]     miss_wq,
  input  logic [GATE_SLOTS-1:0]                  gate_valid,
  input  logic [GATE_SLOTS-1:0][WQ_BITS-1:0]     gate_wq,
  input  logic [GATE_SLOTS-1:0][INDEX_BITS-1:0]  gate_index,
  input  logic                                   replay_waiting,
  output logic [3:0]                             in_flight,
  output logic [1:0]                             epoch_present,

  // SPLIT REGISTERS
  output logic                                   split_valid,
  output logic                                   split_first,
  output logic                                   split_last,
  output logic [LANES-1:0]                       lookup_valid,
  output logic [LANES-1:0][KEY_BITS-1:0]         lookup_key,
  output logic [LANES-1:0][1:0]                  lane_entry,
  output logic                                   split_epoch,
  output logic                                   split_gate,
  output logic                                   split_format,
  output logic                                   split_right_write,
  output logic [WQ_BITS-1:0]                     split_wq,
  output logic [INDEX_BITS-1:0]                  split_index,
  output logic [PD_BITS-1:0]                     split_pd,
  output logic [7:0]                             split_opcode,
  output logic [2:0]                             split_count,
  output logic [31:0]                            split_immediate,
  output logic [ENTRIES-1:0][KEY_BITS-1:0]       split_key,
  output logic [ENTRIES-1:0][31:0]               split_offset,
  output logic [ENTRIES-1:0][31:0]               split_length,
  output logic [ENTRIES-1:0][32:0]               split_end,

  // EVENTS
  output logic                                   accepted_event,
  output logic                                   dropped_event
);

  typedef struct packed {
    logic epoch;
    logic [WQ_BITS-1:0] wq;
    logic [PD_BITS-1:0] pd;
    logic [INDEX_BITS-1:0] index;
    logic [7:0] opcode;
    logic [2:0] count;
    logic [31:0] immediate;
    sge_t [ENTRIES-1:0] entry;
  } west_slot_t;

  // WEST PORT REGISTERS
  work_request_t request_in;
  west_slot_t slot_in;
  west_slot_t head;
  west_slot_t spare;
  west_slot_t head_next;
  logic head_valid;
  logic spare_valid;
  logic accept;
  logic fetch_match;
  logic keep;
  logic advance;
  logic head_free;
  logic spare_to_head;
  logic in_to_head;
  logic in_to_spare;
  logic head_load;
  logic head_valid_next;
  logic spare_valid_next;
  logic head_clk;
  logic spare_clk;

  assign request_in = work_request_t'(wr_data);
  assign slot_in.epoch = epoch;
  assign slot_in.wq = fetch_wq;
  assign slot_in.pd = fetch_pd;
  assign slot_in.index = fetch_index;
  assign slot_in.opcode = request_in.header.opcode;
  assign slot_in.count = request_in.header.count;
  assign slot_in.immediate = request_in.header.immediate;
  assign slot_in.entry = request_in.entry;

  // FETCH TAG CHECK
  // The oldest fetch is taken as the request enters, and its fields travel with the
  // request, so the fetch table update does not wait for the split decision.
  assign accept = wr_valid & wr_ready;
  assign fetch_match = fetch_valid & (fetch_tag == wr_tag);
  assign keep = accept & fetch_match;
  assign fetch_consume = keep;

  assign head_free = !head_valid | advance;
  assign spare_to_head = head_free & spare_valid;
  assign in_to_head = keep & head_free & !spare_valid;
  assign in_to_spare = keep & !in_to_head;
  assign head_load = spare_to_head | in_to_head;
  assign head_next = spare_valid ? spare : slot_in;
  assign head_valid_next = (head_valid & !advance) | head_load;
  assign spare_valid_next = (spare_valid & !spare_to_head) | in_to_spare;

  qe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  qe_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (in_to_spare),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_next;
  end

  always_ff @(posedge spare_clk) begin
    spare <= slot_in;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  // Ready stays high with one slot taken, so a request can enter while the head waits.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      wr_ready <= 1'b0;
    end else begin
      wr_ready <= sweep_done & !(head_valid_next & spare_valid_next);
    end
  end

  assign epoch_present[0] = (head_valid & !head.epoch) | (spare_valid & !spare.epoch);
  assign epoch_present[1] = (head_valid & head.epoch) | (spare_valid & spare.epoch);

  // ENTRY DECODE
  sge_t [ENTRIES-1:0] head_entry;
  logic format;
  logic [ENTRIES-1:0] used;
  logic [ENTRIES-1:0][1:0] bank;
  logic [ENTRIES-1:0][7:0] set;

  // Icarus takes no variable index into a struct member, so the entries are copied out.
  assign head_entry = head.entry;

  assign format = head.count > 3'd4;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      used[k] = !format & (3'(k) < head.count);
      bank[k] = key_bank(head_entry[k].key);
      set[k] = key_set(head_entry[k].key);
    end
  end

  // LOOKUP SELECTION
  // An entry goes in this cycle when its bank is free, its lane is not taken by an
  // earlier entry, and no earlier selected entry reads another set of its bank.
  logic started;
  logic [ENTRIES-1:0] remaining;
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] select;
  logic [ENTRIES-1:0] rest;
  logic last;

  assign pending = started ? remaining : used;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      select[k] = pending[k] & !bank_busy[bank[k]];
      for (int j = 0; j < k; j++) begin
        if (select[j] & ((j % LANES) == (k % LANES))) begin
          select[k] = 1'b0;
        end
        if (select[j] & (bank[j] == bank[k]) & (set[j] != set[k])) begin
          select[k] = 1'b0;
        end
      end
    end
  end

  assign rest = pending & ~select;
  assign last = rest == '0;

  // QUEUE STATE FOR THE FIRST BEAT
  logic [GATE_SLOTS-1:0] gate_hit;
  logic [GATE_SLOTS-1:0] gate_return;
  logic [GATE_SLOTS-1:0] clearing;
  logic gate_stays;
  logic gate_possible;
  logic [3:0] gates_used;
  logic [3:0] gates_reserved;
  logic [3:0] flight_count;
  logic [3:0] miss_free;

  // At least two entries in the miss buffer and requests in flight together.
  logic [MISS_SLOTS+FLIGHT-1:0] queue_member;
  logic queue_any;
  logic queue_two;

  always_comb begin
    for (int s = 0; s < MISS_SLOTS; s++) begin
      queue_member[s] = miss_valid[s] & (miss_wq[s] == head.wq);
    end
    for (int i = 0; i < FLIGHT; i++) begin
      queue_member[MISS_SLOTS + i] = flight_valid[i] & (flight_wq[i] == head.wq);
    end
    queue_any = 1'b0;
    queue_two = 1'b0;
    for (int n = 0; n < MISS_SLOTS + FLIGHT; n++) begin
      queue_two = queue_two | (queue_any & queue_member[n]);
      queue_any = queue_any | queue_member[n];
    end
  end

  always_comb begin
    for (int g = 0; g < GATE_SLOTS; g++) begin
      gate_hit[g] = gate_valid[g] & (gate_wq[g] == head.wq);
      gate_return[g] = gate_hit[g] & (gate_index[g] == head.index);
    end
  end

  // A gate that no issued request will clear still drops this request, so it needs no new gate.
  assign gate_stays = |(gate_hit & ~gate_return & ~clearing);
  assign gate_possible = queue_two & !gate_stays;

  always_comb begin
    gates_used = '0;
    miss_free = '0;
    for (int g = 0; g < GATE_SLOTS; g++) begin
      gates_used = gates_used + 4'(gate_valid[g]);
    end
    for (int s = 0; s < MISS_SLOTS; s++) begin
      miss_free = miss_free + 4'(!miss_valid[s]);
    end
  end

  always_comb begin
    flight_count = '0;
    gates_reserved = '0;
    for (int i = 0; i < FLIGHT; i++) begin
      flight_count = flight_count + 4'(flight_valid[i]);
      gates_reserved = gates_reserved + 4'(flight_valid[i] & flight_gate[i]);
    end
  end

  assign in_flight = flight_count + 4'(started);

  // ISSUE CONTROL
  logic room_ok;
  logic miss_ok;
  logic gate_ok;
  logic bubble_hold;
  logic first_ok;
  logic beat_go;
  logic first_beat;

  assign room_ok = (5'(skid_count) + 5'(flight_count) + 5'd2) <= 5'(SKID_DEPTH);
  assign miss_ok = miss_free > flight_count;
  assign gate_ok = !gate_possible | ((gates_used + gates_reserved) < 4'(GATE_SLOTS));
  // A replay writes the skid buffer only in a cycle without a decision, so one
  // bubble is let through when the stages after split are all taken.
  assign bubble_hold = replay_waiting & (&flight_valid);
  assign first_ok = room_ok & miss_ok & gate_ok & !bubble_hold;
  assign beat_go = head_valid & (started | first_ok) & ((|select) | last);
  assign first_beat = beat_go & !started;
  assign advance = beat_go & last;

  always_ff @(posedge clk) begin
    if (reset) begin
      started <= 1'b0;
      clearing <= '0;
    end else begin
      if (advance) begin
        started <= 1'b0;
      end else if (beat_go) begin
        started <= 1'b1;
      end
      clearing <= gate_valid & (clearing | ({GATE_SLOTS{first_beat}} & gate_return));
    end
  end

  always_ff @(posedge clk) begin
    if (beat_go) begin
      remaining <= rest;
    end
  end

  // GATE NEED OF THE REQUEST IN SPLIT
  logic saved_gate;

  always_ff @(posedge clk) begin
    if (first_beat) begin
      saved_gate <= gate_possible;
    end
  end

  // LANE ASSIGNMENT, ENTRY k ON LANE k MOD LANES
  logic [LANES-1:0] lane_select;
  logic [LANES-1:0][1:0] lane_source;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_select[l] = 1'b0;
      lane_source[l] = 2'(l);
      for (int k = ENTRIES - 1; k >= 0; k--) begin
        if (((k % LANES) == l) & select[k]) begin
          lane_select[l] = 1'b1;
          lane_source[l] = 2'(k);
        end
      end
    end
  end

  // SPLIT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      split_valid <= 1'b0;
      lookup_valid <= '0;
    end else begin
      split_valid <= beat_go;
      lookup_valid <= {LANES{beat_go}} & lane_select;
    end
  end

  always_ff @(posedge clk) begin
    split_first <= !started;
    split_last <= last;
    for (int l = 0; l < LANES; l++) begin
      lookup_key[l] <= head_entry[lane_source[l]].key;
      lane_entry[l] <= lane_source[l];
    end
    split_epoch <= head.epoch;
    split_gate <= started ? saved_gate : gate_possible;
    split_format <= format;
    split_right_write <= head.wq[0] | (head.opcode == OPCODE_READ);
    split_wq <= head.wq;
    split_index <= head.index;
    split_pd <= head.pd;
    split_opcode <= head.opcode;
    split_count <= head.count;
    split_immediate <= head.immediate;
    for (int k = 0; k < ENTRIES; k++) begin
      split_key[k] <= head_entry[k].key;
      split_offset[k] <= head_entry[k].offset;
      split_length[k] <= head_entry[k].length;
      split_end[k] <= {1'b0, head_entry[k].offset} + {1'b0, head_entry[k].length};
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      accepted_event <= 1'b0;
      dropped_event <= 1'b0;
    end else begin
      accepted_event <= accept;
      dropped_event <= accept & !fetch_match;
    end
  end

endmodule
