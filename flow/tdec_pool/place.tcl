# -----------------------------------------------------------------------------
# place.tcl : timing-driven global placement of the top
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/kit.tcl
set_thread_count 4

read_db $::env(RESULTS_DIR)/grid.odb
read_liberty $cell_lib
foreach lib $sram_libs { read_liberty $lib }
# Global placement alone reads the partition's view as the timer wrote it;
# every later stage reads the guarded view that sign-off reads. Timed by the
# guarded view, this placement put 9 points more of the rows below the
# partitions under cells, 92% of them after the clock tree, and the ECO had
# to carry cells far to fit its repairs (trials of release 1.2). A density
# limit on those rows changed the clock tree builder's balance instead: at
# 75% the pool's registers came out 1.8 ns later after the tree, behind the
# partitions' registers, and at 85% global routing overflowed.
read_liberty $::env(PARTITION_DIR)/tdec_subdecoder_${corner}.model.lib
read_sdc $::env(SDC)

source [file dirname [info script]]/../common/rc.tcl
set_routing_layers -signal Metal2-TopMetal1
source [file dirname [info script]]/../common/layers.tcl
set_global_routing_layer_adjustment TopMetal1 0.15
set_dont_use $dont_use_cells

# The own logic fills well under half of the strip and margin rows, so a low
# target keeps the scheduler and crossbar spread along the docks' edge.
global_placement -timing_driven -density 0.55

source [file dirname [info script]]/../common/spares.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(RESULTS_DIR)/global.odb
