# -----------------------------------------------------------------------------
# cts.tcl : port budgets, repair and reports on a built tree
# -----------------------------------------------------------------------------

source [file dirname [info script]]/reports.tcl

# =============================================================================
# Port budgets on the built tree
# =============================================================================

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# =============================================================================
# Repair
# =============================================================================

# Hold into the macros is repaired with 0.1 ns in hand, twice the margin
# elsewhere. The kit's SRAMs have needed that much to pass sign-off.
set_clock_uncertainty -hold 0.10 [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13*"] -filter "name =~ *CLK"]

repair_timing -setup -setup_margin 0.0
report_hold_domains cts 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
report_south_band cts

# =============================================================================
# Reports
# =============================================================================

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
estimate_parasitics -placement
report_stage_timing $reports/cts

write_db $::env(RESULTS_DIR)/cts.odb
