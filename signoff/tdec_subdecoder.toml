# -----------------------------------------------------------------------------
# tdec_subdecoder.toml : sign-off of the sub-decoder partition
# -----------------------------------------------------------------------------

include = "signoff/tdec_subdecoder.limits.toml"
design  = "$design_file"

# The partition's power and IR drop come from the bench instance that the
# design file names, u_subdecoder_0, which draws the most of the four (run
# R14). make partition-designs writes a copy of the file for each instance,
# and -D design_file=PATH signs off with that one. make ir-before takes the
# power and IR checks on another layout of the same cells with -D def_file.
[vars]
design_file = "designs/tdec_subdecoder.json"
def_file    = "build/tdec_subdecoder/final.def"

[files]
synth = "build/tdec_subdecoder/synth.v"
def   = "$def_file"
gds   = "build/tdec_subdecoder/final.gds"

# The layout is built on the kit's own technology and cell LEF, whose
# TopMetal via rules the grid uses; the open flow's copies lack them.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/tdec_subdecoder.func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/tdec_subdecoder.bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tdec_subdecoder.shift.sdc"]

# =============================================================================
# Port budgets
# =============================================================================

# Each side of the partition boundary takes 60% of the period, so the input
# and output delays are 0.6 x 11.36 ns in func and bist and 0.6 x 40 ns in
# shift, against the mean clock arrival.
[[timing.port]]
name      = "*"
modes     = ["func", "bist"]
input_ns  = [0.0, 6.816]
output_ns = [0.0, 6.816]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 24.0]
output_ns = [0.0, 24.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

# =============================================================================
# Decks
# =============================================================================

# The kit's extra rules run on one core and take most of a whole run at this
# size. A release leaves them out above 10,000 cells, and so does every run.
[decks]
extra_rules = false

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# The partition is tested inside the pool's testbench, whose RTL also holds
# the pool's own macros.
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains, lock-up latches and the scan_en tree are added in layout; the RTL ties scan_out low"

# =============================================================================
# Structure
# =============================================================================

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition takes its reset already synchronized and has one clock, so nothing inside needs test mode; the port keeps the partition's test wiring the same as the pool's"
