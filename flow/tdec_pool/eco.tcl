# -----------------------------------------------------------------------------
# eco.tcl : shift-mode hold repair on the routed pool
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/../common/clock.tcl
set_thread_count 4

read_db $::env(RESULTS_DIR)/routed.odb
source [file dirname [info script]]/../common/corners.tcl
read_liberty -corner slow $::env(PARTITION_DIR)/tdec_subdecoder_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PARTITION_DIR)/tdec_subdecoder_fast_1p32V_m40C.lib

# In shift the APB registers are clocked from clk through the test clock
# mux, whose branch is shorter than the mean arrival that the port budgets
# count from, so the APB outputs and the APB link's synchronizer inputs miss
# hold in that mode alone. The routed pool is timed here with the shift
# constraints, and slew, load and hold are repaired. Load is repaired too
# because the routed wire from a partition's scan output to the south edge
# can pass the partition pin's load limit, which placement only estimates.
set ::clock_tree_built 1
read_sdc [regsub {\.flow\.sdc$} $::env(SDC) .shift.sdc]

source [file dirname [info script]]/../common/rc.tcl
set_routing_layers -signal Metal2-TopMetal1
source [file dirname [info script]]/../common/layers.tcl
set_global_routing_layer_adjustment TopMetal1 0.15
set_dont_use $dont_use_cells

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# =============================================================================
# Slew and hold in shift
# =============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts "eco: shift hold before repair"
report_worst_slack -min

remove_fillers
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
  -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antenna.rpt

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts "eco: shift hold after repair"
report_worst_slack -min

write_db $::env(RESULTS_DIR)/eco.odb
