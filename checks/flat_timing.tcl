# -----------------------------------------------------------------------------
# flat_timing.tcl : clock insertion, skew and slack across the hierarchy
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/common/kit.tcl
source [file dirname [info script]]/timing_setup.tcl
set_thread_count 4

set corner $::env(CORNER)
set mode   $::env(MODE)
set short  [lindex [split $corner _] 0]
set tag    $mode.$short

proc figure {name value} { puts [format "flat_timing.%s=%s" $name $value] }

proc give_up {message} {
  figure error $message
  exit 1
}

require_files {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF}

# =============================================================================
# Design
# =============================================================================

read_kit_views $corner

read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
link_design -hier tdec_pool

# The port budgets follow the tree's mean arrival only once the tree is
# declared built.
set ::clock_tree_built 1
set sdc constraints/tdec_pool.$mode.sdc
read_sdc $sdc
set_propagated_clock [all_clocks]

read_spef $::env(TOP_SPEF)
# Linking keeps the hierarchy and gives each copy a module name of its own.
set partitions [get_cells -filter "is_hierarchical == true && ref_name =~ tdec_subdecoder*" *]
if {[llength $partitions] != 4} { give_up "[llength $partitions] partition instances, expected 4" }
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
}

# =============================================================================
# Setup and hold
# =============================================================================

figure setup.$tag      [format %.3f [worst_slack -max]]
figure setup_tns.$tag  [format %.3f [total_negative_slack -max]]
figure hold.$tag       [format %.3f [worst_slack -min]]
figure hold_tns.$tag   [format %.3f [total_negative_slack -min]]

if {[info exists ::env(REPORT_DIR)]} {
  file mkdir $::env(REPORT_DIR)
  foreach delay {max min} {
    report_checks -path_delay $delay -group_path_count 10 -sort_by_slack -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 > $::env(REPORT_DIR)/${tag}_$delay.rpt
  }
}

# The clock figures belong to the functional tree.
if {$mode ne "func"} { exit 0 }

# =============================================================================
# Clock sinks
# =============================================================================

set sinks [all_registers -clock [get_clocks clk] -clock_pins]
set macro_pins 0
foreach pin $sinks {
  if {[get_property [get_cells -of_objects $pin] is_memory]} { incr macro_pins }
}
figure sinks.$short [llength $sinks]
figure sram_sinks.$short $macro_pins
if {[llength $sinks] == 0} { give_up "no register is clocked by clk" }

proc latest {pins} {
  set worst -1e30
  set where ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $worst} {
      set worst $arrival
      set where [get_full_name $pin]
    }
  }
  return [list $worst $where]
}

# =============================================================================
# Skew over the four partitions
# =============================================================================

# Skew is the spread of the late arrival over every register and SRAM clock
# pin inside the partitions; the top's own registers are balanced to their
# mean and are not part of it.
set inside {}
foreach pin $sinks {
  if {[string match u_subdecoder_*/* [get_full_name $pin]]} { lappend inside $pin }
}
if {[llength $inside] == 0} { give_up "no clock sink inside a partition" }
set earliest 1e30
foreach pin $inside {
  set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
}
lassign [latest $inside] last last_pin
figure skew.$short     [format %.3f [expr {$last - $earliest}]]
figure skew_pin.$short $last_pin

# =============================================================================
# Advance of the pool's own registers
# =============================================================================

# The output budgets count from the mean arrival over every register, most
# of them inside the partitions. The pool's ECO repairs output hold against
# its own registers' mean, with a margin for how far that mean lies ahead.
set all_registers {}
set own_registers {}
foreach pin $sinks {
  if {[get_property [get_cells -of_objects $pin] is_memory]} { continue }
  set arrival [get_property $pin arrival_max_rise]
  lappend all_registers $arrival
  if {![string match u_subdecoder_*/* [get_full_name $pin]]} { lappend own_registers $arrival }
}
if {[llength $own_registers] == 0} { give_up "no register of the pool's own logic on clk" }
proc average {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }
figure own_advance.$short [format %.3f [expr {[average $all_registers] - [average $own_registers]}]]

