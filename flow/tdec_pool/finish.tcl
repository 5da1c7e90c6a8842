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

source [file dirname [info script]]/../common/finish.tcl
