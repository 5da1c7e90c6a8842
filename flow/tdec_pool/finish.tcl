# -----------------------------------------------------------------------------
# finish.tcl : pool extraction, final timing and netlist
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/../common/clock.tcl
set_thread_count 4

read_db $::env(RESULTS_DIR)/eco.odb
source [file dirname [info script]]/../common/corners.tcl
read_liberty -corner slow $::env(PARTITION_DIR)/tdec_subdecoder_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PARTITION_DIR)/tdec_subdecoder_fast_1p32V_m40C.lib

# The final figures and the hand-off constraints are those of the functional
# mode, with the port budgets resolved against the routed tree's mean
# arrival.
set ::clock_tree_built 1
read_sdc [regsub {\.flow\.sdc$} $::env(SDC) .func.sdc]

set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports

# =============================================================================
# Database, netlist and parasitics
# =============================================================================

write_db      $results/final.odb
write_def     $results/final.def
write_verilog $results/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef

read_spef -corner slow $results/final.spef
read_spef -corner fast $results/final.spef

# =============================================================================
# Final timing
# =============================================================================

report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_clock_tree_figures $reports/final_clock.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -digits 3 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.rpt

# =============================================================================
# Hand-off constraints
# =============================================================================

write_sdc $results/final.sdc
