// Outstanding descriptor fetches in issue order, with the oldest one held at the outputs.
module qe_fetch_table
  import qe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  // new fetch
  input  logic        push_valid,
  input  logic [8:0]  push_wq,
  input  logic [7:0]  push_pd,
  input  logic [11:0] push_index,
  input  logic [3:0]  push_count,
  output logic [7:0]  push_tag,             // tag that the next fetch receives
  output logic [5:0]  occupancy,

  // oldest fetch
  output logic        fetch_valid,
  output logic [7:0]  fetch_tag,
  output logic [8:0]  fetch_wq,
  output logic [7:0]  fetch_pd,
  output logic [11:0] fetch_index,
  input  logic        fetch_consume
);

  typedef struct packed {
    logic [8:0] wq;
    logic [7:0] pd;
    logic [11:0] index;
    logic [3:0] count;
  } fetch_entry_t;

  // ENTRIES
  // Tags are issued in order, so the low tag bits address the entry.
  fetch_entry_t push_entry;
  fetch_entry_t entry [FETCH_SLOTS];
  logic [FETCH_SLOTS-1:0] entry_write;
  logic [FETCH_SLOTS-1:0] entry_clk;

  always_comb begin
    push_entry.wq = push_wq;
    push_entry.pd = push_pd;
    push_entry.index = push_index;
    push_entry.count = push_count;
  end

  for (genvar slot = 0; slot < FETCH_SLOTS; slot++) begin : g_entry
    fetch_entry_t stored;

    assign entry_write[slot] = push_valid && push_tag[4:0] == 5'(slot);

    qe_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[slot]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[slot])
    );

    always_ff @(posedge entry_clk[slot]) begin
      stored <= push_entry;
    end

    assign entry[slot] = stored;
  end

  // OLDEST FETCH
  // Both next states are formed without fetch_consume, which only selects between
  // them, because it comes from the work request port of the descriptor.
  logic [7:0] head_tag;                      // entry at the outputs, or the next one to load
  logic [3:0] fetch_left;
  logic fetch_last;                          // one request left
  logic take;
  logic [7:0] next_tag;
  fetch_entry_t head_entry;
  fetch_entry_t next_entry;

  assign occupancy = 6'(push_tag - head_tag);
  assign fetch_tag = head_tag;
  assign take = fetch_valid & fetch_consume;
  assign next_tag = head_tag + 8'd1;
  assign head_entry = entry[head_tag[4:0]];
  assign next_entry = entry[next_tag[4:0]];

  // Next state without a request taken
  logic idle_valid;
  logic [8:0] idle_wq;
  logic [7:0] idle_pd;
  logic [11:0] idle_index;
  logic [3:0] idle_left;

  always_comb begin
    idle_valid = fetch_valid;
    idle_wq = fetch_wq;
    idle_pd = fetch_pd;
    idle_index = fetch_index;
    idle_left = fetch_left;
    if (!fetch_valid) begin
      idle_valid = push_tag != head_tag;
      idle_wq = head_entry.wq;
      idle_pd = head_entry.pd;
      idle_index = head_entry.index;
      idle_left = head_entry.count;
    end
  end

  // Next state with a request taken
  logic taken_valid;
  logic [8:0] taken_wq;
  logic [7:0] taken_pd;
  logic [11:0] taken_index;
  logic [3:0] taken_left;

  always_comb begin
    taken_valid = 1'b1;
    taken_wq = fetch_wq;
    taken_pd = fetch_pd;
    taken_index = fetch_index + 12'd1;
    taken_left = fetch_left - 4'd1;
    if (fetch_last) begin
      taken_valid = push_tag != next_tag;
      taken_wq = next_entry.wq;
      taken_pd = next_entry.pd;
      taken_index = next_entry.index;
      taken_left = next_entry.count;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      push_tag <= '0;
      head_tag <= '0;
      fetch_valid <= 1'b0;
    end else begin
      if (push_valid) begin
        push_tag <= push_tag + 8'd1;
      end
      if (take & fetch_last) begin
        head_tag <= next_tag;
      end
      fetch_valid <= take ? taken_valid : idle_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_wq <= take ? taken_wq : idle_wq;
    fetch_pd <= take ? taken_pd : idle_pd;
    fetch_index <= take ? taken_index : idle_index;
    fetch_left <= take ? taken_left : idle_left;
    fetch_last <= take ? taken_left == 4'd1 : idle_left == 4'd1;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (reset) !fetch_consume || fetch_valid);
  assert property (@(posedge clk) disable iff (reset) !push_valid || occupancy < 6'(FETCH_SLOTS));
  assert property (@(posedge clk) disable iff (reset) !fetch_valid || fetch_left != 4'd0);
  assert property (@(posedge clk) disable iff (reset) !fetch_valid || fetch_last == (fetch_left == 4'd1));

endmodule
