# -----------------------------------------------------------------------------
# tdec_pool.flow.sdc : layout constraints of the pool
# -----------------------------------------------------------------------------

source constraints/tdec_pool.func.sdc

# Layout leaves scan_en free, so placement repairs hold on the scan chains and
# buffers scan_en against the fanout limit. Sign-off holds it by case analysis
# in each mode. test_mode stays at 0, which keeps pclk alone on the APB clock
# mux for the tree builder.
unset_case_analysis [get_ports scan_en]

# The shift budget of 12 ns exceeds the core period. The tree is given the
# stream inputs' 4 ns instead, which it meets with room to spare.
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$core -max 4.0 [get_ports scan_en]
