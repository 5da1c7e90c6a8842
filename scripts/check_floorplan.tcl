# -----------------------------------------------------------------------------
# check_floorplan.tcl : placed level against floorplan and scan targets
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/common/kit.tcl
set_thread_count 4

set level   $::env(LEVEL)
set results $::env(RESULTS_DIR)
set stage   [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set root    [file normalize [file dirname [info script]]/..]

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

set start_utilization  0.53
set start_tolerance    0.015
set placed_ceiling     0.70
set sram_halo          15.0
set sram_edge          10.0
set partition_halo     5.0
set chain_limit        1200
set clock_pin_window   25.0

set chain_count(tdec_subdecoder) 5
set chain_count(tdec_pool)       24

set orientation(tdec_subdecoder) {
  RM_IHPSG13_1P_2048x64_c2_bm_bist  R0  north
  RM_IHPSG13_2P_1024x32_c2_bm_bist  MX  south
}
set partition_quadrant {0 {R0 west north} 1 {MY east north} 2 {MX west south} 3 {R180 east south}}

set pin_edges(tdec_pool) {
  left   {desc_* llr_*}
  right  {dec_*}
  bottom {apb_* scan_* test_mode pclk presetn rst_n clk}
}

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------

# A miss whose key (check_floorplan.LEVEL.NAME) stands in signoff/pending is
# reported open and does not fail the check; a listed key with no miss does.
set failures {}
set pending  {}
set listed   {}
set pending_file [file join $root signoff pending]
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] "\n"] {
    set key [lindex [regexp -inline {^\S+} [string trim $line]] 0]
    if {[string match "check_floorplan.$level.*" $key]} { lappend pending $key }
  }
  close $channel
}
proc fail {message {name ""}} {
  set key "check_floorplan.$::level.$name"
  if {$name ne "" && $key in $::pending} {
    if {$key ni $::listed} { lappend ::listed $key }
    puts "check_floorplan: OPEN $message (listed as $key)"
    return
  }
  lappend ::failures $message
  puts "check_floorplan: FAIL $message"
}
proc pass {message} { puts "check_floorplan: pass $message" }
proc microns {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# Area of the rows left free of hard placement blockages
proc free_row_area {block} {
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} { continue }
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {double([$box dx]) * [$box dy]}]
    foreach blocked $blockages {
      lassign $blocked x1 y1 x2 y2
      set dx [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
      set dy [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
      if {$dx > 0 && $dy > 0} { set row_area [expr {$row_area - double($dx) * $dy}] }
    }
    set area [expr {$area + $row_area}]
  }
  return [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]
}

