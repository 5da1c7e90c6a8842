# -----------------------------------------------------------------------------
# finish.tcl : pool extraction, final timing and netlist
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/../common/clock.tcl
set_thread_count 4

read_db $::env(RESULTS_DIR)/eco.odb
source [file dirname [info script]]/../common/corners.tcl
# The partition's views as the timer wrote them, without the hand-off guard band
read_liberty -corner slow $::env(PARTITION_DIR)/tdec_subdecoder_slow_1p08V_125C.model.lib
read_liberty -corner fast $::env(PARTITION_DIR)/tdec_subdecoder_fast_1p32V_m40C.model.lib

source [file dirname [info script]]/../common/finish.tcl
