# -----------------------------------------------------------------------------
# tdec_pool_eco2.toml : sign-off of the pool's code-block size ECO
# -----------------------------------------------------------------------------

# The build makes this configuration's layout at commit 346beaf only, where
# make signoff signs it off. Release 1.6 lays the pool out anew.

include = ["signoff/tdec_pool.limits.toml", "signoff/tdec_pool_common.toml", "$partition_power"]
name    = "tdec_pool_eco2"
design  = "designs/tdec_pool_eco2.json"

# The doubly patched RTL's netlist stands for the ECO's design: equivalence
# proves the changed layout against it.
[files]
synth = "build/tdec_pool_eco2/synth.v"
def   = "$def_file"
gds   = "build/tdec_pool_eco2/final.gds"

[vars]
partition_power = "build/signoff/tdec_subdecoder_power.toml"
def_file        = "build/tdec_pool_eco2/final.def"

# =============================================================================
# Frozen layout
# =============================================================================

# The ECO starts from the routed pool of release 1.4 and adds cells on
# former fill sites. The cells of the release keep their places, but for
# the dead logic that the new logic replaces and the fill cells that give
# way. The new flops join leaves of the clock tree near them, or new leaves
# (eco15_clock_*) copied from a leaf whose branch has room. The removed
# gates are the dead logic that scripts/eco_patch.py lists for this patch.
[frozen]
start  = "build/tdec_pool_eco/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_11401_", "_14306_", "_14305_", "_14304_", "_12242_", "_12241_", "_12238_", "_12237_", "_12236_",
          "_12235_", "_12234_", "_12233_", "_12229_", "_12228_", "_12227_", "_12226_", "_12225_", "_12221_",
          "_12224_", "_12220_", "_12219_", "rebuffer9346", "rebuffer2453", "_15226_", "_15222_", "_12123_",
          "_12032_", "_12013_", "_12012_", "_12011_", "_12010_", "_12009_", "_12008_", "_14325_", "_14324_",
          "_14323_", "_14322_", "_15231_", "_15249_", "_15248_", "_15256_", "_15230_", "_15254_", "_15253_",
          "_15229_", "_15251_", "_15317_", "_15316_", "_15313_", "_15315_", "_15314_", "_15312_", "_15303_",
          "_15302_", "_15288_", "_15299_", "_13941_", "_15295_", "u_control_registers.dropped_count*",
          "u_control_registers.count_dropped_q*", "u_descriptor_store.bank_bad*",
          "u_descriptor_store.desc_dropped*", "u_llr_crossbar.active_drop*",
          "eco15_clock_*"]
reason = "an all-layer fix on the routed pool: fill cells give way to the new cells, the gates whose logic the fix replaces are removed, and the 37 new flops hang on leaves of the clock tree next to them, six of them new"

# =============================================================================
# ECO targets
# =============================================================================

# The patch maps the changed logic to 372 cells (37 of them flops), adds 6
# clock leaves and 12 reset buffers for the new flops, and removes 58 gates
# that it leaves dead. The repairs on the patch nets may
# buffer up to 230 of its nets and resize only new cells, so no cell of the
# release changes size. The patch touches 680 nets, and the repairs add 164
# buffers, each splitting a net. The bound on rerouted nets allows about 350
# neighbours that the router rips up where the new wires pass. Runs R32 and
# R33 rerouted 1,612 nets, about 770 of them neighbours, which stands as a
# miss in signoff/pending.
[[goal]]
figure = "cells_added"
max    = 600

[[goal]]
figure = "cells_removed"
max    = 58

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1200
