# -----------------------------------------------------------------------------
# finish.tcl : partition extraction, final timing and netlist
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/../common/clock.tcl
set_thread_count 4

read_db $::env(RESULTS_DIR)/routed.odb
source [file dirname [info script]]/../common/corners.tcl

source [file dirname [info script]]/../common/finish.tcl