# Standard-cell area, optionally with every flop counted as its scan twin
proc cell_area {block scan_twins} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} { continue }
    if {$scan_twins && [string match sg13g2_df* [$master getName]]} {
      set twin [$db findMaster [regsub {^sg13g2_d} [$master getName] sg13g2_sd]]
      if {$twin ne "NULL"} { set master $twin }
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

# Before placement the outline is held to the starting utilization, with
# every flop counted as its scan twin. Once placed, the cells that repair and
# scan added are in, and only the ceiling applies.
read_db $results/$stage.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set free_area  [free_row_area $block]
set unplaced   [expr {$stage in {floorplan scan grid}}]

if {$unplaced} {
  set start [expr {[cell_area $block 1] / $free_area}]
  if {$level eq "tdec_subdecoder" && abs($start - $start_utilization) > $start_tolerance} {
    fail [format "starting utilization %.1f%%, target %.0f%%" [expr {100 * $start}] [expr {100 * $start_utilization}]]
  } else {
    pass [format "starting utilization %.1f%% with scan flops" [expr {100 * $start}]]
  }
} else {
  set placed [expr {[cell_area $block 0] / $free_area}]
  if {$placed > $placed_ceiling} {
    fail [format "placed utilization %.1f%%, ceiling %.0f%%" [expr {100 * $placed}] [expr {100 * $placed_ceiling}]]
  } else {
    pass [format "placed utilization %.1f%%" [expr {100 * $placed}]]
  }
}

# -----------------------------------------------------------------------------
# Keep-outs and macro orientation
# -----------------------------------------------------------------------------

set keep_outs {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  set box [$inst getBBox]
  set halo [expr {[string match RM_IHPSG13_* [$master getName]] ? $sram_halo : $partition_halo}]
  set margin [expr {round($halo * [$block getDbUnitsPerMicron]) - 1}]
  lappend keep_outs [list [$inst getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]

  set x1 [microns [$box xMin]]
  set y1 [microns [$box yMin]]
  set x2 [microns [$box xMax]]
  set y2 [microns [$box yMax]]
  set orient [$inst getOrient]
  set half [expr {($y1 + $y2) / 2 > $die_height / 2 ? "north" : "south"}]
  set side [expr {($x1 + $x2) / 2 > $die_width / 2 ? "east" : "west"}]

  if {$level eq "tdec_subdecoder"} {
    set distance [expr {min($x1, $y1, $die_width - $x2, $die_height - $y2)}]
    if {$distance < $sram_edge - 0.05} {
      fail [format "%s lies %.2f um from the outline, target %.0f um" [$inst getName] $distance $sram_edge]
    }
    foreach {name expected_orient expected_half} $orientation(tdec_subdecoder) {
      if {[$master getName] ne $name} { continue }
      if {$orient ne $expected_orient || $half ne $expected_half} {
        fail "[$inst getName] is $orient in the $half half, target $expected_orient in the $expected_half half"
      } else {
        pass "[$inst getName] $orient, $half"
      }
    }
  } elseif {[$master getName] eq "tdec_subdecoder"} {
    regexp {(\d+)$} [$inst getName] -> index
    lassign [dict get $partition_quadrant $index] expected_orient expected_side expected_half
    if {$orient ne $expected_orient || $side ne $expected_side || $half ne $expected_half} {
      fail "[$inst getName] is $orient at $half-$side, target $expected_orient at $expected_half-$expected_side"
    } else {
      pass "[$inst getName] $orient, $half-$side"
    }
  }
}

set intruders 0
foreach inst [expr {$unplaced ? {} : [$block getInsts]}] {
  if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} { continue }
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out name x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      if {$intruders < 5} { puts "check_floorplan: [$inst getName] lies in the keep-out of $name" }
      incr intruders
      break
    }
  }
}
if {$intruders > 0} {
  fail "$intruders cells in macro keep-outs"
} else {
  pass "no cell in the keep-outs of [llength $keep_outs] macros"
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------

proc pin_edge {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}

set misplaced {}
if {$level eq "tdec_subdecoder"} {
  set dock [lindex [[$block findRegion dock] getBoundaries] 0]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[pin_edge $bterm] ne "bottom" || [$box xMin] < [$dock xMin]} { lappend misplaced [$bterm getName] }
  }
  set where "the dock's south edge"
} else {
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set expected ""
    foreach {edge patterns} $pin_edges(tdec_pool) {
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} { set expected $edge }
      }
    }
    if {$expected eq "" || [pin_edge $bterm] ne $expected} { lappend misplaced [$bterm getName] }
  }
  set clock [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set clock_x [microns [expr {([$clock xMin] + [$clock xMax]) / 2}]]
  if {abs($clock_x - $die_width / 2) > $clock_pin_window} {
    fail [format "clk at x = %.1f um, more than %.0f um from the south edge's centre" $clock_x $clock_pin_window]
  }
  set where "their edges"
}
if {[llength $misplaced] > 0} {
  fail "[llength $misplaced] pins off $where, first [lindex $misplaced 0]"
} else {
  pass "every signal pin on $where"
}

# -----------------------------------------------------------------------------
# Supply pins and routing layers
# -----------------------------------------------------------------------------

set limits [open $root/signoff/$level.limits.toml]
set limits_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $limits_text -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits_text -> top_supply_layer
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

foreach script {place.tcl place_detail.tcl} {
  set channel [open $root/flow/$level/$script]
  set text [read $channel]
  close $channel
  if {![regexp {set_routing_layers -signal Metal2-(\w+)} $text -> highest] || $highest ne $top_layer} {
    fail "flow/$level/$script routes signals up to [expr {[info exists highest] ? $highest : {no set layer}}], target $top_layer"
  } else {
    pass "flow/$level/$script routes signals up to $top_layer"
  }
}

set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_pins }
    }
  }
}
if {$high_pins > 0} { fail "$high_pins signal pin shapes above $top_layer" }

