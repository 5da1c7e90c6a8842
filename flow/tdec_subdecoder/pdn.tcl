# -----------------------------------------------------------------------------
# pdn.tcl : partition supply grid and TopMetal1 supply pins
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/kit.tcl
set_thread_count 4

read_db $::env(RESULTS_DIR)/scan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($dbu)}]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# The TopMetal1 straps are the partition's supply pins. VDD lies on the centre
# line and every pitch from it, VSS half a pitch off, so the set is the same
# in R0, MX, MY and R180 and meets the top's TopMetal2 straps in every
# instance. The pitch divides the width plus the top's column channel.
set strap_pitch 81.6
set strap_width 6.0
set ground_first [expr {fmod($width / 2.0 + $strap_pitch / 2.0, $strap_pitch)}]
set strap_offset $ground_first

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

# Metal5 straps cross the macros' upright Metal4 supply pins. The VDD! pins
# along the pin edge are 38.8 um long and the smallest macro's VDDARRAY! pins
# 18.9 um, so a VDD strap every 15 um meets both in either orientation.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# -----------------------------------------------------------------------------
# Local straps at the hot spots
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/local_straps.tcl

# The dock draws its current through rails that run up to 40.8 um from a via
# stack, and 70 um at the outline beside the last VDD strap. It is the
# south-strip area east of the extrinsic macros, whose blockage ends at its
# west edge.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == 0 && [$box yMin] == 0} {
    set dock [list [expr {[$box xMax] / double($dbu)}] 0.0 $width [expr {[$box yMax] / double($dbu)}]]
  }
}
set unstrapped [supply_shape_ids]
add_local_straps dock {*}$dock
write_supply_shapes_since $unstrapped $::env(RESULTS_DIR)/local_straps.csv

# The rails reach the outline, where the grid generator makes Metal1 pins of
# their ends. Only the TopMetal1 straps are meant as supply pins.
foreach name {VDD VSS} {
  foreach pin [[$block findBTerm $name] getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} { odb::dbBox_destroy $box }
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db  $::env(RESULTS_DIR)/grid.odb
write_def $::env(RESULTS_DIR)/grid.def
