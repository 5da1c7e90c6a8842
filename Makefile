# -----------------------------------------------------------------------------
# Makefile : synthesis, layout, checks and sign-off of both levels
# -----------------------------------------------------------------------------

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := all

BUILD  := build
SUB    := $(BUILD)/tdec_subdecoder
TOP    := $(BUILD)/tdec_pool
RTL    := rtl/tdec_pkg.sv $(filter-out rtl/tdec_pkg.sv,$(sort $(wildcard rtl/*.sv)))
COMMON := $(sort $(wildcard flow/common/*.tcl))
MODES  := func bist shift

# The pool is synthesized with the partition as a black box, so the partition
# is hardened once and placed four times. Synthesis gives the box's outputs
# 40% of the period and wants its inputs by 60%, which is the partition's own
# boundary budget, so the pool's netlist needs no view of the partition.
BLACKBOXES_tdec_subdecoder :=
BLACKBOXES_tdec_pool       := tdec_subdecoder

# The partition's views, one timing view a corner, feed the pool's layout.
CORNERS   := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SUB_VIEWS := $(SUB)/tdec_subdecoder.lef $(foreach corner,$(CORNERS),$(SUB)/tdec_subdecoder_$(corner).lib)
# The timer's views, before the guard band that the views above carry
SUB_MODELS := $(foreach corner,$(CORNERS),$(SUB)/tdec_subdecoder_$(corner).model.lib)

STAGE_ENV = LEVEL=$* RESULTS_DIR=$(BUILD)/$* NETLIST=$(BUILD)/$*/synth.v SDC=constraints/$*.flow.sdc \
            PARTITION_DIR=$(SUB)

.PHONY: all FORCE clean
.PHONY: synth-sub synth-top floorplan-sub floorplan-top scan-sub scan-top grid-sub grid-top
.PHONY: global-sub global-top stitch-sub stitch-top place-sub place-top views-sub
.PHONY: ir-top check-floorplan-sub check-floorplan-top pictures
.PHONY: ci-flow equivalence-sub equivalence-top early bench model signoff versions
.PHONY: partition-designs power-by-instance partition-power ir-maps grid-cost

all: gds-sub gds-top views ir-top

FORCE:

# =============================================================================
# Content stamps
# =============================================================================

# A stage depends on a stamp that holds the checksums of its inputs. The stamp
# is rewritten only when they differ, so a stage reruns when the content of an
# input changes and never for its date alone.
define content_stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# =============================================================================
# Pool RTL
# =============================================================================

# rtl/ holds release 1.3's RTL. The pool's later changes stand as patches in
# eco/, applied in release order to a copy, from which the pool is laid out.
POOL_PATCHES := eco/descriptor_fields.patch eco/code_block_sizes.patch eco/intake_resync.patch
POOL_RTL     := $(patsubst rtl/%,$(TOP)/rtl/%,$(RTL))

# The RTL of releases 1.4 and 1.5 is built the same way, for the cases of
# findings that they fail.
PATCHES_tdec_pool   := $(POOL_PATCHES)
PATCHES_release_1v4 := $(word 1,$(POOL_PATCHES))
PATCHES_release_1v5 := $(wordlist 1,2,$(POOL_PATCHES))

$(BUILD)/%/rtl.sum: $(RTL) $(POOL_PATCHES) FORCE
	$(content_stamp)

$(BUILD)/%/rtl/tdec_pool.sv: $(BUILD)/%/rtl.sum
	rm -rf $(BUILD)/$*/rtl
	cp -r rtl $(BUILD)/$*/rtl
	for patch in $(PATCHES_$*); do patch -p1 -s -d $(BUILD)/$* < $$patch; done

$(filter-out $(TOP)/rtl/tdec_pool.sv,$(POOL_RTL)): $(TOP)/rtl/tdec_pool.sv

.PHONY: pool-rtl

pool-rtl: $(TOP)/rtl/tdec_pool.sv

# =============================================================================
# Synthesis
# =============================================================================

SOURCES_tdec_subdecoder := $(RTL)
SOURCES_tdec_pool       := $(POOL_RTL)

$(BUILD)/%/synth.sum: $(RTL) constraints/%.func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(content_stamp)


$(BUILD)/%/synth.v: $(BUILD)/%/synth.sum
	rm -rf $(@D)/stages $(@D)/hints
	$(call synthesize,$*,$(@D),$(SOURCES_$*),$(BLACKBOXES_$*),constraints/$*.func.sdc)
	grep -h '^cells\|^registers\|^area\|^worst' $(@D)/results.rpt

$(TOP)/synth.sum: $(TOP)/rtl.sum
$(TOP)/synth.v: $(TOP)/rtl/tdec_pool.sv
$(TOP)/equivalence.sum: $(TOP)/rtl.sum
$(TOP)/equivalence.pass: $(TOP)/rtl/tdec_pool.sv

synth-sub: $(SUB)/synth.v
synth-top: $(TOP)/synth.v

# =============================================================================
# Floorplan
# =============================================================================

$(BUILD)/%/floorplan.sum: $(BUILD)/%/synth.v flow/%/floorplan.tcl constraints/%.flow.sdc \
                          constraints/%.func.sdc $(COMMON) FORCE
	$(content_stamp)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.sum
	$(STAGE_ENV) $(call lay_out,flow/$*/floorplan.tcl,$(@D)/floorplan.log)

floorplan-sub: $(SUB)/floorplan.odb
floorplan-top: $(TOP)/floorplan.odb

# =============================================================================
# Scan flops
# =============================================================================

# Scan flops go in before the grid, which the swap does not survive.
$(BUILD)/%/scan.sum: $(BUILD)/%/floorplan.odb flow/scan_replace.tcl FORCE
	$(content_stamp)

$(BUILD)/%/scan.odb: $(BUILD)/%/scan.sum
	$(STAGE_ENV) $(call lay_out,flow/scan_replace.tcl,$(@D)/scan.log)

scan-sub: $(SUB)/scan.odb
scan-top: $(TOP)/scan.odb

# =============================================================================
# Power grid
# =============================================================================

$(BUILD)/%/grid.sum: $(BUILD)/%/scan.odb flow/%/pdn.tcl $(COMMON) FORCE
	$(content_stamp)

$(BUILD)/%/grid.odb: $(BUILD)/%/grid.sum
	$(STAGE_ENV) $(call lay_out,flow/$*/pdn.tcl,$(@D)/grid.log)

grid-sub: $(SUB)/grid.odb
grid-top: $(TOP)/grid.odb

# The pool's grid carries the current from the taps before any cell is placed.
$(TOP)/ir.sum: $(TOP)/grid.odb flow/tdec_pool/ir_floorplan.tcl flow/tdec_pool/ir_load.tcl $(SUB_VIEWS) FORCE
	$(content_stamp)

$(TOP)/ir/VDD_floorplan.csv: $(TOP)/ir.sum
	LEVEL=tdec_pool RESULTS_DIR=$(TOP) SDC=constraints/tdec_pool.flow.sdc PARTITION_DIR=$(SUB) \
	  $(call lay_out,flow/tdec_pool/ir_floorplan.tcl,$(TOP)/ir.log)

ir-top: $(TOP)/ir/VDD_floorplan.csv

# =============================================================================
# Global placement
# =============================================================================

$(BUILD)/%/global.sum: $(BUILD)/%/grid.odb flow/%/place.tcl constraints/%.flow.sdc \
                       constraints/%.func.sdc $(COMMON) FORCE
	$(content_stamp)

$(BUILD)/%/global.odb: $(BUILD)/%/global.sum
	$(STAGE_ENV) $(call lay_out,flow/$*/place.tcl,$(@D)/global.log)

global-sub: $(SUB)/global.odb
global-top: $(TOP)/global.odb

# =============================================================================
# Scan chains
# =============================================================================

$(BUILD)/%/stitched.sum: $(BUILD)/%/global.odb flow/scan_stitch.tcl FORCE
	$(content_stamp)

$(BUILD)/%/stitched.odb: $(BUILD)/%/stitched.sum
	$(STAGE_ENV) $(call lay_out,flow/scan_stitch.tcl,$(@D)/stitched.log)

stitch-sub: $(SUB)/stitched.odb
stitch-top: $(TOP)/stitched.odb

# =============================================================================
# Placement
# =============================================================================

$(BUILD)/%/placed.sum: $(BUILD)/%/stitched.odb flow/%/place_detail.tcl constraints/%.flow.sdc \
                       constraints/%.func.sdc $(COMMON) FORCE
	$(content_stamp)

$(BUILD)/%/placed.odb: $(BUILD)/%/placed.sum
	$(STAGE_ENV) $(call lay_out,flow/$*/place_detail.tcl,$(@D)/placed.log)

place-sub: $(SUB)/placed.odb
place-top: $(TOP)/placed.odb

# =============================================================================
# Checks
# =============================================================================

# The partition through placement, with every mode's constraints read on it
$(BUILD)/%/checked.sum: $(BUILD)/%/placed.odb flow/check_placed.tcl \
                        $(foreach mode,$(MODES),constraints/%.$(mode).sdc) FORCE
	$(content_stamp)

$(BUILD)/%/checked: $(BUILD)/%/checked.sum
	for mode in $(MODES); do \
	  MODE=$$mode $(STAGE_ENV) $(call lay_out,flow/check_placed.tcl,$(@D)/check_$$mode.log); \
	  grep -h '^check_placed' $(@D)/check_$$mode.log; \
	done
	touch $@

ci-flow: $(SUB)/checked

# Floorplan and scan targets of each placed level
$(BUILD)/%/floorplan_checked.sum: $(BUILD)/%/placed.odb scripts/check_floorplan.tcl FORCE
	$(content_stamp)

$(BUILD)/%/floorplan_checked: $(BUILD)/%/floorplan_checked.sum
	LEVEL=$* RESULTS_DIR=$(BUILD)/$* $(call lay_out,scripts/check_floorplan.tcl,$(@D)/check_floorplan.log)
	grep -h '^check_floorplan: \(OPEN\|FAIL\)\|^check_floorplan: tdec' $(@D)/check_floorplan.log
	touch $@

check-floorplan-sub: $(SUB)/floorplan_checked
check-floorplan-top: $(TOP)/floorplan_checked

# The last netlist of the flow against the RTL, scan held off
$(BUILD)/%/equivalence.sum: $(BUILD)/%/placed.odb $(BUILD)/%/synth.v $(RTL) $(PROVE_SCRIPTS) FORCE
	$(content_stamp)

$(BUILD)/%/equivalence.pass: $(BUILD)/%/equivalence.sum
	$(call prove,$*,$(@D),$(SOURCES_$*),$(BLACKBOXES_$*))
	touch $@

equivalence-sub: $(SUB)/equivalence.pass
equivalence-top: $(TOP)/equivalence.pass

# Each level's constraints and taps before routing
early: $(SUB)/placed.odb $(TOP)/synth.v
	signoff run signoff/tdec_subdecoder.toml -j $(THREADS) --early $(SUB)/placed.def --out $(BUILD)/signoff/early_sub
	signoff run signoff/tdec_pool.toml -j $(THREADS) --early $(TOP)/synth.v --out $(BUILD)/signoff/early_top \
	  -D partition_power=signoff/no_partition_power.toml

# =============================================================================
# Simulation and model
# =============================================================================

bench:
	$(call simulate,designs/tdec_pool.json,$(TOP)/bench)

model:
	cd model && python3 test_model.py

# =============================================================================
# Sign-off
# =============================================================================

# The whole sign-off of both levels: the partition, with its power on each
# instance's activity beside it, then the pool, which counts each partition
# copy at the most of those, then the own checks of both levels, which read
# the IR maps of these runs, the pool's proof against its RTL and every field
# case on the pool's RTL and routed netlist. It runs outside CI.
# Every part runs even where one before it fails, so one run shows all the
# misses. SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS   ?=

signoff: all
	status=0; \
	$(MAKE) partition-power > $(BUILD)/partition_power.log 2>&1 & power=$$!; \
	signoff run signoff/tdec_subdecoder.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$power || status=1; \
	cat $(BUILD)/partition_power.log; \
	signoff run signoff/tdec_pool.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks check-floorplan-sub check-floorplan-top equivalence-top fields-all macro-power \
	  tap-sources || status=1; \
	exit $$status

# The pool's sign-off counts each partition copy at the power entry that the
# build derives; this fails when that entry lies below any instance's run.
PARTITION_POWER      := $(BUILD)/signoff/tdec_subdecoder_power.toml
PARTITION_POWER_RUNS  = $(foreach index,$(INSTANCES),$(BUILD)/signoff/tdec_subdecoder_u$(index)/report.json)

macro-power:
	python3 checks/macro_power.py --config signoff/tdec_pool.toml --macro tdec_subdecoder $(PARTITION_POWER_RUNS)

# The pool's IR sources are the taps that its grid stage drew.
tap-sources: $(TOP)/grid.odb
	python3 checks/tap_sources.py --config signoff/tdec_pool.toml --taps $(TOP)/taps.csv

# Routed and supply grid pictures of both levels, and the pool's IR map
# before placement. The layout viewer covers the pool with the partitions'
# abstracts and labels nothing, so these pictures are drawn from each
# level's DEF with KLayout, and each partition with the macros of its own
# DEF. The map is a heat map of the layout viewer, which fills it only with
# the GUI running. Its colour scale ends at the level's limit, 0.8% of 1.08 V.
PICTURE_LEFS = $(foreach lef,$(KIT_LEFS),--lef $(lef))

pictures: $(SUB)/final.def $(TOP)/final.def $(SUB)/tdec_subdecoder.lef $(TOP)/ir/VDD_floorplan.csv
	python3 scripts/routed_pictures.py --def $(SUB)/final.def $(PICTURE_LEFS) \
	  --side 'south=pins' --width 450 \
	  --routed doc/images/tdec_subdecoder_routed.png --grid doc/images/tdec_subdecoder_grid.png \
	  > $(SUB)/pictures.log 2>&1
	python3 scripts/routed_pictures.py --def $(TOP)/final.def $(PICTURE_LEFS) --lef $(SUB)/tdec_subdecoder.lef \
	  --block-def $(SUB)/final.def --taps \
	  --side 'west=stream inputs' --side 'east=decoded output' --side 'south=APB, clock and test' \
	  --side 'north=supply taps' --width 700 \
	  --routed doc/images/tdec_pool_routed.png --grid doc/images/tdec_pool_grid.png \
	  > $(TOP)/pictures.log 2>&1
	RESULTS_DIR=$(TOP) PARTITION_DIR=$(SUB) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui scripts/ir_map.tcl > $(TOP)/ir_map.log
	for net in VDD VSS; do \
	  python3 scripts/ir_map_png.py $(TOP)/ir/$${net}_map.csv 8.64 $(TOP)/ir/$${net}_floorplan.png; \
	done
	$(MAKE) spare-maps

# Each level's spare groups over its outline and blocks, 100 um round each
# The layout viewer highlights cells only with its GUI running, which wrote
# no picture offscreen, so the groups are drawn from the spare lists.
SPARE_MAP_LEFS_SUB  = $(IR_MAP_LEFS_SUB)
SPARE_MAP_LEFS_TOP  = $(IR_MAP_LEFS_TOP)

.PHONY: spare-maps

spare-maps: $(SUB)/spares.csv $(TOP)/spares.csv $(SUB)/final.def $(TOP)/final.def
	python3 scripts/spare_map.py --level tdec_subdecoder --def $(SUB)/final.def $(SPARE_MAP_LEFS_SUB) \
	  --spares $(SUB)/spares.csv --width 4.5 --out doc/images/tdec_subdecoder_spares.png
	python3 scripts/spare_map.py --level tdec_pool --def $(TOP)/final.def $(SPARE_MAP_LEFS_TOP) \
	  --spares $(TOP)/spares.csv --width 6 --out doc/images/tdec_pool_spares.png

# Power and IR drop of the partition with each instance's activity. The
# partition's design file names the bench instance whose activity counts, and
# a copy of it for each instance is taken with -D design_file. Each run has a
# folder of its own.
INSTANCES         := 0 1 2 3
PARTITION_DESIGNS := $(foreach index,$(INSTANCES),$(BUILD)/designs/tdec_subdecoder_$(index).json)

$(PARTITION_DESIGNS): $(BUILD)/designs/tdec_subdecoder_%.json: designs/tdec_subdecoder.json
	@mkdir -p $(@D)
	sed 's/"dut\.u_subdecoder_[0-9]"/"dut.u_subdecoder_$*"/' $< > $@
	grep -q '"instance": "dut.u_subdecoder_$*"' $@

partition-designs: $(PARTITION_DESIGNS)

# The target fails when any instance's run fails; each run's whole output is
# kept beside its folder. Two runs go side by side.
POWER_THREADS := 3

power-by-instance: $(PARTITION_DESIGNS)
	mkdir -p $(BUILD)/signoff
	status=0; \
	for pair in "0 1" "2 3"; do \
	  runs=; \
	  for index in $$pair; do \
	    signoff run signoff/tdec_subdecoder.toml -j $(POWER_THREADS) --only power,ir -v \
	      -D design_file=$(BUILD)/designs/tdec_subdecoder_$$index.json \
	      --out $(BUILD)/signoff/tdec_subdecoder_u$$index > $(BUILD)/signoff/tdec_subdecoder_u$$index.log 2>&1 & \
	    runs="$$runs $$!"; \
	  done; \
	  for run in $$runs; do wait $$run || status=1; done; \
	done; \
	for index in $(INSTANCES); do \
	  echo "u_subdecoder_$$index:"; \
	  grep '^PASS\|^FAIL\|^ERROR\|drop/\|total:\|^SIGNOFF' $(BUILD)/signoff/tdec_subdecoder_u$$index.log || status=1; \
	  grep -q '^SIGNOFF PARTIAL' $(BUILD)/signoff/tdec_subdecoder_u$$index.log || status=1; \
	done; \
	exit $$status

# The pool's power entry for each partition copy, the most of the instances'
partition-power: power-by-instance
	python3 scripts/partition_power.py --macro tdec_subdecoder --out $(PARTITION_POWER) $(PARTITION_POWER_RUNS)

# Each level's final layout as it stands without the hot-spot work. The grid
# stage lists the shapes of the local straps and the tree stage the clock
# buffers that spreading moved, with their places before it, each beside
# its database. Every other cell and wire is that of the final layout, and
# the wires of the moved buffers' nets reach their pins over Metal1 bridges.
# Sign-off's power and IR checks run on it with the sign-off's own workload
# and, at the pool, with the power entry of each partition copy that the
# partition's power runs derived.
$(BUILD)/%/ir_before/before.def: $(BUILD)/%/final.odb $(BUILD)/%/grid.odb $(BUILD)/%/cts.odb \
                                 scripts/ir_before.tcl flow/common/local_straps.tcl
	@mkdir -p $(@D)
	DATABASE=$< STRAPS=$(BUILD)/$*/local_straps.csv PLACES=$(BUILD)/$*/cts_unspread.csv OUTPUT_DIR=$(@D) \
	  $(call lay_out,scripts/ir_before.tcl,$(@D)/ir_before.log)
	grep -h '^ir_before' $(@D)/ir_before.log

IR_BEFORE_RUN_SUB := $(BUILD)/signoff/tdec_subdecoder_ir_before
IR_BEFORE_RUN_TOP := $(BUILD)/signoff/tdec_pool_ir_before
IR_BEFORE_SUB     ?= $(IR_BEFORE_RUN_SUB)/ir
IR_BEFORE_TOP     ?= $(IR_BEFORE_RUN_TOP)/ir

.PHONY: ir-before

ir-before: $(SUB)/ir_before/before.def $(TOP)/ir_before/before.def $(PARTITION_POWER)
	status=0; \
	signoff run signoff/tdec_subdecoder.toml --only power,ir -j $(THREADS) -v \
	  -D def_file=$(SUB)/ir_before/before.def --out $(IR_BEFORE_RUN_SUB) || status=1; \
	signoff run signoff/tdec_pool.toml --only power,ir -j $(THREADS) -v \
	  -D def_file=$(TOP)/ir_before/before.def --out $(IR_BEFORE_RUN_TOP) || status=1; \
	exit $$status

# IR drop maps of both levels at 1.25 times the virus power, both rails, from
# the ir folders of two sign-off runs, before and after the hot-spot work, on
# one colour scale a level. Each level's limit there is 1.0% of 1.08 V.
IR_MAP_LEFS_SUB := $(foreach macro,RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist,\
                     --lef $(KIT_DIR)/sg13g2_sram/lef/$(macro).lef)
IR_MAP_LEFS_TOP := $(foreach macro,RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
                     --lef $(KIT_DIR)/sg13g2_sram/lef/$(macro).lef) --lef $(SUB)/tdec_subdecoder.lef

ir-maps:
	python3 scripts/ir_drop_map.py --level tdec_subdecoder --state before=$(IR_BEFORE_SUB) --state after=$(IR_SUB) \
	  --def $(SUB)/final.def $(IR_MAP_LEFS_SUB) --limit-mv 10.8 --bin 10 \
	  --out doc/images/tdec_subdecoder_ir_STATE.png
	python3 scripts/ir_drop_map.py --level tdec_pool --state before=$(IR_BEFORE_TOP) --state after=$(IR_TOP) \
	  --def $(TOP)/final.def $(IR_MAP_LEFS_TOP) --partition-pins tdec_subdecoder --limit-mv 10.8 --bin 20 \
	  --out doc/images/tdec_pool_ir_STATE.png

# Routing tracks that each level's supply grid takes on Metal5 and above
grid-cost:
	python3 scripts/grid_cost.py --level tdec_subdecoder $(SUB)/final.def
	python3 scripts/grid_cost.py --level tdec_pool $(TOP)/final.def

versions:
	$(TOOL_VERSIONS)

clean:
	rm -rf $(SUB) $(TOP) $(BUILD)/signoff

# =============================================================================
# Own checks
# =============================================================================

# The scan and flat timing checks read each level's last database; the stage
# is named here so that they can run on a placed level before routing lands.
CHECK_STAGE ?= final
CHECKS      ?= $(BUILD)/checks
NETLISTS    := $(CHECKS)/$(CHECK_STAGE)/tdec_subdecoder/netlist.v $(CHECKS)/$(CHECK_STAGE)/tdec_pool/netlist.v
IR_SUB      ?= $(BUILD)/signoff/tdec_subdecoder/ir
IR_TOP      ?= $(BUILD)/signoff/tdec_pool/ir

# The pool's checks read the build, views and RTL named here.
POOL       ?= $(TOP)
POOL_CHAINS ?= $(TOP)/scan_chains.tsv
POOL_VIEWS  = $(POOL)/tdec_pool.lef $(foreach corner,$(CORNERS),$(POOL)/tdec_pool_$(corner).lib)

.PHONY: macro-power tap-sources own-checks scan-shift-sub scan-shift-top four-state-rtl four-state-netlist flat-timing

own-checks: scan-shift-sub scan-shift-top four-state-rtl four-state-netlist flat-timing model-timing

$(CHECKS)/$(CHECK_STAGE)/tdec_subdecoder/netlist.v: $(SUB)/$(CHECK_STAGE).odb checks/scan_netlist.tcl
$(CHECKS)/$(CHECK_STAGE)/tdec_pool/netlist.v: $(POOL)/$(CHECK_STAGE).odb checks/scan_netlist.tcl

$(NETLISTS):
	@mkdir -p $(@D)
	DATABASE=$< OUTPUT_DIR=$(@D) $(call lay_out,checks/scan_netlist.tcl,$(@D)/netlist.log)

# Scan shift through every chain, the top with the partition inside
scan-shift-sub: $(NETLISTS)
	CHECK_SIMULATE='$(check_simulate)' python3 checks/scan_shift.py --level tdec_subdecoder \
	  --work $(CHECKS)/$(CHECK_STAGE)/tdec_subdecoder --chains $(SUB)/scan_chains.tsv

scan-shift-top: $(NETLISTS)
	CHECK_SIMULATE='$(check_simulate)' python3 checks/scan_shift.py --level tdec_pool \
	  --work $(CHECKS)/$(CHECK_STAGE)/tdec_pool --chains $(POOL_CHAINS) \
	  --partition-work $(CHECKS)/$(CHECK_STAGE)/tdec_subdecoder --partition-chains $(SUB)/scan_chains.tsv

# No unknown control output after reset
four-state-rtl: $(POOL_RTL)
	CHECK_SIMULATE='$(check_simulate)' python3 checks/four_state.py --view rtl --sources $(POOL_RTL) \
	  --out $(CHECKS)/four_state

four-state-netlist: $(POOL)/synth.v $(SUB)/synth.v
	CHECK_SIMULATE='$(check_simulate)' python3 checks/four_state.py --view netlist \
	  --sources $(POOL)/synth.v $(SUB)/synth.v --out $(CHECKS)/four_state

# Insertion, skew and slack across the hierarchy, one session a corner and
# mode. A session that fails leaves its figures out, which the front end
# reports, so the loop goes on to the others.
# Each corner reads both levels' parasitics scaled to its own RC corner, as
# the views and sign-off do.
flat-timing: $(NETLISTS) $(POOL)/$(CHECK_STAGE)_max.spef $(SUB)/$(CHECK_STAGE)_max.spef
	rm -rf $(CHECKS)/flat_timing
	mkdir -p $(CHECKS)/flat_timing
	for mode in $(MODES); do for pair in $(VIEW_CORNERS); do \
	  corner=$${pair%:*}; rc=$${pair#*:}; \
	  CORNER=$$corner MODE=$$mode REPORT_DIR=$(CHECKS)/flat_timing \
	  TOP_NETLIST=$(CHECKS)/$(CHECK_STAGE)/tdec_pool/netlist.v TOP_SPEF=$(POOL)/$(CHECK_STAGE)_$$rc.spef \
	  PARTITION_NETLIST=$(CHECKS)/$(CHECK_STAGE)/tdec_subdecoder/netlist.v PARTITION_SPEF=$(SUB)/$(CHECK_STAGE)_$$rc.spef \
	  IR_TOP_DIR=$(IR_TOP) IR_PARTITION_DIR=$(IR_SUB) \
	    $(call lay_out,checks/flat_timing.tcl,$(CHECKS)/flat_timing/$${mode}_$$corner.log) || true; \
	done; done
	python3 checks/flat_timing.py --logs $(CHECKS)/flat_timing

# =============================================================================
# Clock tree
# =============================================================================

.PHONY: cts-sub cts-top route-sub route-top eco-top finish-sub finish-top gds-sub gds-top views-top views

$(BUILD)/%/cts.sum: $(BUILD)/%/placed.odb flow/%/cts.tcl constraints/%.flow.sdc constraints/%.func.sdc \
                    $(COMMON) FORCE
	$(content_stamp)

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.sum
	$(STAGE_ENV) $(call lay_out,flow/$*/cts.tcl,$(@D)/cts.log)

cts-sub: $(SUB)/cts.odb
cts-top: $(TOP)/cts.odb

# =============================================================================
# Routing
# =============================================================================

$(BUILD)/%/routed.sum: $(BUILD)/%/cts.odb flow/%/route.tcl constraints/%.flow.sdc constraints/%.func.sdc \
                       $(COMMON) FORCE
	$(content_stamp)

$(BUILD)/%/routed.odb: $(BUILD)/%/routed.sum
	$(STAGE_ENV) $(call lay_out,flow/$*/route.tcl,$(@D)/route.log)
	$(call layout_summary,$(@D)/route.log,,3)

route-sub: $(SUB)/routed.odb
route-top: $(TOP)/routed.odb

# =============================================================================
# Pool ECO
# =============================================================================

# The routed pool is timed once more in shift, where the APB outputs miss
# hold, and slew, load and hold are repaired, then output hold in func
# against the mean of both levels; finish then reads the ECO's database.
$(TOP)/eco.sum: $(TOP)/routed.odb flow/tdec_pool/eco.tcl flow/tdec_pool/routed_limits.tcl constraints/tdec_pool.shift.sdc $(COMMON) FORCE
	$(content_stamp)

$(TOP)/eco.odb: $(TOP)/eco.sum
	LEVEL=tdec_pool RESULTS_DIR=$(TOP) NETLIST=$(TOP)/synth.v SDC=constraints/tdec_pool.flow.sdc PARTITION_DIR=$(SUB) \
	  $(call lay_out,flow/tdec_pool/eco.tcl,$(TOP)/eco.log)
	$(call layout_summary,$(TOP)/eco.log,^eco:\|^worst slack min\|,6)

$(TOP)/final.sum: $(TOP)/eco.odb

eco-top: $(TOP)/eco.odb

# =============================================================================
# Final database, netlist, parasitics and constraints
# =============================================================================

$(BUILD)/%/final.sum: $(BUILD)/%/routed.odb flow/%/finish.tcl constraints/%.flow.sdc constraints/%.func.sdc \
                      $(COMMON) FORCE
	$(content_stamp)

$(BUILD)/%/final.odb: $(BUILD)/%/final.sum
	$(STAGE_ENV) $(call lay_out,flow/$*/finish.tcl,$(@D)/finish.log)
	grep -h '^worst slack\|^tns' $(@D)/finish.log

# The finish stage writes these after its database.
$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef $(BUILD)/%/final.sdc: $(BUILD)/%/final.odb
	@test -f $@

finish-sub: $(SUB)/final.odb
finish-top: $(TOP)/final.odb

# =============================================================================
# GDS
# =============================================================================

# Each level's DEF is merged with the layouts of the cells that it places:
# the kit's cells and SRAMs, and at the pool the partition's own GDS.
STREAM_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
KIT_LEFS    := $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
               $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/lef/$(macro).lef)
KIT_GDS     := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
               $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/gds/$(macro).gds)

STREAM_LEFS_tdec_subdecoder := $(KIT_LEFS)
STREAM_GDS_tdec_subdecoder  := $(KIT_GDS)
STREAM_LEFS_tdec_pool       := $(KIT_LEFS) $(SUB)/tdec_subdecoder.lef
STREAM_GDS_tdec_pool        := $(KIT_GDS) $(SUB)/final.gds

$(BUILD)/%/gds.sum: $(BUILD)/%/final.def flow/common/stream_gds.py FORCE
	$(content_stamp)

$(TOP)/gds.sum: $(SUB)/final.gds $(SUB)/tdec_subdecoder.lef

$(BUILD)/%/final.gds: $(BUILD)/%/gds.sum
	klayout -zz -r flow/common/stream_gds.py -rd def_file=$(@D)/final.def -rd out_file=$@ -rd tech_file=$(STREAM_TECH) \
	  -rd lef_files='$(STREAM_LEFS_$*)' -rd gds_files='$(STREAM_GDS_$*)' > $(@D)/gds.log 2>&1
	tail -1 $(@D)/gds.log

gds-sub: $(SUB)/final.gds
gds-top: $(TOP)/final.gds

# =============================================================================
# Routed views
# =============================================================================

# Each level's parasitics are handed over at three RC corners. The kit's
# maximum and minimum extraction rules lie 11% in capacitance and 12% in
# resistance either side of its nominal rules, in total over the partition's
# nets. Its outer rule sets differ from the flow's nominal rules in their
# coupling model, so the flow's nominal extraction is scaled by those figures
# instead, through the units in the SPEF header. Each timing corner is paired
# with the RC corner that moves it the same way.
RC_CORNERS   := max nom min
RC_UNITS_max := 1.11 1.12
RC_UNITS_nom := 1 1
RC_UNITS_min := 0.89 0.88
VIEW_CORNERS := slow_1p08V_125C:max typ_1p20V_25C:nom fast_1p32V_m40C:min

# $(call scale_spef,FROM,TO,CAPACITANCE RESISTANCE)
scale_spef = sed -e 's/^\*C_UNIT 1 PF$$/*C_UNIT $(word 1,$(3)) PF/' -e 's/^\*R_UNIT 1 OHM$$/*R_UNIT $(word 2,$(3)) OHM/' \
               $(1) > $(2); \
             grep -qx '\*C_UNIT $(word 1,$(3)) PF' $(2) && grep -qx '\*R_UNIT $(word 2,$(3)) OHM' $(2) \
               || { echo "$(1) has no unit header of 1 PF and 1 OHM to scale" >&2; exit 1; };

# A rule that writes several files is named by one of them in every
# prerequisite list, since make runs it again for each further one that it
# meets: the finish stage by its database, the corner parasitics by the
# maximum and the mode constraints by the functional ones.
$(BUILD)/%/final_max.spef $(BUILD)/%/final_nom.spef $(BUILD)/%/final_min.spef: $(BUILD)/%/final.odb
	$(foreach rc,$(RC_CORNERS),$(call scale_spef,$(@D)/final.spef,$(@D)/final_$(rc).spef,$(RC_UNITS_$(rc))))

# Each corner's view is written in a session of its own, since a session
# with several corners gives every view the slow clock-to-output. The pool is
# laid out against the routed partition, so the partition's views are taken
# from its final database and extracted parasitics. The timer's view
# (NAME_CORNER.model.lib) then gets a guard band, which makes the view read
# no boundary path better than the layout it stands for (the reasons and
# margins are in the script), and the guarded view is the one used and handed
# over.
GUARD_BAND := flow/common/guard_band.py

# $(call guard_view,MODEL_LIB,LIB,LOG)
guard_view = python3 $(GUARD_BAND) $(1) $(2) > $(3) || { cat $(3) >&2; exit 1; }

$(SUB)/views.sum: $(SUB)/final.odb $(SUB)/final_max.spef flow/tdec_subdecoder/abstract.tcl $(GUARD_BAND) \
                  constraints/tdec_subdecoder.flow.sdc constraints/tdec_subdecoder.func.sdc $(COMMON) FORCE
	$(content_stamp)

$(SUB_VIEWS) $(SUB_MODELS) &: $(SUB)/views.sum
	for pair in $(VIEW_CORNERS); do \
	  corner=$${pair%:*}; rc=$${pair#*:}; \
	  CORNER=$$corner ABSTRACT_STAGE=final LEVEL=tdec_subdecoder RESULTS_DIR=$(SUB) SPEF=$(SUB)/final_$$rc.spef \
	  SDC=constraints/tdec_subdecoder.flow.sdc MODEL_LIB=$(SUB)/tdec_subdecoder_$$corner.model.lib \
	    $(call lay_out,flow/tdec_subdecoder/abstract.tcl,$(SUB)/views_$$corner.log) || exit 1; \
	  $(call guard_view,$(SUB)/tdec_subdecoder_$$corner.model.lib,$(SUB)/tdec_subdecoder_$$corner.lib,$(SUB)/guard_band_$$corner.log); \
	done

views-sub: $(SUB_VIEWS)

# The pool's layout, its sign-off and the hand-off read the partition's
# guarded views, but for global placement (flow/tdec_pool/place.tcl says why).
$(TOP)/floorplan.sum $(TOP)/global.sum $(TOP)/placed.sum $(TOP)/cts.sum $(TOP)/routed.sum \
  $(TOP)/final.sum: $(SUB_VIEWS)
$(TOP)/global.sum: $(SUB_MODELS)

TOP_VIEWS := $(TOP)/tdec_pool.lef $(foreach corner,$(CORNERS),$(TOP)/tdec_pool_$(corner).lib)

$(TOP)/views.sum: $(TOP)/final.odb $(TOP)/final_max.spef flow/tdec_pool/abstract.tcl $(GUARD_BAND) \
                  constraints/tdec_pool.flow.sdc constraints/tdec_pool.func.sdc $(SUB_VIEWS) $(COMMON) FORCE
	$(content_stamp)

# $(call pool_views,RESULTS_DIR)
define pool_views
	for pair in $(VIEW_CORNERS); do \
	  corner=$${pair%:*}; rc=$${pair#*:}; \
	  CORNER=$$corner LEVEL=tdec_pool RESULTS_DIR=$(1) SPEF=$(1)/final_$$rc.spef SDC=constraints/tdec_pool.flow.sdc \
	  PARTITION_DIR=$(SUB) MODEL_LIB=$(1)/tdec_pool_$$corner.model.lib \
	    $(call lay_out,flow/tdec_pool/abstract.tcl,$(1)/views_$$corner.log) || exit 1; \
	  $(call guard_view,$(1)/tdec_pool_$$corner.model.lib,$(1)/tdec_pool_$$corner.lib,$(1)/guard_band_$$corner.log); \
	done
endef

$(TOP_VIEWS) &: $(TOP)/views.sum
	$(call pool_views,$(TOP))

views-top: $(TOP_VIEWS)

# Each mode's constraints, with the port budgets written against the routed
# tree, so that they read without the sign-off helper
$(BUILD)/%/constraints.sum: $(BUILD)/%/final.odb flow/mode_constraints.tcl \
                            $(foreach mode,$(MODES),constraints/%.$(mode).sdc) $(COMMON) FORCE
	$(content_stamp)

$(TOP)/constraints.sum: $(SUB_VIEWS)

# $(call mode_constraints,LEVEL,RESULTS_DIR)
define mode_constraints
	for mode in $(MODES); do \
	  MODE=$$mode LEVEL=$(1) RESULTS_DIR=$(2) PARTITION_DIR=$(SUB) OUTPUT=$(2)/final_$$mode.sdc \
	    $(call lay_out,flow/mode_constraints.tcl,$(2)/constraints_$$mode.log); \
	done
endef

$(BUILD)/%/final_func.sdc $(BUILD)/%/final_bist.sdc $(BUILD)/%/final_shift.sdc: $(BUILD)/%/constraints.sum
	$(call mode_constraints,$*,$(@D))

# =============================================================================
# Hand-off views
# =============================================================================

VIEWS  := $(BUILD)/views
LEVELS := tdec_subdecoder tdec_pool

# IR maps of both levels and both rails after the grid work, and the pool's
# before it. Any other map in doc/images is handed over as well.
IR_MAPS := $(sort $(foreach level,$(LEVELS),$(foreach stage,before after,doc/images/$(level)_ir_$(stage).png)) \
                  $(wildcard doc/images/*_ir_*.png))

# Each level's spare cells with their kind and place, for a metal-only fix
$(BUILD)/%/spares.csv: $(BUILD)/%/final.odb scripts/spare_list.tcl
	LEVEL=$* DATABASE=$< OUTPUT=$@ $(call lay_out,scripts/spare_list.tcl,$(@D)/spare_list.log)

HANDOFF_tdec_subdecoder := $(SUB)
HANDOFF_tdec_pool       := $(TOP)

views: $(SUB_VIEWS) $(TOP_VIEWS) \
       $(foreach level,$(LEVELS),$(HANDOFF_$(level))/final.gds $(HANDOFF_$(level))/final.odb \
         $(HANDOFF_$(level))/final_max.spef $(HANDOFF_$(level))/final_func.sdc $(HANDOFF_$(level))/spares.csv)
	missing=0; \
	for map in $(IR_MAPS); do \
	  if [ ! -f $$map ]; then echo "views: IR map $$map is missing" >&2; missing=1; fi; \
	done; \
	[ $$missing -eq 0 ]
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(SUB_VIEWS) $(TOP_VIEWS) $(IR_MAPS) $(VIEWS)
	for pair in $(foreach level,$(LEVELS),$(level):$(HANDOFF_$(level))); do \
	  level=$${pair%:*}; results=$${pair#*:}; \
	  cp $$results/final.gds $(VIEWS)/$$level.gds; \
	  cp $$results/final.v $(VIEWS)/$$level.v; \
	  for rc in $(RC_CORNERS); do cp $$results/final_$$rc.spef $(VIEWS)/$${level}_$$rc.spef; done; \
	  for mode in $(MODES); do cp $$results/final_$$mode.sdc $(VIEWS)/$${level}_$$mode.sdc; done; \
	  cp $$results/spares.csv $(VIEWS)/$${level}_spares.csv; \
	done
	ls -l $(VIEWS)

# =============================================================================
# Timing views against flat timing
# =============================================================================

# The pool is timed at each corner once with the partition's timing view and
# once flat, both netlists with their parasitics of the corner's RC rules,
# and the slack of every path across the partition boundary is compared.
# The pool's own view is compared the same way on its ports. A session that
# fails leaves its table out, which the front end reports. The three corners
# run side by side.
MODEL_TIMING  = $(CHECKS)/model_timing

.PHONY: model-timing

model-timing: $(SUB_VIEWS) $(POOL_VIEWS) $(SUB)/final_max.spef $(POOL)/final_max.spef
	rm -rf $(MODEL_TIMING)
	mkdir -p $(MODEL_TIMING)
	for pair in $(VIEW_CORNERS); do \
	  corner=$${pair%:*}; rc=$${pair#*:}; \
	  for view in model flat; do \
	    CORNER=$$corner VIEW=$$view OUTPUT=$(MODEL_TIMING)/$${view}_$$corner.tsv \
	    TOP_NETLIST=$(POOL)/final.v TOP_SPEF=$(POOL)/final_$$rc.spef \
	    PARTITION_NETLIST=$(SUB)/final.v PARTITION_SPEF=$(SUB)/final_$$rc.spef \
	    PARTITION_LEF=$(SUB)/tdec_subdecoder.lef PARTITION_LIB=$(SUB)/tdec_subdecoder_$$corner.lib \
	      $(call lay_out,checks/model_timing.tcl,$(MODEL_TIMING)/$${view}_$$corner.log) || true; \
	    CORNER=$$corner VIEW=$$view OUTPUT=$(MODEL_TIMING)/pool_$${view}_$$corner.tsv \
	    TOP_NETLIST=$(POOL)/final.v TOP_SPEF=$(POOL)/final_$$rc.spef \
	    PARTITION_NETLIST=$(SUB)/final.v PARTITION_SPEF=$(SUB)/final_$$rc.spef \
	    POOL_LEF=$(POOL)/tdec_pool.lef POOL_LIB=$(POOL)/tdec_pool_$$corner.lib \
	      $(call lay_out,checks/pool_view_timing.tcl,$(MODEL_TIMING)/pool_$${view}_$$corner.log) || true; \
	  done & \
	done; \
	wait
	python3 checks/model_timing.py --dir $(MODEL_TIMING)

# =============================================================================
# Unit benches and continuous integration
# =============================================================================

UNIT_BENCHES := siso subdecoder blocks ctl bist_fault

.PHONY: unit survivors ci ci-signoff-sub ci-signoff-top

# The unit benches of the engine, the partition, its blocks and the control
# units, and the pool's memory BIST with a stuck read bit on each macro kind
unit:
	for bench in $(UNIT_BENCHES); do \
	  OUT=$(BUILD)/unit/$$bench sh tests/unit/$$bench/run.sh > $(BUILD)/unit_$$bench.log 2>&1 \
	    || { tail -20 $(BUILD)/unit_$$bench.log; exit 1; }; \
	  tail -1 $(BUILD)/unit_$$bench.log; \
	done

# The pool on the descriptor-field and LLR-framing cases, on its patched RTL
# or on the copy that RTL_DIR names. FIELD_CASES takes case names or the groups
# budget, count, findings (both) and probe. With FIELD_EXPECT=fail a case
# passes only when the testbench ran to its end and found a mismatch.
RTL_DIR      ?= $(TOP)/rtl
FIELD_CASES  ?= findings probe
FIELD_EXPECT ?= pass
FIELD_PLUSARGS ?=

.PHONY: fields

fields: $(POOL_RTL)
	OUT=$(BUILD)/fields/$(subst /,_,$(RTL_DIR)) RTL=$(RTL_DIR) CASES='$(FIELD_CASES)' \
	  EXPECT=$(FIELD_EXPECT) PLUSARGS='$(FIELD_PLUSARGS)' sh tests/unit/fields/run.sh

# The same cases on the pool's routed netlist (FIELD_POOL), with the
# partition's RTL and the kit's cell and SRAM models, in the four-state
# simulator of the own checks
FIELD_POOL ?= $(TOP)
FIELD_MODELS := $(foreach model,$(SRAM_MACROS) RM_IHPSG13_1P_core_behavioral_bm_bist \
                  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(KIT_DIR)/sg13g2_sram/verilog/$(model).v) \
                -v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: fields-netlist fields-all

fields-netlist: $(FIELD_POOL)/final.v $(POOL_RTL)
	OUT=$(BUILD)/fields/netlist_$(notdir $(FIELD_POOL)) RTL=$(TOP)/rtl POOL_FILES=$(abspath $(FIELD_POOL)/final.v) CELL_FILES='$(FIELD_MODELS)' \
	  CASES='$(FIELD_CASES)' EXPECT=$(FIELD_EXPECT) SIMULATE='$(check_simulate)' sh tests/unit/fields/run.sh

# Every field case on the pool's RTL and routed netlist
FIELD_ALL := findings probe probe15 intake

fields-all: $(TOP)/final.v
	$(MAKE) fields FIELD_CASES='$(FIELD_ALL)'
	$(MAKE) fields-netlist FIELD_CASES='$(FIELD_ALL)'

# The cases of findings X1 and X2 must fail on release 1.3 and pass on
# release 1.4, those of X3 and X4 fail on release 1.4 and pass on release
# 1.5, and those of X10 and X11 fail on release 1.5. Every field case then
# runs on the pool's RTL.
.PHONY: fields-findings

fields-findings: $(BUILD)/release_1v4/rtl/tdec_pool.sv $(BUILD)/release_1v5/rtl/tdec_pool.sv $(POOL_RTL)
	$(MAKE) fields FIELD_CASES=findings FIELD_EXPECT=fail RTL_DIR=rtl FIELD_PLUSARGS=+no_dropped=1
	$(MAKE) fields FIELD_CASES=findings RTL_DIR=$(BUILD)/release_1v4/rtl FIELD_PLUSARGS=+no_dropped=1
	$(MAKE) fields FIELD_CASES=sizes FIELD_EXPECT=fail RTL_DIR=$(BUILD)/release_1v4/rtl FIELD_PLUSARGS=+no_dropped=1
	$(MAKE) fields FIELD_CASES=sizes RTL_DIR=$(BUILD)/release_1v5/rtl
	$(MAKE) fields FIELD_CASES=intake FIELD_EXPECT=fail RTL_DIR=$(BUILD)/release_1v5/rtl
	$(MAKE) fields FIELD_CASES='$(FIELD_ALL)'

# Every mutant that survived sign-off's draw, patched into a copy of the
# RTL, must fail its unit test, and the test must pass on the RTL itself.
# SURVIVOR="NAME SCRIPT ARGUMENT" runs one survivor against a chosen test.
survivors:
	OUT=$(BUILD)/survivors sh tests/survivors/run.sh $(SURVIVOR)

# Sign-off's function checks of each level; misses listed in signoff/pending
# leave the verdict open, anything else fails the run.
ci-signoff-sub:
	signoff run signoff/tdec_subdecoder.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/ci_sub

ci-signoff-top: $(POOL_RTL)
	signoff run signoff/tdec_pool.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  -D partition_power=signoff/no_partition_power.toml --out $(BUILD)/signoff/ci_top

# What every landing runs: the model's self-checks, the unit benches, the
# function checks of both levels, the findings' cases on each release that
# they fail, every field case on the pool's RTL, the partition through
# placement with every mode's constraints read on it, the proof of that
# netlist against the RTL, each level's early sign-off and the floorplan and
# scan target check.
ci: model unit survivors ci-signoff-sub ci-signoff-top fields-findings ci-flow equivalence-sub early \
    check-floorplan-sub
