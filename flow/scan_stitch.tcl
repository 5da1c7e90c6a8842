# -----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location and the scan_en tree
# -----------------------------------------------------------------------------

set_thread_count 4

read_db $::env(RESULTS_DIR)/global.odb

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

# Chain and tree settings; the chain order runs in stripes of 60 um, about
# sixteen cell rows.
set most_flops  1200
set stripe      [expr {round(60.0 * $dbu)}]
set tree_fanout 8
set tree_buffer [$db findMaster sg13g2_buf_4]
set port_buffer [$db findMaster sg13g2_buf_2]
set lockup      [$db findMaster sg13g2_dllrq_1]
set tie_high    [$db findMaster sg13g2_tiehi]

# =============================================================================
# Procedures
# =============================================================================

# Serpentine order over horizontal stripes: west to east in even stripes and
# back in odd ones, so neighbours in the order are neighbours on the die.
proc serpentine_key {x y} {
  set row [expr {$y / $::stripe}]
  set run [expr {$row % 2 ? -$x : $x}]
  return [list $row $run]
}

# Centre of a cell or of a port's pins
proc location {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc order_by_location {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    lappend keyed [list {*}[serpentine_key $x $y] $inst]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] { lindex $entry 2 }]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The input of a buffer or inverter, which placement may have added after a
# tie cell; NULL for any other cell.
proc single_input {inst} {
  set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
  if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} { return NULL }
  return [lindex $inputs 0]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# The port of a net, also behind buffers that placement put at the port
proc port_of {net} {
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} { return [lindex $ports 0] }
    set source [driver_of $net]
    if {$source eq "NULL" || [set input [single_input $source]] eq "NULL"} { return NULL }
    set net [$input getNet]
  }
  return NULL
}

# An output port tied low by the RTL takes its data from the net instead. The
# RTL's buffer before the port stays as the port buffer, or one is added.
proc drive_port {bterm driver net name} {
  set driver_inst [$driver getInst]
  if {[string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
    set input [$driver_inst findITerm A]
    $input disconnect
    $input connect $net
  } else {
    $driver disconnect
    lassign [location $bterm] x y
    set buffer [new_cell $::port_buffer $name $x $y]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect [$bterm getNet]
  }
}

# The driver of a port that the RTL ties to a constant, or NULL
proc tied_driver {bterm} {
  set driver [lindex [lmap iterm [[$bterm getNet] getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }] 0]
  if {$driver eq ""} { return NULL }
  set source [$driver getInst]
  while {[set input [single_input $source]] ne "NULL"} {
    set source [driver_of [$input getNet]]
    if {$source eq "NULL"} { return NULL }
  }
  if {![string match sg13g2_tie* [[$source getMaster] getName]]} { return NULL }
  return $driver
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# =============================================================================
# Scan cells by clock root
# =============================================================================

# A chain needs a lock-up latch only where its clock root changes. Clock gates
# are looked through, since scan_en holds them open in shift and the hold
# repair after the tree covers the skew between gated branches. The
# synchronizer wrappers name their first flop first_stage.
proc clock_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return $net }
    set master [$driver getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set input [$driver findITerm CLK]
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
      set input [$driver findITerm A]
    } else {
      return $net
    }
    if {[$input getNet] eq "NULL"} { return $net }
    set net [$input getNet]
  }
}

set roots [dict create]
set flop_roots [dict create]
set first_stages {}
set flop_count 0
# Spare flops stay off the chains, with their clock and scan pins tied.
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} { continue }
  if {[string match spare_* [$inst getName]]} { continue }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} { error "scan_stitch: [$inst getName] has no clock" }
  set root [[clock_root $clock] getName]
  dict lappend roots $root $inst
  dict set flop_roots $inst $root
  if {[string match *first_stage* [$inst getName]]} { lappend first_stages $inst }
  incr flop_count
}

# =============================================================================
# Chains through hardened blocks
# =============================================================================