foreach name [expr {$stage in {floorplan scan} ? {} : {VDD VSS}}] {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no $name supply pin"
    continue
  }
  set layers {}
  set north 0
  set south 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      if {[$box yMax] >= [$die yMax]} { incr north }
      if {[$box yMin] <= [$die yMin]} { incr south }
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne [list $top_supply_layer]} {
    fail "$name pins on $layers, target $top_supply_layer"
  } elseif {$level eq "tdec_pool" && ($north != 3 || $south != 3 || [llength [$bterm getBPins]] != 6)} {
    fail "$name has [llength [$bterm getBPins]] taps, $north north and $south south, target 3 and 3"
  } else {
    pass "$name pins on $top_supply_layer"
  }
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Chains exist from the stitch on. A chain is followed from its scan_in port
# through each flop's scan input and data output, across buffers, inverters
# and lock-up latches, to a scan_out port. In the top it passes through each
# partition from a scan_in pin to the scan_out pin of the same index, whose
# flops the partition's own check counts.
proc is_scan_flop {inst} { return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}] }

proc next_links {net} {
  set links {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst] && $pin eq "SCD"} {
      lappend links [list flop $inst]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend links [list block $inst $index]
    } elseif {[regexp {^sg13g2_(buf|inv|dllrq|dlygate)} $master] && $pin in {A D}} {
      lappend links [list pass $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend links [list port [$bterm getName]]
    }
  }
  return $links
}

proc output_net {inst pins} {
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# The next element of a chain on a net, searched through buffers, inverters
# and lock-up latches, since repair splits a flop's output among several
# buffers or pairs of inverters
proc chain_step {net depth} {
  set links [next_links $net]
  foreach kind {flop port block} {
    set found [lsearch -inline -index 0 $links $kind]
    if {$found ne ""} { return $found }
  }
  if {$depth == 0} { return "" }
  foreach link [lsearch -all -inline -index 0 $links pass] {
    set output [output_net [lindex $link 1] {X Y Q}]
    if {$output eq "NULL"} { continue }
    set found [chain_step $output [expr {$depth - 1}]]
    if {$found ne ""} { return $found }
  }
  return ""
}

# A logic cell or flop whose output drives a net has been taken by a fix and
# is no longer spare.
proc spare_used {inst} {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 1 }
  }
  return 0
}

set chained 0
set chained_spares {}
set chains 0
set crossings 0
set scan_ports [expr {$stage in {floorplan scan grid global} ? {} : [$block getBTerms]}]
set scan_inputs {}
foreach bterm $scan_ports {
  if {[string match scan_in* [$bterm getName]]} { lappend scan_inputs [$bterm getName] }
}
foreach name [lsort -dictionary $scan_inputs] {
  set bterm [$block findBTerm $name]
  incr chains
  set net [$bterm getNet]
  set length 0
  set last ""
  set end ""
  while {$end eq "" && $length <= 100000} {
    lassign [chain_step $net 12] kind item index
    switch -- $kind {
      flop {
        incr length
        set last [$item getName]
        if {[string match spare_* $last] && ![spare_used $item]} { lappend chained_spares $last }
        set net [output_net $item {Q}]
      }
      port {
        set end $item
      }
      block {
        incr crossings
        set net [[$item findITerm "scan_out\[$index\]"] getNet]
      }
      default {
        set end none
      }
    }
    if {$net eq "NULL"} { set end none }
  }
  incr chained $length
  if {$end eq "none" || $end eq ""} {
    fail "[$bterm getName] ends after $length flops without reaching a scan_out port"
  } elseif {$length > $chain_limit} {
    fail "[$bterm getName] to $end holds $length flops, limit $chain_limit" chain_length
  } elseif {[string match *first_stage* $last]} {
    fail "[$bterm getName] to $end ends on a synchronizer's first stage, $last"
  } else {
    pass "[$bterm getName] to $end, $length flops"
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && (![string match spare_* [$inst getName]] || [spare_used $inst])} { incr scan_flops }
}
set partition_chains 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tdec_subdecoder"} { incr partition_chains $chain_count(tdec_subdecoder) }
}
if {[llength $scan_ports] > 0} {
  if {$chains != $chain_count($level)} {
    fail "$chains chains, target $chain_count($level)"
  }
  if {$crossings != $partition_chains} {
    fail "$crossings chains pass through a partition, target $partition_chains"
  }
  if {[llength $chained_spares] > 0} {
    fail "[llength $chained_spares] spare flops on a chain, first [lindex $chained_spares 0]"
  }
  if {$chained != $scan_flops} {
    fail "$chained of $scan_flops scan flops are on a chain"
  } else {
    pass "all $scan_flops scan flops on $chains chains, no spare flop"
  }
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Groups exist from global placement on, named spare_GROUP_KIND. The spread
# is the largest distance from a point of the rows that no hard blockage
# covers to the nearest group's centre, taken on a 10 um raster of every
# row, so it is exact to about 5 um.
set spare_limit  100.0
set spare_raster 10.0

proc free_row_spans {block} {
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} { continue }
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach blocked $blockages {
      lassign $blocked bx1 by1 bx2 by2
      if {$by2 <= [$box yMin] || $by1 >= [$box yMax]} { continue }
      set cut {}
      foreach span $spans {
        lassign $span x1 x2
        if {$bx2 <= $x1 || $bx1 >= $x2} {
          lappend cut $span
        } else {
          if {$bx1 > $x1} { lappend cut [list $x1 $bx1] }
          if {$bx2 < $x2} { lappend cut [list $bx2 $x2] }
        }
      }
      set spans $cut
    }
    lappend rows [list [expr {([$box yMin] + [$box yMax]) / 2}] $spans]
  }
  return $rows
}

