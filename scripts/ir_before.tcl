# -----------------------------------------------------------------------------
# ir_before.tcl : final layout without local straps or clock spreading
# -----------------------------------------------------------------------------

set_thread_count 4

read_db $::env(DATABASE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source [file dirname [info script]]/../flow/common/local_straps.tcl

proc read_table {path columns} {
  set file [open $path]
  set header [gets $file]
  if {$header ne [join $columns ,]} {
    error "ir_before: $path starts with '$header', not '[join $columns ,]'"
  }
  set rows {}
  while {[gets $file line] >= 0} { lappend rows [split $line ,] }
  close $file
  return $rows
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# =============================================================================
# Local straps
# =============================================================================

# The grid stage listed every shape that the local straps drew. Each listed
# shape must be found exactly once, so a list from another build stops here.
set wanted [dict create]
foreach row [read_table $::env(STRAPS) {net shape x1 y1 x2 y2}] { dict incr wanted [join $row] }

set removed {}
set removed_ids [dict create]
set kept_wires [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      set key [join [list $net_name [supply_shape_name $sbox] {*}$box]]
      if {[dict exists $wanted $key] && [dict get $wanted $key] > 0} {
        dict incr wanted $key -1
        lappend removed [list $net_name $sbox]
        dict set removed_ids [$sbox getId] 1
      } elseif {![$sbox isVia]} {
        dict lappend kept_wires "$net_name [[$sbox getTechLayer] getName]" $box
      }
    }
  }
}
set missing [dict filter $wanted value {[1-9]*}]
if {[dict size $missing] > 0} {
  error "ir_before: [dict size $missing] shapes of $::env(STRAPS) are not in the database, such as [lindex [dict keys $missing] 0]"
}

# Strap and tie metal by net and layer, and the vias
set counts [dict create]
set area [dict create]
set removed_wires [dict create]
foreach entry $removed {
  lassign $entry net_name sbox
  if {[$sbox isVia]} {
    dict incr counts "$net_name vias"
    continue
  }
  set layer [[$sbox getTechLayer] getName]
  dict incr counts "$net_name $layer"
  set shape_area [expr {[$sbox getDX] * double([$sbox getDY]) / $dbu / $dbu}]
  if {[dict exists $area "$net_name $layer"]} { set shape_area [expr {$shape_area + [dict get $area "$net_name $layer"]}] }
  dict set area "$net_name $layer" $shape_area
  dict lappend removed_wires "$net_name $layer" [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
}
foreach key [lsort [dict keys $counts]] {
  if {[dict exists $area $key]} {
    puts [format "ir_before: local straps %s %d shapes, %.1f um2" $key [dict get $counts $key] [dict get $area $key]]
  } else {
    puts [format "ir_before: local straps %s %d" $key [dict get $counts $key]]
  }
}

# A via that a later step of the grid stage put on a local strap would be
# left standing on nothing, so the stage's record would not be the whole of
# the straps.
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [dict exists $removed_ids [$sbox getId]]} { continue }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} { set via [$sbox getTechVia] }
      set key "$net_name [[$via getBottomLayer] getName]"
      if {![dict exists $removed_wires $key]} { continue }
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      set on_removed 0
      foreach wire [dict get $removed_wires $key] { if {[overlaps $box $wire]} { set on_removed 1 } }
      if {!$on_removed} { continue }
      set on_kept 0
      if {[dict exists $kept_wires $key]} {
        foreach wire [dict get $kept_wires $key] { if {[overlaps $box $wire]} { set on_kept 1 } }
      }
      if {!$on_kept} { error "ir_before: via [$via getName] of $net_name at $box stands on a local strap alone" }
    }
  }
}

foreach entry $removed { odb::dbSBox_destroy [lindex $entry 1] }

# =============================================================================
# Clock buffers
# =============================================================================

# A point of an instance in its master's frame, and back, for a placement
# given by its lower left corner and orientation
proc master_point {x y place} {
  lassign $place left bottom orient width height
  switch $orient {
    R0   { return [list [expr {$x - $left}] [expr {$y - $bottom}]] }
    MX   { return [list [expr {$x - $left}] [expr {$bottom + $height - $y}]] }
    MY   { return [list [expr {$left + $width - $x}] [expr {$y - $bottom}]] }
    R180 { return [list [expr {$left + $width - $x}] [expr {$bottom + $height - $y}]] }
  }
  error "ir_before: orientation $orient"
}

