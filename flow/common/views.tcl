# -----------------------------------------------------------------------------
# views.tcl : constraints for a level's timing views
# -----------------------------------------------------------------------------

# Writes a copy of the constraints, with the project's sourced files taken
# in, that leaves out every set_driving_cell, and returns its path. The timer
# lets a driving cell hide any input transition, and a view that counts the
# slow corner's driver into its arcs hides hold at the level above.
proc constraints_without_drivers {source_path copy_path} {
  set channel [open $copy_path w]
  puts $channel [drivers_left_out $source_path]
  close $channel
  return $copy_path
}

proc drivers_left_out {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> included]} {
      lappend kept [drivers_left_out $included]
    } elseif {![regexp {^\s*set_driving_cell\M} $line]} {
      lappend kept $line
    }
  }
  return [join $kept \n]
}
