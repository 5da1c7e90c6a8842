# -----------------------------------------------------------------------------
# fields_eco.tcl : budget limits and empty descriptors on spare cells
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/../common/clock.tcl
source [file dirname [info script]]/../common/reports.tcl
set_thread_count 4

read_db $::env(START)
source [file dirname [info script]]/../common/corners.tcl
read_liberty -corner slow $::env(PARTITION_DIR)/tdec_subdecoder_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PARTITION_DIR)/tdec_subdecoder_fast_1p32V_m40C.lib

set ::clock_tree_built 1
read_sdc [regsub {\.flow\.sdc$} $::env(SDC) .func.sdc]
source [file dirname [info script]]/../common/rc.tcl
set_routing_layers -signal Metal2-TopMetal1
source [file dirname [info script]]/../common/layers.tcl
set_global_routing_layer_adjustment TopMetal1 0.15

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

proc eco_fail {message} { error "fields_eco: $message" }

# Names are matched without the netlist's escapes, so a pattern gives a bus
# index as \[0\].
proc find_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { eco_fail "[llength $found] cells match $pattern" }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { eco_fail "[$inst getName]/$pin is open" }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  eco_fail "[$net getName] has no driver"
}

proc master_of {inst} { return [[$inst getMaster] getName] }

# =============================================================================
# Nets of the release netlist
# =============================================================================

# Each net is found from the registers that the RTL names and checked
# against the structure that synthesis gave it, so that a changed netlist
# stops the ECO instead of wiring the fix to the wrong net.
set nets [dict create]

# Budget field: entry_budget[i]/D is entry_data[13 + i], driven by an
# inverter whose input is its complement.
for {set bit 0} {$bit < 5} {incr bit} {
  set flop [find_inst [format {u_scheduler.entry_budget\[%d\]*} $bit]]
  set raw [pin_net $flop D]
  set inverter [net_driver $raw]
  if {![string match sg13g2_inv_* [master_of $inverter]]} {
    eco_fail "entry_budget\[$bit\]/D is driven by [master_of $inverter], not an inverter"
  }
  dict set nets budget_flop$bit $flop
  dict set nets b$bit $raw
  dict set nets nb$bit [pin_net $inverter A]
}

# Descriptor beat: header_count[0][i]/D and header_count[1][i]/D share the
# net of beat_data[8 + i].
for {set bit 0} {$bit < 6} {incr bit} {
  set first  [pin_net [find_inst [format {u_descriptor_store.header_count\[0\]\[%d\]*} $bit]] D]
  set second [pin_net [find_inst [format {u_descriptor_store.header_count\[1\]\[%d\]*} $bit]] D]
  if {$first ne $second} { eco_fail "the header_count banks of bit $bit read different nets" }
  dict set nets count$bit $first
}

# Fill side: write_valid/D is nor2(nand2(!clear, !expect_header), !beat_taken)
# and write_last/D is nor3(!beat_taken, clear, !beat_last). The flop of
# expect_header holds its complement.
set write_valid [find_inst "u_descriptor_store.write_valid*"]
set write_last  [find_inst "u_descriptor_store.write_last*"]
set expect      [find_inst "u_descriptor_store.expect_header*"]
set valid_gate  [net_driver [pin_net $write_valid D]]
set last_gate   [net_driver [pin_net $write_last D]]
if {![string match sg13g2_nor2_* [master_of $valid_gate]]} { eco_fail "write_valid/D is not a NOR2" }
if {![string match sg13g2_nor3_* [master_of $last_gate]]} { eco_fail "write_last/D is not a NOR3" }
set taken_n [pin_net $valid_gate B]
if {[pin_net $last_gate A] ne $taken_n} { eco_fail "write_valid and write_last do not share !beat_taken" }
dict set nets taken_n     $taken_n
dict set nets last_n      [pin_net $last_gate C]
dict set nets expect_n    [pin_net $expect Q]
dict set nets expect_flop $expect

