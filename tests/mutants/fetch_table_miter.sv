module fetch_table_miter
  import qe_pkg::*;
#(
  parameter int MAX_COUNT = 8                 // requests per fetch that the doorbell unit may ask for
) (
  input logic        clk,
  input logic        push_valid,
  input logic [8:0]  push_wq,
  input logic [7:0]  push_pd,
  input logic [11:0] push_index,
  input logic [3:0]  push_count,
  input logic        fetch_consume
);

  // RESET
  logic started = 1'b0;
  logic reset;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset = !started;

  // TABLES
  logic [7:0]  original_push_tag;
  logic [5:0]  original_occupancy;
  logic        original_valid;
  logic [7:0]  original_tag;
  logic [8:0]  original_wq;
  logic [7:0]  original_pd;
  logic [11:0] original_index;
  logic [7:0]  mutant_push_tag;
  logic [5:0]  mutant_occupancy;
  logic        mutant_valid;
  logic [7:0]  mutant_tag;
  logic [8:0]  mutant_wq;
  logic [7:0]  mutant_pd;
  logic [11:0] mutant_index;

  qe_fetch_table original (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (1'b0),
    .push_valid    (push_valid),
    .push_wq       (push_wq),
    .push_pd       (push_pd),
    .push_index    (push_index),
    .push_count    (push_count),
    .push_tag      (original_push_tag),
    .occupancy     (original_occupancy),
    .fetch_valid   (original_valid),
    .fetch_tag     (original_tag),
    .fetch_wq      (original_wq),
    .fetch_pd      (original_pd),
    .fetch_index   (original_index),
    .fetch_consume (fetch_consume)
  );

  qe_fetch_table_mutant mutant (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (1'b0),
    .push_valid    (push_valid),
    .push_wq       (push_wq),
    .push_pd       (push_pd),
    .push_index    (push_index),
    .push_count    (push_count),
    .push_tag      (mutant_push_tag),
    .occupancy     (mutant_occupancy),
    .fetch_valid   (mutant_valid),
    .fetch_tag     (mutant_tag),
    .fetch_wq      (mutant_wq),
    .fetch_pd      (mutant_pd),
    .fetch_index   (mutant_index),
    .fetch_consume (fetch_consume)
  );

  // NEIGHBOURS
  always_comb begin
    if (started) begin
      assume (!push_valid || (push_count >= 4'd1 && push_count <= 4'(MAX_COUNT)));
      assume (!push_valid || original_occupancy != 6'(FETCH_SLOTS));
      assume (!fetch_consume || original_valid);
    end
  end

  // OUTPUTS
  always_comb begin
    if (started) begin
      same_push_tag: assert (original_push_tag == mutant_push_tag);
      same_occupancy: assert (original_occupancy == mutant_occupancy);
      same_fetch_valid: assert (original_valid == mutant_valid);
      same_fetch_tag: assert (original_tag == mutant_tag);
      same_fetch_wq: assert (original_wq == mutant_wq);
      same_fetch_pd: assert (original_pd == mutant_pd);
      same_fetch_index: assert (original_index == mutant_index);
    end
  end

  // INVARIANTS
  // The internal state is held equal too, so that the outputs are provable by induction at a small depth.
  // These invariants rest on the cap of 8, so a run with a higher cap checks the outputs alone.
  if (MAX_COUNT <= 8) begin : g_invariant
    always_comb begin
      if (started) begin
        assert (original.head_tag == mutant.head_tag);
        assert (original_occupancy <= 6'(FETCH_SLOTS));
        assert (8'(original_push_tag - original.head_tag) <= 8'(FETCH_SLOTS));
        assert (!original_valid || original_occupancy != 6'd0);
        assert (!original_valid || original.fetch_last == mutant.fetch_last);
        assert (!original_valid || (original.fetch_left >= 4'd1 && original.fetch_left <= 4'd8));
        assert (!original_valid || original.fetch_last == (original.fetch_left == 4'd1));
        assert (!original_valid || original.fetch_left == mutant.fetch_left
                || (original.fetch_left == 4'd8 && mutant.fetch_left == 4'd0));
      end
    end

    for (genvar slot = 0; slot < FETCH_SLOTS; slot++) begin : g_slot
      logic [4:0] distance;                   // from the oldest entry
      logic held;

      assign distance = 5'(slot) - original.head_tag[4:0];
      assign held = 6'(distance) < original_occupancy;

      always_comb begin
        if (started) begin
          assert (original.entry[slot] == mutant.entry[slot]);
          assert (!held || (original.entry[slot].count >= 4'd1 && original.entry[slot].count <= 4'd8));
        end
      end
    end
  end

endmodule
