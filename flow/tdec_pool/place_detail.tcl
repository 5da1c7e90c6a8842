# -----------------------------------------------------------------------------
# place_detail.tcl : repair, legalisation and placed timing of the top
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/kit.tcl
set_thread_count 4

read_db $::env(RESULTS_DIR)/stitched.odb
read_liberty $cell_lib
foreach lib $sram_libs { read_liberty $lib }
read_liberty $::env(PARTITION_DIR)/tdec_subdecoder_${corner}.lib
read_sdc $::env(SDC)

source [file dirname [info script]]/../common/rc.tcl
set_routing_layers -signal Metal2-TopMetal1
source [file dirname [info script]]/../common/layers.tcl
set_global_routing_layer_adjustment TopMetal1 0.15
set_dont_use $dont_use_cells

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# The spare cells stand on free row sites of their groups, and they keep
# them through the repairs and legalisation below. The spare flops are not
# held, for the tree builder, and in the first layout of release 1.6 one of
# them and a tie cell of its group went from the south band to the strip,
# 1.66 mm from the rest of the group.
set spare_insts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend spare_insts $inst
  }
}

# -----------------------------------------------------------------------------
# Tie cells
# -----------------------------------------------------------------------------

# Synthesis leaves one tie cell behind a buffer tree for all the reset pins
# held high, and a branch of it ran from the strip down to the south margin
# on a unit buffer. The tree is taken out, and each load gets a tie cell of
# its own beside it. The held spare buffers stay on their group's tie cell.
set block [ord::get_db_block]
set tie_buffers {}
set tie_nets {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend tie_nets [$iterm getNet] }
    }
  }
}
while {[llength $tie_nets] > 0} {
  set net [lindex $tie_nets 0]
  set tie_nets [lrange $tie_nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend tie_buffers [$inst getName]
      lappend tie_nets [[$inst findITerm X] getNet]
    }
  }
}
remove_buffers [get_cells $tie_buffers]
repair_tie_fanout -separation 2.0

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# The outputs come straight from registers, so every port gets a buffer of
# its own beside its pin.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

source [file dirname [info script]]/../common/place_detail.tcl

foreach inst $spare_insts { $inst setPlacementStatus PLACED }
write_db $::env(RESULTS_DIR)/placed.odb
write_def $::env(RESULTS_DIR)/placed.def
