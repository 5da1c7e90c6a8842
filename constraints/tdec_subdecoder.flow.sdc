# -----------------------------------------------------------------------------
# tdec_subdecoder.flow.sdc : layout constraints of the sub-decoder
# -----------------------------------------------------------------------------

source constraints/tdec_subdecoder.func.sdc

# Layout leaves scan_en free, so placement repairs hold on the scan chains and
# buffers scan_en against the fanout limit. Sign-off holds it by case analysis
# in each mode.
unset_case_analysis [get_ports scan_en]

set_input_delay {*}$core -min 0.0       [get_ports scan_en]
set_input_delay {*}$core -max $boundary [get_ports scan_en]
