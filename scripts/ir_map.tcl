# -----------------------------------------------------------------------------
# ir_map.tcl : IR drop map of the top grid, as a grid dump
# -----------------------------------------------------------------------------

# The drop map is a heat map of the layout viewer, which fills it only with
# the GUI running. Run as: openroad -no_init -gui scripts/ir_map.tcl, with
# QT_QPA_PLATFORM=offscreen.
source [file dirname [info script]]/../flow/common/kit.tcl
set_thread_count 4

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_lef $::env(PARTITION_DIR)/tdec_subdecoder.lef
read_liberty $cell_lib
foreach lib $sram_libs { read_liberty $lib }
read_liberty $::env(PARTITION_DIR)/tdec_subdecoder_${corner}.lib
read_def $::env(RESULTS_DIR)/grid.def

source [file dirname [info script]]/../flow/tdec_pool/ir_load.tcl

foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $ir_dir/${net}_taps.src
  gui::set_heatmap IRDrop Net $net
  gui::set_heatmap IRDrop Layer TopMetal2
  gui::set_heatmap IRDrop rebuild
  gui::dump_heatmap IRDrop $ir_dir/${net}_map.csv
}
exit