proc placed_point {x y place} {
  lassign $place left bottom orient width height
  switch $orient {
    R0   { return [list [expr {$left + $x}] [expr {$bottom + $y}]] }
    MX   { return [list [expr {$left + $x}] [expr {$bottom + $height - $y}]] }
    MY   { return [list [expr {$left + $width - $x}] [expr {$bottom + $y}]] }
    R180 { return [list [expr {$left + $width - $x}] [expr {$bottom + $height - $y}]] }
  }
  error "ir_before: orientation $orient"
}

proc placement_of {inst} {
  set master [$inst getMaster]
  return [list {*}[$inst getLocation] [$inst getOrient] [$master getWidth] [$master getHeight]]
}

# Each buffer that spreading moved goes back to where the tree builder left
# it, unless detailed placement put it back there itself.
set movers {}
foreach row [read_table $::env(PLACES) {instance master x y orient}] {
  lassign $row name master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "ir_before: clock buffer $name of $::env(PLACES) is not in the database" }
  if {[[$inst getMaster] getName] ne $master} {
    error "ir_before: $name is a [[$inst getMaster] getName] in the database and a $master in $::env(PLACES)"
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] eq [list $x $y $orient]} { continue }
  lappend movers [list $inst $x $y $orient]
}

# The tree builder's places overlap other cells and one another. Cells that
# placement later put on those sites stay, and the IR check, which attaches
# a cell's current to the rails under it, does not see the overlap. The
# extraction of the power check, however, takes two pins of one net that
# meet for a short. A buffer that would overlap a cell on one of its own
# nets goes to the nearest stretch of its row, or of a row close by, that
# holds filler cells alone.
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { continue }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach mover $movers {
  set box [[lindex $mover 0] getBBox]
  set spans [dict get $occupied [$box yMin]]
  dict set occupied [$box yMin] [lsearch -all -inline -not -exact $spans [list [$box xMin] [$box xMax]]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}

proc nearest_free_site {x y width} {
  upvar rows rows occupied occupied
  set best ""
  foreach row $rows {
    lassign $row row_y row_x1 row_x2 orient site
    set row_distance [expr {abs($row_y - $y)}]
    if {$best ne "" && $row_distance >= [lindex $best 0]} { continue }
    set spans {}
    if {[dict exists $occupied $row_y]} { set spans [lsort -integer -index 0 [dict get $occupied $row_y]] }
    set free_x1 $row_x1
    foreach span [concat $spans [list [list $row_x2 $row_x2]]] {
      lassign $span span_x1 span_x2
      set free_x2 [expr {min($span_x1, $row_x2)}]
      set low  [expr {$row_x1 + ($free_x1 - $row_x1 + $site - 1) / $site * $site}]
      set high [expr {$row_x1 + ($free_x2 - $width - $row_x1) / $site * $site}]
      if {$high >= $low} {
        set place_x [expr {max($low, min($high, $row_x1 + ($x - $row_x1) / $site * $site))}]
        set distance [expr {abs($place_x - $x) + $row_distance}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $place_x $row_y $orient] }
      }
      set free_x1 [expr {max($free_x1, $span_x2)}]
    }
  }
  return $best
}

set furthest 0.0
set furthest_name ""
set shift 0.0
set shifted 0
set moved 0
set moved_pins [dict create]
foreach mover $movers {
  lassign $mover inst x y
  set final_place [placement_of $inst]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} { continue }
    set box [$iterm getBBox]
    lappend pins [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      [$inst getName]/[[$iterm getMTerm] getName]
  }

  set master [$inst getMaster]
  set box [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
  set clash 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} { continue }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} { continue }
      set other_box [$other_inst getBBox]
      if {[overlaps $box [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]]} { set clash 1 }
    }
  }
  if {$clash} {
    set site [nearest_free_site $x $y [$master getWidth]]
    if {$site eq ""} { error "ir_before: no free stretch of row for [$inst getName]" }
    lassign $site distance site_x site_y orient
    set shift [expr {max($shift, $distance / double($dbu))}]
    incr shifted
  } else {
    lassign [list $x $y [lindex $mover 3]] site_x site_y orient
  }
  lassign [$inst getLocation] now_x now_y
  set distance [expr {hypot($site_x - $now_x, $site_y - $now_y) / $dbu}]
  if {$distance > $furthest} {
    set furthest $distance
    set furthest_name [$inst getName]
  }
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]

  foreach {net_name box pin_name} $pins {
    dict lappend moved_pins $net_name [list $final_place [placement_of $inst] $box $pin_name]
  }
  incr moved
}
puts [format "ir_before: %d clock buffers on free sites, at most %.1f um from the tree builder's places" $shifted $shift]
puts [format "ir_before: %d clock buffers back in place, furthest %.1f um (%s)" $moved $furthest $furthest_name]

