# -----------------------------------------------------------------------------
# cts.tcl : pool clock trunk to the docks and repair
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/../common/clock.tcl
set_thread_count 4

read_db $::env(RESULTS_DIR)/placed.odb
source [file dirname [info script]]/../common/corners.tcl
# The partition's views as the timer wrote them, without the hand-off guard band
read_liberty -corner slow $::env(PARTITION_DIR)/tdec_subdecoder_slow_1p08V_125C.model.lib
read_liberty -corner fast $::env(PARTITION_DIR)/tdec_subdecoder_fast_1p32V_m40C.model.lib
read_sdc $::env(SDC)

source [file dirname [info script]]/../common/rc.tcl
set_routing_layers -signal Metal2-TopMetal1
source [file dirname [info script]]/../common/layers.tcl
set_global_routing_layer_adjustment TopMetal1 0.15
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# =============================================================================
# Hub between the docks
# =============================================================================

# The hub stands on the channel's line in the middle of the strip, between
# the four docks.
set partitions [macros_of tdec_subdecoder]
set south_row  [lmap inst $partitions { expr {[bbox_of $inst y_min] < 100.0 ? $inst : [continue]} }]
set north_row  [lmap inst $partitions { expr {[bbox_of $inst y_min] > 100.0 ? $inst : [continue]} }]
set strip_bottom [tcl::mathfunc::max {*}[lmap inst $south_row { bbox_of $inst y_max }]]
set strip_top    [tcl::mathfunc::min {*}[lmap inst $north_row { bbox_of $inst y_min }]]

lassign [port_location clk] pin_x pin_y
set hub_net [build_trunk clk [list [list $pin_x [expr {($strip_bottom + $strip_top) / 2}]]] clock_hub sg13g2_buf_16]

# =============================================================================
# Branches to the docks
# =============================================================================

# Each row's two docks meet at the channel. One buffer beside them drives
# both clock pins, and the two row buffers stand at the same distance from
# the hub.
set row_index 0
foreach row [list $south_row $north_row] y [list [expr {$strip_bottom + 6.0}] [expr {$strip_top - 6.0}]] {
  set pins [lmap inst $row { get_pins [$inst getName]/clk }]
  set inst [insert_buffer -net $hub_net -load_pins $pins -buffer_cell sg13g2_buf_8 -location [list $pin_x $y] \
              -buffer_name clock_dock_$row_index -net_name clock_dock_net_$row_index]
  set inst [$block findInst [get_full_name $inst]]
  $inst rename clock_dock_$row_index
  [output_net $inst] rename clock_dock_net_$row_index
  incr row_index
}

# =============================================================================
# Clock gates
# =============================================================================

# As in the partition, each gate moves to the centre of the registers it
# drives, and its branch is built first, so the builder then balances every
# gated group as one sink on the same footing as the free registers. A
# group's registers can lie far apart, such as APB read data beside the
# south pins and in the strip, and the branch clusters them by place.
set apb_clock_nets {}
foreach iterm [[[$block findBTerm pclk] getNet] getITerms] {
  lappend apb_clock_nets [[output_net [$iterm getInst]] getName]
}
set gated_nets [center_clock_gates [concat [list $hub_net] $apb_clock_nets]]

set tree_options {-buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
                  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.20 -apply_ndr none}
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options
set_dont_touch [get_cells -of_objects [get_nets $gated_nets] -filter "ref_name =~ sg13g2_buf*"]

# =============================================================================
# Tree of the pool's own registers
# =============================================================================

# The pool's registers lie along the whole strip, with the descriptor banks
# at the west end and the reorder buffer at the east end. Their tree hangs on
# the hub beside the dock buffers, and the builder balances it to the arrival
# that the partitions' views give behind their clock pins, so every register
# of the pool meets the partitions' mean.
clock_tree_synthesis -clk_nets $hub_net -root_buf sg13g2_buf_8 {*}$tree_options

# The APB domain's clock mux selects pclk in every mode but shift.
clock_tree_synthesis -clk_nets $apb_clock_nets {*}$tree_options

# =============================================================================
# Trunk up the centre channel
# =============================================================================

# The clk and pclk pins sit at the centre of the south edge, below the
# channel between the south partitions, which has no rows. For each clock a
# root buffer in the south margin drives the channel in one span, and a
# second buffer at the strip's edge takes it over. Both are held on their
# sites, since the tree builder moves buffers ahead of its root and would
# leave the channel's span to the port's driver. The trunks therefore go in
# after the trees.
set first_row [tcl::mathfunc::min {*}[lmap row [$block getRows] { microns [[$row getBBox] yMin] }]]
foreach port {clk pclk} prefix {clock_trunk apb_clock_trunk} {
  set x [lindex [port_location $port] 0]
  set trunk [list [list $x [expr {$first_row + 4.0}]] [list $x [expr {$strip_bottom + 12.0}]]]
  build_trunk $port $trunk $prefix sg13g2_buf_16
  foreach point $trunk index {0 1} {
    hold_on_site [$block findInst ${prefix}_$index] {*}$point
  }
}
set_dont_touch [get_cells {clock_trunk_* apb_clock_trunk_*}]

estimate_parasitics -placement

# Clock buffer spreading
source [file dirname [info script]]/../common/clock_spread.tcl
puts "clock: [spread_clock_buffers 20.0 40.0] clock buffers moved apart"
detailed_placement
estimate_parasitics -placement

# =============================================================================
# SRAM clock pins
# =============================================================================

# As in the partition, each macro's clock pins are moved up their branch to
# 0.05 to 0.15 ns ahead of the registers' mean.
advance_macro_clock_pins 0.05 0.15

# A macro's functional and BIST clock pins are two loads, so a branch that
# took them on can pass the kit's fanout limit of 8. Such a macro gets a
# buffer of its own on that branch.
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13*"] {
  set inst  [$block findInst [get_full_name $cell]]
  set clock [$inst findITerm A_CLK]
  set sinks [lmap iterm [[$clock getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $sinks] <= 8} { continue }
  set pins [lmap iterm $sinks { expr {[$iterm getInst] eq $inst ? [get_pins [get_full_name $cell]/[[$iterm getMTerm] getName]] : [continue]} }]
  lassign [$clock getAvgXY] valid x y
  set name [regsub -all {\W} [$inst getName] _]_fanout
  insert_buffer -buffer_cell sg13g2_buf_2 -location [list [microns $x] [microns $y]] -load_pins $pins \
    -buffer_name $name -net_name ${name}_net
  puts "clock: [get_full_name $cell] takes a buffer of its own, [llength $sinks] sinks on its branch"
}

detailed_placement
estimate_parasitics -placement

source [file dirname [info script]]/../common/cts.tcl
