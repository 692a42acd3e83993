# ============================================================================
# Makefile : synthesis and physical flow of both levels
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

export TMPDIR := /tmp

BUILD         := build
THREADS       ?= 4
YOSYS         := yosys
OPENROAD      := openroad -no_splash -exit -threads $(THREADS)
PYTHON        := python3
SIGNOFF       := signoff

# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------
# The RTL lists come from the design files, so that synthesis and sign-off
# read the same sources in the same order.
rtl_files          = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $1)
slice_files       ?= $(call rtl_files,designs/slice.json)
salerno_vse_files ?= $(call rtl_files,design.json)

stage_common       = flow/common/setup.tcl flow/$*/setup.tcl
sdc_func           = constraints/$*/func.sdc

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# Dates of a fresh checkout say nothing, so every stage depends on a stamp
# that holds the hash of its inputs and is rewritten only when that changes.
define write_stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Each stage ends its log with its run time in seconds.
run_openroad = start=$$(date +%s); \
               LEVEL=$* $(OPENROAD) flow/common/$1.tcl 2>&1 | tee $(BUILD)/$*/logs/$1.log; \
               echo "time: $* $1 $$(($$(date +%s) - start)) s" | tee -a $(BUILD)/$*/logs/$1.log

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(BUILD)/%/synth.stamp: $$($$*_files) flow/common/synth.tcl flow/$$*/setup.tcl FORCE
	$(write_stamp)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	start=$$(date +%s); \
	LEVEL=$* RTL_FILES="$($*_files)" $(YOSYS) -c flow/common/synth.tcl > $(BUILD)/$*/logs/synth.log 2>&1; \
	echo "time: $* synth $$(($$(date +%s) - start)) s" | tee -a $(BUILD)/$*/logs/synth.log
	@grep -E "cells$$|Chip area" $(BUILD)/$*/reports/synth_stat.txt | tail -2

# ----------------------------------------------------------------------------
# Floorplan, placement and global route
# ----------------------------------------------------------------------------
$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth.v $$(stage_common) flow/common/floorplan.tcl \
                            flow/common/scan.tcl flow/$$*/floorplan.tcl FORCE
	$(write_stamp)

$(BUILD)/%/gplace.stamp: $(BUILD)/%/floorplan.odb $$(stage_common) $$(sdc_func) flow/common/gplace.tcl \
                         flow/common/scan.tcl flow/common/checks.tcl FORCE
	$(write_stamp)

$(BUILD)/%/repair.stamp: $(BUILD)/%/gplace.odb $$(stage_common) $$(sdc_func) flow/common/repair.tcl FORCE
	$(write_stamp)

$(BUILD)/%/detail.stamp: $(BUILD)/%/repair.odb $$(stage_common) $$(sdc_func) flow/common/detail.tcl \
                         flow/common/report.tcl flow/common/checks.tcl FORCE
	$(write_stamp)

$(BUILD)/%/groute.stamp: $(BUILD)/%/detail.odb $$(stage_common) $$(sdc_func) flow/common/groute.tcl \
                         flow/common/report.tcl FORCE
	$(write_stamp)

# The clock tree follows the placed database. Routing moves behind it once
# the tree is signed off at both levels.
$(BUILD)/%/cts.stamp: $(BUILD)/%/detail.odb $$(stage_common) $$(sdc_func) flow/common/cts.tcl \
                      flow/$$*/clock.tcl flow/common/report.tcl FORCE
	$(write_stamp)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.stamp
	$(call run_openroad,floorplan)

$(BUILD)/%/gplace.odb: $(BUILD)/%/gplace.stamp
	$(call run_openroad,gplace)

$(BUILD)/%/repair.odb: $(BUILD)/%/repair.stamp
	$(call run_openroad,repair)

$(BUILD)/%/detail.odb: $(BUILD)/%/detail.stamp
	$(call run_openroad,detail)

$(BUILD)/%/groute.odb: $(BUILD)/%/groute.stamp
	$(call run_openroad,groute)

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.stamp
	$(call run_openroad,cts)

# ----------------------------------------------------------------------------
# Slice views for the top level
# ----------------------------------------------------------------------------
$(BUILD)/slice/abstract.stamp: $(BUILD)/slice/detail.odb flow/common/setup.tcl flow/slice/setup.tcl \
                               flow/common/abstract.tcl constraints/slice/view.sdc FORCE
	$(write_stamp)

slice_views := $(addprefix $(BUILD)/slice/,slice.lef slice_slow.lib slice_typical.lib slice_fast.lib)

# The views stay estimates until the slice has its clock tree and routing.
$(slice_views) &: $(BUILD)/slice/abstract.stamp
	for corner in SS TT FF; do \
	  LEVEL=slice CORNER=$$corner $(OPENROAD) flow/common/abstract.tcl 2>&1 | tee $(BUILD)/slice/logs/abstract_$$corner.log; \
	done
	@test -s $(BUILD)/slice/slice.lef

