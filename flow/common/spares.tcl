# -----------------------------------------------------------------------------
# spares.tcl : spare-cell groups over a level's logic rows
# -----------------------------------------------------------------------------

# Sourced after global placement. Each group holds the cells that a small
# logic fix needs, with every input on the group's own tie cells and every
# output open, so that a fix is made in metal alone. The groups together
# take spare_share of the level's cell area, or more where spare_reach needs
# more groups, and they are spread by Lloyd's method over the rows that no
# hard blockage covers.

set spare_share 0.02
set spare_reach 90.0
set spare_step  10.0

# Group contents: kind, master and the tie cell of every input. The flop has
# a tie cell of its own, so that no tie output drives more than the SDC's
# fanout limit of 8, and it is held in reset, so that its state is known.
set spare_kinds {
  nand2_0 sg13g2_nand2_1    {A high B high}
  nand2_1 sg13g2_nand2_1    {A high B high}
  mux2_0  sg13g2_mux2_1     {A0 high A1 high S high}
  nor2_0  sg13g2_nor2_1     {A low B low}
  nor2_1  sg13g2_nor2_1     {A low B low}
  inv_0   sg13g2_inv_1      {A low}
  inv_1   sg13g2_inv_1      {A low}
  buf_0   sg13g2_buf_2      {A low}
  flop_0  sg13g2_sdfrbpq_1  {D flop_low SCD flop_low SCE flop_low CLK flop_low RESET_B flop_low}
}
set spare_ties {
  tiehi   sg13g2_tiehi L_HI high
  tielo_0 sg13g2_tielo L_LO low
  tielo_1 sg13g2_tielo L_LO flop_low
}

set spare_block [ord::get_db_block]
set spare_db    [ord::get_db]
set spare_dbu   [$spare_block getDbUnitsPerMicron]

# =============================================================================
# Procedures
# =============================================================================

# Free spans of every row, {y x1 x2 ...} in database units, where a span
# ends at any hard blockage that the row touches
proc spare_free_rows {block} {
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} { continue }
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach blocked $blockages {
      lassign $blocked bx1 by1 bx2 by2
      if {$by2 <= [$box yMin] || $by1 >= [$box yMax]} { continue }
      set cut {}
      foreach span $spans {
        lassign $span x1 x2
        if {$bx2 <= $x1 || $bx1 >= $x2} {
          lappend cut $span
          continue
        }
        if {$bx1 > $x1} { lappend cut [list $x1 $bx1] }
        if {$bx2 < $x2} { lappend cut [list $bx2 $x2] }
      }
      set spans $cut
    }
    if {[llength $spans] > 0} { lappend rows [list $row [$box yMin] [$box yMax] $spans] }
  }
  return $rows
}

# Nearest centre to each sample, as an index list
proc spare_nearest {xs ys cxs cys} {
  set owners {}
  foreach x $xs y $ys {
    set best 0
    set best_distance Inf
    set index 0
    foreach cx $cxs cy $cys {
      set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lappend owners $best
  }
  return $owners
}

# Largest distance from a sample to its nearest centre, and that sample
proc spare_farthest {xs ys cxs cys} {
  set worst 0.0
  set worst_index 0
  set index 0
  foreach x $xs y $ys {
    set nearest Inf
    foreach cx $cxs cy $cys {
      set distance [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_index $index
    }
    incr index
  }
  return [list [expr {sqrt($worst)}] $worst_index]
}

# Farthest-point seeds, then Lloyd iterations: each centre moves to the mean
# of the samples nearest to it, which spreads the groups evenly over the rows
# and around the macros' keep-outs.
proc spare_centres {xs ys count} {
  set cxs [list [lindex $xs 0]]
  set cys [list [lindex $ys 0]]
  while {[llength $cxs] < $count} {
    set farthest [lindex [spare_farthest $xs $ys $cxs $cys] 1]
    lappend cxs [lindex $xs $farthest]
    lappend cys [lindex $ys $farthest]
  }
  for {set iteration 0} {$iteration < 30} {incr iteration} {
    set sum_x [lrepeat $count 0.0]
    set sum_y [lrepeat $count 0.0]
    set members [lrepeat $count 0]
    foreach owner [spare_nearest $xs $ys $cxs $cys] x $xs y $ys {
      lset sum_x $owner [expr {[lindex $sum_x $owner] + $x}]
      lset sum_y $owner [expr {[lindex $sum_y $owner] + $y}]
      lset members $owner [expr {[lindex $members $owner] + 1}]
    }
    set moved {}
    foreach cx $cxs cy $cys sx $sum_x sy $sum_y n $members {
      lappend moved [expr {$n > 0 ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : [list $cx $cy]}]
    }
    set cxs [lmap centre $moved { lindex $centre 0 }]
    set cys [lmap centre $moved { lindex $centre 1 }]
  }
  return [list $cxs $cys]
}

# =============================================================================
# Logic rows and samples
# =============================================================================

set spare_rows [spare_free_rows $spare_block]
set spare_xs {}
set spare_ys {}
set spare_free_area 0.0
set step [expr {round($spare_step * $spare_dbu)}]
foreach entry $spare_rows {
  lassign $entry row y1 y2 spans
  foreach span $spans {
    lassign $span x1 x2
    set spare_free_area [expr {$spare_free_area + double($x2 - $x1) * ($y2 - $y1) / ($spare_dbu * $spare_dbu)}]
  }
  foreach span $spans {
    lassign $span x1 x2
    for {set x [expr {$x1 + $step / 2}]} {$x < $x2} {incr x $step} {
      lappend spare_xs [expr {$x / double($spare_dbu)}]
      lappend spare_ys [expr {($y1 + $y2) / 2.0 / $spare_dbu}]
    }
  }
}

# =============================================================================
# Group count
# =============================================================================

set cell_area 0.0
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { continue }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($spare_dbu * $spare_dbu)}]
}
set group_masters [concat [lmap {kind master pins} $spare_kinds { set master }] \
  [lmap {kind master pin net} $spare_ties { set master }]]
