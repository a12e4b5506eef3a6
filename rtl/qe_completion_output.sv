// Skid buffer and port registers of the completion records sent west.
module qe_completion_output #(
  parameter int DEPTH = 5,
  parameter int WIDTH = 184
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             port_reset,
  input  logic             test_enable,

  // record from the release pipeline, never refused
  input  logic             record_valid,
  input  logic [WIDTH-1:0] record,
  output logic [2:0]       held,               // records waiting in the skid buffer

  // port registers
  output logic             port_valid,
  input  logic             port_ready,
  output logic [WIDTH-1:0] port_record
);

  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic port_free;
  logic bypass;
  logic push;
  logic pop;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  assign port_free = !port_valid || port_ready;
  assign bypass = record_valid && held == 3'd0 && port_free;
  assign push = record_valid && !bypass;
  assign pop = held != 3'd0 && port_free;

  // SKID ENTRIES
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic [WIDTH-1:0] stored;

    qe_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 3'(slot)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[slot])
    );

    always_ff @(posedge entry_clk[slot]) begin
      stored <= record;
    end

    assign entry[slot] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      held <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == 3'(DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 3'(DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
      end
      held <= held + 3'(push) - 3'(pop);
    end
  end

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (port_reset) begin
      port_valid <= 1'b0;
    end else if (port_free) begin
      port_valid <= held != 3'd0 || record_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      port_record <= entry[read_pointer];
    end else if (bypass) begin
      port_record <= record;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (reset) !push || held < 3'(DEPTH));

endmodule
