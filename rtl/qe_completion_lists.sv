// Held completions of each completion queue, as linked lists of buffer slots in arrival order.
module qe_completion_lists
  import qe_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  // append at the tail
  input  logic                 push_valid,
  input  logic [CQ_BITS-1:0]   push_cq,
  input  logic [6:0]           push_slot,

  // take the head
  input  logic                 pop_request,
  input  logic [CQ_BITS-1:0]   pop_cq,
  output logic                 pop_valid,
  output logic [6:0]           pop_slot,

  // cancelled releases back at the head
  input  logic                 restore_valid,
  input  logic [CQ_BITS-1:0]   restore_cq,
  input  logic [6:0]           restore_slot,

  // slot leaves the buffer
  input  logic                 release_valid,
  input  logic [CQ_BITS-1:0]   release_cq,
  input  logic [6:0]           release_slot,

  output logic [CQ_COUNT-1:0]  nonempty
);

  // QUEUE STATE
  // A popped slot keeps its next pointer while its release is in flight, and the tail
  // stays linked (tail_live) until the tail slot leaves the buffer. A cancelled chain
  // therefore still points at the current head, and a restore only moves the head.
  logic [6:0] head [CQ_COUNT];
  logic [6:0] tail [CQ_COUNT];
  logic [6:0] next_slot [CPL_SLOTS];
  logic [CQ_COUNT-1:0] tail_live;

  logic [CQ_COUNT-1:0] push_select;
  logic [CQ_COUNT-1:0] pop_select;
  logic [CQ_COUNT-1:0] restore_select;
  logic [CQ_COUNT-1:0] release_select;
  logic [6:0] pop_tail;
  logic [6:0] pop_successor;
  logic pop_last;
  logic [6:0] push_tail;
  logic release_tail;

  assign pop_valid = pop_request && nonempty[pop_cq] && !(restore_valid && restore_cq == pop_cq);
  assign pop_slot = head[pop_cq];
  assign pop_tail = tail[pop_cq];
  assign pop_successor = next_slot[pop_slot];
  assign pop_last = pop_slot == pop_tail;
  assign push_tail = tail[push_cq];
  assign release_tail = tail[release_cq] == release_slot;

  always_comb begin
    for (int queue = 0; queue < CQ_COUNT; queue++) begin
      push_select[queue] = push_valid && push_cq == CQ_BITS'(queue);
      pop_select[queue] = pop_valid && pop_cq == CQ_BITS'(queue);
      restore_select[queue] = restore_valid && restore_cq == CQ_BITS'(queue);
      release_select[queue] = release_valid && release_cq == CQ_BITS'(queue) && release_tail;
    end
  end

  // HEAD AND TAIL
  always_ff @(posedge clk) begin
    for (int queue = 0; queue < CQ_COUNT; queue++) begin
      if (restore_select[queue]) begin
        head[queue] <= restore_slot;
      end else if (pop_select[queue] && !pop_last) begin
        head[queue] <= pop_successor;
      end else if (push_select[queue] && (pop_select[queue] || !nonempty[queue])) begin
        head[queue] <= push_slot;
      end
      if (push_select[queue]) begin
        tail[queue] <= push_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      nonempty <= '0;
      tail_live <= '0;
    end else begin
      for (int queue = 0; queue < CQ_COUNT; queue++) begin
        if (restore_select[queue]) begin
          nonempty[queue] <= 1'b1;
        end else if (pop_select[queue]) begin
          nonempty[queue] <= !pop_last || push_select[queue];
        end else if (push_select[queue]) begin
          nonempty[queue] <= 1'b1;
        end
        if (push_select[queue]) begin
          tail_live[queue] <= 1'b1;
        end else if (release_select[queue]) begin
          tail_live[queue] <= 1'b0;
        end
      end
    end
  end

  // NEXT POINTERS
  always_ff @(posedge clk) begin
    if (push_valid && tail_live[push_cq]) begin
      next_slot[push_tail] <= push_slot;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (reset) !restore_valid || tail_live[restore_cq]);
  assert property (@(posedge clk) disable iff (reset) !(nonempty[push_cq] && push_valid) || tail_live[push_cq]);

endmodule
