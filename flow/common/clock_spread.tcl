# -----------------------------------------------------------------------------
# clock_spread.tcl : clock buffers spread among their loads
# -----------------------------------------------------------------------------

# Buffers of the clock tree, as database instances, that are free to move
proc clock_buffers {} {
  set block [ord::get_db_block]
  set found {}
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    if {[llength [get_property $pin clocks]] == 0} { continue }
    set cell [get_cells -of_objects $pin]
    if {![string match sg13g2_buf* [get_property $cell ref_name]]} { continue }
    set inst [$block findInst [get_full_name $cell]]
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} { continue }
    lappend found $inst
  }
  return $found
}

# An exclusive fence keeps the tree builder's buffers out, so the buffers of
# its registers are legalized onto the first rows beside it, where they stand
# in a line on two rails. A buffer whose loads all lie in the fence joins it
# at the centre of its loads instead, among the registers it clocks. Buffers
# are taken from the leaves up, so one that drives only such buffers follows
# them. Returns the number that joined.
proc spread_clock_buffers_into {region} {
  set fenced [dict create]
  foreach inst [$region getRegionInsts] { dict set fenced [$inst getName] 1 }
  set buffers [clock_buffers]
  set joined 0
  set moved 1
  while {$moved} {
    set moved 0
    foreach inst $buffers {
      if {[dict exists $fenced [$inst getName]]} { continue }
      set net [output_net $inst]
      set outside 0
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        incr loads
        if {![dict exists $fenced [[$iterm getInst] getName]]} { incr outside }
      }
      if {$loads == 0 || $outside > 0} { continue }
      lassign [load_centre $net] x y
      $region addInst $inst
      $inst setLocation [database_units $x] [database_units $y]
      $inst setPlacementStatus PLACED
      dict set fenced [$inst getName] 1
      incr joined
      set moved 1
    }
  }
  return $joined
}

# Clock buffers of the tree builder that stand closer than the spacing to
# another clock buffer, in the same row or the next, draw their current from
# one short stretch of rail. Taken from the strongest down, each such buffer
# moves to the nearest site within the reach that keeps the spacing from
# every clock buffer kept before it, or stays where it is. Returns the number
# moved; detailed placement legalizes them.
proc spread_clock_buffers {spacing reach} {
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set spacing [expr {round($spacing * $dbu)}]
  set reach   [expr {round($reach * $dbu)}]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set row_height [$box getDY]
  }

  set buffers {}
  foreach inst [clock_buffers] { lappend buffers [list [[$inst getMaster] getWidth] $inst] }
  set kept [dict create]
  set movable {}
  foreach entry [lsort -integer -decreasing -index 0 $buffers] {
    set inst [lindex $entry 1]
    if {[string match clkbuf_* [$inst getName]]} {
      lappend movable $inst
    } else {
      clock_keep kept {*}[$inst getLocation] $spacing $row_height
    }
  }

  set moved 0
  set steps [expr {$reach / $row_height}]
  foreach inst $movable {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set best ""
    if {[clock_crowded $kept $x $y $spacing $row_height]} {
      for {set row_step -$steps} {$row_step <= $steps} {incr row_step} {
        set candidate_y [expr {$y + $row_step * $row_height}]
        if {![dict exists $rows $candidate_y]} { continue }
        for {set x_step -$reach} {$x_step <= $reach} {incr x_step [expr {$spacing / 4}]} {
          set candidate_x [expr {$x + $x_step}]
          set distance [expr {abs($x_step) + abs($row_step * $row_height)}]
          if {$distance > $reach || ($best ne "" && $distance >= [lindex $best 0])} { continue }
          set orient ""
          foreach piece [dict get $rows $candidate_y] {
            if {$candidate_x >= [lindex $piece 0] && $candidate_x + $width <= [lindex $piece 1]} { set orient [lindex $piece 2] }
          }
          if {$orient eq "" || [clock_crowded $kept $candidate_x $candidate_y $spacing $row_height]} { continue }
          set best [list $distance $candidate_x $candidate_y $orient]
        }
      }
    }
    if {$best ne ""} {
      lassign $best distance x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
    clock_keep kept $x $y $spacing $row_height
  }
  return $moved
}

# Kept buffers are filed by spacing and row, so a test looks at its
# neighbours alone.
proc clock_keep {kept_name x y spacing row_height} {
  upvar $kept_name kept
  dict lappend kept "[expr {$x / $spacing}],[expr {$y / $row_height}]" [list $x $y]
}

proc clock_crowded {kept x y spacing row_height} {
  set column [expr {$x / $spacing}]
  set row    [expr {$y / $row_height}]
  for {set i [expr {$column - 1}]} {$i <= $column + 1} {incr i} {
    for {set j [expr {$row - 2}]} {$j <= $row + 2} {incr j} {
      if {![dict exists $kept "$i,$j"]} { continue }
      foreach point [dict get $kept "$i,$j"] {
        if {abs([lindex $point 0] - $x) < $spacing && abs([lindex $point 1] - $y) < 2 * $row_height} { return 1 }
      }
    }
  }
  return 0
}

# =============================================================================
# Places before spreading
# =============================================================================

proc instance_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Each instance that spreading moved is written with its place and
# orientation before it, in database units, so that the IR maps can draw
# the layout without the spreading. Returns the number written.
proc write_unspread_places {places path} {
  set file [open $path w]
  puts $file "instance,master,x,y,orient"
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set before [dict get $places [$inst getName]]
    if {$before eq [list {*}[$inst getLocation] [$inst getOrient]]} { continue }
    puts $file [join [list [$inst getName] [[$inst getMaster] getName] {*}$before] ,]
    incr count
  }
  close $file
  return $count
}