# =============================================================================
# Bridges
# =============================================================================

# The routed wires of a moved buffer's nets still end where its pins were,
# and the extraction of the power check stops on a net whose wire misses a
# pin. Each such wire end gets a Metal1 bridge to the same point of the pin
# where it now stands, so that the nets keep their wires and nearly their
# load. The bridges cross other cells' pins, which the power and IR checks
# do not judge. A bridge ends on a shape of its pin that no other pin of
# the net covers, the shape under the old wire end first.
proc inside {x y box} {
  lassign $box x1 y1 x2 y2
  return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}

set pin_ends [dict create]
dict for {net_name pins} $moved_pins {
  set net [$block findNet $net_name]
  foreach pin $pins {
    lassign $pin final_place before_place box pin_name
    set others {}
    set candidates {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {$name eq $pin_name} {
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach shape [$mpin getGeometry] {
            lappend candidates [placed_point [expr {([$shape xMin] + [$shape xMax]) / 2}] \
                                             [expr {([$shape yMin] + [$shape yMax]) / 2}] $before_place]
          }
        }
      } else {
        set other [$iterm getBBox]
        lappend others [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
      }
    }
    dict set pin_ends $pin_name [list $candidates $others]
  }
}

file mkdir $::env(OUTPUT_DIR)
write_def $::env(OUTPUT_DIR)/moved.def

set source [open $::env(OUTPUT_DIR)/moved.def]
set target [open $::env(OUTPUT_DIR)/before.def w]
set in_nets 0
set net_name ""
set bridges 0
set bridge_length 0
set bridged_nets 0
while {[gets $source line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1 }
  if {[regexp {^END NETS} $line]} { set in_nets 0 }
  if {$in_nets && [regexp {^\s+- (\S+)} $line whole name]} {
    set net_name [expr {[dict exists $moved_pins $name] ? $name : ""}]
    set points {}
  }
  if {$net_name eq ""} {
    puts $target $line
    continue
  }
  if {[regexp {(?:NEW|\+ ROUTED) Metal1 \( (-?\d+) (-?\d+) \)} $line whole x y]} { lappend points [list $x $y] }
  if {![regexp {^(.*) ;$} $line whole body]} {
    puts $target $line
    continue
  }
  puts $target $body
  foreach pin [dict get $moved_pins $net_name] {
    lassign $pin final_place before_place box pin_name
    set found ""
    foreach point $points {
      if {[inside {*}$point $box]} {
        set found $point
        break
      }
    }
    if {$found eq ""} { error "ir_before: no Metal1 end of $net_name lies on $pin_name" }
    lassign $found x y
    lassign [dict get $pin_ends $pin_name] candidates others
    set end ""
    foreach point [linsert $candidates 0 [placed_point {*}[master_point $x $y $final_place] $before_place]] {
      set covered 0
      foreach other $others { if {[inside {*}$point $other]} { set covered 1 } }
      if {!$covered} {
        set end $point
        break
      }
    }
    if {$end eq ""} { error "ir_before: every shape of $pin_name lies under another pin of $net_name" }
    lassign $end to_x to_y
    if {$to_x == $x && $to_y == $y} { continue }
    if {$to_x == $x} {
      puts $target "      NEW Metal1 ( $x $y ) ( * $to_y )"
    } elseif {$to_y == $y} {
      puts $target "      NEW Metal1 ( $x $y ) ( $to_x * )"
    } else {
      puts $target "      NEW Metal1 ( $x $y ) ( $to_x * ) ( * $to_y )"
    }
    incr bridges
    incr bridge_length [expr {abs($to_x - $x) + abs($to_y - $y)}]
  }
  puts $target "      ;"
  incr bridged_nets
  set net_name ""
}
close $source
close $target
file delete $::env(OUTPUT_DIR)/moved.def
if {$bridged_nets != [dict size $moved_pins]} {
  error "ir_before: [dict size $moved_pins] nets of moved buffers, and $bridged_nets of them found in the DEF"
}
puts [format "ir_before: %d Metal1 bridges on %d nets, %.1f um" $bridges [dict size $moved_pins] [expr {$bridge_length / double($dbu)}]]