# A chain that enters a hardened block from scan_in[n] of this level leaves
# it on scan_out[n]. Where the RTL leaves the block's scan output open and
# ties this level's scan_out[n] low, the block's output is joined to it.
# Every such chain is listed in the chain file.
set threaded {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit] || [$iterm getNet] eq "NULL"} { continue }
    set port [port_of [$iterm getNet]]
    if {$port eq "NULL" || ![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} { continue }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set driver [tied_driver $scan_out]
    if {$driver ne "NULL"} {
      set block_out [$inst findITerm "scan_out\[$bit\]"]
      set net [$block_out getNet]
      if {$net eq "NULL"} {
        set net [new_net "[$inst getName]_scan_out_$bit"]
        $block_out connect $net
      }
      drive_port $scan_out $driver $net "scan_out_buffer_$index"
    }
    set clock [[$inst findITerm clk] getNet]
    lappend threaded [list $index "scan_in\[$bit\]" [$inst getName] [expr {$clock eq "NULL" ? "-" : [$clock getName]}]]
  }
}
if {[llength $threaded] > 0} { puts "scan_stitch: [llength $threaded] chains run through hardened blocks" }

# =============================================================================
# Chain ports
# =============================================================================

# This level's own chains take the scan outputs that are still tied low and
# whose scan inputs nothing reads yet.
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} { continue }
  set driver [tied_driver $bterm]
  if {$driver eq "NULL"} { continue }
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL"} { error "scan_stitch: scan_out\[$index\] has no scan_in\[$index\]" }
  set net [$scan_in getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} { continue }
  lappend chain_ports [list $index $scan_in $bterm $driver]
}
set chain_ports [lsort -integer -index 0 $chain_ports]
set chain_count [llength $chain_ports]
if {$chain_count == 0} { error "scan_stitch: no scan output is left to stitch" }
# Chains over the limit are still stitched, so the layout goes on, and the
# scan check of the placed level fails on them.
if {$flop_count > $chain_count * $most_flops} {
  puts "Warning: scan_stitch: $flop_count flops do not fit $chain_count chains of $most_flops"
}

# =============================================================================
# Scan order
# =============================================================================

# Roots follow each other by the serpentine place of their centre, and flops
# within a root by their own place, so a chain leaves each root once and
# needs one lock-up latch there.
set ranked {}
dict for {root insts} $roots {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [location $inst] fx fy
    incr x $fx
    incr y $fy
  }
  set count [llength $insts]
  lappend ranked [list {*}[serpentine_key [expr {$x / $count}] [expr {$y / $count}]] $root]
}
set order {}
foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $ranked]] {
  lappend order {*}[order_by_location [dict get $roots [lindex $entry 2]]]
}

