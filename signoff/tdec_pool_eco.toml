# -----------------------------------------------------------------------------
# tdec_pool_eco.toml : sign-off of the pool's descriptor-field ECO
# -----------------------------------------------------------------------------

# The build makes this configuration's layout at commit 346beaf only, where
# make signoff signs it off. Release 1.6 lays the pool out anew.

include = ["signoff/tdec_pool.limits.toml", "signoff/tdec_pool_common.toml", "$partition_power"]
name    = "tdec_pool_eco"
design  = "designs/tdec_pool_eco.json"

# The patched RTL's netlist stands for the ECO's design: equivalence proves
# the changed layout against it.
[files]
synth = "build/tdec_pool_eco/synth.v"
def   = "$def_file"
gds   = "build/tdec_pool_eco/final.gds"

[vars]
partition_power = "build/signoff/tdec_subdecoder_power.toml"
def_file        = "build/tdec_pool_eco/final.def"

# =============================================================================
# Frozen layout
# =============================================================================

# The ECO starts from the routed pool of release 1.3 and changes its wiring
# alone.
[frozen]
start  = "build/tdec_pool/final.def"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_g06_flop_0"]
reason = "a metal-only fix on spare cells: the cells, their places, the ports and the outline of release 1.3 stay, and only wires change; the one spare flop that the fix uses holds the discard state and joins the leaf of the clock tree that clocks write_valid next to it"

# =============================================================================
# ECO targets
# =============================================================================

# The fix takes 22 spare cells (21 gates and a flop) and no other cell. It
# connects 53 nets: 22 new ones, 21 of the release that gain or lose a pin
# and the 10 tie nets of the eight groups used. The router may rip up and
# route again a few neighbours where the new wires meet them, which the
# bound allows for with 8 more.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 61
