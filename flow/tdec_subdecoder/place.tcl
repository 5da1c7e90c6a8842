# -----------------------------------------------------------------------------
# place.tcl : timing-driven global placement of the partition
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/kit.tcl
set_thread_count 4

read_db $::env(RESULTS_DIR)/grid.odb
read_liberty $cell_lib
foreach lib $sram_libs { read_liberty $lib }
read_sdc $::env(SDC)

source [file dirname [info script]]/../common/rc.tcl
set_routing_layers -signal Metal2-Metal5
source [file dirname [info script]]/../common/layers.tcl
set_dont_use $dont_use_cells

# The band runs at 53% and the dock fence at half that, so a target a little
# over the band's fill spreads the engine without pushing it under the banks.
global_placement -timing_driven -density 0.62

source [file dirname [info script]]/../common/spares.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(RESULTS_DIR)/global.odb
