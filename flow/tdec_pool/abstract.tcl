# -----------------------------------------------------------------------------
# abstract.tcl : pool LEF and timing view for chip integration
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/../common/views.tcl
set_thread_count 4

set corner $::env(CORNER)
set ::clock_tree_built 1

read_db $::env(RESULTS_DIR)/final.odb
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}.lib
foreach master $sram_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
}
read_liberty $::env(PARTITION_DIR)/tdec_subdecoder_${corner}.lib

# As for the partition, the view is taken with ideal input edges, and the
# chip adds its own drivers.
read_sdc [constraints_without_drivers $::env(SDC) $::env(RESULTS_DIR)/views_$corner.sdc]
set_input_transition 0 [all_inputs]
source [file dirname [info script]]/../common/rc.tcl
read_spef $::env(SPEF)

write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/tdec_pool.lef
# The timer's view, which the build gives its guard band
write_timing_model $::env(MODEL_LIB)
