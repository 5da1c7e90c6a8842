# -----------------------------------------------------------------------------
# cts.tcl : partition clock tree from the dock and repair
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/../common/clock.tcl
set_thread_count 4

read_db $::env(RESULTS_DIR)/placed.odb
source [file dirname [info script]]/../common/corners.tcl
read_sdc $::env(SDC)

source [file dirname [info script]]/../common/rc.tcl
set_routing_layers -signal Metal2-Metal5
source [file dirname [info script]]/../common/layers.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dock  [$block findRegion dock]

# =============================================================================
# Trunk from the dock to the logic band
# =============================================================================

# The clock enters at the dock in the south-east corner. The engine's
# registers fill the whole band between the two macro rows, so the trunk
# climbs the dock to the band's middle and runs west to its centre, where
# every branch starts at an equal distance from both ends of the band.
set llr_bottom     [tcl::mathfunc::min {*}[lmap inst [macros_of RM_IHPSG13_1P_2048x64_c2_bm_bist] { bbox_of $inst y_min }]]
set extrinsic_top  [tcl::mathfunc::max {*}[lmap inst [macros_of RM_IHPSG13_2P_1024x32_c2_bm_bist] { bbox_of $inst y_max }]]
set die_width      [microns [[$block getDieArea] dx]]
set hub            [list [expr {$die_width / 2}] [expr {($llr_bottom + $extrinsic_top) / 2}]]

lassign [port_location clk] pin_x pin_y
set corner_point [list $pin_x [lindex $hub 1]]
set path         [list [list $pin_x [expr {$pin_y + 8.0}]] $corner_point $hub]

set hub_net [build_trunk clk [points_along $path 260.0] clock_trunk]

# The root buffer stands beside the pin inside the dock's fence.
$dock addInst [$block findInst clock_trunk_0]

# =============================================================================
# Clock gates
# =============================================================================

# Each gate moves to the centre of the registers it drives, so its branch is
# built outward from the middle of its own load. The engine's gate drives the
# gates that synthesis put in front of register groups, and each of these
# hands its registers to a buffer.
set gated_nets [center_clock_gates $hub_net]
set inner_nets [center_clock_gates $gated_nets]
buffer_clock_gates $inner_nets

# =============================================================================
# Tree
# =============================================================================

set_dont_touch [get_cells clock_trunk_*]

# The gated branches are built first, and the tree from the hub is then built
# over them, balancing the free registers against the time behind each
# gate. Skew is bounded to 0.2 ns, since the builder otherwise spends it on
# timing. That keeps the SRAM pins within their 0.2 ns advance and leaves
# room in the 0.6 ns aimed at over all four instances.
set tree_options {-root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
                  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.20 -apply_ndr none}

clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options
set_dont_touch [get_cells -of_objects [get_nets $gated_nets] -filter "ref_name =~ sg13g2_buf*"]
clock_tree_synthesis -clk_nets $hub_net {*}$tree_options
estimate_parasitics -placement

# Clock buffer spreading
source [file dirname [info script]]/../common/clock_spread.tcl
set unspread [instance_places]
puts "clock: [spread_clock_buffers_into $dock] clock buffers join the dock fence"
write_unspread_places $unspread $::env(RESULTS_DIR)/cts_unspread.csv
detailed_placement
estimate_parasitics -placement

# =============================================================================
# SRAM clock pins
# =============================================================================

# The builder balances the macros' clock pins with the registers. Each is
# then moved up its branch to arrive 0.05 to 0.15 ns ahead of the registers'
# mean, so the read paths gain that time from the write and address paths,
# which have several ns to spare. The upper end leaves room for what routing
# changes under the 0.2 ns allowed.
advance_macro_clock_pins 0.05 0.15

detailed_placement
estimate_parasitics -placement

source [file dirname [info script]]/../common/cts.tcl
