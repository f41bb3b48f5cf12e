# tianguan-ccc implementation flow, as far as placement

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

TOP := tianguan_ccc
BUILD := build
CONFIG := signoff/$(TOP).toml

# Sources: the file list of design.json, else rtl/ with the package first
ifneq ($(wildcard design.json),)
SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
SOURCES := rtl/ccc_pkg.sv $(filter-out rtl/ccc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

CONSTRAINTS := constraints/func.sdc constraints/common.tcl
SETTINGS := flow/settings.tcl

.PHONY: all synth floorplan place picture check-floorplan early ci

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
  flow/place.tcl $(PATH_REPORT_SCRIPT)

$(BUILD)/place/inputs.sha256: | $(BUILD)/floorplan/$(TOP).odb

$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs.sha256
	IN=$(BUILD)/floorplan/$(TOP).odb SDC=constraints/func.sdc OUT=$(@D) \
	  $(LAYOUT) flow/place.tcl 2>&1 | tee $(@D)/place.log
	IN=$@ SDC=constraints/func.sdc OUT=$(@D)/failing_paths.tsv $(PATH_REPORT) > $(@D)/failing_paths.log 2>&1

$(BUILD)/floorplan/floorplan.def: $(BUILD)/floorplan/$(TOP).odb

$(BUILD)/place/$(TOP).def $(BUILD)/place/$(TOP).v: $(BUILD)/place/$(TOP).odb

place: $(BUILD)/place/$(TOP).odb

# Picture of the placement
$(BUILD)/place/placement.png: $(BUILD)/place/$(TOP).def $(BUILD)/place/$(TOP).v flow/picture.tcl
	NETLIST=$(BUILD)/place/$(TOP).v DEF=$(BUILD)/place/$(TOP).def IMAGE=$@ $(PICTURE) flow/picture.tcl

picture: $(BUILD)/place/placement.png

# Checks
check-floorplan: $(BUILD)/floorplan/floorplan.def $(BUILD)/place/$(TOP).def
	DEF=$(BUILD)/floorplan/floorplan.def STAGE=floorplan $(LAYOUT) scripts/check_floorplan.tcl
	DEF=$(BUILD)/place/$(TOP).def STAGE=place $(LAYOUT) scripts/check_floorplan.tcl

early: $(BUILD)/place/$(TOP).def
	$(SIGNOFF) $(CONFIG) --early $<

ci:
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
