# -----------------------------------------------------------------------------
# route.tcl : partition antenna diodes, routing and fill
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/../common/clock.tcl
source [file dirname [info script]]/../common/diodes.tcl
set_thread_count 4

read_db $::env(RESULTS_DIR)/cts.odb
source [file dirname [info script]]/../common/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

source [file dirname [info script]]/../common/rc.tcl
set_routing_layers -signal Metal2-Metal5
source [file dirname [info script]]/../common/layers.tcl
set_dont_use $dont_use_cells

# Hold into the macros is repaired with 0.1 ns in hand, as after the tree.
set_clock_uncertainty -hold 0.10 [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13*"] -filter "name =~ *CLK"]

set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# =============================================================================
# Diodes at the inputs
# =============================================================================

# The pool's wires reach the gates behind every input pin, and the
# partition's own check cannot see them. Each input net gets a diode at its
# pin inside the dock's fence, which covers whatever wire the pool adds.
set dock [$block findRegion dock]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} { continue }
  lassign [port_location [$bterm getName]] x y
  add_diode [$bterm getNet] $x [expr {$y + 4.0}] input_diode_[regsub -all {\W} [$bterm getName] _] $dock
}
global_connect
detailed_placement

# =============================================================================
# Global route
# =============================================================================

global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -congestion_report_file $reports/route_congestion.rpt

repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/global_route.odb

# =============================================================================
# Fill and detailed route
# =============================================================================

# Plain fill only. The kit's decap cells break Metal1 spacing (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Signal wires stay off Metal1 beyond the pins. The router takes the SRAMs'
# Metal1 along their edges for narrow shapes and ran wires 0.19 um from them,
# where the kit's rule for wide Metal1 (M1.e) wants 0.22 um.
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $reports/route_drc.rpt -verbose 1

# =============================================================================
# Hold on extracted wires
# =============================================================================

# The port budgets count from the register nearest the mean arrival, which
# moves by a few tens of ps once the wires are extracted, and hold at the
# fast corner moves with it. Hold is repaired once more on the extracted
# wires, and the new buffers are routed in place.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_worst_slack -min

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $reports/route_drc.rpt -verbose 1

check_antennas -report_file $reports/route_antenna.rpt

write_db  $::env(RESULTS_DIR)/routed.odb
write_def $::env(RESULTS_DIR)/routed.def
