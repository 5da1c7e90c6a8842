# -----------------------------------------------------------------------------
# pdn.tcl : top supply grid, TopMetal2 straps, bars and taps
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/kit.tcl
set_thread_count 4

read_db $::env(RESULTS_DIR)/scan.odb

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Strap lattice
# -----------------------------------------------------------------------------

# Every partition's TopMetal1 pins, in die coordinates, by net. Their x
# centres are the lattice that the top's own straps continue.
set partitions [instances_of tdec_subdecoder]
set pin_shapes(VDD) {}
set pin_shapes(VSS) {}
foreach inst $partitions {
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { continue }
    set net [[$inst getITerm $mterm] getNet]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} { continue }
        if {[$box dy] < [[$inst getMaster] getHeight] / 2} { continue }
        set rect [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $transform apply $rect
        lappend pin_shapes([$net getName]) [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
}

set strap_width_dbu [expr {[lindex $pin_shapes(VDD) 0 2] - [lindex $pin_shapes(VDD) 0 0]}]
set centres {}
foreach shape $pin_shapes(VDD) { lappend centres [expr {([lindex $shape 0] + [lindex $shape 2]) / 2}] }
set centres [lsort -integer -unique $centres]
set pitch_dbu [expr {[lindex $centres 1] - [lindex $centres 0]}]
set power_offset_dbu [expr {[lindex $centres 0] % $pitch_dbu}]
set ground_offset_dbu [expr {($power_offset_dbu + $pitch_dbu / 2) % $pitch_dbu}]
set strap_pitch  [expr {$pitch_dbu / double($dbu)}]
set strap_width  [expr {$strap_width_dbu / double($dbu)}]
puts [format "pdn: lattice pitch %.2f um, VDD from %.2f um, VSS from %.2f um" \
  $strap_pitch [expr {$power_offset_dbu / double($dbu)}] [expr {$ground_offset_dbu / double($dbu)}]]

# -----------------------------------------------------------------------------
# Core and SRAM grids
# -----------------------------------------------------------------------------

# The top's own TopMetal1 straps sit on the lattice and run over the strip,
# the margins and the channel, where they feed the rows and lie under the
# TopMetal2 straps drawn below.
set first_strap [expr {min($power_offset_dbu, $ground_offset_dbu) / double($dbu)}]
set first_net   [expr {$power_offset_dbu < $ground_offset_dbu ? "POWER" : "GROUND"}]
define_pdn_grid -name core -voltage_domains CORE -starts_with $first_net
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $first_strap
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM straps as in the partition
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# -----------------------------------------------------------------------------
# Local straps at the hot spots
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/local_straps.tcl

# The strip between the partition rows lies furthest from the taps, and its
# registers and clock leaves crowd the stream intake, the centre and the
# reorder buffer's pin edge. Its rails get the denser grid.
set strip_bottom 0.0
set strip_top    $die_height
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$box yMax] < [$die dy] / 2} {
    set strip_bottom [expr {max($strip_bottom, [$box yMax] / double($dbu))}]
  } else {
    set strip_top [expr {min($strip_top, [$box yMin] / double($dbu))}]
  }
}
set unstrapped [supply_shape_ids]
add_local_straps strip 0.0 $strip_bottom $die_width $strip_top
write_supply_shapes_since $unstrapped $::env(RESULTS_DIR)/local_straps.csv

# -----------------------------------------------------------------------------
# TopMetal2 straps, bars and taps
# -----------------------------------------------------------------------------

# The grid generator lays straps only in a layer's preferred direction, and
# TopMetal2 runs east-west, so the north-south straps, the edge bars and the
# taps are drawn here as special wires.
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set cut [$tech findLayer TopVia2]
set top_strap_width 12.0
set bar_width       18.0
set tap_width       18.0
set bar_spacing     6.0

proc to_dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

foreach name {VDD VSS} {
  set supply_net($name) [$block findNet $name]
  set wire($name) [lindex [$supply_net($name) getSWires] 0]
  if {$wire($name) eq ""} { set wire($name) [odb::dbSWire_create $supply_net($name) ROUTED] }
  set metal2($name) {}
}

proc add_shape {name layer x1 y1 x2 y2} {
  global wire metal2
  odb::dbSBox_create $wire($name) $layer [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2] STRIPE
  if {[$layer getName] eq "TopMetal2"} {
    lappend metal2($name) [list [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]]
  }
}

# Each edge has an outer bar on the die edge and an inner bar over the first
# rows. The outer bar's straps hop under the inner bar on a TopMetal1 jumper,
# and each inner-bar tap reaches the edge through a break in the outer bar,
# which a TopMetal1 bridge closes.
set north_outer_top    $die_height
set north_outer_bottom [expr {$die_height - $bar_width}]
set north_inner_top    [expr {$die_height - 26.0}]
set north_inner_bottom [expr {$north_inner_top - $bar_width}]
set south_outer_bottom 0.0
set south_outer_top    $bar_width
set south_inner_bottom 26.0
set south_inner_top    [expr {$south_inner_bottom + $bar_width}]
set jumper_reach       8.0

