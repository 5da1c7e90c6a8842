# -----------------------------------------------------------------------------
# scan_replace.tcl : scan twins for every flop, test enables on scan_en
# -----------------------------------------------------------------------------

set_thread_count 4

read_db $::env(RESULTS_DIR)/floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# The kit's scan twin of each flop that synthesis uses. The twins add SCD and
# SCE and keep every other pin name.
set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "scan_replace: the block has no connected scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# The reset synchronizers stay plain flops. On a chain, a shifted 0 in their
# second stage would reset the whole domain in the middle of a shift.
set unscanned {*reset_sync.*_stage* *u_apb_reset.*_stage*}

proc is_unscanned {name} {
  foreach pattern $::unscanned {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# =============================================================================
# Plain flops
# =============================================================================

# The database cannot swap masters whose pin lists differ, so each flop is
# rebuilt under its own name with the same connections, region and group.
# SCD stays open until the chains are stitched after global placement.
set replaced [dict create]
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twin $plain] || [is_unscanned [$inst getName]]} { continue }

  set name        [$inst getName]
  set region      [$inst getRegion]
  set group       [$inst getGroup]
  set dont_touch  [$inst isDoNotTouch]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $plain]] $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  if {$region ne "NULL"} { $region addInst $scan }
  if {$group ne "NULL"}  { $group addInst $scan }
  if {$dont_touch}       { $scan setDoNotTouch 1 }

  dict incr replaced $plain
}

# =============================================================================
# Scan cells from synthesis
# =============================================================================

# Synthesis maps a register that resets to 1 onto the set-and-reset scan flop
# with its scan pins tied off, and ties low the test enable of every clock
# gate that it infers. Both get the scan enable, so that shift clocks every
# flop, and a scan input tied off is freed for the stitch. The clock gate
# wrapper brings its test enable on scan_en already.
set retied_flops 0
set retied_gates 0
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce eq "NULL" || [$sce getNet] eq $scan_enable} { continue }
  $sce disconnect
  $sce connect $scan_enable
  set scd [$inst findITerm SCD]
  if {$scd ne "NULL" && [$scd getNet] ne "NULL"} { $scd disconnect }
  if {[$inst findITerm GCLK] ne "NULL"} {
    incr retied_gates
  } else {
    incr retied_flops
  }
}

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} { continue }
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set loaded 1
    }
  }
  if {!$loaded} { odb::dbInst_destroy $inst }
}

# =============================================================================
# Report
# =============================================================================

dict for {plain count} $replaced {
  puts [format "scan_replace: %6d %-16s -> %s" $count $plain [dict get $scan_twin $plain]]
}
puts [format "scan_replace: %6d flops' scan enable moved to scan_en" $retied_flops]
puts [format "scan_replace: %6d clock gates' test enable moved to scan_en" $retied_gates]

set left {}
set kept_plain 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_*df* [[$inst getMaster] getName]] && [$inst findITerm SCE] eq "NULL"} {
    if {[is_unscanned [$inst getName]]} {
      incr kept_plain
    } else {
      lappend left [$inst getName]
    }
  }
}
puts [format "scan_replace: %6d reset synchronizer flops kept off the chains" $kept_plain]
if {[llength $left] > 0} {
  error "scan_replace: [llength $left] flops have no scan twin, such as [lindex $left 0]"
}

write_db $::env(RESULTS_DIR)/scan.odb