# The loads of !beat_taken: the two gates above, the enable of the clock
# gate of expect_header and write_index, and an inverter that feeds the
# intake's pop. The first three move to the fix's own !beat_taken.
set expect_gate [net_driver [pin_net $expect CLK]]
while {[string match sg13g2_buf_* [master_of $expect_gate]]} {
  set expect_gate [net_driver [pin_net $expect_gate A]]
}
if {![string match sg13g2_slgcp_* [master_of $expect_gate]]} { eco_fail "expect_header has no clock gate" }
set enable_gate [net_driver [pin_net $expect_gate GATE]]
set moved {}
set offered {}
foreach iterm [$taken_n getITerms] {
  if {[$iterm isOutputSignal]} { continue }
  set inst [$iterm getInst]
  if {$inst eq $valid_gate || $inst eq $last_gate || $inst eq $enable_gate} {
    lappend moved $iterm
  } elseif {[string match sg13g2_inv_* [master_of $inst]] && $offered eq {}} {
    set offered [pin_net $inst Y]
  } else {
    eco_fail "!beat_taken has an unexpected load [$inst getName]/[[$iterm getMTerm] getName]"
  }
}
if {[llength $moved] != 3 || $offered eq {}} { eco_fail "!beat_taken has not the four loads of the release" }
dict set nets offered $offered

# The flop's clock, reset and scan enable come from the trees that reach
# write_valid, a flop of the ungated core clock next to it. Of the branches
# that reach the registers within 60 um, each pin takes the one with the
# fewest loads, so that no buffer passes the constraints' fanout limit of 8.
proc tree_root {net} {
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq {} || ![regexp {^sg13g2_(buf|inv)_} [master_of $driver]]} { return $net }
    set net [pin_net $driver A]
  }
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

proc branch_near {reference pin radius} {
  set root [tree_root [pin_net $reference $pin]]
  set origin [$reference getBBox]
  set best {}
  set best_loads Inf
  foreach inst [$::block getInsts] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [string match spare_* [$inst getName]]} { continue }
    set box [$inst getBBox]
    if {hypot([$box xMin] - [$origin xMin], [$box yMin] - [$origin yMin]) > $radius * $::dbu} { continue }
    set net [$iterm getNet]
    if {[tree_root $net] ne $root} { continue }
    set loads [load_count $net]
    if {$loads < $best_loads} {
      set best $net
      set best_loads $loads
    }
  }
  if {$best eq {} || $best_loads >= 8} { eco_fail "no branch of [$reference getName]/$pin with room for a load" }
  return $best
}

dict set nets clock    [branch_near $write_valid CLK 60.0]
dict set nets reset    [branch_near $write_valid RESET_B 60.0]
dict set nets scan_en  [branch_near $write_valid SCE 60.0]
foreach pin {clock reset scan_en} {
  set net [dict get $nets $pin]
  puts "fields_eco: flop $pin from [$net getName], [load_count $net] loads"
}

# =============================================================================
# The fix
# =============================================================================

# Budget limits: out4 = b4, out[i] = !b4 & b[i] for i = 1 to 3, and
# out0 = !b4 & (b0 | !(b1 | b2 | b3)), which takes 0 to 1 and 17 to 31 to 16.
# Empty descriptors: discard = discarding | (expect_header & beat_data[13:8]
# == 0), the fill side takes a beat only when discard is low (keep), and
# discarding follows discard & !beat_last on every beat offered.
# Each entry: name, spare kind, anchor, then pin and net pairs, where a net
# is a release net above or a new net of the fix.
set fix_cells {
  out3      nor2  budget  {A b4 B nb3 Y out3}
  out2      nor2  budget  {A b4 B nb2 Y out2}
  out1      nor2  budget  {A b4 B nb1 Y out1}
  none12    nor2  budget  {A b1 B b2 Y none12}
  any12     inv   budget  {A none12 Y any12}
  none123   nor2  budget  {A any12 B b3 Y none123}
  low0      nor2  budget  {A b0 B none123 Y low0}
  out0      nor2  budget  {A b4 B low0 Y out0}
  none89    nor2  store   {A count0 B count1 Y none89}
  none1011  nor2  store   {A count2 B count3 Y none1011}
  none1213  nor2  store   {A count4 B count5 Y none1213}
  some811   nand2 store   {A none89 B none1011 Y some811}
  some1213  inv   store   {A none1213 Y some1213}
  header811 nor2  store   {A some811 B expect_n Y header811}
  other811  inv   store   {A header811 Y other811}
  empty     nor2  store   {A other811 B some1213 Y empty}
  keep      nor2  store   {A discarding B empty Y keep}
  taken     nand2 store   {A offered B keep Y taken_store_n}
  last      inv   store   {A last_n Y last}
  hold      nor2  store   {A keep B last Y hold}
  next      mux2  store   {A0 discarding A1 hold S offered X next}
  flop      flop  store   {D next CLK clock RESET_B reset SCE scan_en Q discarding}
}

