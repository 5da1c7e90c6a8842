# -----------------------------------------------------------------------------
# mode_constraints.tcl : a routed level's constraints in one mode
# -----------------------------------------------------------------------------

source [file dirname [info script]]/common/kit.tcl
set_thread_count 4

read_db $::env(RESULTS_DIR)/final.odb
source [file dirname [info script]]/common/corners.tcl
if {$::env(LEVEL) eq "tdec_pool"} {
  read_liberty -corner slow $::env(PARTITION_DIR)/tdec_subdecoder_slow_1p08V_125C.lib
  read_liberty -corner fast $::env(PARTITION_DIR)/tdec_subdecoder_fast_1p32V_m40C.lib
}

# The port budgets are written against the routed tree's mean arrival, as
# the final timing of the level reads them.
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL).$::env(MODE).sdc
write_sdc $::env(OUTPUT)
