# -----------------------------------------------------------------------------
# eco.tcl : shift-mode and output hold repair on the routed pool
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/../common/clock.tcl
source [file dirname [info script]]/../common/reports.tcl
set_thread_count 4

read_db $::env(RESULTS_DIR)/routed.odb
source [file dirname [info script]]/../common/corners.tcl
read_liberty -corner slow $::env(PARTITION_DIR)/tdec_subdecoder_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PARTITION_DIR)/tdec_subdecoder_fast_1p32V_m40C.lib

# In shift the APB registers are clocked from clk through the test clock
# mux, and the tree stage balances that branch to the core registers' mean
# arrival; what hold the routed wires leave in that mode is repaired here.
# The routed pool is timed with the shift constraints, and slew, load and
# hold are repaired. Load is repaired too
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

# Where each routed cell stands before the repairs. The APB logic lies in the
# south band below the partitions, 36,300 um2 of rows. In a trial layout
# (run R22) the route stage's hold repair left them 96% full, the ECO's
# repairs there needed more room than was left, and 124 cells moved more
# than 20 um, up to 1.69 mm into the strip, which left the router 461
# violations. The stage stops before routing once any cell moves further
# than this; in R21 the band was 81% full and no cell moved more than
# 43.4 um.
set eco_move_limit_um 100.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set routed_locations [dict create]
foreach inst [$block getInsts] { dict set routed_locations [$inst getName] [$inst getLocation] }

# =============================================================================
# Slew and hold in shift
# =============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts "eco: shift hold before repair"
report_worst_slack -min

# Sign-off takes the slow corner at maximum RC, 1.12 times the nominal
# extraction here, so slew and load are repaired with that much in hand.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
# As in func, the outputs' hold is repaired against a budget 0.2 ns tighter
# than the pool's own mean arrival, which lies ahead of the mean over both
# levels. Without it, APB read-data outputs passed hold here by a few ps in a
# trial of release 1.2 and missed it by up to 77 ps in flat timing.
set shift [at_mean_arrival clk]
set_output_delay {*}$shift -min -0.2 [get_ports -filter "direction == output" {desc_* llr_* dec_* apb_*}]
report_hold_domains "eco, shift" 0.05
repair_timing -hold -hold_margin 0.05 -skip_size_down

# =============================================================================
# Output hold in func against the mean of both levels
# =============================================================================

# The route stage repaired the outputs' hold against a budget 0.2 ns
# tighter than the pool's own, for the reason given there; the same is
# repaired here on the routed wires.
read_sdc [regsub {\.flow\.sdc$} $::env(SDC) .func.sdc]
set core [at_mean_arrival clk]
set_output_delay {*}$core -min -0.2 [get_ports -filter "direction == output" {desc_* llr_* dec_*}]
report_hold_domains "eco, func outputs" 0.05
repair_timing -hold -hold_margin 0.05 -skip_size_down

# Hold repair may otherwise size a driver down to add delay. In run R19 it
# took the sg13g2_buf_8 that drives an APB write-data bit 1.7 mm up to the
# control registers down to sg13g2_buf_1, which then drove 305 fF against
# the 300 fF limit. Slew and load are repaired once more after both hold
# repairs.
repair_design -slew_margin 15 -cap_margin 15

detailed_placement
report_south_band eco

set far_moves {}
set moved_cells 0
set longest_move 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_locations $name]} { continue }
  lassign [dict get $routed_locations $name] x0 y0
  lassign [$inst getLocation] x y
  set moved [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
  if {$moved > 0} { incr moved_cells }
  set longest_move [expr {max($longest_move, $moved)}]
  if {$moved > $eco_move_limit_um} { lappend far_moves [list $name $moved] }
}
set far_moves [lsort -real -decreasing -index 1 $far_moves]
puts [format "eco: %d routed cells moved, the furthest by %.1f um" $moved_cells $longest_move]
puts "eco: [llength $far_moves] cells moved more than $eco_move_limit_um um"
if {[llength $far_moves] > 0} {
  lassign [lindex $far_moves 0] name moved
  error "eco: [llength $far_moves] cells moved more than $eco_move_limit_um um, the furthest $name by [format %.1f $moved] um"
}
global_route -end_incremental
filler_placement $fill_cells
global_connect

detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
  -output_drc $reports/eco_drc.rpt -verbose 1

# Limits on the routed wires. In the first layout of release 1.6 a scan
# net from wdata_q[31] reached 2.52 ns of slew at sign-off against a limit
# of 2.507 ns, after passing the repairs above on estimated wires.
source [file dirname [info script]]/routed_limits.tcl
repair_routed_limits $reports eco
check_antennas -report_file $reports/eco_antenna.rpt

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts "eco: shift hold after repair"
report_worst_slack -min

write_db $::env(RESULTS_DIR)/eco.odb
