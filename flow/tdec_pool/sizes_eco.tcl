# -----------------------------------------------------------------------------
# sizes_eco.tcl : code-block size ECO on the routed pool
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/../common/clock.tcl
source [file dirname [info script]]/../common/reports.tcl
set_thread_count 4

read_db $::env(START)
source [file dirname [info script]]/../common/corners.tcl
read_liberty -corner slow $::env(PARTITION_DIR)/tdec_subdecoder_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PARTITION_DIR)/tdec_subdecoder_fast_1p32V_m40C.lib

set ::clock_tree_built 1
read_sdc [regsub {\.flow\.sdc$} $::env(SDC) .func.sdc]
source [file dirname [info script]]/../common/rc.tcl
set_routing_layers -signal Metal2-TopMetal1
source [file dirname [info script]]/../common/layers.tcl
set_global_routing_layer_adjustment TopMetal1 0.15

set block   [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# =============================================================================
# Patch
# =============================================================================

# The patch holds the changed logic as cells on former fill sites, so no
# cell of the release moves. Fill is taken out for the edit and put back in
# the sites left over, where it keeps its old names.
global_route -start_incremental

set fill_before [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] FILLER_*]]
remove_fillers
source $::env(PATCH_DIR)/patch.tcl
global_connect

set touched {}
set listing [open $::env(PATCH_DIR)/nets.txt]
foreach name [split [string trim [read $listing]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "sizes_eco: no net $name to route" }
  lappend touched $net
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
close $listing
puts "sizes_eco: [llength $touched] nets to route again"

# =============================================================================
# Repairs on the patch alone
# =============================================================================

# Every cell and net of the release is held and locked, so that the repairs
# can only size the new cells and buffer the nets that the patch touches.
set listing [open $::env(PATCH_DIR)/cells.txt]
set new_cells [split [string trim [read $listing]] \n]
close $listing
set new_set [dict create]
foreach name $new_cells { dict set new_set $name 1 }
set touched_set [dict create]
foreach net $touched { dict set touched_set [$net getName] 1 }

set held_insts {}
set locked_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $new_set [$inst getName]]} { continue }
  if {[$inst isDoNotTouch]} { lappend held_insts $inst }
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { lappend held_nets $net }
  if {![dict exists $touched_set [$net getName]]} { $net setDoNotTouch 1 }
}

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.05
detailed_placement

foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach inst $held_insts { $inst setDoNotTouch 1 }
foreach inst $locked_insts { $inst setPlacementStatus PLACED }
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 1 }

filler_placement $fill_cells
set fill_after [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] FILLER_*]]
puts "sizes_eco: fill cells $fill_before before, $fill_after after"
global_connect

global_route -end_incremental -congestion_report_file $reports/sizes_eco_congestion.rpt
detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
  -output_drc $reports/sizes_eco_drc.rpt -verbose 1

# =============================================================================
# Post-route repair
# =============================================================================

# Wires of the patch add coupling to old nets beside them, which can put an
# old driver over its load limit, and the router can leave a patch net in a
# short. Each net over a slew, load or fanout limit gets a buffer after its
# driver, each net of the patch or its repairs in a violation is routed
# again, and the router then mends the region. Old cells stay where they are.
proc drc_nets {path} {
  set nets {}
  set report [open $path]
  foreach line [split [read $report] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[string match net:* $source]} { lappend nets [string range $source 4 end] }
      }
    }
  }
  close $report
  return [lsort -unique $nets]
}

# The limits are checked on parasitics scaled to the maximum RC corner of
# the views (C x 1.11, R x 1.12) and 2% beyond, because the sign-off
# extraction differs a little from this one. Clock nets are left to the
# tree.
source [file dirname [info script]]/routed_limits.tcl

for {set round 1} {$round <= 3} {incr round} {
  set over_nets [routed_limit_nets $reports sizes_eco]
  set redo_nets {}
  foreach name [drc_nets $reports/sizes_eco_drc.rpt] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $over_nets $name] >= 0} { continue }
    if {[dict exists $touched_set $name] || [string match net* $name]} { lappend redo_nets $name }
  }
  puts "sizes_eco: round $round, [llength $over_nets] nets over a limit, [llength $redo_nets] patch nets to route again"
  if {[llength $over_nets] == 0 && [llength $redo_nets] == 0} { break }

  global_route -start_incremental
  remove_fillers
  set locked_insts {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked_insts $inst
    }
  }
  set index 0
  foreach name $over_nets {
    insert_buffer -net [get_nets $name] -buffer_cell sg13g2_buf_4 \
      -buffer_name eco15_fix_${round}_$index -net_name eco15_fix_net_${round}_$index
    incr index
  }
  foreach name $redo_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  detailed_placement
  foreach inst $locked_insts { $inst setPlacementStatus PLACED }
  filler_placement $fill_cells
  global_connect
  global_route -end_incremental
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
    -output_drc $reports/sizes_eco_drc.rpt -verbose 1
}
check_antennas -report_file $reports/sizes_eco_antenna.rpt

# =============================================================================
# Timing through the patch
# =============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set patch_nets {}
foreach name [dict keys $touched_set] {
  if {[$block findNet $name] ne "NULL"} { lappend patch_nets $name }
}
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay [expr {$corner eq "slow" ? "max" : "min"}] \
    -through [get_nets $patch_nets] -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $reports/sizes_eco_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/sizes_eco_electrical.rpt
puts "sizes_eco: setup"
report_worst_slack -max
puts "sizes_eco: hold"
report_worst_slack -min

write_db $::env(RESULTS_DIR)/eco.odb
