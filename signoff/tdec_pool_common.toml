# -----------------------------------------------------------------------------
# tdec_pool_common.toml : pool sign-off settings of both pool layouts
# -----------------------------------------------------------------------------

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
sdc  = ["constraints/tdec_pool.func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/tdec_pool.bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tdec_pool.shift.sdc"]

# =============================================================================
# Port budgets beyond the specification's
# =============================================================================

# The clocks, resets and test controls in every mode, and scan_in while
# scan_en holds the chains still
[[timing.port]]
name      = "*"
modes     = ["func", "bist"]
input_ns  = [0.0, 4.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

# The scan outputs outside test, held like scan_in to the stream ports'
# budget
[[timing.port]]
name      = "scan_out*"
modes     = ["func", "bist"]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

# Every port while shifting, at the tester's budget
[[timing.port]]
name      = "dec_*"
modes     = ["shift"]
input_ns  = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 12.0]
output_ns = [0.0, 12.0]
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
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "tdec_subdecoder"
lef  = "build/tdec_subdecoder/tdec_subdecoder.lef"
gds  = "build/tdec_subdecoder/final.gds"
lib  = { slow = "build/tdec_subdecoder/tdec_subdecoder_slow_1p08V_125C.lib", typical = "build/tdec_subdecoder/tdec_subdecoder_typ_1p20V_25C.lib", fast = "build/tdec_subdecoder/tdec_subdecoder_fast_1p32V_m40C.lib" }

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains, lock-up latches and the scan_en tree are added in layout; the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches join a scan chain where it crosses from one clock-tree branch to another"

# =============================================================================
# Crossings
# =============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
reason = "each reset asserts asynchronously and is released through the two-flop synchronizer of its domain, in every mode"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.link_request", "u_control_registers.link_acknowledge"]
reason = "the four-phase request and acknowledge of the APB link, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["u_apb_bridge.*"]
to     = ["scan_out*"]
modes  = ["func", "bist"]
reason = "outside test a scan output shows the last flop of its chain, which can be an APB-domain register; nothing samples scan_out outside shift, where both domains run on clk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.link_address", "u_apb_bridge.link_write", "u_apb_bridge.link_wdata", "u_control_registers.link_rdata", "u_control_registers.link_error"]
reason = "held by the sending side from request to acknowledge, and read only after the synchronized request or acknowledge"

# =============================================================================
# Supply taps
# =============================================================================

# The twelve TopMetal2 taps of the pool's grid, three a rail on the north edge
# and three on the south near one sixth, one half and five sixths of the
# width. They are the pool's only supply pins, and the grid stage writes the
# same points to build/tdec_pool/taps.csv.
[power.sources]
VDD = [
  ["TopMetal2",   457.92,  3653.82],
  ["TopMetal2",  1600.32,  3653.82],
  ["TopMetal2",  2661.12,  3653.82],
  ["TopMetal2",   580.32,     9.00],
  ["TopMetal2",  1641.12,     9.00],
  ["TopMetal2",  2701.92,     9.00],
]
VSS = [
  ["TopMetal2",   539.52,  3653.82],
  ["TopMetal2",  1681.92,  3653.82],
  ["TopMetal2",  2742.72,  3653.82],
  ["TopMetal2",   498.72,     9.00],
  ["TopMetal2",  1559.52,     9.00],
  ["TopMetal2",  2620.32,     9.00],
]

[[allow]]
what   = "unread_input"
names  = ["llr_tdata[54]"]
reason = "code-block boundaries are taken from the descriptor sizes and tlast; the code-block start flag stays in the beat format for the HARQ combiner's own use"
