# -----------------------------------------------------------------------------
# cts.tcl : pool clock trunk to the docks and repair
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/../common/clock.tcl
set_thread_count 4

read_db $::env(RESULTS_DIR)/placed.odb
source [file dirname [info script]]/../common/corners.tcl
read_liberty -corner slow $::env(PARTITION_DIR)/tdec_subdecoder_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PARTITION_DIR)/tdec_subdecoder_fast_1p32V_m40C.lib
read_sdc $::env(SDC)

source [file dirname [info script]]/../common/rc.tcl
set_routing_layers -signal Metal2-TopMetal1
source [file dirname [info script]]/../common/layers.tcl
set_global_routing_layer_adjustment TopMetal1 0.15
set_dont_use $dont_use_cells

set block [ord::get_db_block]

set apb_mux [$block findInst u_apb_bridge.u_clock_mux.u_mux]
set test_clock_input [$apb_mux findITerm A1]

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

# =============================================================================
# Branch to the APB clock mux
# =============================================================================

# In shift the APB registers take clk through the mux's A1 input. The tree
# builder took that input for one more leaf of the core's tree, and in run
# R22 the APB registers then had their shift clock 0.26 ns (fast, routed)
# ahead of the core registers' mean, which hold repair answered with 294
# buffers on the APB paths. The builder balances the rest of the core's tree
# better with the input on the clock net (taken off it, the tree came out
# 0.65 ns later on the same placement, behind the partitions' registers), so
# the input is moved only now that the trees stand.
#
# The input joins the core's tree at the tap where the APB registers behind
# it meet the core registers' mean arrival in shift. A string of buffers
# from the clock trunk alone does not serve: the core's tree carries long
# wires, which scale less from corner to corner than buffers, and in a trial
# such a string met the mean at the slow corner while leaving the APB
# registers 0.33 ns ahead at the fast one. A tap higher in the tree shares
# those wires. The taps with room under the fanout limit are ranked by their
# arrival against the tap nearest the mux, the best are tried with their
# wires, and the one that misses the aim by least is kept. Buffers in front
# of the input then take up what lead is left at both corners.
set ::clock_tree_built 1
source [file dirname [info script]]/../common/reports.tcl
$test_clock_input disconnect
set apb_sinks [clock_net_sinks [output_net $apb_mux]]
lassign [$apb_mux getLocation] mux_x mux_y
set mux_location [list [microns $mux_x] [microns $mux_y]]

# Mean shift arrival of the core's registers less that of the APB registers,
# in ns, at each corner
proc shift_clock_lead {apb_sinks} {
  set_case_analysis 1 [get_ports test_mode]
  estimate_parasitics -placement
  set sums [dict create]
  dict for {corner pins} [::clock_arrival::sinks clk] {
    dict for {pin time} $pins {
      set side [expr {[dict exists $apb_sinks [get_full_name [get_cells -of_objects $pin]]] ? "apb" : "core"}]
      dict lappend sums $side,$corner $time
    }
  }
  set_case_analysis 0 [get_ports test_mode]
  set lead [dict create]
  foreach corner {slow fast} {
    set apb_times  [dict get $sums apb,$corner]
    set core_times [dict get $sums core,$corner]
    dict set lead $corner [expr {[tcl::mathop::+ {*}$core_times] / [llength $core_times] \
                                 - [tcl::mathop::+ {*}$apb_times] / [llength $apb_times]}]
  }
  return $lead
}

# Placement's wire estimate reads the core tree's long wires slower than
# extraction does, and from this stage to the routed pool the APB registers'
# lead grew by 0.155 ns (run R22) and 0.169 ns (a trial with the tap below)
# at the fast corner, and by 0.15 to 0.29 ns at the slow one. The tap aims
# at a lead of -0.16 ns and -0.2 ns here, so that the routed pool meets the
# mean. A miss at the slow corner counts at the fast corner's scale, since
# delays there are about 2.3 times as long, and so are the hold margins.
proc worse_lead {lead} {
  return [expr {max(abs([dict get $lead slow] + 0.2) / 2.3, abs([dict get $lead fast] + 0.16))}]
}

