# -----------------------------------------------------------------------------
# place_detail.tcl : repair, legalisation and placed timing
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/kit.tcl
set_thread_count 4

read_db $::env(RESULTS_DIR)/stitched.odb
read_liberty $cell_lib
foreach lib $sram_libs { read_liberty $lib }
read_sdc $::env(SDC)

source [file dirname [info script]]/../common/rc.tcl
set_routing_layers -signal Metal2-Metal5
source [file dirname [info script]]/../common/layers.tcl
set_dont_use $dont_use_cells

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Every output comes straight from a register in the dock. Each port gets a
# buffer of its own, kept in the dock's fence with the boundary registers, so
# that the pool's wire never loads the logic directly.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

set block [ord::get_db_block]
set dock  [$block findRegion dock]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} { continue }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} { $dock addInst [$iterm getInst] }
  }
}

source [file dirname [info script]]/../common/place_detail.tcl
