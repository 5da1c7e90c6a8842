# -----------------------------------------------------------------------------
# routed_pictures.tcl : small PNG views of a routed level
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/common/kit.tcl
set_thread_count 4

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
if {[info exists ::env(BLOCK_LEF)]} { read_lef $::env(BLOCK_LEF) }
read_def $::env(DEF)

proc display {settings} {
  set options {}
  foreach {name value} $settings { lappend options -display_option [list $name $value] }
  return $options
}

set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 900}]

# Signal routing, supply layers hidden
set routing {
  Layers/TopMetal2 false  Nets/Power false  Nets/Ground false
  Misc/Instances/names false
}
save_image -width $width {*}[display $routing] $::env(PICTURE)

# Clock nets alone over the placement
if {[info exists ::env(CLOCK_PICTURE)]} {
  set clock {
    Nets/Signal false  Nets/Power false  Nets/Ground false  Nets/Reset false
    Nets/Clock true
    Layers/TopMetal2 false  Misc/Instances/names false
  }
  save_image -width $width {*}[display $clock] $::env(CLOCK_PICTURE)
}