# =============================================================================
# Insertion at nominal supply
# =============================================================================

if {$short ne "slow"} { exit 0 }

# Insertion counts from the edge at the driving cell that the SDC puts on
# clk, so the delay of that driver into the pin's load is part of it.
lassign [latest $sinks] insertion insertion_pin
figure insertion.$short     [format %.3f $insertion]
figure insertion_pin.$short $insertion_pin

# =============================================================================
# Insertion with supply drop
# =============================================================================

# Each clock cell's delay is scaled by (1 + drop / supply), the drop being
# the sum of both rails at the cell. A static drop is linear in the load
# current, so the drop at 1.0 times virus power from the IR maps is taken
# 1.25 times. A partition cell sees its own drop plus the top's drop at that
# partition.
set supply     1.08
set load_scale 1.25

proc read_drops {directory} {
  set drops {}
  foreach net {VDD VSS} {
    set file $directory/$net.voltage.csv
    if {![file exists $file]} { give_up "$file does not exist" }
    set channel [open $file]
    gets $channel header
    if {![string match "Instance,Terminal,*,Voltage" $header]} { give_up "$file has no voltage header" }
    while {[gets $channel line] >= 0} {
      set fields [split $line ,]
      set name  [string map {\\ {}} [lindex $fields 0]]
      set volts [lindex $fields end]
      if {![string is double -strict $volts] || $volts < -0.001 || $volts > $::supply + 0.001} {
        give_up "$file: unreadable line $line"
      }
      set drop [expr {$net eq "VDD" ? $::supply - $volts : $volts}]
      if {![dict exists $drops $name $net] || $drop > [dict get $drops $name $net]} {
        dict set drops $name $net $drop
      }
    }
    close $channel
  }
  return $drops
}

foreach name {IR_TOP_DIR IR_PARTITION_DIR} {
  if {![info exists ::env($name)]} { give_up "$name is unset" }
}
set top_drops       [read_drops $::env(IR_TOP_DIR)]
set partition_drops [read_drops $::env(IR_PARTITION_DIR)]

proc rail_drop {drops name} {
  if {![dict exists $drops $name VDD] || ![dict exists $drops $name VSS]} { return "" }
  return [expr {[dict get $drops $name VDD] + [dict get $drops $name VSS]}]
}

# An instance derate replaces the global one, so the SDC's late cell derate
# is read back and multiplied in.
set channel [open $sdc]
set sdc_text [read $channel]
close $channel
if {![regexp -line {^set_timing_derate\s+-late\s+([0-9.]+)\s+-cell_delay} $sdc_text -> late_derate]} {
  give_up "$sdc sets no late cell derate"
}

set clock_cells 0
set missing {}
set worst_drop 0.0
foreach pin [get_pins -hierarchical -filter "direction == output && is_hierarchical == false" *] {
  if {[llength [get_property $pin clocks]] == 0} { continue }
  set cell [get_cells -of_objects $pin]
  set name [string map {\\ {}} [get_full_name $cell]]
  if {[regexp {^(u_subdecoder_\d+)/(.*)$} $name -> partition local]} {
    set inner [rail_drop $partition_drops $local]
    set outer [rail_drop $top_drops $partition]
    set drop [expr {$inner eq "" || $outer eq "" ? "" : $inner + $outer}]
  } else {
    set drop [rail_drop $top_drops $name]
  }
  if {$drop eq ""} {
    lappend missing $name
    continue
  }
  set worst_drop [expr {max($worst_drop, $drop)}]
  set_timing_derate -late -cell_delay [expr {$late_derate * (1.0 + $load_scale * $drop / $supply)}] $cell
  incr clock_cells
}
if {[llength $missing] > 0} {
  give_up "[llength $missing] clock cells have no drop in the IR maps, first [lindex $missing 0]"
}
figure clock_cells.$short $clock_cells
figure worst_clock_drop_mv.$short [format %.2f [expr {1000.0 * $load_scale * $worst_drop}]]

lassign [latest $sinks] drooped drooped_pin
figure insertion_droop.$short     [format %.3f $drooped]
figure insertion_droop_pin.$short $drooped_pin
