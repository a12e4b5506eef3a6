// Key cache lookup: request crossbar, four cache banks, response crossbar and set maintenance.
module qe_lookup
  import qe_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_enable,
  input  logic                    init_active,
  input  logic [7:0]              init_index,

  // LOOKUP REQUESTS
  input  logic [LANES-1:0]        lookup_valid,
  input  logic [LANES-1:0][31:0]  lookup_key,

  // RESULTS
  output logic [LANES-1:0]        result_valid,
  output logic [LANES-1:0]        result_hit,
  output logic [LANES-1:0][7:0]   result_pd,
  output logic [LANES-1:0][63:0]  result_data,

  // BANK RESERVATION
  // Maintenance accepted at edge M raises its bank's bit at M and clears it
  // at M+2, so no lookup of that bank may be registered at M+1 or M+2. The
  // set is read at M+2 and written at M+3, and maint_done is high from M+4 to
  // M+5. A result before maint_done reflects the set before the operation,
  // and a result from maint_done on includes it. maint_ready is low for one
  // cycle after each accept.
  output logic [3:0]              bank_busy,

  // MAINTENANCE
  input  logic                    maint_valid,
  output logic                    maint_ready,
  input  logic                    maint_invalidate,
  input  logic [31:0]             maint_key,
  input  logic [7:0]              maint_pd,
  input  logic [63:0]             maint_data,
  output logic                    maint_done
);

  // REQUEST CROSSBAR
  logic [BANKS-1:0][LANES-1:0] bank_lanes;
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0][7:0] bank_set;

  qe_xbar_request #(
    .LANES (LANES)
  ) u_request (
    .lookup_valid (lookup_valid),
    .lookup_key   (lookup_key),
    .bank_lanes   (bank_lanes),
    .bank_read    (bank_read),
    .bank_set     (bank_set)
  );

  // COMPARE STAGE REGISTERS
  logic [LANES-1:0][TAG_BITS-1:0] lane_tag;
  logic [BANKS-1:0][LANES-1:0] bank_asked;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_tag[l] <= key_tag(lookup_key[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_asked <= '0;
    end else begin
      bank_asked <= bank_lanes;
    end
  end

  // MAINTENANCE SEQUENCE
  // Each operation steps through one-hot bank vectors: wait while lookups
  // registered before the reservation read the bank, read the set, write it.
  logic maint_accept;
  logic [BANKS-1:0] accept_bank;
  logic [BANKS-1:0] wait_bank;
  logic [BANKS-1:0] read_bank;
  logic [BANKS-1:0] write_bank;
  logic written;

  assign maint_accept = maint_valid & maint_ready;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      accept_bank[b] = maint_accept & (key_bank(maint_key) == 2'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      maint_ready <= 1'b0;
      wait_bank <= '0;
      read_bank <= '0;
      write_bank <= '0;
      bank_busy <= '0;
      written <= 1'b0;
      maint_done <= 1'b0;
    end else begin
      maint_ready <= ~init_active & ~maint_accept;
      wait_bank <= accept_bank;
      read_bank <= wait_bank;
      write_bank <= read_bank;
      bank_busy <= accept_bank | wait_bank;
      written <= |write_bank;
      maint_done <= written;
    end
  end

  // MAINTENANCE OPERANDS
  // Two copies, so a new operation can be accepted while the previous one
  // is merged.
  logic hold_clk;
  logic hold_invalidate;
  logic [KEY_BITS-1:0] hold_key;
  logic [PD_BITS-1:0] hold_pd;
  logic [63:0] hold_data;
  logic write_clk;
  logic write_invalidate;
  logic [KEY_BITS-1:0] write_key;
  logic [PD_BITS-1:0] write_pd;
  logic [63:0] write_data;

  qe_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (maint_accept),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_invalidate <= maint_invalidate;
    hold_key <= maint_key;
    hold_pd <= maint_pd;
    hold_data <= maint_data;
  end

  qe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (|read_bank),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_invalidate <= hold_invalidate;
    write_key <= hold_key;
    write_pd <= hold_pd;
    write_data <= hold_data;
  end

  // CACHE BANKS
  logic [BANKS-1:0][LANES-1:0] bank_hit;
  logic [BANKS-1:0][LANES-1:0][PD_BITS-1:0] bank_pd;
  logic [BANKS-1:0][LANES-1:0][63:0] bank_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    qe_cache_bank #(
      .LANES (LANES)
    ) u_bank (
      .clk              (clk),
      .test_enable      (test_enable),
      .init_active      (init_active),
      .init_index       (init_index),
      .lookup_read      (bank_read[b]),
      .lookup_set       (bank_set[b]),
      .lane_asked       (bank_asked[b]),
      .lane_tag         (lane_tag),
      .maint_read       (read_bank[b]),
      .maint_read_fill  (read_bank[b] & ~hold_invalidate),
      .maint_read_set   (key_set(hold_key)),
      .maint_write      (write_bank[b]),
      .maint_invalidate (write_invalidate),
      .maint_key        (write_key),
      .maint_pd         (write_pd),
      .maint_data       (write_data),
      .lane_hit         (bank_hit[b]),
      .lane_pd          (bank_pd[b]),
      .lane_data        (bank_data[b])
    );
  end

  // RESPONSE CROSSBAR
  logic [LANES-1:0][BANKS-1:0] lane_banks;
  logic [LANES-1:0][BANKS-1:0] lane_select;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign lane_banks[l][b] = bank_asked[b][l];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_select <= '0;
    end else begin
      lane_select <= lane_banks;
    end
  end

  qe_xbar_response #(
    .LANES (LANES)
  ) u_response (
    .clk          (clk),
    .reset        (reset),
    .lane_select  (lane_select),
    .bank_hit     (bank_hit),
    .bank_pd      (bank_pd),
    .bank_data    (bank_data),
    .result_valid (result_valid),
    .result_hit   (result_hit),
    .result_pd    (result_pd),
    .result_data  (result_data)
  );

  // CONTRACT CHECKS
  // Lanes asking one bank ask one set, no lookup meets a maintenance read or
  // write (bank_busy in the cycle before), and the sweep runs alone.
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int i = 0; i < LANES; i++) begin
        for (int j = 0; j < LANES; j++) begin
          assert (!(lookup_valid[i] && lookup_valid[j] && key_bank(lookup_key[i]) == key_bank(lookup_key[j]))
                  || key_set(lookup_key[i]) == key_set(lookup_key[j]));
        end
      end
      assert ((bank_read & (read_bank | write_bank)) == '0);
      assert (!(init_active && (bank_read != '0 || maint_accept || wait_bank != '0 || read_bank != '0 || write_bank != '0)));
    end
  end

endmodule
