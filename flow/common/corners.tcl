# -----------------------------------------------------------------------------
# corners.tcl : slow and fast timing libraries for repair
# -----------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at both, as sign-off checks
# them. The macros' fast views are named at -55 C.
define_corners slow fast

read_liberty -corner slow $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_liberty -corner slow $kit_dir/sg13g2_sram/lib/${master}_$sram_corner(slow_1p08V_125C).lib
  read_liberty -corner fast $kit_dir/sg13g2_sram/lib/${master}_$sram_corner(fast_1p32V_m40C).lib
}