# The clock arrival at a pin in ns, midway between early and late
proc clock_arrival_at {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.eE]+):([-0-9.eE]+)} $text whole early late]} {
    error "clock: no clk arrival at [get_full_name $pin] at the $corner corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# Each buffer of the core's tree with room under the fanout limit, with its
# arrival at each corner, from the tap nearest the mux
set reference_net ""
set candidates {}
set nearest 1e12
foreach inst [$block getInsts] {
  if {![string match clkbuf*clock_hub_net_0* [$inst getName]]} { continue }
  set net [output_net $inst]
  if {[llength [$net getITerms]] > 8} { continue }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
  if {$distance < $nearest} {
    set nearest $distance
    set reference_net $net
  }
  lappend candidates $inst
}
$test_clock_input connect $reference_net
set reference_lead [shift_clock_lead $apb_sinks]
set_case_analysis 1 [get_ports test_mode]
set reference_pin [get_pins [string map {\\ {}} [[[$reference_net getFirstOutput] getInst] getName]]/X]
foreach corner {slow fast} { set reference_arrival($corner) [clock_arrival_at $reference_pin $corner] }

# The lead that each tap would leave, but for its wire to the mux
set ranked {}
foreach inst $candidates {
  set pin [get_pins [string map {\\ {}} [$inst getName]]/X]
  set predicted [dict create]
  foreach corner {slow fast} {
    dict set predicted $corner [expr {[dict get $reference_lead $corner] + $reference_arrival($corner) \
                                      - [clock_arrival_at $pin $corner]}]
  }
  lappend ranked [list [worse_lead $predicted] $inst]
}
set_case_analysis 0 [get_ports test_mode]
$test_clock_input disconnect

# The best two dozen are measured with their wires.
set best_net ""
foreach entry [lrange [lsort -real -index 0 $ranked] 0 23] {
  set net [output_net [lindex $entry 1]]
  $test_clock_input connect $net
  set lead [shift_clock_lead $apb_sinks]
  puts [format "clock: test clock on %s, APB registers %.3f ns (slow) and %.3f ns (fast) ahead" \
    [$net getName] [dict get $lead slow] [dict get $lead fast]]
  if {$best_net eq "" || [worse_lead $lead] < [worse_lead $best_lead]} {
    set best_net  $net
    set best_lead $lead
  }
  $test_clock_input disconnect
}
$test_clock_input connect $best_net
set lead $best_lead

# The first step is the delay of one such buffer at each corner in a trial;
# later steps are measured.
set string_length 0
set step [dict create slow 0.12 fast 0.05]
while {[dict get $lead slow] + 0.2 > [dict get $step slow] / 2.0 && [dict get $lead fast] + 0.16 > [dict get $step fast] / 2.0} {
  set name apb_test_clock_$string_length
  insert_buffer -net [[$test_clock_input getNet] getName] -load_pins [get_pins u_apb_bridge.u_clock_mux.u_mux/A1] \
    -buffer_cell sg13g2_buf_4 -location $mux_location -buffer_name $name -net_name ${name}_net
  set next [shift_clock_lead $apb_sinks]
  dict for {corner value} $next { dict set step $corner [expr {[dict get $lead $corner] - $value}] }
  set lead $next
  incr string_length
}
if {$string_length > 0} { set_dont_touch [get_cells apb_test_clock_*] }
puts [format "clock: test clock on %s and %d buffers, APB registers in shift %.3f ns (slow) and %.3f ns (fast) ahead of the core's" \
  [$best_net getName] $string_length [dict get $lead slow] [dict get $lead fast]]

estimate_parasitics -placement

# Clock buffer spreading
source [file dirname [info script]]/../common/clock_spread.tcl
set unspread [instance_places]
puts "clock: [spread_clock_buffers 20.0 40.0] clock buffers moved apart"
write_unspread_places $unspread $::env(RESULTS_DIR)/cts_unspread.csv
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
