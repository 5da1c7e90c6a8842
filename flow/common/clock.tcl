# -----------------------------------------------------------------------------
# clock.tcl : clock trunk, gate placement and figures
# -----------------------------------------------------------------------------

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc database_units {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return $found
}

proc bbox_of {inst side} {
  set box [$inst getBBox]
  switch $side {
    x_min { return [microns [$box xMin]] }
    x_max { return [microns [$box xMax]] }
    y_min { return [microns [$box yMin]] }
    y_max { return [microns [$box yMax]] }
  }
}

proc port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# =============================================================================
# Trunk
# =============================================================================

# Buffers a clock net at the given points {{x y} ...} in order, each buffer
# driving the next. The last buffer drives every load of the original net;
# its output net is returned. Buffers and nets take different names, since a
# Verilog netlist cannot hold a cell and a wire of one name.
proc build_trunk {net_name points prefix {cell sg13g2_buf_8}} {
  set net $net_name
  set k 0
  foreach point $points {
    set inst [insert_buffer -net $net -buffer_cell $cell -location $point \
                -buffer_name ${prefix}_$k -net_name ${prefix}_net_$k]
    set inst [[ord::get_db_block] findInst [get_full_name $inst]]
    $inst rename ${prefix}_$k
    [output_net $inst] rename ${prefix}_net_$k
    set net ${prefix}_net_$k
    incr k
  }
  return $net
}

# Puts a cell on the site nearest to {x y} in microns, in its row's
# orientation, and holds it there.
proc hold_on_site {inst x y} {
  set block [ord::get_db_block]
  set x [database_units $x]
  set y [database_units $y]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} { continue }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row] }
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set column [expr {[$box xMin] + round(($x - [$box xMin]) / double($site)) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $column [$box yMin]
  $inst setPlacementStatus FIRM
}

# Points at even steps of at most the given spacing along a polyline
# {{x y} ...}, from its first point to its last.
proc points_along {path spacing} {
  set length 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set steps [expr {max(1, int(ceil($length / $spacing)))}]
  set points {}
  for {set k 0} {$k <= $steps} {incr k} {
    lappend points [point_along $path [expr {$length * $k / $steps}]]
  }
  return $points
}

proc point_along {path distance} {
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $segment || $to eq [lindex $path end]} {
      set share [expr {$segment > 0 ? min(1.0, $distance / $segment) : 0.0}]
      return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $segment}]
  }
}

# =============================================================================
# Clock gates
# =============================================================================

# Moves every clock gate that the nets drive to the centre of its loads, and
# returns the gates' output nets.
proc center_clock_gates {net_names} {
  set gated {}
  foreach net_name $net_names {
    foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match *lgcp* [[$inst getMaster] getName]]} { continue }
      set net [output_net $inst]
      lassign [load_centre $net] x y
      $inst setLocation [database_units $x] [database_units $y]
      $inst setPlacementStatus PLACED
      lappend gated [$net getName]
    }
  }
  return $gated
}

