# -----------------------------------------------------------------------------
# finish.tcl : extraction, final timing and netlist of a level
# -----------------------------------------------------------------------------

source [file dirname [info script]]/reports.tcl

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

report_stage_timing $reports/final

# =============================================================================
# Hand-off constraints
# =============================================================================

write_sdc $results/final.sdc
