# -----------------------------------------------------------------------------
# clock_trees.tcl : pool tree insertion and skew by mode
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../flow/common/kit.tcl
source [file dirname [info script]]/../flow/common/clock.tcl
source [file dirname [info script]]/../flow/common/reports.tcl
set_thread_count 4

read_db $::env(DATABASE)
source [file dirname [info script]]/../flow/common/corners.tcl
read_liberty -corner slow $::env(PARTITION_DIR)/tdec_subdecoder_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PARTITION_DIR)/tdec_subdecoder_fast_1p32V_m40C.lib
source [file dirname [info script]]/../flow/common/rc.tcl
# A routed database is extracted, a placed one estimated from placement.
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(PLACED)]} {
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
}
set ::clock_tree_built 1

set apb_sinks [clock_net_sinks [output_net [[ord::get_db_block] findInst u_apb_bridge.u_clock_mux.u_mux]]]

# Each register's clock latency, midway between early and late, from the
# port, by the tree that clocks it in the mode
foreach mode {func shift} {
  read_sdc constraints/tdec_pool.$mode.sdc
  set latencies [dict create]
  foreach clock [expr {$mode eq "func" ? {clk pclk} : {clk}}] {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      dict for {pin time} $pins {
        set tree [expr {[dict exists $apb_sinks [get_full_name [get_cells -of_objects $pin]]] ? "APB" : "core"}]
        dict lappend latencies "$tree $corner" $time
      }
    }
  }
  foreach key [lsort [dict keys $latencies]] {
    set times [dict get $latencies $key]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock_trees: %-5s %-4s %-4s registers %5d  mean %6.3f ns  least %6.3f ns  most %6.3f ns  skew %6.3f ns" \
      $mode {*}$key [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }
}
