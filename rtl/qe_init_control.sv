// Initialization sweep and drain time after each core reset.
module qe_init_control
  import qe_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  output logic       init_active,
  output logic [7:0] init_index,
  output logic       drain_active,
  output logic       sweep_done
);

  localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES);

  logic sweep_last;
  logic drain_last;
  logic [DRAIN_BITS-1:0] drain_count;

  assign sweep_last = init_active & (init_index == 8'(INIT_CYCLES - 1));
  assign drain_last = drain_count == DRAIN_BITS'(DRAIN_CYCLES - 1);

  // SWEEP
  always_ff @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b0;
      init_index <= '0;
      sweep_done <= 1'b0;
    end else begin
      init_active <= ~sweep_done & ~sweep_last;
      if (init_active) begin
        init_index <= init_index + 8'd1;
      end
      if (sweep_last) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // DRAIN
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_active <= 1'b0;
      drain_count <= '0;
    end else if (sweep_last) begin
      drain_active <= 1'b1;
    end else if (drain_active) begin
      drain_count <= drain_count + 1'b1;
      if (drain_last) begin
        drain_active <= 1'b0;
      end
    end
  end

endmodule
