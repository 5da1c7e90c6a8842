# -----------------------------------------------------------------------------
# rc.tcl : wire parasitics for estimates before extraction
# -----------------------------------------------------------------------------

source $platform_dir/setRC.tcl

# The platform's table stops at Metal5. TopMetal1 is scaled from Metal5 by
# the ratio of their sheet resistances and widths in the technology LEF.
set_layer_rc -layer TopMetal1 -resistance 1.7E-05 -capacitance 1.1E-04
