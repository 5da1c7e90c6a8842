# -----------------------------------------------------------------------------
# ir_load.tcl : estimated virus load and tap sources of the top
# -----------------------------------------------------------------------------

# Virus power at 1.0 times from the plan's first estimate: 40 mW in the
# partition that fills a bank, 31 mW in each other one, 20 mW in the top's
# own logic. The top's cells are not placed yet, so its share is put on the
# three strip SRAMs, which stand where that logic will go.
set filling_power  0.040
set partition_power 0.031
set strip_power    0.020

set block [ord::get_db_block]
set strip_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "tdec_subdecoder"} {
    set power [expr {[string match *_0 [$inst getName]] ? $filling_power : $partition_power}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
  } elseif {[string match RM_IHPSG13_* $master]} {
    lappend strip_macros [$inst getName]
  }
}
foreach name $strip_macros {
  set_pdnsim_inst_power -inst $name -power [expr {$strip_power / [llength $strip_macros]}]
}

# -----------------------------------------------------------------------------
# Tap sources
# -----------------------------------------------------------------------------

set supply 1.08
set ir_dir $::env(RESULTS_DIR)/ir
file mkdir $ir_dir
foreach net {VDD VSS} volts [list $supply 0.0] {
  set sources [open $ir_dir/${net}_taps.src w]
  set taps [open $::env(RESULTS_DIR)/taps.csv]
  while {[gets $taps line] >= 0} {
    lassign [split $line ,] tap_net x y
    if {$tap_net eq $net} { puts $sources "$x,$y,18,$volts" }
  }
  close $taps
  close $sources
  set_pdnsim_net_voltage -net $net -voltage $volts
}
