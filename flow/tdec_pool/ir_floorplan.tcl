# -----------------------------------------------------------------------------
# ir_floorplan.tcl : static IR drop of the top grid before placement
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/kit.tcl
set_thread_count 4

read_db $::env(RESULTS_DIR)/grid.odb
read_liberty $cell_lib
foreach lib $sram_libs { read_liberty $lib }
read_liberty $::env(PARTITION_DIR)/tdec_subdecoder_${corner}.lib
read_sdc $::env(SDC)
source [file dirname [info script]]/../common/rc.tcl

source [file dirname [info script]]/ir_load.tcl

# -----------------------------------------------------------------------------
# Analysis from the taps
# -----------------------------------------------------------------------------

foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $ir_dir/${net}_taps.src \
    -voltage_file $ir_dir/${net}_floorplan.csv -enable_em -em_outfile $ir_dir/${net}_floorplan_em.csv
}