# A tap finger continues one of its net's straps to the edge, so it lies on
# the lattice. The other net's tap sits on the outer bar one pitch west.
proc on_lattice {x offset_dbu} {
  global strap_pitch dbu
  set offset [expr {$offset_dbu / double($dbu)}]
  return [expr {$offset + round(($x - $offset) / $strap_pitch) * $strap_pitch}]
}
set north_fingers {}
set south_fingers {}
foreach share {1 3 5} {
  set centre [expr {$die_width * $share / 6.0}]
  lappend north_fingers [on_lattice $centre $ground_offset_dbu]
  lappend south_fingers [on_lattice $centre $power_offset_dbu]
}

# Straps
foreach name {VDD VSS} offset [list $power_offset_dbu $ground_offset_dbu] {
  for {set x [expr {$offset / double($dbu)}]} {$x < $die_width - $top_strap_width} {set x [expr {$x + $strap_pitch}]} {
    set x1 [expr {$x - $top_strap_width / 2.0}]
    set x2 [expr {$x + $top_strap_width / 2.0}]
    if {$x1 < 0} { continue }
    set j1 [expr {$x - $strap_width / 2.0}]
    set j2 [expr {$x + $strap_width / 2.0}]
    if {$name eq "VDD"} {
      add_shape VDD $tm2 $x1 $south_inner_bottom $x2 [expr {$north_inner_bottom - $bar_spacing}]
      add_shape VDD $tm2 $x1 [expr {$north_inner_top + $bar_spacing}] $x2 $north_outer_top
      add_shape VDD $tm1 $j1 [expr {$north_inner_bottom - $bar_spacing - $jumper_reach}] \
        $j2 [expr {$north_outer_top - 4.0}]
    } else {
      add_shape VSS $tm2 $x1 [expr {$south_inner_top + $bar_spacing}] $x2 $north_inner_top
      add_shape VSS $tm2 $x1 $south_outer_bottom $x2 [expr {$south_inner_bottom - $bar_spacing}]
      add_shape VSS $tm1 $j1 [expr {$south_outer_bottom + 4.0}] \
        $j2 [expr {$south_inner_top + $bar_spacing + $jumper_reach}]
    }
  }
}

# Inner bars
add_shape VSS $tm2 0 $north_inner_bottom $die_width $north_inner_top
add_shape VDD $tm2 0 $south_inner_bottom $die_width $south_inner_top

# Outer bars with breaks and bridges, and the taps
proc outer_bar {name other y1 y2 inner_y1 inner_y2 fingers} {
  global tm1 tm2 die_width tap_width bar_spacing
  set left 0.0
  foreach finger $fingers {
    set finger_x1 [expr {$finger - $tap_width / 2.0}]
    set finger_x2 [expr {$finger + $tap_width / 2.0}]
    add_shape $name $tm2 $left $y1 [expr {$finger_x1 - $bar_spacing}] $y2
    add_shape $name $tm1 [expr {$finger_x1 - $bar_spacing - 10.0}] [expr {$y1 + 2.0}] \
      [expr {$finger_x2 + $bar_spacing + 10.0}] [expr {$y2 - 2.0}]
    add_shape $other $tm2 $finger_x1 [expr {min($y1, $inner_y1)}] $finger_x2 [expr {max($y2, $inner_y2)}]
    set left [expr {$finger_x2 + $bar_spacing}]
  }
  add_shape $name $tm2 $left $y1 $die_width $y2
}
outer_bar VDD VSS $north_outer_bottom $north_outer_top $north_inner_bottom $north_inner_top $north_fingers
outer_bar VSS VDD $south_outer_bottom $south_outer_top $south_inner_bottom $south_inner_top $south_fingers

# Tap pins: the outer bar's net on the edge beside each centre, the inner
# bar's net at the end of its finger
proc add_tap {name x y1 y2} {
  global block supply_net tm2 tap_width
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $supply_net($name) $name]
    $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $tm2 [to_dbu [expr {$x - $tap_width / 2.0}]] [to_dbu $y1] [to_dbu [expr {$x + $tap_width / 2.0}]] [to_dbu $y2]
  $pin setPlacementStatus FIRM
}
set taps {}
foreach north $north_fingers south $south_fingers {
  add_tap VSS $north $north_outer_bottom $north_outer_top
  add_tap VDD [expr {$north - $strap_pitch}] $north_outer_bottom $north_outer_top
  add_tap VDD $south $south_outer_bottom $south_outer_top
  add_tap VSS [expr {$south - $strap_pitch}] $south_outer_bottom $south_outer_top
  lappend taps [list VSS $north [expr {$die_height - $bar_width / 2.0}]]
  lappend taps [list VDD [expr {$north - $strap_pitch}] [expr {$die_height - $bar_width / 2.0}]]
  lappend taps [list VDD $south [expr {$bar_width / 2.0}]]
  lappend taps [list VSS [expr {$south - $strap_pitch}] [expr {$bar_width / 2.0}]]
}

