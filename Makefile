# tianguan-ccc implementation flow, from synthesis to the hand-off views

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

TOP := tianguan_ccc
BUILD := build

# Sources: the file list of design.json, else rtl/ with the package first
ifneq ($(wildcard design.json),)
SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
SOURCES := rtl/ccc_pkg.sv $(filter-out rtl/ccc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

CONSTRAINTS := constraints/func.sdc constraints/common.tcl
SETTINGS := flow/settings.tcl

# The records counter ECO's patched sources, synthesis and layout
ECO1 := $(BUILD)/eco1
ECO1_SOURCES := $(addprefix $(ECO1)/src/,$(SOURCES))
ECO1_BENCH := $(ECO1)/src/tb/ccc_model_pkg.sv $(ECO1)/src/tb/tianguan_ccc_tb.sv

# Variant that the checks, the sign-off and the hand-off read: release 1.2's layout (base), the
# final stage of the frozen flow, or release 1.3's (eco1), the records counter ECO on it. Each
# variant's check results go into a folder of its own.
VARIANT := base
ifeq ($(VARIANT),eco1)
CONFIG := signoff/$(TOP)_eco1.toml
SDC_DIR := eco/constraints
MUX_GATING_EXCEPTION :=
SIGNOFF_NAME := $(TOP)_eco1
LAST := eco1/final
LAST_DRC := $(ECO1)/final/drc.rpt
SYNTH_DIR := $(ECO1)/synth
CHECKED_SOURCES := $(ECO1_SOURCES)
BENCH_FILES := $(ECO1_BENCH)
SCAN_CHAINS := $(ECO1)/final/scan_chains.txt
PLACED_DEF := $(ECO1)/final/$(TOP).def
OUT_DIR := $(ECO1)
else ifeq ($(VARIANT),base)
CONFIG := signoff/$(TOP).toml
SDC_DIR := constraints
MUX_GATING_EXCEPTION := 1
SIGNOFF_NAME := $(TOP)
LAST := eco
LAST_DRC := $(BUILD)/eco/capture/drc.rpt
SYNTH_DIR := $(BUILD)/synth
CHECKED_SOURCES := $(SOURCES)
BENCH_FILES := tb/ccc_model_pkg.sv tb/tianguan_ccc_tb.sv
SCAN_CHAINS := $(BUILD)/place/scan_chains.txt
PLACED_DEF := $(BUILD)/place/$(TOP).def
OUT_DIR := $(BUILD)
else
$(error VARIANT is base or eco1)
endif

# The scripts read each mode's constraints from SDC_DIR
export SDC_DIR MUX_GATING_EXCEPTION

.PHONY: all synth floorplan place picture check-floorplan early ci scan-sim scan-sim-swapped signoff-function eco1-sources eco1 \
  cts route final gds eco views check-route equiv equiv-bad signoff release worst-paths cell-breakdown own-checks doc-images

all: place

# Content hashes
# Each stage depends on a list of its inputs' hashes, which is rewritten only when a hash
# changes, so a stage reruns when the content of an input changes and not when its date does.
$(BUILD)/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAGE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# Synthesis
$(BUILD)/synth/inputs.sha256: STAGE_INPUTS = $(SOURCES) $(SYNTHESIS_SCRIPT) $(CONSTRAINTS) $(SETTINGS)

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha256
	$(SYNTHESIS) $(@D) constraints/func.sdc $(SOURCES) 2>&1 | tee $(@D)/synth.log

synth: $(BUILD)/synth/$(TOP).v

# Floorplan, power grid and scan flop swap
$(BUILD)/floorplan/inputs.sha256: STAGE_INPUTS = $(BUILD)/synth/$(TOP).v $(CONSTRAINTS) $(SETTINGS) \
  flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl

$(BUILD)/floorplan/inputs.sha256: | $(BUILD)/synth/$(TOP).v

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha256
	NETLIST=$(BUILD)/synth/$(TOP).v SDC=constraints/func.sdc OUT=$(@D) \
	  $(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log
	IN=$(@D)/floorplan.odb OUT=$(@D) $(LAYOUT) flow/pdn.tcl 2>&1 | tee $(@D)/pdn.log
	IN=$(@D)/pdn.odb OUT=$(@D) $(LAYOUT) flow/scan_swap.tcl 2>&1 | tee $(@D)/scan_swap.log

floorplan: $(BUILD)/floorplan/$(TOP).odb

# Placement
$(BUILD)/place/inputs.sha256: STAGE_INPUTS = $(BUILD)/floorplan/$(TOP).odb $(CONSTRAINTS) $(SETTINGS) \
  flow/place.tcl flow/scan_stitch.tcl $(PATH_REPORT_SCRIPT)

$(BUILD)/place/inputs.sha256: | $(BUILD)/floorplan/$(TOP).odb

$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs.sha256
	IN=$(BUILD)/floorplan/$(TOP).odb SDC=constraints/func.sdc OUT=$(@D) \
	  $(LAYOUT) flow/place.tcl 2>&1 | tee $(@D)/place.log
	IN=$@ SDC=constraints/func.sdc OUT=$(@D)/failing_paths.tsv $(PATH_REPORT) > $(@D)/failing_paths.log 2>&1

$(BUILD)/floorplan/floorplan.def: $(BUILD)/floorplan/$(TOP).odb

$(BUILD)/place/$(TOP).def $(BUILD)/place/$(TOP).v $(BUILD)/place/scan_chains.txt: $(BUILD)/place/$(TOP).odb

place: $(BUILD)/place/$(TOP).odb

# Picture of the placement
$(BUILD)/place/placement.png: $(BUILD)/place/$(TOP).def $(BUILD)/place/$(TOP).v flow/picture.tcl
	NETLIST=$(BUILD)/place/$(TOP).v DEF=$(BUILD)/place/$(TOP).def IMAGE=$@ $(PICTURE) flow/picture.tcl

# Picture of the final layout, routing included
$(BUILD)/$(LAST)/layout.png: $(BUILD)/$(LAST)/$(TOP).def $(BUILD)/$(LAST)/$(TOP).v flow/picture.tcl
	NETLIST=$(BUILD)/$(LAST)/$(TOP).v DEF=$(BUILD)/$(LAST)/$(TOP).def IMAGE=$@ $(PICTURE) flow/picture.tcl

picture: $(BUILD)/place/placement.png $(BUILD)/$(LAST)/layout.png

# The final layout's picture in doc/images, reduced to 500 pixels wide and 64 colours for the
# repository
doc-images: $(BUILD)/$(LAST)/layout.png
	convert $< -resize 500x -colors 64 doc/images/layout.png

# Clock tree
$(BUILD)/cts/inputs.sha256: STAGE_INPUTS = $(BUILD)/place/$(TOP).odb $(CONSTRAINTS) $(SETTINGS) flow/cts.tcl

$(BUILD)/cts/inputs.sha256: | $(BUILD)/place/$(TOP).odb

$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.sha256
	IN=$(BUILD)/place/$(TOP).odb SDC=constraints/func.sdc OUT=$(@D) \
	  $(LAYOUT) flow/cts.tcl 2>&1 | tee $(@D)/cts.log

cts: $(BUILD)/cts/$(TOP).odb

# Routing
$(BUILD)/route/inputs.sha256: STAGE_INPUTS = $(BUILD)/cts/$(TOP).odb $(CONSTRAINTS) $(SETTINGS) flow/route.tcl

$(BUILD)/route/inputs.sha256: | $(BUILD)/cts/$(TOP).odb

$(BUILD)/route/$(TOP).odb: $(BUILD)/route/inputs.sha256
	IN=$(BUILD)/cts/$(TOP).odb SDC=constraints/func.sdc OUT=$(@D) \
	  $(LAYOUT) flow/route.tcl 2>&1 | tee $(@D)/route.log

$(BUILD)/route/drc.rpt: $(BUILD)/route/$(TOP).odb

route: $(BUILD)/route/$(TOP).odb

# Fill, final netlist, parasitics and timing
# $(call FINISH,DATABASE,FOLDER) fills the routed DATABASE and writes its views, parasitics and
# functional timing into FOLDER.
FINISH_SCRIPTS := flow/final.tcl flow/extract.tcl flow/timing.tcl
FINISH = IN=$(1) OUT=$(2) $(LAYOUT) flow/final.tcl 2>&1 | tee $(2)/final.log; \
  DEF=$(2)/$(TOP).def SPEF=$(2)/$(TOP).spef $(EXTRACTION) flow/extract.tcl 2>&1 | tee $(2)/extract.log; \
  DB=$(2)/$(TOP).odb SPEF=$(2)/$(TOP).spef SDC=constraints/func.sdc OUT=$(2) \
    $(LAYOUT) flow/timing.tcl 2>&1 | tee $(2)/timing.log

$(BUILD)/final/inputs.sha256: STAGE_INPUTS = $(BUILD)/route/$(TOP).odb $(CONSTRAINTS) $(SETTINGS) $(FINISH_SCRIPTS)

$(BUILD)/final/inputs.sha256: | $(BUILD)/route/$(TOP).odb

$(BUILD)/final/$(TOP).odb: $(BUILD)/final/inputs.sha256
	$(call FINISH,$(BUILD)/route/$(TOP).odb,$(@D))

$(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).v $(BUILD)/final/$(TOP).spef: $(BUILD)/final/$(TOP).odb

final: $(BUILD)/final/$(TOP).odb

# GDS, for the final layout and the ECO's
$(BUILD)/%/$(TOP).gds: $(BUILD)/%/$(TOP).def flow/gds.tcl flow/gds.py $(SETTINGS)
	DEF=$< OUT=$@ tclsh flow/gds.tcl 2>&1 | tee $(@D)/gds.log

gds: $(BUILD)/final/$(TOP).gds

# Timing ECO on the final layout
# One round for each mode in ECO_MODES, the functional one first. The parasitics are the flow's
# own unless ECO_SPEF_SLOW and ECO_SPEF_FAST name a sign-off run's. The rerouted database gets the
# final stage's fill, views and timing in its own folder.
ECO_MODES := func shift capture
ECO_SPEF_SLOW := $(BUILD)/final/$(TOP).spef
ECO_SPEF_FAST := $(BUILD)/final/$(TOP).spef

$(BUILD)/eco/inputs.sha256: STAGE_INPUTS = $(BUILD)/final/$(TOP).odb $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) \
  $(CONSTRAINTS) $(addprefix constraints/,$(addsuffix .sdc,$(ECO_MODES))) $(SETTINGS) flow/eco.tcl $(FINISH_SCRIPTS)

$(BUILD)/eco/inputs.sha256: | $(BUILD)/final/$(TOP).odb

$(BUILD)/eco/$(TOP).odb: $(BUILD)/eco/inputs.sha256
	database=$(BUILD)/final/$(TOP).odb; \
	for mode in $(ECO_MODES); do \
	  mkdir -p $(@D)/$$mode; \
	  IN=$$database SDC=constraints/$$mode.sdc SPEF_SLOW=$(ECO_SPEF_SLOW) SPEF_FAST=$(ECO_SPEF_FAST) \
	    TIGHT=$(@D)/func/setup_tight.txt OUT=$(@D)/$$mode $(LAYOUT) flow/eco.tcl 2>&1 | tee $(@D)/$$mode/eco.log; \
	  database=$(@D)/$$mode/routed.odb; \
	done; \
	$(call FINISH,$$database,$(@D))

$(BUILD)/eco/$(TOP).def $(BUILD)/eco/$(TOP).v $(BUILD)/eco/$(TOP).spef: $(BUILD)/eco/$(TOP).odb
$(BUILD)/eco/$(lastword $(ECO_MODES))/drc.rpt: $(BUILD)/eco/$(TOP).odb


eco: $(BUILD)/eco/$(TOP).odb $(BUILD)/eco/$(TOP).gds

# Records counter ECO (release 1.3)
# The frozen design's RTL and testbench with the patches of eco/ applied, in copies under build/

$(ECO1)/src/inputs.sha256: STAGE_INPUTS = $(SOURCES) $(wildcard tb/*.sv) $(wildcard eco/*.patch)

$(ECO1)/src/patched: $(ECO1)/src/inputs.sha256
	rm -rf $(@D)/rtl $(@D)/tb
	cp -r rtl tb $(@D)/
	patch -p1 -s -d $(@D) < eco/rtl.patch
	if [ -f eco/tb.patch ]; then patch -p1 -s -d $(@D) < eco/tb.patch; fi
	touch $@

$(ECO1_SOURCES) $(ECO1_BENCH): $(ECO1)/src/patched

eco1-sources: $(ECO1)/src/patched

# Synthesis of the patched RTL with the release's settings: the reference of the equivalence
# checks and the source of the added logic
$(ECO1)/synth/inputs.sha256: STAGE_INPUTS = $(ECO1_SOURCES) $(SYNTHESIS_SCRIPT) $(CONSTRAINTS) $(SETTINGS)

$(ECO1)/synth/inputs.sha256: | $(ECO1)/src/patched

$(ECO1)/synth/$(TOP).v: $(ECO1)/synth/inputs.sha256
	$(SYNTHESIS) $(@D) constraints/func.sdc $(ECO1_SOURCES) 2>&1 | tee $(@D)/synth.log

# Functional patch: the cells that the patched netlist adds and those of the final layout that
# they replace. Only the Liberty files' pin directions are read.
PATCH_LIBERTY := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_*.lib*) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/fake*.lib)

$(ECO1)/patch/inputs.sha256: STAGE_INPUTS = $(BUILD)/synth/$(TOP).v $(ECO1)/synth/$(TOP).v $(BUILD)/eco/$(TOP).v \
  eco/functional_patch.py

$(ECO1)/patch/inputs.sha256: | $(BUILD)/synth/$(TOP).v $(ECO1)/synth/$(TOP).v $(BUILD)/eco/$(TOP).v

# The register port and the read data of the configuration registers change between registers
# that both netlists keep.
ECO1_CHANGED := 'u_reg_port\.' 'u_config_regs\.(read_data|u_read_gate)'

$(ECO1)/patch/patch.txt: $(ECO1)/patch/inputs.sha256
	python3 eco/functional_patch.py --base $(BUILD)/synth/$(TOP).v --patched $(ECO1)/synth/$(TOP).v \
	  $(addprefix --changed ,$(ECO1_CHANGED)) \
	  --layout $(BUILD)/eco/$(TOP).v $(addprefix --liberty ,$(PATCH_LIBERTY)) --out $@ \
	  --frozen-except $(@D)/frozen_except.toml | tee $(@D)/patch.log

$(ECO1)/patch/frozen_except.toml: $(ECO1)/patch/patch.txt

# First round on release 1.2's routed database: the patch placed, stitched, repaired and routed,
# then filled and extracted in its own folder
$(ECO1)/round1/inputs.sha256: STAGE_INPUTS = $(BUILD)/eco/$(TOP).odb $(BUILD)/eco/$(TOP).spef $(ECO1)/patch/patch.txt \
  $(BUILD)/place/scan_chains.txt eco/common.tcl eco/patch.tcl $(CONSTRAINTS) $(SETTINGS) $(FINISH_SCRIPTS) $(ECO_REPAIR_SETTINGS)

$(ECO1)/round1/inputs.sha256: | $(ECO1)/patch/patch.txt

$(ECO1)/patched/$(TOP).odb: $(ECO1)/round1/inputs.sha256
	IN=$(BUILD)/eco/$(TOP).odb SPEF_SLOW=$(BUILD)/eco/$(TOP).spef SPEF_FAST=$(BUILD)/eco/$(TOP).spef \
	  ECO_REPAIR_SETTINGS=$(ECO_REPAIR_SETTINGS) SDC=constraints/func.sdc PATCH=$(ECO1)/patch/patch.txt CHAINS=$(BUILD)/place/scan_chains.txt OUT=$(ECO1)/round1 \
	  $(LAYOUT) eco/patch.tcl 2>&1 | tee $(ECO1)/round1/round.log
	mkdir -p $(@D)
	$(call FINISH,$(ECO1)/round1/routed.odb,$(@D))

# Second round on the extracted first round: timing repair with the start cells held
$(ECO1)/round2/inputs.sha256: STAGE_INPUTS = $(ECO1)/patched/$(TOP).odb $(ECO1)/patched/$(TOP).spef \
  eco/common.tcl eco/repair.tcl $(CONSTRAINTS) $(SETTINGS) $(FINISH_SCRIPTS) $(ECO_REPAIR_SETTINGS)

$(ECO1)/round2/inputs.sha256: | $(ECO1)/patched/$(TOP).odb

$(ECO1)/repaired/$(TOP).odb: $(ECO1)/round2/inputs.sha256
	IN=$(ECO1)/patched/$(TOP).odb SPEF_SLOW=$(ECO1)/patched/$(TOP).spef SPEF_FAST=$(ECO1)/patched/$(TOP).spef \
	  ECO_REPAIR_SETTINGS=$(ECO_REPAIR_SETTINGS) SDC=constraints/func.sdc START=$(ECO1)/round1/start_cells.txt SHORT_BEFORE=$(ECO1)/round1/short_before.txt \
	  OUT=$(ECO1)/round2 $(LAYOUT) eco/repair.tcl 2>&1 | tee $(ECO1)/round2/round.log
	mkdir -p $(@D)
	$(call FINISH,$(ECO1)/round2/routed.odb,$(@D))

# Test mode rounds on the extracted second round: hold and removal of the patch in shift, then in
# capture, each in a session of its own. The last detailed route's report goes with the final
# layout.
ECO1_TEST_MODES := shift capture

$(ECO1)/test/inputs.sha256: STAGE_INPUTS = $(ECO1)/repaired/$(TOP).odb $(ECO1)/repaired/$(TOP).spef \
  eco/common.tcl eco/test_modes.tcl $(wildcard eco/constraints/*.sdc) $(CONSTRAINTS) constraints/shift.sdc \
  constraints/capture.sdc $(SETTINGS) $(FINISH_SCRIPTS)

$(ECO1)/test/inputs.sha256: | $(ECO1)/repaired/$(TOP).odb

$(ECO1)/final/$(TOP).odb: $(ECO1)/test/inputs.sha256
	database=$(ECO1)/repaired/$(TOP).odb; \
	report=$(ECO1)/round2/drc.rpt; \
	for mode in $(ECO1_TEST_MODES); do \
	  rm -rf $(ECO1)/test/$$mode; \
	  mkdir -p $(ECO1)/test/$$mode; \
	  IN=$$database SPEF_SLOW=$(ECO1)/repaired/$(TOP).spef SPEF_FAST=$(ECO1)/repaired/$(TOP).spef \
	    SDC=eco/constraints/$$mode.sdc START=$(ECO1)/round1/start_cells.txt CHANGED="$(subst ',,$(ECO1_CHANGED))" OUT=$(ECO1)/test/$$mode \
	    $(LAYOUT) eco/test_modes.tcl 2>&1 | tee $(ECO1)/test/$$mode/round.log; \
	  test -f $(ECO1)/test/$$mode/routed.odb || exit 1; \
	  database=$(ECO1)/test/$$mode/routed.odb; \
	  if [ -f $(ECO1)/test/$$mode/drc.rpt ]; then report=$(ECO1)/test/$$mode/drc.rpt; fi; \
	done; \
	mkdir -p $(@D); \
	cp $$report $(@D)/drc.rpt; \
	$(call FINISH,$$database,$(@D))
	cp $(ECO1)/round1/scan_chains.txt $(@D)/scan_chains.txt

$(ECO1)/final/$(TOP).def $(ECO1)/final/$(TOP).v $(ECO1)/final/$(TOP).spef $(ECO1)/final/scan_chains.txt \
  $(ECO1)/final/drc.rpt: $(ECO1)/final/$(TOP).odb

eco1: $(ECO1)/final/$(TOP).odb $(ECO1)/final/$(TOP).gds

# Hand-off views
# Each Liberty corner and each mode's constraints come from a session of their own. VIEW_STAGE
# picks the layout (final or eco).
VIEW_STAGE := $(LAST)
VIEW_SOURCES = $(BUILD)/$(VIEW_STAGE)/$(TOP)
VIEW_SESSIONS := abstract SS TT FF func shift capture

$(OUT_DIR)/views/$(TOP).lef: $(VIEW_SOURCES).odb $(VIEW_SOURCES).spef $(VIEW_SOURCES).gds flow/views.tcl \
  $(CONSTRAINTS) constraints/shift.sdc constraints/capture.sdc $(wildcard $(SDC_DIR)/*.sdc) $(SETTINGS)
	mkdir -p $(@D)
	for view in $(VIEW_SESSIONS); do \
	  IN=$(VIEW_SOURCES).odb SPEF=$(VIEW_SOURCES).spef VIEW=$$view OUT=$(@D) \
	    $(LAYOUT) flow/views.tcl 2>&1 | tee $(@D)/$$view.log; \
	done
	cp $(VIEW_SOURCES).gds $(VIEW_SOURCES).spef $(@D)/
	if [ -f $(SCAN_CHAINS) ]; then cp $(SCAN_CHAINS) $(@D)/$(TOP)_scan_chains.txt; fi

views: $(OUT_DIR)/views/$(TOP).lef

# Checks
check-floorplan: $(BUILD)/floorplan/floorplan.def $(PLACED_DEF) $(SCAN_CHAINS)
	DEF=$(BUILD)/floorplan/floorplan.def STAGE=floorplan $(LAYOUT) scripts/check_floorplan.tcl
	DEF=$(PLACED_DEF) STAGE=place CHAINS=$(SCAN_CHAINS) $(LAYOUT) scripts/check_floorplan.tcl

# The routed design: macros, supplies, routes and the router's report once, then constraints and
# slack in each mode. Every part runs, and the target fails if any did.
check-route: $(BUILD)/$(LAST)/$(TOP).odb $(BUILD)/$(LAST)/$(TOP).def $(BUILD)/$(LAST)/$(TOP).spef $(LAST_DRC)
	failed=0; \
	PART=layout DB=$(BUILD)/$(LAST)/$(TOP).odb DRC=$(LAST_DRC) \
	  $(LAYOUT) scripts/check_route.tcl || failed=1; \
	mkdir -p $(CHECKS)/route; \
	for mode in func shift capture; do \
	  PART=timing TIMING_CHECKS=constraints MODE=$$mode CORNER=SS DB=$(BUILD)/$(LAST)/$(TOP).odb \
	    SPEF=$(BUILD)/$(LAST)/$(TOP).spef PENDING=signoff/pending \
	    $(LAYOUT) scripts/check_route.tcl > $(CHECKS)/route/$$mode.constraints.log 2>&1 & \
	  for corner in SS FF; do \
	    PART=timing TIMING_CHECKS=slack MODE=$$mode CORNER=$$corner DEF=$(BUILD)/$(LAST)/$(TOP).def \
	      SPEF=$(BUILD)/$(LAST)/$(TOP).spef PENDING=signoff/pending LIBERTY_COPIES=$(CHECKS)/route/liberty/$$mode.$$corner \
	      $(TIMING) scripts/check_route.tcl > $(CHECKS)/route/$$mode.$$corner.log 2>&1 & \
	  done; \
	done; \
	for job in $$(jobs -p); do wait $$job || failed=1; done; \
	grep -h '^\(FAIL\|open\|pass\|check_route\)' $(CHECKS)/route/*.log; \
	test $$failed -eq 0

# Scan shift simulation through every chain, on the final netlist (clock tree, repair and hold
# buffers in the chains) unless SCAN_NETLIST names another with the same chains
SCAN_NETLIST := $(BUILD)/$(LAST)/$(TOP).v

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS)
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(OUT_DIR)/scan
	$(GATE_SIMULATION) -f $(OUT_DIR)/scan/files.f --top scan_shift_tb +chains=$(SCAN_CHAINS) 2>&1 | tee $(OUT_DIR)/scan/shift.log
	grep -q '^scan shift: pass' $(OUT_DIR)/scan/shift.log

# The same simulation on a copy with the links into the middle flops of chains 0 and 1 swapped,
# which must fail on exactly those two chains
scan-sim-swapped: $(SCAN_NETLIST) $(SCAN_CHAINS)
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(OUT_DIR)/scan/swapped --swap-links
	if $(GATE_SIMULATION) -f $(OUT_DIR)/scan/swapped/files.f --top scan_shift_tb +chains=$(SCAN_CHAINS) \
	  > $(OUT_DIR)/scan/swapped/shift.log 2>&1; then exit 1; fi
	grep -x 'scan shift: fail on chains 0 1' $(OUT_DIR)/scan/swapped/shift.log

# Equivalence of the last netlist with the RTL in functional mode, with registers paired and again
# with registers free
equiv: $(BUILD)/$(LAST)/$(TOP).v $(SYNTH_DIR)/$(TOP).v
	$(EQUIV) $(OUT_DIR)/equiv $(BUILD)/$(LAST)/$(TOP).v $(SYNTH_DIR) $(CHECKED_SOURCES)

# The same proofs on a copy of the netlist in which the buffer that drives reg_rdata[0] is an
# inverter, which must each end in a difference
equiv-bad: $(BUILD)/$(LAST)/$(TOP).v $(SYNTH_DIR)/$(TOP).v
	mkdir -p $(OUT_DIR)/equiv_bad_input
	python3 scripts/mutate_netlist.py --port reg_rdata[0] $(BUILD)/$(LAST)/$(TOP).v $(OUT_DIR)/equiv_bad_input/$(TOP).v
	$(EQUIV_MUST_DIFFER) $(OUT_DIR)/equiv_bad $(OUT_DIR)/equiv_bad_input/$(TOP).v $(SYNTH_DIR) $(CHECKED_SOURCES)

early: $(BUILD)/place/$(TOP).def
	$(SIGNOFF) $(CONFIG) --early $<

# Function checks of the sign-off: the lock, design.json, the testbench, its coverage and its mutants
signoff-function:
	$(SIGNOFF) $(CONFIG) --only lock,design,bench,coverage,mutants --out $(OUT_DIR)/signoff/function

# The ECO's function checks of the sign-off on the patched copies, and its equivalence proof
.PHONY: signoff-bench-eco1 equiv-eco1

signoff-bench-eco1: $(ECO1)/src/patched
	$(SIGNOFF) signoff/$(TOP)_eco1.toml --only lock,design,bench --out $(ECO1)/signoff/bench

equiv-eco1:
	$(MAKE) equiv VARIANT=eco1

# Continuous integration. Every step runs even after a failure, and the last line counts them.
CI_STEPS := signoff-function synth place early check-floorplan scan-sim check-route equiv \
  eco1 equiv-eco1 signoff-bench-eco1

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Flow timing against a sign-off run
# Each mode's slack on the last layout, timed as the ECO times it, against that of the sign-off
# run in COMPARE_SIGNOFF, end by end on the 100 worst setup and hold ends of each mode and corner.
# compare-slack-bad drops the worst capture hold end from a copy of the flow's slack, which must
# fail on that end.
.PHONY: compare-slack compare-slack-bad

COMPARE_SIGNOFF := $(BUILD)/signoff/$(SIGNOFF_NAME)
COMPARE := $(OUT_DIR)/compare
COMPARE_MODES := func shift capture

compare-slack: $(BUILD)/$(LAST)/$(TOP).odb $(BUILD)/$(LAST)/$(TOP).spef
	mkdir -p $(COMPARE)
	for mode in $(COMPARE_MODES); do \
	  DB=$(BUILD)/$(LAST)/$(TOP).odb SPEF=$(BUILD)/$(LAST)/$(TOP).spef SDC=$(SDC_DIR)/$$mode.sdc OUT=$(COMPARE)/$$mode.tsv \
	    $(LAYOUT) scripts/compare_slack.tcl > $(COMPARE)/$$mode.log 2>&1; \
	done
	python3 scripts/compare_slack.py --signoff $(COMPARE_SIGNOFF) --flow $(COMPARE) --modes $(COMPARE_MODES) \
	  --table $(COMPARE)/summary.tsv | tee $(COMPARE)/report.txt

compare-slack-bad:
	rm -rf $(COMPARE)/bad; mkdir -p $(COMPARE)/bad
	cp $(addprefix $(COMPARE)/,$(addsuffix .tsv,$(COMPARE_MODES))) $(COMPARE)/bad/
	worst=$$(awk -F'\t' '$$1 == "fast" && $$2 == "min" && (end == "" || $$4 < least) { least = $$4; end = $$5 } END { print end }' \
	  $(COMPARE)/capture.tsv); \
	awk -F'\t' -v end="$$worst" '$$5 != end' $(COMPARE)/capture.tsv > $(COMPARE)/bad/capture.tsv; \
	if python3 scripts/compare_slack.py --signoff $(COMPARE_SIGNOFF) --flow $(COMPARE)/bad --modes $(COMPARE_MODES) \
	  > $(COMPARE)/bad/report.txt 2>&1; then exit 1; fi; \
	cat $(COMPARE)/bad/report.txt; \
	grep -qF "such as $$worst" $(COMPARE)/bad/report.txt

# Own checks
# The targets that the sign-off does not measure, on the netlists and databases of these stages.
# POWER_STAGE picks the layout for the idle power and drop checks, CLOCK_STAGE the one for
# the clock check.
.PHONY: check-xstate check-idle-gates check-idle-gates-bad check-slvt check-gating check-idle-power check-idle-power-report check-ir check-ir-bad check-clocks check-clocks-bad check-views check-views-bad

CHECKS := $(OUT_DIR)/checks
NETLIST_synth := $(SYNTH_DIR)/$(TOP).v
NETLIST_placed := $(BUILD)/place/$(TOP).v
NETLIST_final := $(BUILD)/$(LAST)/$(TOP).v
DATABASE_placed := $(BUILD)/place/$(TOP).odb
DATABASE_final := $(BUILD)/$(LAST)/$(TOP).odb
SPEF_placed :=
SPEF_final := $(BUILD)/$(LAST)/$(TOP).spef
POWER_SOURCES := $(BUILD)/floorplan/power_sources.toml
POWER_STAGE := final
CLOCK_STAGE := final

# Control outputs known after reset, in a four-state run from X
XSTATE_STAGES := synth final

check-xstate: $(addprefix check-xstate-,$(XSTATE_STAGES))

check-xstate-%:
	python3 scripts/check_sim_files.py --netlist $(NETLIST_$*) --out $(CHECKS)/xstate/$* --bench scripts/check_idle_tb.sv
	$(GATE_SIMULATION) -f $(CHECKS)/xstate/$*/files.f --top idle_tb +stage=$* 2>&1 | tee $(CHECKS)/xstate/$*/idle.log
	grep -q '^idle: pass' $(CHECKS)/xstate/$*/idle.log

# Clock gates closed in idle, on the ECO's RTL
# The idle run of the patched RTL with every clock gate watched, from 200 core cycles after both
# resets. check-idle-gates-bad holds the record writer's send gate open in a copy of that RTL,
# which must fail on that gate alone.
IDLE_GATES := $(CHECKS)/idle_gates
IDLE_GATES_BENCH := $(sort $(wildcard models/*.sv)) $(ECO1)/src/tb/kit_cells.sv scripts/check_idle_tb.sv \
  scripts/check_idle_gates.sv
IDLE_GATES_RUN := --top idle_tb --top idle_gates +cycles=2000 +stage=rtl

check-idle-gates: $(ECO1)/src/patched
	mkdir -p $(IDLE_GATES)
	$(RTL_SIMULATION) $(ECO1_SOURCES) $(IDLE_GATES_BENCH) $(IDLE_GATES_RUN) 2>&1 | tee $(IDLE_GATES)/idle.log
	grep -q '^idle gates: pass' $(IDLE_GATES)/idle.log

check-idle-gates-bad: $(ECO1)/src/patched
	rm -rf $(IDLE_GATES)/bad; mkdir -p $(IDLE_GATES)/bad
	cp -r $(ECO1)/src/rtl $(IDLE_GATES)/bad/
	sed -i -e "s/(reset | produce)/(1'b1)/" $(IDLE_GATES)/bad/rtl/record_writer.sv
	test $$(diff $(ECO1)/src/rtl/record_writer.sv $(IDLE_GATES)/bad/rtl/record_writer.sv | grep -c '^>') -eq 1
	grep -A2 'u_send_gate (' $(IDLE_GATES)/bad/rtl/record_writer.sv | grep -q "(1'b1)"
	if $(RTL_SIMULATION) $(addprefix $(IDLE_GATES)/bad/,$(SOURCES)) $(IDLE_GATES_BENCH) $(IDLE_GATES_RUN) \
	  > $(IDLE_GATES)/bad/idle.log 2>&1; then exit 1; fi
	grep 'idle gates: ' $(IDLE_GATES)/bad/idle.log
	grep -q '^idle gates: idle_tb.dut.u_record_writer.u_send_gate.u_edges passed' $(IDLE_GATES)/bad/idle.log
	grep -q 'idle gates: fail, 1 of ' $(IDLE_GATES)/bad/idle.log

# SLVT share of the standard cells
SLVT_STAGES := placed final

check-slvt:
	python3 scripts/check_slvt.py $(foreach stage,$(SLVT_STAGES),$(stage)=$(NETLIST_$(stage)))

# Flops behind clock gates
GATING_STAGES := synth final

check-gating:
	python3 scripts/check_gating.py $(foreach stage,$(GATING_STAGES),$(stage)=$(NETLIST_$(stage)))

# Idle power against full load
# Full load is the testbench's workload between its first accepted beat and its last record, and
# idle is our own testbench from 100 ns on, once both resets are released.
POWER_CHECK = $(CHECKS)/power/$(POWER_STAGE)
IDLE_FROM_PS := 100000

$(POWER_CHECK)/full/pins.saif: $(NETLIST_$(POWER_STAGE)) $(BENCH_FILES) \
  scripts/check_power_window.sv scripts/check_power_window.py scripts/check_activity.py
	python3 scripts/check_sim_files.py --netlist $(NETLIST_$(POWER_STAGE)) --out $(POWER_CHECK)/full \
	  $(addprefix --bench ,$(BENCH_FILES)) --bench scripts/check_power_window.sv
	$(GATE_SIMULATION) -f $(POWER_CHECK)/full/files.f --top tianguan_ccc_tb +test=workload 2>&1 | tee $(POWER_CHECK)/full/bench.log
	window=$$(python3 scripts/check_power_window.py $(POWER_CHECK)/full/bench.log); \
	read -r start_ps end_ns <<< "$$window"; \
	$(GATE_SIMULATION) -f $(POWER_CHECK)/full/files.f --top tianguan_ccc_tb --top power_window +test=workload \
	  +window_end_ns=$$end_ns $(call ACTIVITY,$(POWER_CHECK)/full/nets.saif,tianguan_ccc_tb.dut,$$start_ps) \
	  2>&1 | tee $(POWER_CHECK)/full/window.log
	python3 scripts/check_power_window.py --window-run $(POWER_CHECK)/full/window.log
	python3 scripts/check_activity.py --netlist $(NETLIST_$(POWER_STAGE)) --saif $(POWER_CHECK)/full/nets.saif \
	  --scope tianguan_ccc_tb/dut --out $@

check-idle-power: $(POWER_CHECK)/full/pins.saif
	python3 scripts/check_sim_files.py --netlist $(NETLIST_$(POWER_STAGE)) --out $(POWER_CHECK)/idle --bench scripts/check_idle_tb.sv
	$(GATE_SIMULATION) -f $(POWER_CHECK)/idle/files.f --top idle_tb +stage=$(POWER_STAGE) \
	  $(call ACTIVITY,$(POWER_CHECK)/idle/nets.saif,idle_tb.dut,$(IDLE_FROM_PS)) 2>&1 | tee $(POWER_CHECK)/idle/bench.log
	grep -q '^idle: pass' $(POWER_CHECK)/idle/bench.log
	python3 scripts/check_activity.py --netlist $(NETLIST_$(POWER_STAGE)) --saif $(POWER_CHECK)/idle/nets.saif \
	  --scope idle_tb/dut --out $(POWER_CHECK)/idle/pins.saif
	$(IDLE_POWER_REPORT)

# The power reading and its breakdown by clock-tree segment (idle_breakdown.txt) alone, from the
# activity of the last check-idle-power on the same stage
IDLE_POWER_REPORT = DB=$(DATABASE_$(POWER_STAGE)) SPEF=$(SPEF_$(POWER_STAGE)) STAGE=$(POWER_STAGE) OUT=$(POWER_CHECK) \
  FULL_SAIF=$(POWER_CHECK)/full/pins.saif FULL_SCOPE=tianguan_ccc_tb/dut \
  IDLE_SAIF=$(POWER_CHECK)/idle/pins.saif IDLE_SCOPE=idle_tb/dut \
  $(LAYOUT) scripts/check_idle_power.tcl 2>&1 | tee $(POWER_CHECK)/power.log

check-idle-power-report: $(POWER_CHECK)/full/pins.saif $(POWER_CHECK)/idle/pins.saif
	$(IDLE_POWER_REPORT)

# Standard-cell power by unit and kind, at full load and idle, from the activity of the last
# check-idle-power on the same stage. Flop clock pins are told from flop data by a second reading of
# each activity in which no pin off the clock network toggles. power-breakdown-bad leaves the track
# store out of the unit map, which must fail on its cells.
.PHONY: power-breakdown power-breakdown-bad

BREAKDOWN = $(POWER_CHECK)/breakdown

power-breakdown:
	mkdir -p $(BREAKDOWN)
	PART=network DB=$(DATABASE_$(POWER_STAGE)) STAGE=$(POWER_STAGE) OUT=$(BREAKDOWN) \
	  $(LAYOUT) scripts/power_breakdown.tcl 2>&1 | tee $(BREAKDOWN)/network.log
	for load in full idle; do \
	  python3 scripts/power_breakdown.py clock-only --saif $(POWER_CHECK)/$$load/pins.saif \
	    --clock-pins $(BREAKDOWN)/clock_pins.txt --out $(BREAKDOWN)/$${load}_clock.saif; \
	done
	PART=readings DB=$(DATABASE_$(POWER_STAGE)) SPEF=$(SPEF_$(POWER_STAGE)) STAGE=$(POWER_STAGE) OUT=$(BREAKDOWN) \
	  READINGS="FULL FULL_CLOCK IDLE IDLE_CLOCK" \
	  FULL_SAIF=$(POWER_CHECK)/full/pins.saif FULL_SCOPE=tianguan_ccc_tb/dut \
	  FULL_CLOCK_SAIF=$(BREAKDOWN)/full_clock.saif FULL_CLOCK_SCOPE=tianguan_ccc_tb/dut \
	  IDLE_SAIF=$(POWER_CHECK)/idle/pins.saif IDLE_SCOPE=idle_tb/dut \
	  IDLE_CLOCK_SAIF=$(BREAKDOWN)/idle_clock.saif IDLE_CLOCK_SCOPE=idle_tb/dut \
	  $(LAYOUT) scripts/power_breakdown.tcl 2>&1 | tee $(BREAKDOWN)/readings.log
	python3 scripts/power_breakdown.py report $(BREAKDOWN) --stage $(POWER_STAGE) --out $(POWER_CHECK)/breakdown.txt

power-breakdown-bad:
	if python3 scripts/power_breakdown.py report $(BREAKDOWN) --stage $(POWER_STAGE) --out $(BREAKDOWN)/bad.txt \
	  --leave-out "track store" > $(BREAKDOWN)/bad.log 2>&1; then exit 1; fi
	grep '^power breakdown: fail' $(BREAKDOWN)/bad.log
	grep -q '^power breakdown: fail, [0-9]* cells map to no unit, below u_track_store$$' $(BREAKDOWN)/bad.log

# Scan shift activity from the first shift period on, for the drop in shift and capture
SHIFT_CHECK = $(CHECKS)/shift/$(POWER_STAGE)
SHIFT_FROM_PS := 20000

$(SHIFT_CHECK)/pins.saif: $(NETLIST_$(POWER_STAGE)) $(SCAN_CHAINS) scripts/scan_shift_sim.py scripts/check_activity.py
	python3 scripts/scan_shift_sim.py --netlist $(NETLIST_$(POWER_STAGE)) --chains $(SCAN_CHAINS) --out $(SHIFT_CHECK)
	$(GATE_SIMULATION) -f $(SHIFT_CHECK)/files.f --top scan_shift_tb +chains=$(SCAN_CHAINS) \
	  $(call ACTIVITY,$(SHIFT_CHECK)/nets.saif,scan_shift_tb.dut,$(SHIFT_FROM_PS)) 2>&1 | tee $(SHIFT_CHECK)/shift.log
	grep -q '^scan shift: pass' $(SHIFT_CHECK)/shift.log
	python3 scripts/check_activity.py --netlist $(NETLIST_$(POWER_STAGE)) --saif $(SHIFT_CHECK)/nets.saif \
	  --scope scan_shift_tb/dut --out $@

# Static drop per rail in each mode, at 1.25 times the mode's power
# Functional mode takes the full-load workload's activity, shift and capture the scan shift's
# (capture with its switching power on a quarter of the period). Each rail is judged twice, with
# each macro's supply pins joined and with its current spread evenly along them. Each mode writes
# ir.log, report.txt and map.png into $(IR_CHECK)/<mode>, and every mode runs even after a failure.
IR_MODES := func shift capture
IR_CHECK = $(CHECKS)/ir
IR_SOURCES := $(POWER_SOURCES)
IR_SAIF_func = $(POWER_CHECK)/full/pins.saif
IR_SCOPE_func := tianguan_ccc_tb/dut
IR_SAIF_shift = $(SHIFT_CHECK)/pins.saif
IR_SCOPE_shift := scan_shift_tb/dut
IR_SAIF_capture = $(SHIFT_CHECK)/pins.saif
IR_SCOPE_capture := scan_shift_tb/dut

check-ir:
	failed=0; \
	for mode in $(IR_MODES); do \
	  $(MAKE) check-ir-$$mode || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

check-ir-func: $(IR_SAIF_func)
check-ir-shift: $(IR_SAIF_shift)
check-ir-capture: $(IR_SAIF_capture)

check-ir-%:
	rm -rf $(IR_CHECK)/$*; mkdir -p $(IR_CHECK)/$*
	status=0; \
	MODE=$* DB=$(DATABASE_$(POWER_STAGE)) SPEF=$(SPEF_$(POWER_STAGE)) STAGE=$(POWER_STAGE) OUT=$(IR_CHECK)/$* \
	  SAIF=$(IR_SAIF_$*) SCOPE=$(IR_SCOPE_$*) SOURCES=$(IR_SOURCES) LIMITS=signoff/$(TOP).limits.toml \
	  $(LAYOUT) scripts/check_ir.tcl 2>&1 | tee $(IR_CHECK)/$*/ir.log || status=1; \
	python3 scripts/ir_map.py $(IR_CHECK)/$* --mode $* --out $(IR_CHECK)/$*/map.png || status=1; \
	test $$status -eq 0

# The functional check on a copy of the feed points that keeps one bump of each rail, which must
# fail on both rails under both macro models
check-ir-bad: $(IR_SAIF_func)
	mkdir -p $(CHECKS)/ir_bad
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  print(re.sub(r"(sources\.\w+ = \[)((?:\[[^]]*\], ){11}\[[^]]*\])[^\n]*", r"\1\2]", text), end="")' \
	  $(IR_SOURCES) > $(CHECKS)/ir_bad/power_sources.toml
	if $(MAKE) check-ir-func IR_CHECK=$(CHECKS)/ir_bad IR_SOURCES=$(CHECKS)/ir_bad/power_sources.toml \
	  > $(CHECKS)/ir_bad/check.log 2>&1; then exit 1; fi
	grep -q '^ir func: 12 feed points for VDD' $(CHECKS)/ir_bad/check.log
	for line in 'VDD joined' 'VDD spread' 'VSS joined' 'VSS spread'; do \
	  grep -q "^ir func: $$line: worst .*, fail; at " $(CHECKS)/ir_bad/check.log; \
	done
	grep -q '^ir func: fail on VDD VSS' $(CHECKS)/ir_bad/check.log

# Utilization, insertion delay and skew per clock and scan group, at both corners
# Every mode at both corners; the placed stage has only the functional tree to judge.
# CLOCK_CORNERS may add typical, for the integration notes' insertion delays.
CLOCK_MODES := $(if $(filter final,$(CLOCK_STAGE)),func shift capture,func)
CLOCK_CORNERS := slow fast

check-clocks:
	mkdir -p $(CHECKS)/clocks
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    DB=$(DATABASE_$(CLOCK_STAGE)) SPEF=$(SPEF_$(CLOCK_STAGE)) STAGE=$(CLOCK_STAGE) CORNER=$$corner MODE=$$mode \
	      $(LAYOUT) scripts/check_clocks.tcl 2>&1 | tee $(CHECKS)/clocks/$(CLOCK_STAGE)_$${mode}_$$corner.log; \
	  done; \
	done

# The shift constraints without the cut at the test clock muxes must fail: shift_clk0 then
# reaches every group.
check-clocks-bad:
	mkdir -p $(CHECKS)/clocks_bad/constraints
	sed -e '/^set_disable_timing .*test_clock_muxes/d' constraints/shift.sdc > $(CHECKS)/clocks_bad/constraints/shift.sdc
	! grep -q set_disable_timing $(CHECKS)/clocks_bad/constraints/shift.sdc
	if DB=$(DATABASE_$(CLOCK_STAGE)) SPEF=$(SPEF_$(CLOCK_STAGE)) STAGE=$(CLOCK_STAGE) CORNER=slow MODE=shift \
	    SDC_DIR=$(CHECKS)/clocks_bad/constraints \
	    $(LAYOUT) scripts/check_clocks.tcl > $(CHECKS)/clocks_bad/shift_slow.log 2>&1; then \
	  echo "clocks: the check passed without the cut at the test clock muxes"; exit 1; \
	fi
	grep -q 'clocks: fail, shift_clk0 reaches' $(CHECKS)/clocks_bad/shift_slow.log
	echo "clocks: fails as it must without the cut ($(CHECKS)/clocks_bad/shift_slow.log)"

# The hand-off set: views against each other and against the final layout, manifest, scan chain
# description against the netlist, timing reports, power and the shift simulation
check-views: $(OUT_DIR)/handoff/MANIFEST $(BUILD)/$(LAST)/$(TOP).def
	python3 scripts/check_views.py $(OUT_DIR)/handoff --handoff --run $(HANDOFF_RUN) --def $(BUILD)/$(LAST)/$(TOP).def

# The same check on a copy whose FF Liberty is the SS one, whose LEF misnames rec_ready, whose
# chain description has lost chain 5's tenth flop, which lacks the capture hold report at FF and
# holds a file that the manifest does not list, asking for another run than the manifest names.
# It must fail on exactly those, and on the sizes and hashes of the changed files.
VIEWS_BAD := $(OUT_DIR)/views_bad

check-views-bad: $(OUT_DIR)/handoff/MANIFEST $(BUILD)/$(LAST)/$(TOP).def
	rm -rf $(VIEWS_BAD); cp -r $(OUT_DIR)/handoff $(VIEWS_BAD)
	cp $(VIEWS_BAD)/$(TOP)_SS.lib $(VIEWS_BAD)/$(TOP)_FF.lib
	sed -i '0,/PIN rec_ready$$/s//PIN rec_readyX/' $(VIEWS_BAD)/$(TOP).lef
	sed -i '/^flop 5 10 /d' $(VIEWS_BAD)/$(TOP)_scan_chains.txt
	rm $(VIEWS_BAD)/timing/capture/FF/hold.rpt
	echo stray > $(VIEWS_BAD)/notes.txt
	if python3 scripts/check_views.py $(VIEWS_BAD) --handoff --run $(HANDOFF_RUN)-other --def $(BUILD)/$(LAST)/$(TOP).def \
	  > $(OUT_DIR)/views_bad.log; then exit 1; fi
	test $$(grep -c '^FAIL' $(OUT_DIR)/views_bad.log) -eq 8
	grep -q '^FAIL: the manifest names run $(HANDOFF_RUN)-other (it names $(HANDOFF_RUN))' $(OUT_DIR)/views_bad.log
	grep -q "^FAIL: LEF pins equal the netlist's .* (missing \['rec_ready'\]" $(OUT_DIR)/views_bad.log
	grep -q '^FAIL: each corner has its own delays' $(OUT_DIR)/views_bad.log
	grep -q "^FAIL: the manifest lists every file .* (unlisted \['notes.txt'\])" $(OUT_DIR)/views_bad.log
	grep -q "^FAIL: every listed file exists .* (absent or empty \['timing/capture/FF/hold.rpt'\])" $(OUT_DIR)/views_bad.log
	grep -q "^FAIL: every listed file has the recorded size and hash (differ \['$(TOP).lef', '$(TOP)_FF.lib', '$(TOP)_scan_chains.txt'\])" $(OUT_DIR)/views_bad.log
	grep -q '^FAIL: the scan chain description agrees .* (chain 5 positions are not 1 to 734; chain 5 has 734 flops listed against 735' $(OUT_DIR)/views_bad.log
	grep -q '^FAIL: timing of capture at FF: .* (hold.rpt absent or empty)' $(OUT_DIR)/views_bad.log

# Worst setup and hold path of every mode and corner of the last sign-off run, and the
# functional setup slack at SS
worst-paths:
	mkdir -p $(CHECKS)
	python3 scripts/worst_paths.py $(SIGNOFF_OUT) --name "the sign-off run in $(SIGNOFF_OUT)" > $(CHECKS)/worst_paths.rst
	echo "worst paths: $(CHECKS)/worst_paths.rst"

# Cells that the layout adds to the synthesized netlist, and where the hold buffers sit
cell-breakdown: $(NETLIST_synth) $(NETLIST_final) $(BUILD)/$(LAST)/$(TOP).def
	mkdir -p $(CHECKS)
	python3 scripts/cell_breakdown.py $(NETLIST_synth) $(NETLIST_final) --def $(BUILD)/$(LAST)/$(TOP).def | tee $(CHECKS)/cells.txt
	DB=$(DATABASE_final) $(LAYOUT) scripts/hold_buffers.tcl 2>&1 | tee $(CHECKS)/hold_buffers.log
	grep -A40 '^hold buffers: ' $(CHECKS)/hold_buffers.log >> $(CHECKS)/cells.txt

# Every own check on the last layout. Each runs even after a failure, and the last line counts them.
OWN_CHECKS := check-floorplan scan-sim check-route equiv check-xstate check-slvt check-gating \
  check-idle-power check-ir check-clocks check-views
ifeq ($(VARIANT),eco1)
OWN_CHECKS += check-idle-gates check-frozen-unrouted
endif

# The sign-off's frozen check on each ECO round's database as it stood before routing
.PHONY: check-frozen-unrouted

check-frozen-unrouted: $(ECO1)/final/$(TOP).odb
	mkdir -p $(ECO1)/signoff
	for round in round1 round2 $(patsubst $(ECO1)/%/repaired.def,%,$(wildcard $(ECO1)/test/*/repaired.def)); do \
	  name=$$(echo $$round | tr / _); \
	  $(SIGNOFF) signoff/$(TOP)_eco1.toml --only frozen -D layout=$(ECO1)/$$round/repaired.def \
	    --out $(ECO1)/signoff/frozen_$$name > $(ECO1)/signoff/frozen_$$name.log 2>&1 || true; \
	  grep '^PASS  frozen' $(ECO1)/signoff/frozen_$$name.log; \
	done

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "own-checks: $$check failed"; fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off: both layouts, release 1.2's and the records counter ECO's on it, one after the
# other. For each, the layout from a clean checkout to GDS, then the whole command and the own
# checks side by side, and the run's worst paths. All run even if one fails. The command compares
# its main figures with runs/signoff.csv; after a change that moves them, RECORD=1 writes them
# there instead.
SIGNOFF_JOBS := 6
SIGNOFF_OUT := $(BUILD)/signoff/$(SIGNOFF_NAME)
RECORD :=

.PHONY: signoff-variant release-variant

signoff:
	status=0; \
	for variant in base eco1; do \
	  $(MAKE) signoff-variant VARIANT=$$variant || status=1; \
	done; \
	test $$status -eq 0

signoff-variant: $(BUILD)/$(LAST)/$(TOP).def $(BUILD)/$(LAST)/$(TOP).gds
	status=0; \
	$(MAKE) own-checks > $(OUT_DIR)/own-checks.log 2>&1 & checks=$$!; \
	$(SIGNOFF) $(CONFIG) -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) || status=1; \
	wait $$checks || status=1; \
	grep '^own-checks:' $(OUT_DIR)/own-checks.log || status=1; \
	$(MAKE) worst-paths || status=1; \
	test $$status -eq 0

# Release: the records counter ECO's layout from a clean checkout and its hand-off set first (the
# manifest named after the release run, the timing sessions side by side), then the sign-off
# command on the ECO's configuration with its release bars (every check, nothing open) beside
# every own check, the run's worst paths, and the hand-off timing against the run's; then release
# 1.2's layout signed off as in make signoff. All run even if one fails.
RELEASE_RUN := release-5

release:
	status=0; \
	$(MAKE) release-variant VARIANT=eco1 || status=1; \
	$(MAKE) signoff-variant VARIANT=base || status=1; \
	test $$status -eq 0

release-variant: $(BUILD)/$(LAST)/$(TOP).def $(BUILD)/$(LAST)/$(TOP).gds
	rm -f $(HANDOFF)/MANIFEST
	$(MAKE) -j $(TIMING_JOBS) timing-reports
	$(MAKE) handoff HANDOFF_RUN=$(RELEASE_RUN)
	status=0; \
	$(MAKE) own-checks HANDOFF_RUN=$(RELEASE_RUN) > $(OUT_DIR)/own-checks.log 2>&1 & checks=$$!; \
	$(SIGNOFF) $(CONFIG) -j $(SIGNOFF_JOBS) --release || status=1; \
	wait $$checks || status=1; \
	grep '^own-checks:' $(OUT_DIR)/own-checks.log || status=1; \
	$(MAKE) worst-paths || status=1; \
	$(MAKE) compare-handoff-timing || status=1; \
	test $$status -eq 0

# Hand-off set
# Everything that chip integration and test take over, from the layout that the sign-off passed:
# the views, the scan chain description, timing reports for every mode and corner, power, the
# shift simulation's log and the IR drop reports, with a manifest of each file's generator, the
# run and the commit. HANDOFF_RUN names the run in the manifest.
# HANDOFF_IR lists the IR drop reports and maps to hand over, each of which needs a rule that
# makes it (as the drop reports have below), and HANDOFF_IR_GENERATOR names the script
# that writes them. They are copied below ir/ by their path under build/checks, less a leading
# ir/, so that build/checks/ir/func/report.txt becomes ir/func/report.txt.
.PHONY: handoff timing-reports

HANDOFF := $(OUT_DIR)/handoff
HANDOFF_RUN := unnamed
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := SS TT FF
HANDOFF_IR = $(foreach mode,$(IR_MODES),$(addprefix $(IR_CHECK)/$(mode)/,report.txt map.png ir.log))
HANDOFF_IR_GENERATOR := scripts/check_ir.tcl

TIMING_REPORTS := $(OUT_DIR)/timing
TIMING_JOBS := 9
TIMING_SUMMARIES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(TIMING_REPORTS)/$(mode)/$(corner)/summary.txt))
CHAIN_DESCRIPTION := $(OUT_DIR)/chains/$(TOP)_scan_chains.txt

# One session for each mode and corner, in the routed-design check's timer on the DEF and the
# extraction's SPEF, so that the reports read the sign-off's slack. make -j runs them side by side.
$(TIMING_REPORTS)/%/summary.txt: $(BUILD)/$(LAST)/$(TOP).def $(BUILD)/$(LAST)/$(TOP).spef flow/timing_reports.tcl \
  $(CONSTRAINTS) constraints/shift.sdc constraints/capture.sdc $(wildcard $(SDC_DIR)/*.sdc) $(SETTINGS)
	mkdir -p $(@D)
	DEF=$(BUILD)/$(LAST)/$(TOP).def SPEF=$(BUILD)/$(LAST)/$(TOP).spef MODE=$(firstword $(subst /, ,$*)) \
	  CORNER=$(lastword $(subst /, ,$*)) OUT=$(@D) $(TIMING) flow/timing_reports.tcl 2>&1 | tee $(@D)/timing.log

timing-reports: $(TIMING_SUMMARIES)

# Worst setup and hold slack of every mode and corner of the timing reports against those of the
# sign-off run in SIGNOFF_OUT, which must have judged the same layout; 0.5 ps apart at most.
# compare-handoff-timing-bad runs it on a copy whose capture hold at FF reads 1 ps better and
# which lacks the shift summary at TT, and must fail on exactly those two.
.PHONY: compare-handoff-timing compare-handoff-timing-bad

HANDOFF_TIMING_BAD := $(OUT_DIR)/handoff_timing_bad

compare-handoff-timing: $(TIMING_SUMMARIES)
	mkdir -p $(CHECKS)
	python3 scripts/compare_handoff_timing.py --reports $(TIMING_REPORTS) --signoff $(SIGNOFF_OUT) \
	  | tee $(CHECKS)/handoff_timing.txt

compare-handoff-timing-bad: $(TIMING_SUMMARIES)
	rm -rf $(HANDOFF_TIMING_BAD)
	for summary in $(TIMING_SUMMARIES); do \
	  copy=$(HANDOFF_TIMING_BAD)/$${summary#$(TIMING_REPORTS)/}; \
	  mkdir -p $$(dirname $$copy); cp $$summary $$copy; \
	done
	awk '$$1 == "all" && $$2 == "hold" { $$3 = sprintf("%.1f", $$3 + 1.0) } { print }' \
	  $(TIMING_REPORTS)/capture/FF/summary.txt > $(HANDOFF_TIMING_BAD)/capture/FF/summary.txt
	rm $(HANDOFF_TIMING_BAD)/shift/TT/summary.txt
	if python3 scripts/compare_handoff_timing.py --reports $(HANDOFF_TIMING_BAD) --signoff $(SIGNOFF_OUT) \
	  > $(HANDOFF_TIMING_BAD)/report.txt 2>&1; then exit 1; fi
	cat $(HANDOFF_TIMING_BAD)/report.txt
	test $$(grep -c '^FAIL' $(HANDOFF_TIMING_BAD)/report.txt) -eq 2
	grep -q '^FAIL: capture FF hold: hand-off ' $(HANDOFF_TIMING_BAD)/report.txt
	grep -q '^FAIL: shift TT: cannot read .*shift/TT/summary.txt' $(HANDOFF_TIMING_BAD)/report.txt

$(CHAIN_DESCRIPTION): $(BUILD)/$(LAST)/$(TOP).v $(SCAN_CHAINS) scripts/scan_chains.py
	python3 scripts/scan_chains.py --netlist $< --stitched $(SCAN_CHAINS) --out $@

# The own checks whose outputs are handed over, run again when the layout changes
$(POWER_CHECK)/power.log: $(NETLIST_$(POWER_STAGE)) $(DATABASE_$(POWER_STAGE))
	$(MAKE) check-idle-power

$(IR_CHECK)/%/report.txt $(IR_CHECK)/%/map.png $(IR_CHECK)/%/ir.log: $(NETLIST_$(POWER_STAGE)) $(DATABASE_$(POWER_STAGE)) $(SCAN_CHAINS)
	$(MAKE) check-ir-$*

$(OUT_DIR)/scan/shift.log: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(MAKE) scan-sim

$(HANDOFF)/MANIFEST: $(OUT_DIR)/views/$(TOP).lef $(CHAIN_DESCRIPTION) $(TIMING_SUMMARIES) $(POWER_CHECK)/power.log \
  $(OUT_DIR)/scan/shift.log $(HANDOFF_IR) scripts/handoff_manifest.py
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/power $(HANDOFF)/scan
	cp $(addprefix $(OUT_DIR)/views/$(TOP),.gds .lef .v .spef _SS.lib _TT.lib _FF.lib _func.sdc _shift.sdc _capture.sdc) $(HANDOFF)/
	cp $(CHAIN_DESCRIPTION) $(HANDOFF)/
	for summary in $(TIMING_SUMMARIES); do \
	  folder=$(HANDOFF)/timing/$${summary#$(TIMING_REPORTS)/}; folder=$${folder%/summary.txt}; \
	  mkdir -p $$folder; cp $$(dirname $$summary)/{summary.txt,setup.rpt,hold.rpt,clocks.txt} $$folder/; \
	done
	cp $(POWER_CHECK)/{full_load_power.txt,idle_power.txt,power.log} $(HANDOFF)/power/
	cp $(OUT_DIR)/scan/shift.log $(HANDOFF)/scan/
	for file in $(HANDOFF_IR); do \
	  relative=$${file#$(CHECKS)/}; copy=$(HANDOFF)/ir/$${relative#ir/}; \
	  mkdir -p $$(dirname $$copy); cp $$file $$copy; \
	done
	python3 scripts/handoff_manifest.py $(HANDOFF) --run $(HANDOFF_RUN) --layout $(BUILD)/$(LAST)/$(TOP).odb \
	  --ir-generator $(HANDOFF_IR_GENERATOR)

handoff: $(HANDOFF)/MANIFEST
