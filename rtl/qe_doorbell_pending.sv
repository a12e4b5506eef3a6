// Work queues with descriptors left to fetch, one bit each, served in round-robin order.
module qe_doorbell_pending (
  input  logic       clk,
  input  logic       reset,

  // queue with requests left after its fetch decision
  input  logic       mark_valid,
  input  logic [8:0] mark_wq,

  // candidate taken by the operation arbiter
  input  logic       take_valid,
  input  logic [8:0] take_wq,

  output logic       candidate_valid,
  output logic [8:0] candidate_wq,
  output logic       any_pending
);

  localparam int QUEUES = 512;
  localparam int GROUPS = 64;

  // PENDING BITS
  // A mark is registered before it sets its bit, to keep the fetch decision off the
  // 512-way decode. A mark and a take of one queue in one cycle leave the bit set.
  logic held_mark_valid;
  logic [8:0] held_mark_wq;
  logic [QUEUES-1:0] pending;
  logic [8:0] pointer;                        // first queue in round-robin order
  logic [5:0] pointer_group;
  logic [2:0] pointer_position;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_mark_valid <= 1'b0;
      pending <= '0;
      pointer <= '0;
    end else begin
      held_mark_valid <= mark_valid;
      if (take_valid) begin
        pending[take_wq] <= 1'b0;
        pointer <= take_wq + 9'd1;
      end
      if (held_mark_valid) begin
        pending[held_mark_wq] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    held_mark_wq <= mark_wq;
  end

  assign pointer_group = pointer[8:3];
  assign pointer_position = pointer[2:0];

  // GROUP SUMMARY
  // Groups of eight queues. In the first pass the pointer's own group counts only with
  // its queues at or after the pointer, in the second pass every group counts in full.
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_upper;
  logic [7:0] pointer_mask;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      pointer_mask[position] = 3'(position) >= pointer_position;
    end
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group] = |pending[group * 8 +: 8];
      if (6'(group) == pointer_group) begin
        group_upper[group] = |(pending[group * 8 +: 8] & pointer_mask);
      end else begin
        group_upper[group] = group_any[group] && 6'(group) > pointer_group;
      end
    end
  end

  logic [GROUPS-1:0] summary_any;
  logic [GROUPS-1:0] summary_upper;
  logic [5:0] summary_pointer_group;
  logic [7:0] summary_pointer_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      summary_any <= '0;
      summary_upper <= '0;
    end else begin
      summary_any <= group_any;
      summary_upper <= group_upper;
    end
  end

  always_ff @(posedge clk) begin
    summary_pointer_group <= pointer_group;
    summary_pointer_mask <= pointer_mask;
  end

  // GROUP SEARCH
  logic upper_found;
  logic lower_found;
  logic [5:0] upper_group;
  logic [5:0] lower_group;

  always_comb begin
    upper_found = 1'b0;
    upper_group = '0;
    lower_found = 1'b0;
    lower_group = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (summary_upper[group]) begin
        upper_found = 1'b1;
        upper_group = 6'(group);
      end
      if (summary_any[group]) begin
        lower_found = 1'b1;
        lower_group = 6'(group);
      end
    end
  end

  logic group_valid;
  logic [5:0] group_index;
  logic [7:0] group_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
      any_pending <= 1'b0;
    end else begin
      group_valid <= lower_found;
      any_pending <= lower_found;
    end
  end

  always_ff @(posedge clk) begin
    group_index <= upper_found ? upper_group : lower_group;
    group_mask <= (upper_found && upper_group == summary_pointer_group) ? summary_pointer_mask : 8'hff;
  end

  // QUEUE SEARCH
  // The group was chosen from bits two cycles old, so its bits are read again here and
  // may have changed. A candidate is never offered in the cycle after its take.
  logic [7:0] group_bits;
  logic [7:0] masked_bits;
  logic [7:0] search_bits;
  logic queue_found;
  logic [2:0] queue_position;

  assign group_bits = pending[{group_index, 3'd0} +: 8];
  assign masked_bits = group_bits & group_mask;
  assign search_bits = masked_bits != 8'd0 ? masked_bits : group_bits;

  always_comb begin
    queue_found = 1'b0;
    queue_position = '0;
    for (int position = 7; position >= 0; position--) begin
      if (search_bits[position]) begin
        queue_found = 1'b1;
        queue_position = 3'(position);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= group_valid && queue_found && !take_valid;
    end
  end

  always_ff @(posedge clk) begin
    candidate_wq <= {group_index, queue_position};
  end

endmodule
