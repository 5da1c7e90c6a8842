# -----------------------------------------------------------------------------
# local_straps.tcl : denser supply grid over a hot spot
# -----------------------------------------------------------------------------

# Over a rectangle in microns, each TopMetal1 strap of the main grid gets a
# strap of the other net an eighth of the pitch to either side, wherever rows
# lie under it. Each net's straps then stand at most 30.6 um apart where they
# stood 81.6 um apart, so no rail runs further than 15.3 um from a via stack.
# The local straps take the main grid's own via stack at every rail of their
# net, and reach the main straps through 2 um Metal5 ties along the middle of
# a row, one for each net in every 16 rows. They are no supply pins, so the
# level's IR check sees them fed through the grid alone.
proc add_local_straps {name x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set tech  [$block getTech]
  set dbu   [$block getDbUnitsPerMicron]
  set tm1   [$tech findLayer TopMetal1]
  set m5    [$tech findLayer Metal5]
  foreach value {x1 y1 x2 y2} { set $value [expr {round([set $value] * $dbu)}] }

  # Main straps, rails and the main grid's vias, by net
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set wire($net_name) [lindex [$net getSWires] 0]
    set straps($net_name) {}
    set rails($net_name) {}
    set vias($net_name) [dict create]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set point [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
          dict lappend vias($net_name) $point [$sbox getBlockVia]
          continue
        }
        set layer [[$sbox getTechLayer] getName]
        if {$layer eq "TopMetal1" && [$sbox getDY] > [$sbox getDX]} {
          lappend straps($net_name) [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [$sbox getDX]]
        } elseif {$layer eq "Metal1" && [$sbox getDX] > [$sbox getDY]} {
          lappend rails($net_name) [list [$sbox xMin] [$sbox xMax] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
        }
      }
    }
    set straps($net_name) [lsort -unique -integer -index 0 $straps($net_name)]
  }

  # The stack that the main grid puts where a strap crosses a rail, and the
  # TopVia1 array that it puts where a 2 um Metal5 strap crosses a strap
  lassign [lindex $straps(VDD) 0] strap_x strap_width
  set stack {}
  foreach rail $rails(VDD) {
    set point [list $strap_x [lindex $rail 2]]
    if {[dict exists $vias(VDD) $point]} { set stack [dict get $vias(VDD) $point] }
    if {[llength $stack] == 5} { break }
  }
  set tie_width [expr {round(2.0 * $dbu)}]
  set tie_via ""
  foreach via [$block getVias] {
    if {[[$via getBottomLayer] getName] ne "Metal5" || [[$via getTopLayer] getName] ne "TopMetal1"} { continue }
    set fits 0
    foreach box [$via getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq "Metal5" && [$box getDY] == $tie_width} { incr fits }
      if {$layer eq "TopMetal1" && [$box getDX] == $strap_width} { incr fits }
    }
    if {$fits == 2} { set tie_via $via }
  }
  if {[llength $stack] != 5 || $tie_via eq ""} {
    error "local straps: the main grid has no via stack of five or no TopVia1 array for a 2 um Metal5 strap"
  }

  # Rows under the rectangle, by height, each as its pieces between macros
  set levels [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y1 || [$box yMax] > $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} { continue }
    dict lappend levels [$box yMin] [list [expr {max([$box xMin], $x1)}] [expr {min([$box xMax], $x2)}] [$box yMax]]
  }
  set heights [lsort -integer [dict keys $levels]]

  set pitch  [expr {[lindex $straps(VDD) 1 0] - [lindex $straps(VDD) 0 0]}]
  set offset [expr {$pitch / 8}]
  set half   [expr {$strap_width / 2}]
  set counts {}
  foreach net_name {VDD VSS} other {VSS VDD} tie_level {4 12} {
    set columns {}
    foreach strap $straps($net_name) {
      if {[lindex $strap 0] >= $x1 && [lindex $strap 0] <= $x2} { lappend columns [lindex $strap 0] }
    }

    # Straps, each in pieces over the rows that it crosses whole
    set pieces 0
    set stacks 0
    foreach strap $straps($other) {
      foreach x [list [expr {[lindex $strap 0] - $offset}] [expr {[lindex $strap 0] + $offset}]] {
        if {$x - $half < $x1 || $x + $half > $x2} { continue }
        lappend columns $x
        set bottom ""
        foreach height [concat $heights end] {
          set covered 0
          if {$height ne "end"} {
            foreach piece [dict get $levels $height] {
              if {[lindex $piece 0] <= $x - $half && [lindex $piece 1] >= $x + $half} { set covered [lindex $piece 2] }
            }
          }
          if {$covered && $bottom eq ""} { set bottom $height }
          if {$covered} { set top $covered }
          if {!$covered && $bottom ne ""} {
            odb::dbSBox_create $wire($net_name) $tm1 [expr {$x - $half}] $bottom [expr {$x + $half}] $top STRIPE
            foreach rail $rails($net_name) {
              lassign $rail rail_x1 rail_x2 rail_y
              if {$rail_y < $bottom || $rail_y > $top || $rail_x1 > $x - $half || $rail_x2 < $x + $half} { continue }
              foreach via $stack { odb::dbSBox_create $wire($net_name) $via $x $rail_y STRIPE }
              incr stacks
            }
            set bottom ""
            incr pieces
          }
        }
      }
    }
    set columns [lsort -integer $columns]

    # Ties along the middle of every 16th row, within each piece of the row
    set ties 0
    for {set index $tie_level} {$index < [llength $heights]} {incr index 16} {
      set height [lindex $heights $index]
      foreach piece [dict get $levels $height] {
        lassign $piece piece_x1 piece_x2 piece_top
        set crossed [lmap x $columns { expr {$x - $half >= $piece_x1 && $x + $half <= $piece_x2 ? $x : [continue]} }]
        if {[llength $crossed] < 2} { continue }
        set y [expr {($height + $piece_top) / 2}]
        odb::dbSBox_create $wire($net_name) $m5 [expr {[lindex $crossed 0] - $half}] [expr {$y - $tie_width / 2}] \
          [expr {[lindex $crossed end] + $half}] [expr {$y + $tie_width / 2}] STRIPE
        foreach x $crossed { odb::dbSBox_create $wire($net_name) $tie_via $x $y STRIPE }
        incr ties
      }
    }
    lappend counts "$net_name $pieces straps, $stacks stacks, $ties ties"
  }
  puts "pdn: local straps over $name: [join $counts {; }]"
}

# =============================================================================
# Record of the local straps
# =============================================================================

proc supply_shape_name {sbox} {
  if {![$sbox isVia]} { return [[$sbox getTechLayer] getName] }
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} { set via [$sbox getTechVia] }
  return [$via getName]
}

proc supply_shape_ids {} {
  set ids [dict create]
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] { dict set ids [$sbox getId] 1 }
    }
  }
  return $ids
}

# Every supply shape drawn since the ids were taken is written with its net
# and box in database units, so that the IR maps can draw the grid without
# the local straps. Returns the number written.
proc write_supply_shapes_since {ids path} {
  set file [open $path w]
  puts $file "net,shape,x1,y1,x2,y2"
  set count 0
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[dict exists $ids [$sbox getId]]} { continue }
        puts $file [join [list $net_name [supply_shape_name $sbox] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] ,]
        incr count
      }
    }
  }
  close $file
  return $count
}
