# -----------------------------------------------------------------------------
# scan_netlist.tcl : netlist and clock roots of a level's scan cells
# -----------------------------------------------------------------------------

set_thread_count 4

set database $::env(DATABASE)
set output   $::env(OUTPUT_DIR)
if {![file exists $database]} {
  puts "scan_shift.error=$database does not exist"
  exit 1
}
read_db $database
file mkdir $output
write_verilog $output/netlist.v

# =============================================================================
# Clock roots
# =============================================================================

# The root of a clock pin is the first net above it that no buffer, inverter
# or clock gate drives: the clock port, the test clock mux or a partition's
# pin. The tree built after the stitch adds only buffers and inverters, so
# the roots are the branches that the chains were cut by.
proc root_of {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [$net getName] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]

    # scan_en holds every clock gate open in shift, so a gated branch belongs
    # to the root of its gate's clock input
    if {[string match sg13g2_slgcp_* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set input [$inst findITerm A]
    } else {
      return [$net getName]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [$net getName] }
    set net [$input getNet]
  }
}

# A spare flop that a fix has put to use sits on a chain like any other,
# while an unused one keeps its scan input on a tie cell.
proc tied_scan_in {inst} {
  set net [[$inst findITerm SCD] getNet]
  if {$net eq "NULL"} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 1
}

set block [ord::get_db_block]
set roots [open $output/clock_roots.tsv w]
puts $roots "# instance\tkind\troot"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL"} {
    set pin [$inst findITerm CLK]
    set kind flop
    if {[string match spare_* [$inst getName]] && [tied_scan_in $inst]} { set kind spare }
  } elseif {[string match sg13g2_dllrq_* [$master getName]]} {
    set pin [$inst findITerm GATE_N]
    set kind latch
  } else {
    continue
  }
  set root [expr {[$pin getNet] eq "NULL" ? "-" : [root_of [$pin getNet]]}]
  puts $roots "[$inst getName]\t$kind\t$root"
}
close $roots
