# -----------------------------------------------------------------------------
# tdec_pool_eco2.toml : sign-off of the pool's code-block size ECO
# -----------------------------------------------------------------------------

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
# way, and the new flops join leaves of the clock tree. The removed gates
# are the dead logic that scripts/eco_patch.py lists for this patch.
[frozen]
start  = "build/tdec_pool_eco/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["FILLER_*", "_11401_", "_14306_", "_14305_", "_14304_", "_12242_", "_12241_", "_12238_", "_12237_", 
          "_12236_", "_12235_", "_12234_", "_12233_", "_12229_", "_12228_", "_12227_", "_12226_", "_12225_", 
          "_12221_", "_12224_", "_12220_", "_12219_", "rebuffer9346", "rebuffer2453", "_15226_", "_12123_", 
          "_12032_", "_12013_", "_12012_", "_12011_", "_12010_", "_12009_", "_12008_", "_14325_", "_14324_", 
          "_14323_", "_14322_", "_15231_", "_15249_", "_15248_", "_15256_", "_15254_", "_15253_", "_15251_", 
          "u_control_registers.dropped_count*", "u_control_registers.count_dropped_q*", 
          "u_descriptor_store.bank_bad*", "u_descriptor_store.desc_dropped*", "u_llr_crossbar.active_drop*"]
reason = "an all-layer fix on the routed pool: fill cells give way to the new cells, the gates whose logic the fix replaces are removed, and the 21 new flops hang on existing leaves of the clock tree next to them"

# =============================================================================
# ECO targets
# =============================================================================

# The patch maps the changed logic to 274 cells (21 of them flops) and
# removes 43 gates that it leaves dead. The repairs on the new nets may add
# up to 80 buffers and resize new cells only. Fill cells that give way are
# taken out and put back under their old names where their sites are still
# free: 616 go and 487 come back with new names, and 181 keep their name
# with a new size, all counted here. The patch touches 465 nets, and the
# bound on rerouted nets allows for the repairs' nets and the neighbours
# that the router rips up.
[[goal]]
figure = "cells_added"
max    = 841

[[goal]]
figure = "cells_removed"
max    = 659

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 181

[[goal]]
figure = "nets_rerouted"
max    = 600
