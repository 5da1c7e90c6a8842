# -----------------------------------------------------------------------------
# reports.tcl : timing, clock and design rule reports of a stage
# -----------------------------------------------------------------------------

# Slack, area and clock figures go to the log, and the worst paths and the
# design rule violators to files whose names start with the prefix.
proc report_stage_timing {prefix} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_design_area
  report_clock_tree_figures ${prefix}_clock.rpt
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > ${prefix}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -digits 3 > ${prefix}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_drv.rpt
}

# =============================================================================
# Hold misses by domain
# =============================================================================

# Registers that a clock net reaches through buffers, inverters and clock
# gates, by instance name as the timer gives it, without the database's
# escapes
proc clock_net_sinks {net} {
  set sinks [dict create]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate|.*lgcp)} $master]} {
        set next [output_net $inst]
        if {$next ne "NULL"} { lappend pending $next }
      } else {
        dict set sinks [string map {\\ {}} [$inst getName]] 1
      }
    }
  }
  return $sinks
}

# The domain of a path's start or end: a port group, a partition, an SRAM,
# the APB registers behind the test clock mux, or the core's registers
proc hold_domain {pin apb_sinks} {
  if {[get_property $pin is_port]} {
    return "port [regsub {_.*$} [get_full_name $pin] {}]"
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq "tdec_subdecoder"} { return partition }
  if {[string match RM_IHPSG13* $master]} { return sram }
  if {[dict exists $apb_sinks [get_full_name $cell]]} { return apb }
  return core
}

# Endpoints whose hold slack lies below the margin, counted by the domains
# at their start and end, with the worst slack of each pair
proc report_hold_domains {label margin} {
  set apb_sinks [dict create]
  set mux [[ord::get_db_block] findInst u_apb_bridge.u_clock_mux.u_mux]
  if {$mux ne "NULL"} { set apb_sinks [clock_net_sinks [output_net $mux]] }
  set pairs [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    set pair "[hold_domain [get_property $path startpoint] $apb_sinks] -> [hold_domain [get_property $path endpoint] $apb_sinks]"
    set slack [get_property $path slack]
    if {[dict exists $pairs $pair]} {
      lassign [dict get $pairs $pair] count worst
      dict set pairs $pair [list [incr count] [expr {min($worst, $slack)}]]
    } else {
      dict set pairs $pair [list 1 $slack]
    }
  }
  puts [format "hold_domains: %s, endpoints below %.3f ns: %d" $label $margin [tcl::mathop::+ 0 {*}[lmap {pair value} $pairs { lindex $value 0 }]]]
  foreach pair [lsort [dict keys $pairs]] {
    lassign [dict get $pairs $pair] count worst
    puts [format "hold_domains: %s | %-32s %6d  worst %7.3f ns" $label $pair $count $worst]
  }
}

# =============================================================================
# Rows below the partitions
# =============================================================================

# Cell area over the open row area below the lowest partition, over all of
# it and over the stretch between the outermost pins of the south edge, and
# the hold buffers there and in all
proc report_south_band {label} {
  set block [ord::get_db_block]
  set partitions [macros_of tdec_subdecoder]
  if {[llength $partitions] == 0} { return }
  set band_top [tcl::mathfunc::min {*}[lmap inst $partitions { bbox_of $inst y_min }]]
  set pin_xs {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      if {[$box yMin] == [[$block getDieArea] yMin]} { lappend pin_xs [$box xMin] [$box xMax] }
    }
  }
  set stretches [list all [list [[$block getDieArea] xMin] [[$block getDieArea] xMax]] \
                      pins [list [tcl::mathfunc::min {*}$pin_xs] [tcl::mathfunc::max {*}$pin_xs]]]
  foreach {name span} $stretches {
    lassign $span x_low x_high
    set row_area 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[microns [$box yMax]] > $band_top} { continue }
      set x1 [expr {max([$box xMin], $x_low)}]
      set x2 [expr {min([$box xMax], $x_high)}]
      if {$x2 <= $x1} { continue }
      set area [expr {[microns [expr {$x2 - $x1}]] * [microns [$box dy]]}]
      foreach blockage [$block getBlockages] {
        set keep_out [$blockage getBBox]
        set width  [expr {min($x2, [$keep_out xMax]) - max($x1, [$keep_out xMin])}]
        set height [expr {min([$box yMax], [$keep_out yMax]) - max([$box yMin], [$keep_out yMin])}]
        if {$width > 0 && $height > 0} { set area [expr {$area - [microns $width] * [microns $height]}] }
      }
      set row_area [expr {$row_area + $area}]
    }
    set cell_area 0.0
    set band_hold 0
    set all_hold 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} { continue }
      set is_hold [string match hold* [$inst getName]]
      incr all_hold $is_hold
      lassign [$inst getLocation] x y
      if {[microns $y] >= $band_top || $x < $x_low || $x >= $x_high} { continue }
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      incr band_hold $is_hold
    }
    puts [format "south_band: %s, %s, rows %.0f um2, cells %.0f um2, %.1f%% full, hold buffers %d here of %d" \
      $label [expr {$name eq "all" ? "whole edge" : "between the pins"}] $row_area $cell_area \
      [expr {100.0 * $cell_area / $row_area}] $band_hold $all_hold]
  }
}
