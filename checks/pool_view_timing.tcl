# -----------------------------------------------------------------------------
# pool_view_timing.tcl : pool port slack, timing view or flat
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/common/kit.tcl
source [file dirname [info script]]/timing_setup.tcl
set_thread_count 4

set corner $::env(CORNER)
set view   $::env(VIEW)
set output $::env(OUTPUT)

proc give_up {message} {
  puts "model_timing.error=$message"
  exit 1
}

set inputs {TOP_NETLIST}
if {$view eq "model"} {
  lappend inputs POOL_LEF POOL_LIB
} elseif {$view eq "flat"} {
  lappend inputs TOP_SPEF PARTITION_NETLIST PARTITION_SPEF
} else {
  give_up "VIEW $view is neither model nor flat"
}
require_files $inputs

# =============================================================================
# Design
# =============================================================================

read_kit_views $corner

# The view is placed alone in a socket with the pool's own ports, written
# from the port declarations of the pool's netlist.
if {$view eq "model"} {
  read_lef $::env(POOL_LEF)
  read_liberty $::env(POOL_LIB)

  set channel [open $::env(TOP_NETLIST)]
  set declarations {}
  set names {}
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^module tdec_pool\M} $line]} { set inside 1 }
    if {!$inside} { continue }
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*(wire|tdec_|sg13g2_|endmodule)} $line]} {
      break
    }
  }
  close $channel
  if {[llength $names] == 0} { give_up "no port declaration of tdec_pool in $::env(TOP_NETLIST)" }

  set socket [file rootname $output].v
  set channel [open $socket w]
  puts $channel "module pool_socket ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  tdec_pool u_pool ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $socket
  link_design pool_socket
} else {
  read_verilog $::env(TOP_NETLIST)
  read_verilog $::env(PARTITION_NETLIST)
  link_design -hier tdec_pool
}

# =============================================================================
# Constraints
# =============================================================================

# Both sessions take the same plain port constraints, every delay counted
# from the clock edge at its pin, since the budgets' reference register
# exists only in the flat netlist.
create_clock -name clk  -period 11.36 [get_ports clk]
create_clock -name pclk -period 20.00 [get_ports pclk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group pclk

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports dec_*]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

set core_inputs  [get_ports -filter "direction == input"  {desc_* llr_* dec_*}]
set core_outputs [get_ports -filter "direction == output" {desc_* llr_* dec_*}]
set apb_inputs   [get_ports -filter "direction == input"  apb_*]
set apb_outputs  [get_ports -filter "direction == output" apb_*]
set_input_delay  0.0 -clock clk  $core_inputs
set_output_delay 0.0 -clock clk  $core_outputs
set_input_delay  0.0 -clock pclk $apb_inputs
set_output_delay 0.0 -clock pclk $apb_outputs

if {$view eq "flat"} {
  read_spef $::env(TOP_SPEF)
  foreach partition [get_cells -filter "ref_name =~ tdec_subdecoder*" u_subdecoder_*] {
    read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
  }
}

# =============================================================================
# Port paths
# =============================================================================

proc worst {delay direction port} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $delay]
  } else {
    set paths [find_timing_paths -to $port -path_delay $delay]
  }
  if {[llength $paths] == 0} { return [list - - -] }
  set path [lindex $paths 0]
  return [list [format %.5f [get_property $path slack]] \
               [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set channel [open $output w]
puts $channel "# instance\tpin\tdirection\tsetup\thold\tsetup_from\tsetup_to\thold_from\thold_to"
set counted 0
foreach port [concat $core_inputs $apb_inputs $core_outputs $apb_outputs] {
  set direction [get_property $port direction]
  lassign [worst max $direction $port] setup setup_from setup_to
  lassign [worst min $direction $port] hold hold_from hold_to
  puts $channel [join [list tdec_pool [get_full_name $port] $direction $setup $hold \
                         $setup_from $setup_to $hold_from $hold_to] \t]
  incr counted
}
close $channel
puts "model_timing.pins=$counted"
