# -----------------------------------------------------------------------------
# route.tcl : pool antenna diodes, routing and fill
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/../common/clock.tcl
source [file dirname [info script]]/../common/diodes.tcl
set_thread_count 4

read_db $::env(RESULTS_DIR)/cts.odb
source [file dirname [info script]]/../common/corners.tcl
read_liberty -corner slow $::env(PARTITION_DIR)/tdec_subdecoder_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PARTITION_DIR)/tdec_subdecoder_fast_1p32V_m40C.lib
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The output budgets count from the mean clock arrival over every register,
# six in seven of which lie in the partitions. Timed alone, the pool counts
# from the mean of its own registers, which at the fast corner arrive up to
# 0.2 ns ahead of that (run R14), so an output can pass hold here and miss it
# across the hierarchy. The outputs' hold is repaired against a budget 0.2 ns
# tighter, before detailed routing, where the buffers are legalized with the
# rest; in the ECO they moved the cells beside the decoded-output ports by up
# to 46 um.
set core [at_mean_arrival clk]
set_output_delay {*}$core -min -0.2 [get_ports -filter "direction == output" {desc_* llr_* dec_*}]

source [file dirname [info script]]/../common/rc.tcl
set top_layer TopMetal1
set_routing_layers -signal Metal2-$top_layer
source [file dirname [info script]]/../common/layers.tcl
set_global_routing_layer_adjustment TopMetal1 0.15
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# =============================================================================
# Diodes at the partitions' edges
# =============================================================================

# The router judges a partition's nets by the antenna areas of its LEF view,
# and across such an edge the kit's deck has found violations that the router
# passed. Every net into a partition gets a diode beside the pin, on the
# strip's side, and every gate of the pool that a partition drives gets one
# beside it.
set strip_middle [microns [lindex [[$block findInst clock_hub_0] getLocation] 1]]
set count 0
foreach inst [macros_of tdec_subdecoder] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} { continue }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] valid x y
      set y [microns $y]
      set y [expr {$y > $strip_middle ? $y - 6.0 : $y + 6.0}]
      add_diode $net [microns $x] $y partition_diode_[incr count]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {![$load isInputSignal] || [[$gate getMaster] isBlock]} { continue }
        lassign [$gate getLocation] x y
        add_diode $net [microns $x] [microns $y] partition_diode_[incr count]
      }
    }
  }
}
puts "route: $count diodes at the partitions' edges"
global_connect
detailed_placement

source [file dirname [info script]]/../common/route.tcl
