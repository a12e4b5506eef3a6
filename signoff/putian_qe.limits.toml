kind = "block"
kit = "asap7"

# Planned size from trial synthesis (122,162 cells with LANES = 4); the
# first estimate of 50,000 left out the flop storage of the miss buffer,
# skid buffer and completion lists.
cells = 122000

[limits]
ir_drop_pct = 3          # static drop per rail
clock_slew_ps = 60       # overlay: 60 ps on clock nets

[routing]
top_layer = "M7"         # signals and clocks on M1 to M7
top_supply_layer = "M9"  # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeregfile_128x64 = 0.6

[timing]
max_slew_ns = 0.100      # overlay: 100 ps on data nets

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["db_*", "df_*", "wr_*", "cq_*"]    # west, host interface
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["tx_*", "cpl_*"]                   # east, transport engine
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["mem_*"]                           # north, context memory controller
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["ring_*"]                          # south, register ring
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# PORTS, SCAN AND SHIFT MODE
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["mem_*"]
load_ff = 10.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND LATENCY (sustained workload of the testbench)
[[goal]]
figure = "bench_wr_per_kcycle"     # FIGURE wr_per_kcycle: work requests accepted per 1000 cycles
min = 950

[[goal]]
figure = "bench_cpl_per_kcycle"    # FIGURE cpl_per_kcycle: completions accepted per 1000 cycles
min = 950

[[goal]]
figure = "bench_max_hit_latency"   # FIGURE hit_latency: cycles, west accept to east valid, hit without contention
max = 10

# OUTLINE (fixed at RTL freeze: die 197.694 x 294.300 um, 1.5:1, 52% start)
[[goal]]
figure = "die_area_um2"
max = 58182
