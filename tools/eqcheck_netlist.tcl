# -----------------------------------------------------------------------------
# eqcheck_netlist.tcl : netlist of the placed level, or of the stage that
# STAGE names, for eqcheck
# -----------------------------------------------------------------------------

set_thread_count 4

set stage placed
if {[info exists ::env(STAGE)] && $::env(STAGE) ne ""} {
  set stage $::env(STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb

file mkdir $::env(RESULTS_DIR)/eqcheck
write_verilog $::env(RESULTS_DIR)/eqcheck/placed.v
