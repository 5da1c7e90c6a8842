# -----------------------------------------------------------------------------
# kit.tcl : kit views read by every layout stage
# -----------------------------------------------------------------------------

set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner       slow_1p08V_125C

set tech_lef     $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef     $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set cell_lib     $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}.lib

set sram_masters {
  RM_IHPSG13_1P_2048x64_c2_bm_bist
  RM_IHPSG13_2P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
# The SRAM views name their fast corner at -55 C, the cells' at -40 C.
set sram_corner(slow_1p08V_125C) slow_1p08V_125C
set sram_corner(typ_1p20V_25C)   typ_1p20V_25C
set sram_corner(fast_1p32V_m40C) fast_1p32V_m55C

set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
  lappend sram_lefs $kit_dir/sg13g2_sram/lef/$master.lef
  lappend sram_libs $kit_dir/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
}

# Clock gates stay where synthesis put them, and the double-strength reset
# flop has no scan twin.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Plain fill only. The kit's decap cells break Metal1 spacing (M1.b).
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
