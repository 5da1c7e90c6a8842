# -----------------------------------------------------------------------------
# route.tcl : routing, fill and hold on extracted wires
# -----------------------------------------------------------------------------

source [file dirname [info script]]/reports.tcl

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# =============================================================================
# Global route
# =============================================================================

# Hold into the macros is repaired with 0.1 ns in hand, as after the tree.
set_clock_uncertainty -hold 0.10 [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13*"] -filter "name =~ *CLK"]

global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin 0.0
report_hold_domains "route, global" 0.05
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

filler_placement $fill_cells
global_connect

# Signal wires stay off Metal1 beyond the pins. The router takes the SRAMs'
# Metal1 along their edges for narrow shapes and ran wires 0.19 um from them,
# where the kit's rule for wide Metal1 (M1.e) wants 0.22 um.
detailed_route -bottom_routing_layer Metal2 -top_routing_layer $top_layer \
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

report_hold_domains "route, extracted" 0.05

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect

detailed_route -bottom_routing_layer Metal2 -top_routing_layer $top_layer \
  -output_drc $reports/route_drc.rpt -verbose 1

check_antennas -report_file $reports/route_antenna.rpt
report_south_band route

write_db  $::env(RESULTS_DIR)/routed.odb
write_def $::env(RESULTS_DIR)/routed.def