set spare_groups [dict create]
set spare_cells 0
set used_spares 0
set loose_flops {}
set loose_cells {}
foreach inst [expr {$unplaced ? {} : [$block getInsts]}] {
  if {![regexp {^spare_([^_]+)_} [$inst getName] -> group]} { continue }
  if {[spare_used $inst]} {
    incr used_spares
    continue
  }
  incr spare_cells
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  dict lappend spare_groups $group [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
  if {[is_scan_flop $inst]} {
    set clock [[$inst findITerm CLK] getNet]
    set source [expr {$clock eq "NULL" ? "" : [lindex [lmap iterm [$clock getITerms] {
      if {[$iterm isOutputSignal]} { [[$iterm getInst] getMaster] getName } else { continue } }] 0]}]
    if {![string match sg13g2_tie* $source]} { lappend loose_flops [$inst getName] }
  } elseif {![$inst isDoNotTouch]} {
    lappend loose_cells [$inst getName]
  }
}

if {!$unplaced && [dict size $spare_groups] == 0} {
  fail "no spare cell groups"
} elseif {!$unplaced} {
  set centres {}
  dict for {group places} $spare_groups {
    set x 0.0
    set y 0.0
    foreach place $places {
      set x [expr {$x + [lindex $place 0]}]
      set y [expr {$y + [lindex $place 1]}]
    }
    lappend centres [microns [expr {$x / [llength $places]}]] [microns [expr {$y / [llength $places]}]]
  }
  set spread 0.0
  set farthest {}
  foreach row [free_row_spans $block] {
    lassign $row y spans
    set y [microns $y]
    foreach span $spans {
      lassign $span x1 x2
      for {set x [expr {[microns $x1] + $spare_raster / 2}]} {$x < [microns $x2]} {set x [expr {$x + $spare_raster}]} {
        set nearest Inf
        foreach {cx cy} $centres {
          set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
          if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $spread * $spread} {
          set spread [expr {sqrt($nearest)}]
          set farthest [format "%.0f %.0f" $x $y]
        }
      }
    }
  }
  set summary [format "%d spare groups, %d cells (%d used by fixes), every free row point within %.1f um of a group (farthest at %s um)" \
    [dict size $spare_groups] $spare_cells $used_spares $spread $farthest]
  if {$spread > $spare_limit} {
    fail "$summary, limit [format %.0f $spare_limit] um"
  } else {
    pass $summary
  }
  if {[llength $loose_flops] > 0} {
    fail "[llength $loose_flops] spare flops with a clock not tied off, first [lindex $loose_flops 0]"
  }

  # An ECO's design sets how many spares it takes.
  if {[info exists ::env(SPARES_USED)] && $used_spares != $::env(SPARES_USED)} {
    fail "$used_spares spare cells used by fixes, the fix's design takes $::env(SPARES_USED)"
  }
  if {[llength $loose_cells] > 0} {
    fail "[llength $loose_cells] spare logic or tie cells not held by dont_touch, first [lindex $loose_cells 0]"
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

foreach key $pending {
  if {$key ni $listed} { fail "$key is listed in signoff/pending but nothing misses under it" }
}
if {[llength $failures] > 0} {
  puts "check_floorplan: $level FAIL, [llength $failures] targets missed"
  exit 1
}
puts "check_floorplan: $level PASS, [llength $listed] listed misses open"
