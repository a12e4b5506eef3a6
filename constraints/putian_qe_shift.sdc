# CLOCK TREE STATE
# The flow sets clock_tree_built to 1 once the tree exists and reads this file again; sign-off reads it that way too.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# CLOCKS
# Times are in ps and loads in fF, the units of the ASAP7 Liberty.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift and capture at the tester's 100 MHz. scan_en is not held by case analysis: it is timed as an input of
# clk_core (below), so its net to the SE pin of every scan flop and the test enable of every clock gate is checked
# for setup and hold, and both the scan and the functional data inputs of the scan flops are timed.

# LONG-LIFE OVERLAY
source build/flow/overlay/putian_qe_overlay.tcl

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {mem_req_valid mem_req_data* mem_rsp_ready}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

# CLK_CORE: SCAN CHAINS 0 TO 14
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# CLK_CORE: OTHER PORTS
set core_inputs [get_ports {db_valid db_data* df_ready wr_valid wr_data* wr_tag* cq_ready tx_ready cpl_valid cpl_data*
  mem_req_ready mem_rsp_valid mem_rsp_tag* mem_rsp_data*}]
set core_outputs [get_ports {db_ready df_valid df_data* wr_ready cq_valid cq_addr* cq_data* tx_valid tx_data* cpl_ready
  mem_req_valid mem_req_data* mem_rsp_ready}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# CLK_RING: SCAN CHAIN 15
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# CLK_RING: REGISTER RING
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# ring_node_id is a strap, tied differently for each instance and never changed while a clock runs.
# It is still timed with the ring budget, so no exception is needed and its registers keep a hold check.
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_node_id*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_node_id*]

# CROSSINGS BETWEEN CLK_CORE AND CLK_RING
# The clocks are asynchronous in shift too. Chains never mix the clocks, and the functional crossings keep their
# synchronizers, so each path is bounded to one shift period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# RESETS
# rst_core_n and rst_ring_n are asserted asynchronously and reach only the qe_reset_sync flops, which release them
# on their own clock. The wire to those flops is bounded to one shift period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
