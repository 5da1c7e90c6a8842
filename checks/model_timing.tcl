# -----------------------------------------------------------------------------
# model_timing.tcl : partition boundary slack, timing view or flat
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/common/kit.tcl
source [file dirname [info script]]/timing_setup.tcl
set_thread_count 4

set corner $::env(CORNER)
set view   $::env(VIEW)
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set output $::env(OUTPUT)

proc give_up {message} {
  puts "model_timing.error=$message"
  exit 1
}

set inputs {TOP_NETLIST TOP_SPEF}
if {$view eq "model"} {
  lappend inputs PARTITION_LEF PARTITION_LIB
} elseif {$view eq "flat"} {
  lappend inputs PARTITION_NETLIST PARTITION_SPEF
} else {
  give_up "VIEW $view is neither model nor flat"
}
require_files $inputs

# =============================================================================
# Design
# =============================================================================

read_kit_views $corner

read_verilog $::env(TOP_NETLIST)
if {$view eq "model"} {
  read_lef $::env(PARTITION_LEF)
  read_liberty $::env(PARTITION_LIB)
  link_design tdec_pool
} else {
  read_verilog $::env(PARTITION_NETLIST)
  link_design -hier tdec_pool
}

set ::clock_tree_built 1
read_sdc constraints/tdec_pool.$mode.sdc
set_propagated_clock [all_clocks]

read_spef $::env(TOP_SPEF)
set partitions [lsort [lmap cell [get_cells -filter "ref_name =~ tdec_subdecoder*" u_subdecoder_*] { get_full_name $cell }]]
if {[llength $partitions] != 4} { give_up "[llength $partitions] partition instances, expected 4" }
if {$view eq "flat"} {
  foreach partition $partitions {
    read_spef -path $partition $::env(PARTITION_SPEF)
  }
}

# =============================================================================
# Pool registers
# =============================================================================

# Every register and macro of the pool's own logic, the partitions left out
set pool_registers {}
foreach cell [all_registers -edge_triggered] {
  if {![regexp {^u_subdecoder_\d+(/|$)} [get_full_name $cell]]} { lappend pool_registers $cell }
}
if {[llength $pool_registers] == 0} { give_up "no register of the pool's own logic" }

# =============================================================================
# Boundary paths
# =============================================================================

# The worst path through each partition pin from or to the pool's registers.
# The timing view ends an input path at the pin and starts an output path at
# the clock pin, so the same query reads both views.
proc worst {delay direction pin} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $::pool_registers -through $pin -path_delay $delay]
  } else {
    set paths [find_timing_paths -through $pin -to $::pool_registers -path_delay $delay]
  }
  if {[llength $paths] == 0} { return [list - - -] }
  set path [lindex $paths 0]
  return [list [format %.5f [get_property $path slack]] \
               [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set channel [open $output w]
puts $channel "# instance\tpin\tdirection\tsetup\thold\tsetup_from\tsetup_to\thold_from\thold_to"
set counted 0
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    set name [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {$direction ni {input output} || $name eq "clk"} { continue }
    lassign [worst max $direction $pin] setup setup_from setup_to
    lassign [worst min $direction $pin] hold hold_from hold_to
    puts $channel [join [list $partition $name $direction $setup $hold $setup_from $setup_to $hold_from $hold_to] \t]
    incr counted
  }
}
close $channel
puts "model_timing.pins=$counted"

# =============================================================================
# Clock arrival at the stream registers
# =============================================================================

# The registers that the stream ports feed and that drive them, with the
# early, mean and late arrival of their clock edge. The mean is midway
# between early and late, as the port budgets count it.
if {$view ne "flat"} { exit 0 }

proc arrivals {label cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} { lappend pins $pin }
    }
  }
  if {[llength $pins] == 0} { give_up "no clock pin on the $label registers" }
  set early {}
  set late {}
  foreach pin $pins {
    lappend early [get_property $pin arrival_min_rise]
    lappend late  [get_property $pin arrival_max_rise]
  }
  set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $pins])}]
  puts [format "model_timing.arrival=%s registers=%d early=%.3f mean=%.3f late=%.3f" $label [llength $pins] \
    [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
}

set is_register {}
foreach cell [all_registers -edge_triggered] { dict set is_register [get_full_name $cell] 1 }

# The port budgets count from the mean over the pool's own registers on clk,
# the macros left out.
set own {}
foreach cell $pool_registers {
  if {![get_property $cell is_memory]} { dict set own [get_full_name $cell] $cell }
}
set own_clk {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[lmap clock [get_property $pin clocks] { get_full_name $clock }] ne "clk"} { continue }
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $own $name]} { lappend own_clk [dict get $own $name] }
}
arrivals pool $own_clk

foreach {label ports} {descriptor desc_t*  llr llr_t*  decoded dec_t*} {
  set inputs  [get_ports -filter "direction == input" $ports]
  set outputs [get_ports -filter "direction == output" $ports]
  set cells {}
  if {[llength $inputs] > 0} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells]
  }
  if {[llength $outputs] > 0} {
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells]
  }
  set registers {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $is_register $name]} { dict set registers $name $cell }
  }
  arrivals $label [dict values $registers]
}
