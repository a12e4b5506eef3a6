// One two-way cache bank: tag and data macros, per-lane compare and way select, set maintenance.
module qe_cache_bank
  import qe_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                               clk,
  input  logic                               test_enable,
  input  logic                               init_active,
  input  logic [7:0]                         init_index,

  // LOOKUP READ AND COMPARE
  input  logic                               lookup_read,          // read lookup_set at the next edge
  input  logic [7:0]                         lookup_set,
  input  logic [LANES-1:0]                   lane_asked,           // lanes whose read the macros hold now
  input  logic [LANES-1:0][TAG_BITS-1:0]     lane_tag,

  // MAINTENANCE
  input  logic                               maint_read,           // read maint_read_set at the next edge
  input  logic                               maint_read_fill,
  input  logic [7:0]                         maint_read_set,
  input  logic                               maint_write,          // write the merged set at the next edge
  input  logic                               maint_invalidate,
  input  logic [KEY_BITS-1:0]                maint_key,
  input  logic [PD_BITS-1:0]                 maint_pd,
  input  logic [63:0]                        maint_data,

  // BANK OUTPUT REGISTERS
  output logic [LANES-1:0]                   lane_hit,
  output logic [LANES-1:0][PD_BITS-1:0]      lane_pd,
  output logic [LANES-1:0][63:0]             lane_data
);

  // MACRO CONTROLS
  logic tag_enable;
  logic data_enable;
  logic macro_write;
  logic [7:0] address;
  logic [7:0] maint_write_set;

  assign maint_write_set = key_set(maint_key);
  assign tag_enable = lookup_read | maint_read | maint_write | init_active;
  assign data_enable = lookup_read | maint_read_fill | (maint_write & ~maint_invalidate) | init_active;
  assign macro_write = maint_write | init_active;

  // One AND-OR level, since lookups, maintenance and the sweep never share a cycle.
  assign address = ({8{lookup_read}} & lookup_set)
                 | ({8{maint_read}} & maint_read_set)
                 | ({8{maint_write}} & maint_write_set)
                 | ({8{init_active}} & init_index);

  // MACROS
  logic [63:0] tag_read_data;
  logic [63:0] tag_write_data;
  logic [127:0] data_read_data;
  logic [127:0] data_write_data;

  qe_sram_256x64 u_tag (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (macro_write),
    .address    (address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data)
  );

  qe_sram_256x128 u_data (
    .clk        (clk),
    .enable     (data_enable),
    .write      (macro_write),
    .address    (address),
    .write_data (data_write_data),
    .read_data  (data_read_data)
  );

  tag_way_t [1:0] tag_way;
  data_way_t [1:0] data_way;

  assign tag_way = tag_read_data;
  assign data_way = data_read_data;

  // SET MERGE
  // The write data comes straight from the read of the cycle before, which the
  // bank reservation keeps free of lookups.
  logic [TAG_BITS-1:0] maint_tag;
  logic victim;

  assign maint_tag = key_tag(maint_key);

  // Victim: an invalid way, way 0 first, else key bit 18.
  always_comb begin
    if (!tag_way[0].valid) begin
      victim = 1'b0;
    end else if (!tag_way[1].valid) begin
      victim = 1'b1;
    end else begin
      victim = maint_key[18];
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_way
    logic key_match;
    tag_way_t tag_merged;
    data_way_t data_merged;

    assign key_match = tag_way[w].tag == maint_tag;

    always_comb begin
      tag_merged = tag_way[w];
      data_merged = data_way[w];
      if (maint_invalidate) begin
        tag_merged.valid = tag_way[w].valid & ~key_match;
      end else if (victim == 1'(w)) begin
        tag_merged.reserved = 1'b0;
        tag_merged.pd = maint_pd;
        tag_merged.valid = 1'b1;
        tag_merged.tag = maint_tag;
        data_merged = maint_data;
      end
    end

    // The sweep writes zero, which leaves every way invalid.
    assign tag_write_data[32*w +: 32] = {32{~init_active}} & tag_merged;
    assign data_write_data[64*w +: 64] = {64{~init_active}} & data_merged;
  end

  // LANE COMPARE, WAY SELECT AND BANK OUTPUT REGISTERS
  // Way 0 wins a double hit, and a miss gives zero pd and data. A lane's
  // registers load only in the cycle after its own read, the one cycle in
  // which the macro outputs are valid.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [1:0] match;
    logic [1:0] select;
    logic lane_clk;
    logic hit;
    logic [PD_BITS-1:0] pd;
    logic [63:0] data;

    assign match[0] = tag_way[0].valid & (tag_way[0].tag == lane_tag[l]);
    assign match[1] = tag_way[1].valid & (tag_way[1].tag == lane_tag[l]);
    assign select[0] = match[0];
    assign select[1] = match[1] & ~match[0];

    qe_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_asked[l]),
      .test_enable (test_enable),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      hit <= |match;
      pd <= ({PD_BITS{select[0]}} & tag_way[0].pd) | ({PD_BITS{select[1]}} & tag_way[1].pd);
      data <= ({64{select[0]}} & data_way[0]) | ({64{select[1]}} & data_way[1]);
    end

    assign lane_hit[l] = hit;
    assign lane_pd[l] = pd;
    assign lane_data[l] = data;
  end

endmodule
