# -----------------------------------------------------------------------------
# tools.mk : command lines of synthesis, layout, simulation and equivalence
# -----------------------------------------------------------------------------

THREADS      := 4
KIT_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref

SRAM_MACROS  := RM_IHPSG13_1P_2048x64_c2_bm_bist \
                RM_IHPSG13_2P_1024x32_c2_bm_bist \
                RM_IHPSG13_1P_512x64_c2_bm_bist  \
                RM_IHPSG13_1P_64x64_c2_bm_bist

# =============================================================================
# Synthesis
# =============================================================================

# $(call synthesize,TOP,OUT,SOURCES,BLACKBOXES,SDC)
synthesize = SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SOURCES='$(3)' SYNTH_BLACKBOXES='$(4)' \
             SYNTH_SDC='$(5)' SYNTH_THREADS=$(THREADS) KIT_DIR='$(KIT_DIR)' SRAM_MACROS='$(SRAM_MACROS)' \
             gatesyn --run-record $(2)/synth.record tools/synth.tcl > $(2)/synth.log 2>&1

# =============================================================================
# Layout
# =============================================================================

# $(call lay_out,SCRIPT,LOG) with the stage's variables in the environment
lay_out = laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

# $(call layout_summary,LOG,PATTERN,LINES) : the last LINES lines of a layout
# log among those that give the router's violation count and the antenna
# check, and those that PATTERN (ending in \|, or empty) matches
layout_summary = grep -ah '$(2)DRT-0199\|ANT-000' $(1) | tail -$(3)

# =============================================================================
# Simulation
# =============================================================================

# $(call simulate,DESIGN_JSON,OUT)
simulate = python3 tools/bench.py --design $(1) --out $(2) --threads $(THREADS)

# =============================================================================
# Equivalence
# =============================================================================

PROVE_SCRIPTS := tools/eqcheck.sh tools/eqcheck_netlist.tcl tools/cut_scan_out.py

# $(call compare,NEW_NETLIST,LAYOUT_NETLIST,RTL_DIR,WORK) writes WORK/changed.txt,
# the registers whose data differ, register by register with scan held off
compare = tools/eqcheck_diff.sh '$(1)' '$(2)' '$(3)' '$(4)' '$(KIT_DIR)' '$(SRAM_MACROS)' $(THREADS)

# $(call prove,LEVEL,RESULTS_DIR,SOURCES,BLACKBOXES[,STAGE[,MODE]]) with the
# placed database, or the one of STAGE, against the RTL through the netlist,
# the last step in eqcheck's mode replace or MODE
prove = RESULTS_DIR='$(2)' STAGE='$(5)' laypnr -exit -no_init -no_splash -threads $(THREADS) \
            -log $(2)/eqcheck_netlist.log tools/eqcheck_netlist.tcl > /dev/null && \
        tools/eqcheck.sh '$(1)' '$(2)' '$(3)' '$(4)' '$(KIT_DIR)' '$(SRAM_MACROS)' $(THREADS) $(6)

TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# =============================================================================
# Own checks
# =============================================================================

# $(check_simulate) : four-state simulation of the own checks; the scripts
# fill in {top}, {files} and {plusargs}
check_simulate = poppy sim --threads $(THREADS) -nospecify --top {top} {files} {plusargs}