# The rails reach the die edge, where the grid generator makes Metal1 pins of
# their ends. Only the twelve taps are meant as supply pins.
foreach name {VDD VSS} {
  foreach pin [[$block findBTerm $name] getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal2"} { odb::dbBox_destroy $box }
    }
    if {[llength [$pin getBoxes]] == 0} { odb::dbBPin_destroy $pin }
  }
}

# -----------------------------------------------------------------------------
# TopVia2 arrays
# -----------------------------------------------------------------------------

# Vias fill every overlap of a TopMetal2 shape with TopMetal1 of its own net,
# whether a partition pin, a core strap, a jumper or a bridge. Every cut lies
# on one lattice at the cut pitch from the die origin, which puts it on the
# manufacturing grid and at least the cut spacing from every other cut.
# Overlaps share lattice points where shapes overlap, so a point that one
# array has taken is left out of the next.
set via_rule  [$tech findViaGenerateRule viaTop2Array]
set cut_size  [to_dbu 0.9]
set cut_space [to_dbu 1.06]
set enclosure [to_dbu 0.5]
set cut_pitch [expr {$cut_size + $cut_space}]

proc via_array {rows columns} {
  global block via_rule tm1 tm2 cut cut_size cut_space enclosure
  set name "top_via2_${rows}x${columns}"
  set via [$block findVia $name]
  if {$via ne "NULL"} { return $via }
  set via [odb::dbVia_create $block $name]
  set params [odb::new_dbViaParams]
  $params setBottomLayer $tm1
  $params setCutLayer $cut
  $params setTopLayer $tm2
  $params setXCutSize $cut_size
  $params setYCutSize $cut_size
  $params setXCutSpacing $cut_space
  $params setYCutSpacing $cut_space
  foreach side {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
    $params $side $enclosure
  }
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  $via setViaGenerateRule $via_rule
  $via setViaParams $params
  return $via
}

# Lattice indices of the cuts that fit, with their enclosure, from low to high
proc cut_range {low high} {
  global cut_size enclosure cut_pitch
  set reach [expr {$cut_size / 2 + $enclosure}]
  return [list [expr {int(ceil(double($low + $reach) / $cut_pitch))}] \
               [expr {int(floor(double($high - $reach) / $cut_pitch))}]]
}

proc add_via_array {name first_column last_column first_row last_row} {
  global wire cut_pitch taken
  set via [via_array [expr {$last_row - $first_row + 1}] [expr {$last_column - $first_column + 1}]]
  odb::dbSBox_create $wire($name) $via [expr {($first_column + $last_column) * $cut_pitch / 2}] \
    [expr {($first_row + $last_row) * $cut_pitch / 2}] STRIPE
  for {set j $first_row} {$j <= $last_row} {incr j} {
    for {set i $first_column} {$i <= $last_column} {incr i} { set taken($name,$i,$j) 1 }
  }
}

# Each row of the overlap is split into runs of free lattice points, and a
# run that repeats in the rows above grows into one array with them.
proc fill_with_vias {name x1 y1 x2 y2} {
  global taken
  lassign [cut_range $x1 $x2] first_column last_column
  lassign [cut_range $y1 $y2] first_row last_row
  set count 0
  set open {}
  for {set j $first_row} {$j <= $last_row + 1} {incr j} {
    set runs {}
    set start ""
    for {set i $first_column} {$j <= $last_row && $i <= $last_column + 1} {incr i} {
      set free [expr {$i <= $last_column && ![info exists taken($name,$i,$j)]}]
      if {$free && $start eq ""} { set start $i }
      if {!$free && $start ne ""} {
        lappend runs [list $start [expr {$i - 1}]]
        set start ""
      }
    }
    set continued {}
    dict for {run from} $open {
      if {$run in $runs} {
        dict set continued $run $from
      } else {
        add_via_array $name {*}$run $from [expr {$j - 1}]
        incr count
      }
    }
    foreach run $runs {
      if {![dict exists $continued $run]} { dict set continued $run $j }
    }
    set open $continued
  }
  return $count
}

foreach name {VDD VSS} {
  set lower $pin_shapes($name)
  foreach swire [$supply_net($name) getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} { continue }
      lappend lower [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  set via_count 0
  foreach upper $metal2($name) {
    lassign $upper ux1 uy1 ux2 uy2
    foreach shape $lower {
      lassign $shape lx1 ly1 lx2 ly2
      set x1 [expr {max($ux1, $lx1)}]
      set y1 [expr {max($uy1, $ly1)}]
      set x2 [expr {min($ux2, $lx2)}]
      set y2 [expr {min($uy2, $ly2)}]
      if {$x2 > $x1 && $y2 > $y1} { incr via_count [fill_with_vias $name $x1 $y1 $x2 $y2] }
    }
  }
  puts "pdn: $name has [llength $metal2($name)] TopMetal2 shapes and $via_count TopVia2 arrays"
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db  $::env(RESULTS_DIR)/grid.odb
write_def $::env(RESULTS_DIR)/grid.def

set taps_file [open $::env(RESULTS_DIR)/taps.csv w]
foreach tap $taps { puts $taps_file [format "%s,%.2f,%.2f" {*}$tap] }
close $taps_file