# Every top stage reads the slice views, so each is redone when they change.
$(foreach stage,floorplan gplace repair detail groute cts,$(BUILD)/salerno_vse/$(stage).stamp): $(slice_views)

# ----------------------------------------------------------------------------
# Stage targets
# ----------------------------------------------------------------------------
stages := synth floorplan gplace repair detail groute cts

.PHONY: $(foreach stage,$(stages),$(stage)-slice $(stage)-top) slice top all abstract-slice
synth-slice:      $(BUILD)/slice/synth.v
floorplan-slice:  $(BUILD)/slice/floorplan.odb
gplace-slice:     $(BUILD)/slice/gplace.odb
repair-slice:     $(BUILD)/slice/repair.odb
detail-slice:     $(BUILD)/slice/detail.odb
groute-slice:     $(BUILD)/slice/groute.odb
cts-slice:        $(BUILD)/slice/cts.odb
abstract-slice:   $(BUILD)/slice/slice.lef
synth-top:        $(BUILD)/salerno_vse/synth.v
floorplan-top:    $(BUILD)/salerno_vse/floorplan.odb
gplace-top:       $(BUILD)/salerno_vse/gplace.odb
repair-top:       $(BUILD)/salerno_vse/repair.odb
detail-top:       $(BUILD)/salerno_vse/detail.odb
groute-top:       $(BUILD)/salerno_vse/groute.odb
cts-top:          $(BUILD)/salerno_vse/cts.odb
slice:            groute-slice
top:              groute-top
all:              slice top

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: ci-flow check-floorplan check-floorplan-slice check-floorplan-top check-floorplan-bad early-slice early-top

# The global placement stage fails on an unconstrained endpoint, an SDC
# command that matches nothing, an illegal macro or an unconnected supply.
ci-flow: gplace-slice check-floorplan-slice

check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice: $(BUILD)/slice/gplace.odb
	LEVEL=slice ODB=$< $(OPENROAD) .ci/check_floorplan.tcl 2>&1 | tee $(BUILD)/slice/logs/check_floorplan.log

check-floorplan-top: $(BUILD)/salerno_vse/gplace.odb
	LEVEL=salerno_vse ODB=$< $(OPENROAD) .ci/check_floorplan.tcl 2>&1 | tee $(BUILD)/salerno_vse/logs/check_floorplan.log

# A slice floorplan with a turned tile macro and a moved pin must be refused.
check-floorplan-bad: $(BUILD)/slice/gplace.odb
	@mkdir -p $(BUILD)/flow/cases
	LEVEL=slice ODB=$< OUT=$(BUILD)/flow/cases/bad_floorplan.odb $(OPENROAD) tests/cases/bad_floorplan.tcl \
	  > $(BUILD)/flow/cases/bad_floorplan.log 2>&1
	@if LEVEL=slice ODB=$(BUILD)/flow/cases/bad_floorplan.odb $(OPENROAD) .ci/check_floorplan.tcl \
	    > $(BUILD)/flow/cases/check_bad_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@grep -q "FAIL macro_orientation" $(BUILD)/flow/cases/check_bad_floorplan.log
	@grep -q "FAIL pin_side" $(BUILD)/flow/cases/check_bad_floorplan.log
	@echo "check_floorplan refused the bad floorplan as expected"

early-slice: $(BUILD)/slice/gplace.odb
	$(SIGNOFF) run signoff/slice.toml --early $<

early-top: $(BUILD)/salerno_vse/synth.v
	$(SIGNOFF) run signoff/salerno_vse.toml --early $<

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
.PHONY: summary
summary:
	@grep -h "^summary:" $(wildcard $(BUILD)/*/logs/detail.log $(BUILD)/*/logs/groute.log $(BUILD)/*/logs/cts.log)

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------
.PHONY: clean-slice clean-top
clean-slice:
	rm -rf $(BUILD)/slice

clean-top:
	rm -rf $(BUILD)/salerno_vse

# ----------------------------------------------------------------------------
# Model, cases and continuous integration
# ----------------------------------------------------------------------------
include model/cases.mk
include model/murphi/model.mk
include ci.mk

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------
.PHONY: pictures
PYTHON_EXE ?= python3
pictures: $(BUILD)/salerno_vse/groute.odb $(BUILD)/slice/groute.odb
	@mkdir -p $(BUILD)/picture
	ODB=$(BUILD)/salerno_vse/groute.odb DEF=$(BUILD)/picture/top.def $(OPENROAD) flow/picture/write_def.tcl
	ODB=$(BUILD)/slice/groute.odb DEF=$(BUILD)/picture/slice.def $(OPENROAD) flow/picture/write_def.tcl
	$(PYTHON_EXE) flow/picture/layout_picture.py $(BUILD)/picture/top.def runs/layout_top.png $(BUILD)/slice/slice.lef
	$(PYTHON_EXE) flow/picture/layout_picture.py $(BUILD)/picture/slice.def runs/layout_slice.png
