# -----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one hardened level
# -----------------------------------------------------------------------------

# Settings from tools.mk
set top       $env(SYNTH_TOP)
set out       $env(SYNTH_OUT)
set sources   $env(SYNTH_SOURCES)
set boxes     $env(SYNTH_BLACKBOXES)
set sdc       $env(SYNTH_SDC)
set kit       $env(KIT_DIR)

set_thread_count $env(SYNTH_THREADS)

# =============================================================================
# Libraries
# =============================================================================

# The standard cells come first, since the first library sets the units, and
# the SRAM views last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $env(SRAM_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Without the LEF the wire estimate falls back to the library's wire-load
# model, which more than doubles the netlist of a block this size.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $env(SRAM_MACROS) {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Scan flops come in after the floorplan, delay cells only for hold repair,
# and the plain clock gate has no test enable. The set-and-reset scan flop
# stays free: it is the kit's only flop with a set pin.
set_dont_use {
    sg13g2_sdfrbp_*
    sg13g2_sdfrbpq_*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dlygate*
    sg13g2_antennanp
    sg13g2_decap_*
    sg13g2_fill_*
}

# =============================================================================
# Sources
# =============================================================================

set read_options [list -top $top]
foreach box $boxes {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources

# =============================================================================
# Settings
# =============================================================================

# Registers keep the names and polarity of the RTL, so the sign-off check
# against the RTL and the scan stitch can pair them one for one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# Register enables become scan clock gates, their test enable tied low until
# the scan stage moves it to scan_en. At most eight registers share a gate,
# the kit's fanout limit, and fewer than four do not pay for one.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8

# =============================================================================
# Build
# =============================================================================

synthesize -stages $out/stages
write_hints $out/hints

# =============================================================================
# Results
# =============================================================================

report_results                > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_cell_usage             > $out/cells.rpt
report_checks -path_count 20  > $out/paths.rpt
write_register_record         $out/registers.tsv
write_netlist                 $out/synth.v