set group_area  0.0
set group_width 0
foreach name $group_masters {
  set master [$spare_db findMaster $name]
  set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / ($spare_dbu * $spare_dbu)}]
  incr group_width [$master getWidth]
}

# The share sets the first count. Groups are added a tenth at a time until
# every sample lies within the reach, which leaves the check's 100 um some
# room for legalization.
set group_count [expr {int(ceil($spare_share * $cell_area / $group_area))}]
while {1} {
  lassign [spare_centres $spare_xs $spare_ys $group_count] centre_xs centre_ys
  set spread [lindex [spare_farthest $spare_xs $spare_ys $centre_xs $centre_ys] 0]
  puts [format "spares: %d groups reach every sampled row point within %.1f um" $group_count $spread]
  if {$spread <= $spare_reach} { break }
  set group_count [expr {$group_count + max(1, $group_count / 10)}]
}

# =============================================================================
# Group sites
# =============================================================================

# Each group takes one row at the free site nearest its centre, clear of the
# groups placed before it.
set taken {}
set sites {}
foreach cx $centre_xs cy $centre_ys {
  set x_target [expr {round($cx * $spare_dbu) - $group_width / 2}]
  set y_target [expr {round($cy * $spare_dbu)}]
  set best {}
  set best_distance Inf
  foreach entry $spare_rows {
    lassign $entry row y1 y2 spans
    set site_width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    foreach span $spans {
      lassign $span x1 x2
      if {$x2 - $x1 < $group_width} { continue }
      set x [expr {min(max($x_target, $x1), $x2 - $group_width)}]
      set x [expr {$origin + int(ceil(double($x - $origin) / $site_width)) * $site_width}]
      if {$x + $group_width > $x2} { incr x -$site_width }
      set clear 1
      foreach other $taken {
        lassign $other other_row ox1 ox2
        if {$other_row eq $row && $x < $ox2 && $x + $group_width > $ox1} { set clear 0 }
      }
      if {!$clear} { continue }
      set distance [expr {hypot($x - $x_target, ($y1 + $y2) / 2.0 - $y_target)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $row $x $y1]
      }
    }
  }
  if {$best eq {}} { error "spares: no free row site for a group near $cx $cy um" }
  lassign $best row x y
  lappend taken [list $row $x [expr {$x + $group_width}]]
  lappend sites $best
}

# =============================================================================
# Groups
# =============================================================================

proc spare_cell {master_name name row x} {
  set master [$::spare_db findMaster $master_name]
  set inst [odb::dbInst_create $::spare_block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [lindex [$row getOrigin] 1]
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  foreach region [$::spare_block getRegions] {
    foreach boundary [$region getBoundaries] {
      if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] &&
          [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
        $region addInst $inst
      }
    }
  }
  return $inst
}

set spare_cells {}
set spare_flops {}
set spare_nets {}
set group_index 0
foreach site $sites {
  lassign $site row x y
  set group [format "g%02d" $group_index]
  set ties [dict create]

  # Tie cells
  foreach {kind master pin net} $spare_ties {
    set inst [spare_cell $master "spare_${group}_$kind" $row $x]
    incr x [[$inst getMaster] getWidth]
    dict set ties $net [odb::dbNet_create $spare_block "spare_${group}_$net"]
    [$inst findITerm $pin] connect [dict get $ties $net]
    lappend spare_cells [$inst getName]
    lappend spare_nets "spare_${group}_$net"
  }

  # Logic and flop
  foreach {kind master pins} $spare_kinds {
    set inst [spare_cell $master "spare_${group}_$kind" $row $x]
    incr x [[$inst getMaster] getWidth]
    foreach {pin tie} $pins { [$inst findITerm $pin] connect [dict get $ties $tie] }
    if {[string match flop_* $kind]} {
      lappend spare_flops [$inst getName]
    } else {
      lappend spare_cells [$inst getName]
    }
  }
  incr group_index
}
global_connect

# Repair would size, buffer or remove open-output cells, so the logic and tie
# cells and their nets are held. The flops are left free, since the tree
# builder stops on a held register; their clock is tied, so no tree reaches
# them.
set_dont_touch [get_cells $spare_cells]
set_dont_touch [get_nets $spare_nets]

puts [format "spares: %d groups, %d cells, %.0f um2, %.2f%% of %.0f um2 of cells, on %.0f um2 of free rows" \
  $group_index [expr {[llength $spare_cells] + [llength $spare_flops]}] [expr {$group_index * $group_area}] \
  [expr {100.0 * $group_index * $group_area / $cell_area}] $cell_area $spare_free_area]
