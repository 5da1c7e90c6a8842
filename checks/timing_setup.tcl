# -----------------------------------------------------------------------------
# timing_setup.tcl : inputs and kit views of the timing checks
# -----------------------------------------------------------------------------

# Each input that the environment names must exist. The calling check's
# give_up prints the error in its own format.
proc require_files {names} {
  foreach name $names {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
      give_up "$name [expr {[info exists ::env($name)] ? $::env($name) : {unset}}] does not exist"
    }
  }
}

# The kit's technology, cells and SRAMs at one corner
proc read_kit_views {corner} {
  global kit_dir tech_lef cell_lef sram_masters sram_corner
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters { read_lef $kit_dir/sg13g2_sram/lef/$master.lef }

  read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}.lib
  foreach master $sram_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
  }
}
