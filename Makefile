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

# The clock tree follows the legal placement, and routing follows the tree.
$(BUILD)/%/cts.stamp: $(BUILD)/%/detail.odb $$(stage_common) $$(sdc_func) flow/common/cts.tcl \
                      flow/common/scan.tcl flow/$$*/clock.tcl flow/common/report.tcl flow/common/checks.tcl FORCE
	$(write_stamp)

$(BUILD)/%/groute.stamp: $(BUILD)/%/cts.odb $$(stage_common) $$(sdc_func) flow/common/groute.tcl \
                         $$(wildcard flow/$$*/route.tcl) flow/common/report.tcl flow/common/checks.tcl FORCE
	$(write_stamp)

$(BUILD)/%/route.stamp: $(BUILD)/%/groute.odb $$(stage_common) flow/common/route.tcl \
                        flow/common/checks.tcl FORCE
	$(write_stamp)

$(BUILD)/%/final.stamp: $(BUILD)/%/route.odb $$(stage_common) $$(sdc_func) flow/common/final.tcl \
                        flow/common/report.tcl FORCE
	$(write_stamp)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.stamp
	$(call run_openroad,floorplan)

$(BUILD)/%/gplace.odb: $(BUILD)/%/gplace.stamp
	$(call run_openroad,gplace)

$(BUILD)/%/repair.odb: $(BUILD)/%/repair.stamp
	$(call run_openroad,repair)

$(BUILD)/%/detail.odb: $(BUILD)/%/detail.stamp
	$(call run_openroad,detail)

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.stamp
	$(call run_openroad,cts)

$(BUILD)/%/groute.odb: $(BUILD)/%/groute.stamp
	$(call run_openroad,groute)

$(BUILD)/%/route.odb: $(BUILD)/%/route.stamp
	$(call run_openroad,route)

# The final stage writes the DEF, netlist and SPEF beside the database. A
# pattern rule with several targets is remade on every call once its stamp's
# recipe has run, so the database stands for all four.
$(BUILD)/%/final.odb: $(BUILD)/%/final.stamp
	$(call run_openroad,final)

$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef: $(BUILD)/%/final.odb ;

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The DEF is streamed with the platform's layer map in a technology file
# whose LEF paths count from the DEF's folder. The kit macros have no
# layout, and the slice's own GDS is merged at the top.
PLATFORM_DIR   = $(FLOW_HOME)/platforms/asap7
stream_lefs    = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                 $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
stream_gds     = $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
stream_blocks_slice       =
stream_blocks_salerno_vse = $(BUILD)/slice/final.gds

$(BUILD)/%/final.gds: $(BUILD)/%/final.def $$(stream_blocks_$$*)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD)/$*/klayout.lyt \
	  --lef-files $(stream_lefs) $(if $(stream_blocks_$*),$(BUILD)/slice/slice.lef) \
	  --reference-dir $(BUILD)/$*
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(if $(filter slice,$*),slice,salerno_vse) \
	  -rd in_def=$(BUILD)/$*/final.def -rd in_files="$(stream_gds) $(stream_blocks_$*)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/$*/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/$*/logs/gds.log
	@! grep -q "ERROR" $(BUILD)/$*/logs/gds.log

# ----------------------------------------------------------------------------
# Slice views for the top level
# ----------------------------------------------------------------------------
$(BUILD)/slice/abstract.stamp: $(BUILD)/slice/final.odb $(BUILD)/slice/final.spef flow/common/setup.tcl \
                               flow/slice/setup.tcl flow/common/abstract.tcl constraints/slice/view.sdc FORCE
	$(write_stamp)

slice_views := $(addprefix $(BUILD)/slice/,slice.lef slice_slow.lib slice_typical.lib slice_fast.lib)

# Each corner's view is written in a session of its own. The LEF stands for
# all four views, as the final database does for its stage.
$(BUILD)/slice/slice.lef: $(BUILD)/slice/abstract.stamp
	for corner in SS TT FF; do \
	  LEVEL=slice CORNER=$$corner $(OPENROAD) flow/common/abstract.tcl 2>&1 | tee $(BUILD)/slice/logs/abstract_$$corner.log; \
	done
	@test -s $(BUILD)/slice/slice.lef

$(filter-out %.lef,$(slice_views)): $(BUILD)/slice/slice.lef ;

# Every top stage reads the slice views, so each is redone when they change.
$(foreach stage,floorplan gplace repair detail cts groute route final,$(BUILD)/salerno_vse/$(stage).stamp): $(slice_views)

# ----------------------------------------------------------------------------
# Stage targets
# ----------------------------------------------------------------------------
stages := synth floorplan gplace repair detail cts groute route final

.PHONY: $(foreach stage,$(stages),$(stage)-slice $(stage)-top) slice top all abstract-slice
synth-slice:      $(BUILD)/slice/synth.v
floorplan-slice:  $(BUILD)/slice/floorplan.odb
gplace-slice:     $(BUILD)/slice/gplace.odb
repair-slice:     $(BUILD)/slice/repair.odb
detail-slice:     $(BUILD)/slice/detail.odb
cts-slice:        $(BUILD)/slice/cts.odb
groute-slice:     $(BUILD)/slice/groute.odb
route-slice:      $(BUILD)/slice/route.odb
final-slice:      $(BUILD)/slice/final.odb
abstract-slice:   $(BUILD)/slice/slice.lef
synth-top:        $(BUILD)/salerno_vse/synth.v
floorplan-top:    $(BUILD)/salerno_vse/floorplan.odb
gplace-top:       $(BUILD)/salerno_vse/gplace.odb
repair-top:       $(BUILD)/salerno_vse/repair.odb
detail-top:       $(BUILD)/salerno_vse/detail.odb
cts-top:          $(BUILD)/salerno_vse/cts.odb
groute-top:       $(BUILD)/salerno_vse/groute.odb
route-top:        $(BUILD)/salerno_vse/route.odb
final-top:        $(BUILD)/salerno_vse/final.odb
slice:            $(BUILD)/slice/final.gds abstract-slice
top:              $(BUILD)/salerno_vse/final.gds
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
# Sign-off
# ----------------------------------------------------------------------------
# Each level is built to GDS and judged whole, the slice first, since the
# top's levels check reads the slice's run. The project's own measurements
# follow. make -k signoff runs every step and lists each failure at the end.
.PHONY: signoff signoff-slice signoff-top own-checks

signoff: signoff-slice signoff-top own-checks

signoff-slice: slice
	$(SIGNOFF) run signoff/slice.toml -j $(THREADS)

signoff-top: top signoff-slice
	$(SIGNOFF) run signoff/salerno_vse.toml -j $(THREADS)

own-checks: signoff-top
	$(MAKE) -k -j 3 scan-flush-slice scan-flush-top four-state-slice four-state-top \
	  flat-timing port-skew vt-mix utilization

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
include checks/timing.mk
include checks/netsim.mk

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
