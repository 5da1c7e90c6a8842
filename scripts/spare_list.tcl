# -----------------------------------------------------------------------------
# spare_list.tcl : spare cells of a level with kind and place
# -----------------------------------------------------------------------------

set_thread_count 4

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cells that a fix has taken, whose output drives a net, are left out.
set rows {}
set used 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_([^_]+)_} [$inst getName] -> group]} { continue }
  set driving 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set driving 1 }
  }
  if {$driving && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    incr used
    continue
  }
  lassign [$inst getLocation] x y
  lappend rows [format "%s,%s,%s,%.2f,%.2f,%s" $group [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
if {[llength $rows] == 0} { error "spare_list: $::env(DATABASE) holds no spare cell" }

set output [open $::env(OUTPUT) w]
puts $output "# Spare cells of $::env(LEVEL), written by scripts/spare_list.tcl from $::env(DATABASE)"
puts $output "# Places are the lower-left corners of the cells in the level's own coordinates, in um."
puts $output "group,instance,master,x_um,y_um,orientation"
foreach row [lsort -dictionary $rows] { puts $output $row }
close $output
puts "spare_list: [llength $rows] spare cells of $::env(LEVEL) in $::env(OUTPUT), $used used by fixes"
