# -----------------------------------------------------------------------------
# abstract.tcl : partition LEF and timing view for the top
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/../common/views.tcl
set_thread_count 4

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : $corner}]
set stage  [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "placed"}]

# Stages after the tree time it as built, with the port budgets taken from
# the registers' mean arrival.
if {$stage ni {placed}} { set ::clock_tree_built 1 }

read_db $::env(RESULTS_DIR)/$stage.odb
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}.lib
foreach master $sram_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
}

# The SDC's driving cells would be counted into every arc of the view, and
# the top adds its own drivers, so the view is taken with ideal input edges.
read_sdc [constraints_without_drivers $::env(SDC) $::env(RESULTS_DIR)/views_$corner.sdc]
set_input_transition 0 [all_inputs]
source [file dirname [info script]]/../common/rc.tcl

# The routed views take the extraction of the corner's own RC rules.
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

# Metal1 to Metal5 are closed over the whole outline. TopMetal1 holds only
# the supply pins, so its closing rectangle is taken out again and the top
# routes over the partition between the straps.
set lef_file $::env(RESULTS_DIR)/tdec_subdecoder.lef
write_abstract_lef -bloat_occupied_layers $lef_file

set channel [open $lef_file]
set text [read $channel]
close $channel
set obstruction [string first "  OBS" $text]
set pins_part [string range $text 0 [expr {$obstruction - 1}]]
set obstruction_part [string range $text $obstruction end]
regsub {\n *LAYER TopMetal1 ;\n( *RECT[^\n]*\n)+} $obstruction_part "\n" obstruction_part

# Every signal pin lies on the south edge. The closed rectangles would cover
# the pins too, and the top's wires and vias that land on them would short
# with the obstruction. Along the edge, as high as the pins reach, each layer
# is closed only between its own pins. The opening beside a pin is the
# layer's minimum spacing, which the partition's own wires of other nets
# already keep from the pin. Wider openings, or openings above the pins, let
# the top's wires onto the partition's wires near the edge.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set zone_top 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" && [$bterm getSigType] ne "CLOCK"} { continue }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set spacing [expr {[[$box getTechLayer] getSpacing] / double($dbu)}]
      lappend windows($layer) [list [expr {[$box xMin] / double($dbu) - $spacing}] \
                                    [expr {[$box xMax] / double($dbu) + $spacing}]]
      set zone_top [expr {max($zone_top, [$box yMax] / double($dbu))}]
    }
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {![regexp "LAYER $layer ;\n *RECT +(\\S+) +(\\S+) +(\\S+) +(\\S+) ;\n" $obstruction_part whole x1 y1 x2 y2]} { continue }
  set rects [list [format "     RECT  %.3f %.3f %.3f %.3f ;" $x1 $zone_top $x2 $y2]]
  set left $x1
  foreach window [lsort -real -index 0 [expr {[info exists windows($layer)] ? $windows($layer) : {}}]] {
    lassign $window from to
    if {$from > $left} { lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" $left $y1 $from $zone_top] }
    set left [expr {max($left, $to)}]
  }
  if {$left < $x2} { lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" $left $y1 $x2 $zone_top] }
  set obstruction_part [string map [list $whole "LAYER $layer ;\n[join $rects \n]\n"] $obstruction_part]
}

# The local straps over the dock are TopMetal1 shapes of the supply nets
# that the abstract writes as no pin. With TopMetal1 open, the top's router
# ran its wires onto them, so each one that no supply pin covers is closed
# again. The vias that join them to Metal5 reach 0.63 um past each strap's
# end on TopMetal1; closed with the strap alone, they let the top's wires
# end within TopMetal1's spacing of them, so their TopMetal1 boxes are
# closed too.
set pin_boxes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { continue }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
# A shape is closed unless a supply pin, or for a via a strap closed before
# it, covers it whole.
proc covered_by {shape boxes} {
  lassign $shape sx1 sy1 sx2 sy2
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$sx1 >= $bx1 && $sy1 >= $by1 && $sx2 <= $bx2 && $sy2 <= $by2} { return 1 }
  }
  return 0
}
set strap_shapes {}
set via_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        if {[[$sbox getTechLayer] getName] eq "TopMetal1"} {
          lappend strap_shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} { set via [$sbox getTechVia] }
      lassign [$sbox getViaXY] vx vy
      foreach via_box [$via getBoxes] {
        if {[[$via_box getTechLayer] getName] ne "TopMetal1"} { continue }
        lappend via_shapes [list [expr {$vx + [$via_box xMin]}] [expr {$vy + [$via_box yMin]}] \
                                 [expr {$vx + [$via_box xMax]}] [expr {$vy + [$via_box yMax]}]]
      }
    }
  }
}
set closed_boxes {}
foreach shape $strap_shapes {
  if {![covered_by $shape $pin_boxes]} { lappend closed_boxes $shape }
}
foreach shape [lsort -unique $via_shapes] {
  if {![covered_by $shape [concat $pin_boxes $closed_boxes]]} { lappend closed_boxes $shape }
}
set closed_straps {}
foreach shape $closed_boxes {
  lassign $shape sx1 sy1 sx2 sy2
  lappend closed_straps [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$sx1 / double($dbu)}] \
    [expr {$sy1 / double($dbu)}] [expr {$sx2 / double($dbu)}] [expr {$sy2 / double($dbu)}]]
}
puts "abstract: [llength $closed_straps] TopMetal1 supply shapes without a pin closed"
if {[llength $closed_straps] > 0} {
  set end [string first "\n  END" $obstruction_part]
  set obstruction_part [string replace $obstruction_part $end $end "\n    LAYER TopMetal1 ;\n[join $closed_straps \n]\n"]
}

set channel [open $lef_file w]
puts -nonewline $channel $pins_part$obstruction_part
close $channel
# The timer's view, which the build gives its guard band
write_timing_model $::env(MODEL_LIB)
