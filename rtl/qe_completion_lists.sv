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

  // release checked this cycle, whose slot leaves the buffer in the next one
  input  logic [CQ_BITS-1:0]   check_cq,
  input  logic [6:0]           check_slot,
  input  logic                 release_valid,

  output logic [CQ_COUNT-1:0]  nonempty          // queues that the arbiter may pick
);

  // QUEUE STATE
  // A popped slot keeps its next pointer while its release is in flight, and the tail
  // stays linked (tail_live) until the tail slot leaves the buffer. A cancelled chain
  // therefore still points at the current head, and a restore only moves the head.
  logic [6:0] head [CQ_COUNT];
  logic [6:0] tail [CQ_COUNT];
  logic [6:0] next_slot [CPL_SLOTS];
  logic [CQ_COUNT-1:0] held;
  logic [CQ_COUNT-1:0] tail_live;

  // POPPED STAGE
  // The head of a popped queue moves to the popped slot's successor one cycle later, so
  // no cycle looks up a slot's successor from a looked-up head. A pop of the same queue
  // in that cycle takes the successor through the bypass. A pop that took the last slot
  // clears held one cycle later, and its queue is hidden from the arbiter until then.
  logic popped_valid;
  logic popped_empties;                      // the popped slot was the last one held
  logic [CQ_BITS-1:0] popped_cq;
  logic [6:0] popped_slot;
  logic popped_advance;
  logic [6:0] successor;

  // LINK STAGE
  // The tail's next pointer is written one cycle after the push, so its decode comes
  // from a register. The successor read forwards a link still waiting.
  logic link_valid;
  logic [6:0] link_from;
  logic [6:0] link_to;

  // RELEASE STAGE
  logic leaving_tail;
  logic [CQ_BITS-1:0] leaving_cq;

  logic [CQ_COUNT-1:0] push_select;
  logic [CQ_COUNT-1:0] restore_select;
  logic [CQ_COUNT-1:0] advance_select;
  logic [CQ_COUNT-1:0] empty_select;
  logic [CQ_COUNT-1:0] release_select;
  logic bypass;
  logic pop_last;
  logic push_same;

  assign popped_advance = popped_valid && !popped_empties;
  assign successor = (link_valid && link_from == popped_slot) ? link_to : next_slot[popped_slot];
  assign bypass = popped_advance && popped_cq == pop_cq;

  assign pop_slot = bypass ? successor : head[pop_cq];
  assign pop_last = pop_slot == tail[pop_cq];
  assign push_same = push_valid && push_cq == pop_cq;
  assign pop_valid = pop_request
                  && !(popped_valid && popped_empties && popped_cq == pop_cq)
                  && !(restore_valid && restore_cq == pop_cq);

  always_comb begin
    for (int queue = 0; queue < CQ_COUNT; queue++) begin
      push_select[queue] = push_valid && push_cq == CQ_BITS'(queue);
      restore_select[queue] = restore_valid && restore_cq == CQ_BITS'(queue);
      advance_select[queue] = popped_advance && popped_cq == CQ_BITS'(queue);
      empty_select[queue] = popped_valid && popped_empties && popped_cq == CQ_BITS'(queue);
      release_select[queue] = release_valid && leaving_tail && leaving_cq == CQ_BITS'(queue);
    end
  end

  assign nonempty = held & ~empty_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      popped_valid <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      popped_valid <= pop_valid;
      link_valid <= push_valid && tail_live[push_cq];
    end
  end

  always_ff @(posedge clk) begin
    popped_empties <= pop_last && !push_same;
    popped_cq <= pop_cq;
    popped_slot <= pop_slot;
    link_from <= tail[push_cq];
    link_to <= push_slot;
    leaving_tail <= tail[check_cq] == check_slot && !(push_valid && push_cq == check_cq);
    leaving_cq <= check_cq;
  end

  // HEAD AND TAIL
  // A push writes the head only into an empty list, which a pending advance never is.
  always_ff @(posedge clk) begin
    for (int queue = 0; queue < CQ_COUNT; queue++) begin
      if (restore_select[queue]) begin
        head[queue] <= restore_slot;
      end else if (advance_select[queue]) begin
        head[queue] <= successor;
      end else if (push_select[queue] && (!held[queue] || empty_select[queue])) begin
        head[queue] <= push_slot;
      end
      if (push_select[queue]) begin
        tail[queue] <= push_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
      tail_live <= '0;
    end else begin
      for (int queue = 0; queue < CQ_COUNT; queue++) begin
        if (restore_select[queue] || push_select[queue]) begin
          held[queue] <= 1'b1;
        end else if (empty_select[queue]) begin
          held[queue] <= 1'b0;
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
    if (link_valid) begin
      next_slot[link_from] <= link_to;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (reset) !restore_valid || tail_live[restore_cq]);
  assert property (@(posedge clk) disable iff (reset) !(held[push_cq] && push_valid) || tail_live[push_cq]);

endmodule
