# -----------------------------------------------------------------------------
# layout_pictures.tcl : small PNG views of a placed level
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/common/kit.tcl
set_thread_count 4

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
if {[info exists ::env(BLOCK_LEF)]} { read_lef $::env(BLOCK_LEF) }
read_def $::env(DEF)

# The viewer leaves out cells under about two pixels, so the picture keeps
# at least one pixel per 1.9 um of die.
set die_width [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set picture_width [expr {max(900, int(ceil($die_width / 1.9)))}]

# save_image takes display settings only as options outside the GUI.
proc display {settings} {
  set options {}
  foreach {name value} $settings { lappend options -display_option [list $name $value] }
  return $options
}

# Placement view
set placement {
  Layers/Metal1 false  Layers/Metal2 false  Layers/Metal3 false  Layers/Metal4 false
  Layers/Metal5 false  Layers/TopMetal1 false  Layers/TopMetal2 false
  Misc/Instances/names false  Misc/Regions true
}
save_image -width $picture_width {*}[display $placement] $::env(PICTURE)

# Supply grid view
if {[info exists ::env(GRID_PICTURE)]} {
  set grid {
    Layers/Metal1 false  Layers/Metal2 false  Layers/Metal3 false  Layers/Metal4 false
    Layers/Metal5 true  Layers/TopMetal1 true  Layers/TopMetal2 true
    Instances/StdCells/Sequential false  Instances/StdCells/Combinational false
    Misc/Instances/names false
  }
  save_image -width $picture_width {*}[display $grid] $::env(GRID_PICTURE)
}
