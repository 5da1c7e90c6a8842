# -----------------------------------------------------------------------------
# check_placed.tcl : constraints, macros and supplies of a placed level
# -----------------------------------------------------------------------------

source flow/common/kit.tcl
set_thread_count 4

read_liberty $cell_lib
foreach lib $sram_libs { read_liberty $lib }
read_db $::env(RESULTS_DIR)/placed.odb

set block    [ord::get_db_block]
set mode     $::env(MODE)
set failures {}

# =============================================================================
# Constraints of the mode
# =============================================================================

# Every message while reading the SDC counts: a name that matches nothing
# only warns.
with_output_to_variable messages { read_sdc constraints/$::env(LEVEL).$mode.sdc }
foreach line [split $messages "\n"] {
  if {[regexp -nocase {warning|error} $line]} { lappend failures "$mode sdc: $line" }
}

# The spare flops' clocks are tied off on purpose, so their clock pins, and
# the count line when it counts them alone, are left out.
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
set lines [lmap line [split $unconstrained "\n"] { string trim $line }]
set spare_pins [lsearch -all -inline -regexp $lines {^spare_[^/]+/CLK$}]
set others [lsearch -all -inline -not -regexp $lines {^spare_[^/]+/CLK$|^$}]
set spare_count "Warning: There are [llength $spare_pins] unclocked register/latch pins."
foreach line $others {
  if {$line ne $spare_count} { lappend failures "$mode timing: $line" }
}

# =============================================================================
# Macros
# =============================================================================

set die  [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name: not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name: outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name: off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} { continue }
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "macro $name: overlaps [$other getName]"
    }
  }
}

# =============================================================================
# Supplies
# =============================================================================

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net } message]} {
    lappend failures "supply: $net grid: $message"
  }
}

# =============================================================================
# Verdict
# =============================================================================

foreach failure [lrange $failures 0 49] { puts "check_placed: $failure" }
if {[llength $failures] > 0} {
  puts "check_placed: $::env(LEVEL) $mode FAIL, [llength $failures] faults"
  exit 1
}
puts "check_placed: $::env(LEVEL) $mode PASS, [llength $macros] macros"
