# -----------------------------------------------------------------------------
# floorplan.tcl : die, partition quadrants, strip macros and pins
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/kit.tcl
set_thread_count 4

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_lef $::env(PARTITION_DIR)/tdec_subdecoder.lef
read_liberty $cell_lib
foreach lib $sram_libs { read_liberty $lib }
read_liberty $::env(PARTITION_DIR)/tdec_subdecoder_${corner}.lib
read_verilog $::env(NETLIST)
link_design tdec_pool
read_sdc $::env(SDC)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# -----------------------------------------------------------------------------
# Own cell area after scan-flop replacement
# -----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { continue }
  set scan_master [$db findMaster [regsub {^sg13g2_d} [$master getName] sg13g2_sd]]
  if {$scan_master ne "NULL" && [string match sg13g2_df* [$master getName]]} { set master $scan_master }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# -----------------------------------------------------------------------------
# Strap lattice of the partition
# -----------------------------------------------------------------------------

# The partition's TopMetal1 supply pins fix the pitch of every supply strap on
# the die. The column channel is the width that puts the east column's
# mirrored straps on the west column's lattice.
set partitions [instances_of tdec_subdecoder]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width  [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

set power_centres {}
foreach mterm [$partition_master getMTerms] {
  if {[$mterm getSigType] ne "POWER"} { continue }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box dy] > [$partition_master getHeight] / 2} {
        lappend power_centres [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
}
set power_centres [lsort -real -unique $power_centres]
set strap_pitch [expr {[lindex $power_centres 1] - [lindex $power_centres 0]}]
set strap_count [expr {int(ceil($partition_width / $strap_pitch))}]
set channel     [expr {$strap_count * $strap_pitch - $partition_width}]
if {$channel > 30.0} {
  error "floorplan: column channel of $channel um is over 30 um at a strap pitch of $strap_pitch um"
}

# -----------------------------------------------------------------------------
# Die
# -----------------------------------------------------------------------------

set descriptor_banks  [instances_of RM_IHPSG13_1P_64x64_c2_bm_bist]
set reorder_bank      [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set descriptor_master [[lindex $descriptor_banks 0] getMaster]
set reorder_master    [[lindex $reorder_bank 0] getMaster]
set descriptor_width  [microns [$descriptor_master getWidth]]
set descriptor_height [microns [$descriptor_master getHeight]]
set reorder_width     [microns [$reorder_master getWidth]]
set reorder_height    [microns [$reorder_master getHeight]]

set row_height   3.78
set side_margin  20.16
set edge_margin  60.48
set halo         15.0
set macro_gap    10.08
set end_space    100.32
set utilization  0.53

# The strip holds the top's own logic at the partitions' starting
# utilization. Its three macros keep out their width plus halos, from the
# partition edge they hang on to the halo on their pin side.
set die_width [expr {2 * $side_margin + 2 * $partition_width + $channel}]
set strip_keep_out 0.0
foreach {macro_width macro_height count} [list $descriptor_width $descriptor_height 2 $reorder_width $reorder_height 1] {
  set strip_keep_out [expr {$strip_keep_out + $count * ($macro_width + 2 * $halo) * ($macro_gap + $macro_height + $halo)}]
}
set strip_height [expr {max(250.0, ($cell_area / $utilization + $strip_keep_out) / $die_width)}]
set strip_height [expr {ceil($strip_height / $row_height) * $row_height}]

set die_height [expr {2 * $edge_margin + 2 * $partition_height + $strip_height}]
set strip_bottom [expr {$edge_margin + $partition_height}]
set strip_top    [expr {$strip_bottom + $strip_height}]
set west_x [expr {$side_margin}]
set east_x [expr {$side_margin + $partition_width + $channel}]

# The outer 22.68 um of each edge margin carries the outer supply bar and no
# rows. Its core straps would cross the bar's net.
set bar_zone 22.68
initialize_floorplan -site CoreSite \
  -die_area  "0 0 $die_width $die_height" \
  -core_area "0 $bar_zone $die_width [expr {$die_height - $bar_zone}]"
source [file dirname [info script]]/../common/tracks.tcl

puts [format "floorplan: die %.2f x %.2f um (%.0f um2), aspect %.3f, strip %.2f um, strap pitch %.2f um, channel %.2f um" \
  $die_width $die_height [expr {$die_width * $die_height}] \
  [expr {max($die_width, $die_height) / min($die_width, $die_height)}] $strip_height $strap_pitch $channel]

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

# The mirrored copies bring all four docks to the die centre.
set quadrant(0) [list $west_x $strip_top    R0]
set quadrant(1) [list $east_x $strip_top    MY]
set quadrant(2) [list $west_x $edge_margin  MX]
set quadrant(3) [list $east_x $edge_margin  R180]
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> index
  lassign $quadrant($index) x y orient
  place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Strip macros
# -----------------------------------------------------------------------------

# Descriptor banks at the west end, one under each partition row with pins
# facing each other across the intake logic. The reorder buffer at the east
# end hangs from the north row with pins facing south. Each leaves 100 um at
# its end of the strip for the stream ports and output reassembly.
set descriptor_x [expr {$side_margin + $end_space}]
place_macro -macro_name [[lindex $descriptor_banks 0] getName] -orientation R0 \
  -location "$descriptor_x [expr {$strip_top - $macro_gap - $descriptor_height}]"
place_macro -macro_name [[lindex $descriptor_banks 1] getName] -orientation MX \
  -location "$descriptor_x [expr {$strip_bottom + $macro_gap}]"
set reorder_x [expr {$die_width - $side_margin - $end_space - $reorder_width}]
place_macro -macro_name [[lindex $reorder_bank 0] getName] -orientation R0 \
  -location "$reorder_x [expr {$strip_top - $macro_gap - $reorder_height}]"

foreach inst [concat $partitions $descriptor_banks $reorder_bank] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-40s %-4s at %8.2f %8.2f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# Rows stop 5 um above and below a partition, and 25 um beside it, which
# empties the channel and the side margins. Each lies under a single supply
# strap, and the channel carries only the clock trunk's wires.
cut_rows -halo_width_x 25.0 -halo_width_y 5.0
foreach inst [concat $descriptor_banks $reorder_bank] {
  set box [$inst getBBox]
  create_blockage -region [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
    [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
}

# The edge margins' rows are for port buffers. The north edge has no ports,
# and its rows stay empty. The south margin's rows hold the APB bridge, the
# port buffers of the APB and test pins, their clock tree and their repairs,
# and are open for 100 um beyond the pins' stretch on either side. Closed at
# the pins' ends, they were 85 to 96% full after the ECO in the trials of
# release 1.2, and the router did not converge on the last of them. Opened
# further, they drew logic down from the strip: 200 um gave 94% after the
# tree and a tree 3 ns deeper, and the whole edge more nets between margin
# and strip than the channels carry. The pins keep their stretch.
set centre_x   [expr {$die_width / 2.0}]
set south_span 600.0
set south_rows [expr {$south_span + 100.0}]
set north_rows [expr {$die_height - $edge_margin}]
create_blockage -region "0 $north_rows $die_width $die_height"
create_blockage -region "0 0 [expr {$centre_x - $south_rows}] $edge_margin"
create_blockage -region "[expr {$centre_x + $south_rows}] 0 $die_width $edge_margin"

set strip_free [expr {$die_width * $strip_height - $strip_keep_out}]
puts [format "floorplan: own cells %.0f um2 with scan flops, %.1f%% of the strip outside its macros and halos" \
  $cell_area [expr {100.0 * $cell_area / $strip_free}]]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}

# The clock enters at the centre of the south edge, under the column channel
# that carries its trunk north.
place_pin -pin_name clk -layer Metal4 -location "$centre_x 0" -force_to_die_boundary

set strip_span "[expr {$strip_bottom + 10.0}]-[expr {$strip_top - 10.0}]"
set_io_pin_constraint -region left:$strip_span  -pin_names [port_names {desc_* llr_*}]
set_io_pin_constraint -region right:$strip_span -pin_names [port_names {dec_*}]

# APB and test share the south edge's centre, either side of the clock.
set south_ports [port_names {apb_* pclk presetn rst_n scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -region "bottom:[expr {$centre_x - $south_span}]-[expr {$centre_x + $south_span}]" -pin_names $south_ports
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} \
  -exclude "bottom:[expr {$centre_x - 20.0}]-[expr {$centre_x + 20.0}]" \
  -min_distance 2 -min_distance_in_tracks

write_db  $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
