# -----------------------------------------------------------------------------
# eqcheck_netlist.tcl : netlist of the placed level for eqcheck
# -----------------------------------------------------------------------------

set_thread_count 4

read_db $::env(RESULTS_DIR)/placed.odb

file mkdir $::env(RESULTS_DIR)/eqcheck
write_verilog $::env(RESULTS_DIR)/eqcheck/placed.v