# Anchors: the centre of the registers that each part changes
proc centre_of {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

set budget_flops {}
for {set bit 0} {$bit < 5} {incr bit} { lappend budget_flops [dict get $nets budget_flop$bit] }
set anchors [dict create \
  budget [centre_of $budget_flops] \
  store  [centre_of [list $write_valid $write_last $expect]]]

# =============================================================================
# Spare choice
# =============================================================================

# Free spares by kind: those whose output is still open
set spare_outputs {nand2 Y nor2 Y inv Y mux2 X buf X flop Q}
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g[0-9]+)_([a-z]+[0-9]*)_[0-9]+$} [$inst getName] -> group kind]} { continue }
  if {![dict exists $spare_outputs $kind]} { continue }
  if {[[$inst findITerm [dict get $spare_outputs $kind]] getNet] ne "NULL"} { continue }
  dict lappend free $kind $inst
}

# Nearest free spare of the kind to each cell's anchor, in the order above
set chosen [dict create]
set used {}
foreach {name kind anchor pins} $fix_cells {
  lassign [dict get $anchors $anchor] ax ay
  set best {}
  set best_distance Inf
  foreach inst [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
    if {$inst in $used} { continue }
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $ax, ([$box yMin] + [$box yMax]) / 2.0 - $ay)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq {}} { eco_fail "no free spare $kind for $name" }
  lappend used $best
  dict set chosen $name $best
  puts [format "fields_eco: %-9s on %-22s %.1f um from the %s anchor" $name [$best getName] \
    [expr {$best_distance / $dbu}] $anchor]
}

# =============================================================================
# Rewiring
# =============================================================================

# Every net that gains or loses a pin is routed again: the release nets and
# tie nets that the fix touches, and its new nets.
global_route -start_incremental

set touched [dict create]
proc touch {net} { dict set ::touched [$net getName] $net }

proc fix_net {name} {
  if {[dict exists $::nets $name]} { return [dict get $::nets $name] }
  set net [$::block findNet eco_$name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block eco_$name] }
  dict set ::nets $name $net
  return $net
}

foreach {name kind anchor pins} $fix_cells {
  set inst [dict get $chosen $name]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      touch $old
      $iterm disconnect
    }
    set net [fix_net $net_name]
    $iterm connect $net
    touch $net
  }
  $inst setDoNotTouch $held
}

# The fix's outputs take over the loads: the budget flops' D pins and the
# fill side's three loads of !beat_taken.
for {set bit 0} {$bit < 4} {incr bit} {
  set iterm [[dict get $nets budget_flop$bit] findITerm D]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets out$bit]
}
foreach iterm $moved {
  $iterm disconnect
  $iterm connect [dict get $nets taken_store_n]
}
touch $taken_n

# Tie nets stay held, as for every spare that is left
foreach {name net} $touched {
  if {[string match spare_* $name]} { $net setDoNotTouch 1 }
}

# Old wires of the touched nets go, and the router draws them again.
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "fields_eco: [llength $used] spare cells used, [dict size $touched] nets to route again"

set listing [open $reports/fields_eco_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $listing $name }
close $listing

global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
  -output_drc $reports/fields_eco_drc.rpt -verbose 1
check_antennas -report_file $reports/fields_eco_antenna.rpt

# =============================================================================
# Timing through the fix
# =============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set fix_nets [lmap name [dict keys $touched] { expr {[string match eco_* $name] ? $name : [continue]} }]
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay [expr {$corner eq "slow" ? "max" : "min"}] \
    -through [get_nets $fix_nets] -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $reports/fields_eco_$corner.rpt
}
puts "fields_eco: setup"
report_worst_slack -max
puts "fields_eco: hold"
report_worst_slack -min

write_db $::env(RESULTS_DIR)/eco.odb
