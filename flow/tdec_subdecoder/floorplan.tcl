# -----------------------------------------------------------------------------
# floorplan.tcl : partition outline, macro rows, dock and pins
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/kit.tcl
set_thread_count 4

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_liberty $cell_lib
foreach lib $sram_libs { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design tdec_subdecoder
read_sdc $::env(SDC)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Cell area after scan-flop replacement
# -----------------------------------------------------------------------------

# Every flop is counted at the area of its scan twin (sg13g2_dfrbp_1 becomes
# sg13g2_sdfrbp_1), so the outline is the same before and after replacement.
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { continue }
  set scan_master [$db findMaster [regsub {^sg13g2_d} [$master getName] sg13g2_sd]]
  if {$scan_master ne "NULL" && [string match sg13g2_df* [$master getName]]} {
    set master $scan_master
    incr flop_count
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "floorplan: %d cells, %d flops, %.0f um2 with scan flops" \
  [llength [$block getInsts]] $flop_count $cell_area]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set llr_banks        [instances_of RM_IHPSG13_1P_2048x64_c2_bm_bist]
set extrinsic_banks  [instances_of RM_IHPSG13_2P_1024x32_c2_bm_bist]
set llr_master       [[lindex $llr_banks 0] getMaster]
set extrinsic_master [[lindex $extrinsic_banks 0] getMaster]
set llr_width        [expr {[$llr_master getWidth] / double($dbu)}]
set llr_height       [expr {[$llr_master getHeight] / double($dbu)}]
set extrinsic_width  [expr {[$extrinsic_master getWidth] / double($dbu)}]
set extrinsic_height [expr {[$extrinsic_master getHeight] / double($dbu)}]

set site_width   0.48
set row_height   3.78
set edge         10.0
set halo         15.0
set bank_gap     20.88
set utilization  0.53

set width [expr {2 * $edge + 2 * $llr_width + $bank_gap}]
set width [expr {ceil($width / $site_width) * $site_width}]

# The north row (LLR banks) keeps out the full width, the south row (extrinsic
# banks) all but the dock. Macro area, halos and the gaps between macros all
# lie in these two strips, and the band between them sets the height.
set north_strip [expr {$edge + $llr_height + $halo}]
set south_strip [expr {$edge + $extrinsic_height + $halo}]
set dock_left   [expr {$edge + 2 * $extrinsic_width + $bank_gap + $halo}]
set dock_left   [expr {ceil($dock_left / $site_width) * $site_width}]
set free_area   [expr {$cell_area / $utilization}]
set height [expr {($free_area + $width * $north_strip + $dock_left * $south_strip) / $width}]
set height [expr {ceil($height / $row_height) * $row_height}]
set band   [expr {$height - $north_strip - $south_strip}]
set dock_width [expr {$width - $dock_left}]

puts [format "floorplan: outline %.2f x %.2f um, logic band %.1f um, dock %.1f x %.1f um" \
  $width $height $band $dock_width $south_strip]

# The rows stop one row short of the north and south edges. The grid's
# Metal1 rails and their via stacks to TopMetal1 then stay inside the outline
# and clear of the pins along the south edge.
initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "0 $row_height $width [expr {$height - $row_height}]" -site CoreSite
source [file dirname [info script]]/../common/tracks.tcl

# -----------------------------------------------------------------------------
# Macro rows
# -----------------------------------------------------------------------------

# LLR banks along the outer (north) edge in R0, pins facing south into the
# band. Extrinsic banks along the inner (south) edge in MX, pins facing north.
set llr_y [expr {$height - $edge - $llr_height}]
set llr_y [expr {floor($llr_y / $row_height) * $row_height}]
place_macro -macro_name [[lindex $llr_banks 0] getName] -location "$edge $llr_y" -orientation R0
place_macro -macro_name [[lindex $llr_banks 1] getName] \
  -location "[expr {$width - $edge - $llr_width}] $llr_y" -orientation R0

place_macro -macro_name [[lindex $extrinsic_banks 0] getName] -location "$edge $edge" -orientation MX
place_macro -macro_name [[lindex $extrinsic_banks 1] getName] \
  -location "[expr {$edge + $extrinsic_width + $bank_gap}] $edge" -orientation MX

foreach inst [concat $llr_banks $extrinsic_banks] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-40s %-4s at %8.2f %8.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

cut_rows -halo_width_x $halo -halo_width_y $halo
create_blockage -region "0 [expr {$height - $north_strip}] $width $height"
create_blockage -region "0 0 $dock_left $south_strip"

# -----------------------------------------------------------------------------
# Dock
# -----------------------------------------------------------------------------

# Boundary registers are found from the ports: those that a data input reaches
# and those that drive an output. Clocks, resets and test controls reach every
# register and are left out. The BIST engine's start and result logic joins
# them, but its two march engines are left to the placer, which puts them at
# the banks' pin edges. Fenced in the dock, their buses overflowed the
# routing beside it.
set control_ports {clk rst_n scan_en test_mode}
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {[lsearch $control_ports $name] < 0 && ![string match scan_in* $name]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [get_ports -filter "direction == output"] {
  if {![string match scan_out* [get_full_name $port]]} { lappend data_outputs $port }
}

set dock_cells {}
foreach cell [get_fanout -from $data_inputs -endpoints_only -only_cells] {
  lappend dock_cells [get_full_name $cell]
}
foreach cell [get_fanin -to $data_outputs -startpoints_only -only_cells] {
  lappend dock_cells [get_full_name $cell]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_mbist[./]} $name] && ![regexp {^u_mbist[./]u_[a-z]+_march[./]} $name]} {
    lappend dock_cells $name
  }
}
set dock_cells [lsort -unique $dock_cells]

set dock_region [odb::dbRegion_create $block dock]
$dock_region setRegionType EXCLUSIVE
set dock_area 0.0
foreach name $dock_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"} { continue }
  $dock_region addInst $inst
  set master [$inst getMaster]
  set dock_area [expr {$dock_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# The fence spans the dock's width and rises from the pin edge far enough
# for its cells at half density, so the rest of the dock takes band logic.
set fence_height [expr {max($dock_area / 0.5 / $dock_width, 20 * $row_height)}]
set fence_height [expr {min(ceil($fence_height / $row_height) * $row_height, $south_strip)}]
odb::dbBox_create $dock_region [expr {round($dock_left * $dbu)}] 0 \
  [expr {round($width * $dbu)}] [expr {round($fence_height * $dbu)}]
puts [format "floorplan: dock holds %d cells, %.0f um2, fence %.1f x %.1f um" \
  [llength [$dock_region getRegionInsts]] $dock_area $dock_width $fence_height]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Every pin lies on the dock's south edge, which faces the top's strip in all
# four orientations. The clock enters at the inner corner, where the top's
# trunk ends.
set clock_x [expr {round(($width - 20.0) / $site_width) * $site_width}]
place_pin -pin_name clk -layer Metal4 -location "$clock_x 0" -force_to_die_boundary

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    if {[get_full_name $port] ne "clk"} { lappend names [get_full_name $port] }
  }
  return $names
}

set pin_region "bottom:[expr {$dock_left + $halo}]-[expr {$width - 30.0}]"
set_io_pin_constraint -region $pin_region -pin_names [port_names *]
foreach interface {blk_cmd llr iter blk_done hd bist} {
  set_io_pin_constraint -group -order -pin_names [port_names ${interface}_*]
}
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

write_db  $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
