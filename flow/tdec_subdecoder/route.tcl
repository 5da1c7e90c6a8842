# -----------------------------------------------------------------------------
# route.tcl : partition antenna diodes, routing and fill
# -----------------------------------------------------------------------------

source [file dirname [info script]]/../common/kit.tcl
source [file dirname [info script]]/../common/clock.tcl
source [file dirname [info script]]/../common/diodes.tcl
set_thread_count 4

read_db $::env(RESULTS_DIR)/cts.odb
source [file dirname [info script]]/../common/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

source [file dirname [info script]]/../common/rc.tcl
set top_layer Metal5
set_routing_layers -signal Metal2-$top_layer
source [file dirname [info script]]/../common/layers.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# =============================================================================
# Diodes at the inputs
# =============================================================================

# The pool's wires reach the gates behind every input pin, and the
# partition's own check cannot see them. Each input net gets a diode at its
# pin inside the dock's fence, which covers whatever wire the pool adds.
set dock [$block findRegion dock]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} { continue }
  lassign [port_location [$bterm getName]] x y
  add_diode [$bterm getNet] $x [expr {$y + 4.0}] input_diode_[regsub -all {\W} [$bterm getName] _] $dock
}
global_connect
detailed_placement

source [file dirname [info script]]/../common/route.tcl
