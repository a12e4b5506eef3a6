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
  logic [7:0] head_tag;                      // entry at the outputs, or the next one to load
  logic [3:0] fetch_left;
  logic last_request;
  logic load;
  logic [7:0] load_tag;
  logic load_available;
  fetch_entry_t load_entry;

  assign occupancy = 6'(push_tag - head_tag);
  assign last_request = fetch_valid && fetch_consume && fetch_left == 4'd1;
  assign load = !fetch_valid || last_request;
  assign load_tag = fetch_valid ? head_tag + 8'd1 : head_tag;
  assign load_available = push_tag != load_tag;
  assign load_entry = entry[load_tag[4:0]];
  assign fetch_tag = head_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      push_tag <= '0;
      head_tag <= '0;
      fetch_valid <= 1'b0;
    end else begin
      if (push_valid) begin
        push_tag <= push_tag + 8'd1;
      end
      if (last_request) begin
        head_tag <= head_tag + 8'd1;
      end
      if (load) begin
        fetch_valid <= load_available;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      fetch_wq <= load_entry.wq;
      fetch_pd <= load_entry.pd;
      fetch_index <= load_entry.index;
      fetch_left <= load_entry.count;
    end else if (fetch_consume) begin
      fetch_index <= fetch_index + 12'd1;
      fetch_left <= fetch_left - 4'd1;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (reset) !push_valid || occupancy < 6'(FETCH_SLOTS));
  assert property (@(posedge clk) disable iff (reset) !fetch_valid || fetch_left != 4'd0);

endmodule
