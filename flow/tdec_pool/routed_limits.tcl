# -----------------------------------------------------------------------------
# routed_limits.tcl : slew, load and fanout on routed wires
# -----------------------------------------------------------------------------

# Sign-off extracts the routed wires with its own rules and times the slow
# corner at 1.12 times their capacitance, so repairs made before detailed
# routing can still leave a long wire a few ps over a slew limit. The limits
# are checked here on this extraction scaled to C x 1.13 and R x 1.14, 1 to
# 2% beyond the views' maximum RC corner.
proc scaled_spef {from to c_scale r_scale} {
  set input [open $from]
  set text [read $input]
  close $input
  set text [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $c_scale PF"]
  set text [regsub -line {^\*R_UNIT 1 OHM$} $text "*R_UNIT $r_scale OHM"]
  set output [open $to w]
  puts -nonewline $output $text
  close $output
}

# A net of the clock tree is left to the tree: its buffers set the skew.
proc clock_net {net {depth 0}} {
  if {$depth > 24} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return 1 }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [clock_net [$output getNet] [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Long thin wires. Sign-off's slew at the far end of a long resistive wire
# lies well above this timer's: in the first layout of release 1.6 a
# 1.65 mm scan net read 1.74 ns here and 2.52 ns at sign-off, against a
# limit of 2.507 ns. That net had the largest product of its extracted
# resistance and capacitance, 1.31 ns, and every net up to 1.08 ns passed.
# A net above 0.8 ns gets the largest buffer after its driver, unless that
# driver is already one. Such a wire runs over a partition, where no buffer
# can stand halfway along.
set resistive_limit_ps 800.0

proc resistive_nets {spef limit_ps} {
  set names [dict create]
  set found {}
  set input [open $spef]
  set section ""
  while {[gets $input line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} { set section map; continue }
    if {[string match {\*D_NET *} $line]} {
      lassign $line keyword index capacitance
      set net [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]
      set resistance 0.0
      set section net
      continue
    }
    if {$section eq "map" && [regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
      dict set names $index [string map {"\\" ""} $name]
      continue
    }
    if {[string match {\*RES*} $line]} { set section res; continue }
    if {[string match {\*END*} $line]} {
      if {$section ne "" && $section ne "map" && $capacitance * $resistance > $limit_ps} { lappend found $net }
      set section ""
      continue
    }
    if {$section eq "res" && [llength $line] >= 4} {
      set resistance [expr {$resistance + [lindex $line 3]}]
    }
  }
  close $input
  return $found
}

# Nets over a slew, load or fanout limit on the scaled extraction, clock
# nets aside, and long resistive nets (long_nets, by name). The parasitics
# stay loaded for the timing that follows.
proc routed_limit_nets {reports label {long_nets_var ""}} {
  global platform_dir resistive_limit_ps
  set block [ord::get_db_block]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  write_spef $reports/${label}_check.spef
  if {$long_nets_var ne ""} {
    upvar $long_nets_var long_nets
    set long_nets {}
    foreach name [resistive_nets $reports/${label}_check.spef $resistive_limit_ps] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [clock_net $net] || [llength [$net getBTerms]] > 0} { continue }
      set driver [lsearch -inline -all -exact [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? [[[$iterm getInst] getMaster] getName] : ""}
      }] sg13g2_buf_16]
      if {$driver ne ""} { continue }
      lappend long_nets $name
    }
  }
  scaled_spef $reports/${label}_check.spef $reports/${label}_check_max.spef 1.13 1.14
  read_spef -corner slow $reports/${label}_check_max.spef
  read_spef -corner fast $reports/${label}_check.spef
  file delete $reports/${label}_check.spef $reports/${label}_check_max.spef
  with_output_to_variable listing {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set over_nets {}
  foreach line [split $listing \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} { continue }
      set name [get_full_name [get_nets -of_objects $pin]]
      if {[clock_net [$block findNet $name]]} {
        puts "$label: $name of the clock tree is over a limit and left as it is"
        continue
      }
      lappend over_nets $name
    }
  }
  return [lsort -unique $over_nets]
}

# Each net over a limit gets a buffer after its driver, placed by the
# detailed placer with every routed cell held, and the router then routes
# the changed nets again. Up to three rounds.
proc repair_routed_limits {reports label} {
  global fill_cells
  set block [ord::get_db_block]
  for {set round 1} {$round <= 3} {incr round} {
    set over_nets [routed_limit_nets $reports $label long_nets]
    set long_nets [lmap name $long_nets {if {$name in $over_nets} continue; set name}]
    puts "$label: round $round, [llength $over_nets] nets over a limit, [llength $long_nets] long resistive nets on routed wires"
    if {[llength $over_nets] == 0 && [llength $long_nets] == 0} { return }

    global_route -start_incremental
    remove_fillers
    set locked_insts {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked_insts $inst
      }
    }
    set index 0
    foreach name $over_nets {
      insert_buffer -net [get_nets $name] -buffer_cell sg13g2_buf_4 \
        -buffer_name ${label}_limit_${round}_$index -net_name ${label}_limit_net_${round}_$index
      incr index
    }
    foreach name $long_nets {
      insert_buffer -net [get_nets $name] -buffer_cell sg13g2_buf_16 \
        -buffer_name ${label}_limit_${round}_$index -net_name ${label}_limit_net_${round}_$index
      incr index
    }
    detailed_placement
    foreach inst $locked_insts { $inst setPlacementStatus PLACED }
    filler_placement $fill_cells
    global_connect
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
      -output_drc $reports/${label}_limit_drc.rpt -verbose 1
  }
  set over_nets [routed_limit_nets $reports $label long_nets]
  if {[llength $over_nets] > 0 || [llength $long_nets] > 0} {
    error "$label: [llength $over_nets] nets still over a limit and [llength $long_nets] long after three rounds:\
      [lrange [concat $over_nets $long_nets] 0 4]"
  }
}