# Centre of a net's loads in microns, and the half perimeter of their span
proc load_centre {net} {
  set xs {}
  set ys {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} { continue }
    lassign [[$load getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list [microns [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]] \
               [microns [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]] [microns $span]]
}

# The kit's only clock gate drives about as hard as the smallest buffer, and
# a gate's registers can lie a few hundred um apart. Every gate that drives
# more than one register hands them to a buffer at their centre, which keeps
# the edges at the registers sharp.
proc buffer_clock_gates {net_names} {
  set block [ord::get_db_block]
  set count 0
  foreach net_name $net_names {
    set net [$block findNet $net_name]
    if {[llength [$net getITerms]] < 3} { continue }
    lassign [load_centre $net] x y span
    set cell [expr {$span > 150.0 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    insert_buffer -net $net_name -buffer_cell $cell -location [list $x $y] \
      -buffer_name clock_gate_buffer_$count -net_name clock_gate_net_$count
    incr count
  }
  puts "clock: $count buffers behind clock gates"
}

# =============================================================================
# SRAM clock pins
# =============================================================================

# Clock pins of the registers, or of the macros, that the clock alone reaches
# in the session's mode.
proc clock_pins {kind {clock clk}} {
  set block [ord::get_db_block]
  set found {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_full_name [get_property $pin clocks]] ne $clock} { continue }
    set is_macro [[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]
    if {$is_macro == ($kind eq "macro")} { lappend found $pin }
  }
  return $found
}

proc register_clock_arrivals {} {
  return [lmap pin [clock_pins register] { get_property $pin arrival_max_rise }]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Moves each macro's clock pins up the tree that the builder balanced them
# in, one buffer at a time, while they stay no more than most ns ahead of the
# registers' mean. Pins that the builder put further ahead get a buffer of
# their own in front. Pins that cannot reach least ns stay where they are.
proc advance_macro_clock_pins {least most} {
  set block [ord::get_db_block]
  set mean_arrival [mean [register_clock_arrivals]]
  foreach pin [clock_pins macro] {
    if {![string match RM_IHPSG13* [get_property [get_property $pin instance] ref_name]]} { continue }
    set inst  [$block findInst [get_full_name [get_property $pin instance]]]
    set kept  [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set moved [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq $kept ? $iterm : [continue]} }]
    set advance [expr {$mean_arrival - [get_property $pin arrival_max_rise]}]
    if {$advance > $most} {
      lassign [[lindex $moved 0] getAvgXY] valid x y
      set name [regsub -all {\W} [$inst getName] _]_clock
      insert_buffer -buffer_cell sg13g2_buf_2 -location [list [microns $x] [microns $y]] \
        -load_pins [lmap iterm $moved { get_pins [$inst getName]/[[$iterm getMTerm] getName] }] \
        -buffer_name $name -net_name ${name}_net
      estimate_parasitics -placement
      set kept [[lindex $moved 0] getNet]
      set advance [expr {$mean_arrival - [get_property $pin arrival_max_rise]}]
    }
    while {$advance < $least} {
      set driver ""
      foreach other [$kept getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} { break }
      set parent [[$driver findITerm A] getNet]
      foreach iterm $moved { $iterm connect $parent }
      estimate_parasitics -placement
      set advance [expr {$mean_arrival - [get_property $pin arrival_max_rise]}]
      if {$advance > $most} {
        foreach iterm $moved { $iterm connect $kept }
        estimate_parasitics -placement
        set advance [expr {$mean_arrival - [get_property $pin arrival_max_rise]}]
        break
      }
      set kept $parent
    }
    puts [format "clock: %s on %s, %.3f ns ahead" [get_full_name $pin] [$kept getName] $advance]
  }
}

# =============================================================================
# Figures
# =============================================================================

# Late insertion from the clock port, mean and spread at the registers, each
# SRAM clock pin's advance on the registers' mean, and the arrival at each
# partition's clock pin.
proc report_clock_tree_figures {file} {
  set late  [register_clock_arrivals]
  set early [lmap pin [clock_pins register] { get_property $pin arrival_min_rise }]
  set mean_arrival [mean $late]
  set lines {}
  lappend lines [format "%-30s %8d" "register clock pins" [llength $late]]
  lappend lines [format "%-30s %8.3f ns" "insertion, late, largest" [tcl::mathfunc::max {*}$late]]
  lappend lines [format "%-30s %8.3f ns" "insertion, late, mean" $mean_arrival]
  lappend lines [format "%-30s %8.3f ns" "insertion, late, smallest" [tcl::mathfunc::min {*}$late]]
  lappend lines [format "%-30s %8.3f ns" "insertion, early, smallest" [tcl::mathfunc::min {*}$early]]
  lappend lines [format "%-30s %8.3f ns" "skew, late arrivals" \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
  foreach pin [clock_pins macro] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string match RM_IHPSG13* [get_property [get_property $pin instance] ref_name]]} {
      lappend lines [format "%-30s %8.3f ns  %s" "SRAM clock advance" [expr {$mean_arrival - $arrival}] [get_full_name $pin]]
    } else {
      lappend lines [format "%-30s %8.3f ns  %s" "partition clock pin, late" $arrival [get_full_name $pin]]
    }
  }
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}