# Equal chains, cut from the one order
set chains {}
set length [expr {($flop_count + $chain_count - 1) / $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chains [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}

# A synchronizer's first stage may drive only its second stage and scan
# inputs that scan_en blocks. Where it would end a chain or feed a lock-up
# latch, it trades places with the flop before it on the same root.
proc root_of {inst} { dict get $::flop_roots $inst }

proc ends_segment {chain position} {
  if {$position == [llength $chain] - 1} { return 1 }
  set here [lindex $chain $position]
  set next [lindex $chain [expr {$position + 1}]]
  return [expr {[root_of $here] ne [root_of $next]}]
}

set fixed {}
foreach chain $chains {
  for {set position 0} {$position < [llength $chain]} {incr position} {
    set inst [lindex $chain $position]
    if {$inst ni $first_stages || ![ends_segment $chain $position]} { continue }
    set before [expr {$position - 1}]
    while {$before >= 0 && [root_of [lindex $chain $before]] eq [root_of $inst] && [lindex $chain $before] in $first_stages} {
      incr before -1
    }
    if {$before < 0 || [root_of [lindex $chain $before]] ne [root_of $inst]} {
      error "scan_stitch: first stage [$inst getName] has no flop of its root to trade places with"
    }
    lset chain $position [lindex $chain $before]
    lset chain $before $inst
  }
  lappend fixed $chain
}
set chains $fixed

# =============================================================================
# Stitch
# =============================================================================

set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file "# chain\tposition\tkind\tinstance\tclock"
foreach row [lsort -integer -index 0 $threaded] {
  lassign $row index port name clock
  puts $chain_file "$index\t$port\tblock\t$name\t$clock"
}

set latch_count 0
set gated_passes 0
foreach chain $chains ports $chain_ports {
  lassign $ports index scan_in scan_out scan_out_driver

  # Scan input buffer
  lassign [location $scan_in] x y
  set input_buffer [new_cell $port_buffer "scan_in_buffer_$index" $x $y]
  [$input_buffer findITerm A] connect [$scan_in getNet]
  set previous [new_net "scan_in_buffered_$index"]
  [$input_buffer findITerm X] connect $previous

  set position 0
  set previous_clock ""
  set previous_root ""
  foreach inst $chain {
    set clock [[$inst findITerm CLK] getNet]
    set root [root_of $inst]

    # Lock-up latch, open while the last root's clock is low, so the next
    # root captures on the edge after, whatever the skew between the two.
    if {$previous_root ne "" && $root ne $previous_root} {
      lassign [location $inst] x y
      set latch [new_cell $lockup "scan_lockup_${index}_$latch_count" $x $y]
      set tie   [new_cell $tie_high "scan_lockup_tie_${index}_$latch_count" $x $y]
      set tie_net [new_net "scan_lockup_tie_${index}_${latch_count}_high"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect $previous_clock
      [$latch findITerm D] connect $previous
      set previous [new_net "scan_lockup_${index}_${latch_count}_q"]
      [$latch findITerm Q] connect $previous
      puts $chain_file "$index\t-\tlatch\t[$latch getName]\t[$previous_clock getName]"
      incr latch_count
    } elseif {$previous_clock ne "" && $clock ne $previous_clock} {
      incr gated_passes
    }

    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [new_net "scan_q_[$inst getId]"]
      [$inst findITerm Q] connect $previous
    }
    puts $chain_file "$index\t$position\tflop\t[$inst getName]\t[$clock getName]"
    set previous_clock $clock
    set previous_root $root
    incr position
  }

  # Scan output
  drive_port $scan_out $scan_out_driver $previous "scan_out_buffer_$index"
  puts [format "scan_stitch: chain %2d, %4d flops, scan_in\[%d\] to scan_out\[%d\]" \
    $index [llength $chain] $index $index]
}
close $chain_file

# Tie cells, and buffers and inverters after them, left without a load. The
# spare cells' outputs are open on purpose.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(tie|buf_|inv_)} [[$inst getMaster] getName]]} { continue }
    if {[string match spare_* [$inst getName]]} { continue }
    set net [output_net $inst]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { continue }
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    odb::dbInst_destroy $inst
    set removed 1
  }
}
puts "scan_stitch: $latch_count lock-up latches"
puts "scan_stitch: $gated_passes passes between clock branches of one root"

# =============================================================================
# Scan enable tree
# =============================================================================

# Sinks are grouped by the serpentine order, eight to a buffer at their
# centre, level by level until the port drives eight or fewer.
set scan_enable [[$block findBTerm scan_en] getNet]
set sinks [lmap iterm [$scan_enable getITerms] { $iterm getInst }]
puts "scan_stitch: scan_en drives [llength $sinks] cells before its tree"
set level 0
while {[llength $sinks] > $tree_fanout} {
  set sinks [order_by_location $sinks]
  set buffers {}
  for {set first 0} {$first < [llength $sinks]} {incr first $tree_fanout} {
    set group [lrange $sinks $first [expr {$first + $tree_fanout - 1}]]
    set x 0
    set y 0
    foreach inst $group {
      lassign [location $inst] sx sy
      incr x $sx
      incr y $sy
    }
    set name "scan_en_tree_${level}_[llength $buffers]"
    set buffer [new_cell $tree_buffer $name [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    set net [new_net "${name}_out"]
    [$buffer findITerm X] connect $net
    foreach inst $group {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $scan_enable} {
          $iterm disconnect
          $iterm connect $net
        }
      }
    }
    [$buffer findITerm A] connect $scan_enable
    lappend buffers $buffer
  }
  puts "scan_stitch: scan_en tree level $level, [llength $buffers] buffers"
  set sinks $buffers
  incr level
}

# Supplies of the new cells, by the grid stage's connection rules
global_connect

write_db $::env(RESULTS_DIR)/stitched.odb
