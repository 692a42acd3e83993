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
# A stamp names one file of a set that one recipe writes and hashes the
# rest as stamp_also: under make -j, a target whose prerequisites are still
# being made is considered again on every path to it, so each further
# path to a deep chain multiplies the time that make spends between jobs.
# The file of new hashes carries the shell's process number, so that two
# makes in one build folder never write the same file.
stamp_hash := sh flow/stamp_hash.sh
stamp_also :=
define write_stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@$(stamp_hash) $(filter-out FORCE,$^) $(stamp_also) > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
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
# layout, and the slice's own GDS is merged at the top. KLayout also reads
# every LEF in the DEF's folder unless told not to, and the base and
# revision abstracts there both define the macro slice.
PLATFORM_DIR   = $(FLOW_HOME)/platforms/asap7
stream_lefs    = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                 $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
stream_gds     = $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
# The top streams the signed-off slice, the eco stage's layout, at both of
# its own stages.
stream_blocks_slice       =
stream_blocks_salerno_vse = $(BUILD)/slice/eco.gds

# $1 stem of the layout, $2 slice GDS merged at the top, $3 slice LEF
define gds_rule
$(BUILD)/%/$1.gds: $(BUILD)/%/$1.def $$$$(if $$$$(filter salerno_vse,$$$$*),$2 $3)
	@mkdir -p $(BUILD)/$$*/logs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD)/$$*/$1_klayout.lyt \
	  --lef-files $(stream_lefs) $$(if $$(filter salerno_vse,$$*),$3) \
	  --reference-dir $(BUILD)/$$*
	sed -i '0,/<lef-files>/s//<read-lef-with-def>false<\/read-lef-with-def><lef-files>/' $(BUILD)/$$*/$1_klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$$* \
	  -rd in_def=$(BUILD)/$$*/$1.def -rd in_files="$(stream_gds) $$(if $$(filter salerno_vse,$$*),$2)" \
	  -rd seal_file="" -rd out_file=$$@ -rd tech_file=$(BUILD)/$$*/$1_klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/$$*/logs/$1_gds.log
	@! grep -q "ERROR" $(BUILD)/$$*/logs/$1_gds.log
endef

$(eval $(call gds_rule,final,$(BUILD)/slice/eco.gds,$(BUILD)/slice/slice.lef))
$(eval $(call gds_rule,eco,$(BUILD)/slice/eco.gds,$(BUILD)/slice/slice.lef))

# ----------------------------------------------------------------------------
# Slice views for the top level
# ----------------------------------------------------------------------------
$(BUILD)/slice/abstract.stamp: private stamp_also = $(BUILD)/slice/eco.spef
$(BUILD)/slice/abstract.stamp: $(BUILD)/slice/eco.odb flow/common/setup.tcl \
                               flow/slice/setup.tcl flow/common/abstract.tcl constraints/slice/view.sdc FORCE
	$(write_stamp)

slice_views := $(addprefix $(BUILD)/slice/,slice.lef slice_slow.lib slice_typical.lib slice_fast.lib)

# The views are written from the slice's signed-off database, the eco
# stage's, each corner's in a session of its own. The LEF stands for all
# four views, as the final database does for its stage.
$(BUILD)/slice/slice.lef: $(BUILD)/slice/abstract.stamp
	for corner in SS TT FF; do \
	  LEVEL=slice CORNER=$$corner VIEW_SOURCE=eco $(OPENROAD) flow/common/abstract.tcl 2>&1 \
	    | tee $(BUILD)/slice/logs/abstract_$$corner.log; \
	done
	@test -s $(BUILD)/slice/slice.lef

$(filter-out %.lef,$(slice_views)): $(BUILD)/slice/slice.lef ;

# Every top stage reads the slice views, so each is redone when they change.
top_stamps := $(foreach stage,floorplan gplace repair detail cts groute route final,$(BUILD)/salerno_vse/$(stage).stamp)
$(top_stamps): $(BUILD)/slice/slice.lef
$(top_stamps): private stamp_also = $(filter-out %.lef,$(slice_views))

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
slice:            $(BUILD)/slice/eco.gds abstract-slice
top:              $(BUILD)/salerno_vse/eco.gds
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
# follow. The ECO revision (flow/revision.mk) follows from the signed-off
# base: its rounds, its two sign-off runs and its own checks.
.PHONY: signoff signoff-slice signoff-top own-checks signoff-clear signoff-verdict signoff-verdict-bad

# SIGNOFF_FLAGS passes options to every sign-off run, --record for a
# recorded release run.
SIGNOFF_FLAGS ?=
VERDICTS      ?= $(BUILD)/verdicts

signoff_runs      := slice salerno_vse slice_eco salerno_vse_eco
own_checks_ran    := scan-flush-slice scan-flush-top four-state-slice four-state-top touched-slice touched-top
own_checks_judged := flat-timing port-skew vt-mix utilization
signoff_steps      = $(signoff_runs) $(own_checks_ran) $(own_checks_judged) $(own_checks_eco_ran) $(own_checks_eco_judged)

# Under make signoff every step leaves one verdict line in $(VERDICTS) and
# exits 0, so that a failed run or check stops none of the steps after it.
# The verdict step reads every line once all steps have ended, and fails the
# call unless each one passed. Alone, a step exits with its own status.
signoff_exit = $(if $(filter signoff,$(MAKECMDGOALS)),0,$$status)

signoff: signoff-clear .WAIT signoff-slice signoff-top own-checks signoff-eco own-checks-eco .WAIT signoff-verdict

signoff-clear:
	rm -rf $(VERDICTS) && mkdir -p $(VERDICTS)

# $1 configuration
signoff_run = if $(SIGNOFF) run signoff/$1.toml -j $(THREADS) $(SIGNOFF_FLAGS); then status=0; else status=$$?; fi; \
              $(PYTHON) checks/signoff_verdict.py run --name $1 --run $(BUILD)/signoff/$1 --status $$status \
                --verdict $(VERDICTS)/$1 || status=1; \
              exit $(signoff_exit)

signoff-slice: slice
	$(call signoff_run,slice)

signoff-top: top signoff-slice
	$(call signoff_run,salerno_vse)

# A check that judges itself writes its own verdict. Any other leaves a PASS
# line only when it passed, and a check with no line failed or did not run.
pass-%: %
	@mkdir -p $(VERDICTS) && echo "PASS $*: ran and passed" > $(VERDICTS)/$*

# $1 checks, after their run
own_checks_verdict = status=0; \
                     for check in $1; do \
                       [ -s $(VERDICTS)/$$check ] || echo "FAIL $$check: no verdict, so it failed or did not run" > $(VERDICTS)/$$check; \
                       grep -q '^\(PASS\|OPEN\) ' $(VERDICTS)/$$check || status=1; \
                     done; \
                     exit $(signoff_exit)

own-checks: signoff-top
	@mkdir -p $(VERDICTS) && rm -f $(addprefix $(VERDICTS)/,$(own_checks_ran) $(own_checks_judged))
	-$(MAKE) -k -j 3 $(addprefix pass-,$(own_checks_ran)) $(own_checks_judged)
	@$(call own_checks_verdict,$(own_checks_ran) $(own_checks_judged))

signoff-verdict:
	@$(PYTHON) checks/signoff_verdict.py table --verdicts $(VERDICTS) --expect $(signoff_steps)

# Sets of verdicts with one step failed, one missing and one open must each
# fail the verdict step, the open one naming its key. The set in which every
# step passed must pass.
signoff_bad = $(VERDICTS)_bad

signoff-verdict-bad:
	@rm -rf $(signoff_bad)
	@for case in pass fail missing open; do \
	  mkdir -p $(signoff_bad)/$$case; \
	  for step in $(signoff_steps); do echo "PASS $$step: crafted" > $(signoff_bad)/$$case/$$step; done; \
	done
	@echo "FAIL vt-mix: SLVT 30.00%, crafted" > $(signoff_bad)/fail/vt-mix
	@rm $(signoff_bad)/missing/flat-timing-rev
	@echo "OPEN port-skew: crafted; pending port_register_skew" > $(signoff_bad)/open/port-skew
	@for case in pass:0:"^SIGNED OFF" fail:1:"^failed: vt-mix$$" missing:1:"^flat-timing-rev .*no verdict" \
	             open:1:"^open: *port-skew (port_register_skew)$$"; do \
	  name=$${case%%:*}; rest=$${case#*:}; expected=$${rest%%:*}; pattern=$${rest#*:}; \
	  if $(PYTHON) checks/signoff_verdict.py table --verdicts $(signoff_bad)/$$name --expect $(signoff_steps) \
	      > $(signoff_bad)/$$name.log 2>&1; then status=0; else status=1; fi; \
	  if [ $$status != $$expected ]; then \
	    echo "signoff-verdict: the $$name set gave exit status $$status"; tail -4 $(signoff_bad)/$$name.log; exit 1; fi; \
	  if ! grep -q "$$pattern" $(signoff_bad)/$$name.log; then \
	    echo "signoff-verdict: the $$name set lacks '$$pattern'"; tail -4 $(signoff_bad)/$$name.log; exit 1; fi; \
	  echo "signoff-verdict: $$name set as expected, exit status $$status: $$(grep -m1 "$$pattern" $(signoff_bad)/$$name.log)"; \
	done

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
include flow/revision.mk

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------
.PHONY: pictures
PYTHON_EXE ?= python3
# The top's picture is drawn from its GDS, which holds the slices' layouts.
pictures: $(BUILD)/salerno_vse/eco.gds $(BUILD)/slice/groute.odb
	@mkdir -p $(BUILD)/picture
	$(PYTHON_EXE) flow/picture/gds_picture.py $(BUILD)/salerno_vse/eco.gds runs/layout_top.png
	ODB=$(BUILD)/slice/groute.odb DEF=$(BUILD)/picture/slice.def $(OPENROAD) flow/picture/write_def.tcl
	$(PYTHON_EXE) flow/picture/layout_picture.py $(BUILD)/picture/slice.def runs/layout_slice.png

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# The ECO starts from the final database and sign-off's parasitics of it,
# from the run folder ECO_SIGNOFF (empty: the final stage's own extraction
# at every corner). The SDCs and margins are those of the revision, and
# ECO_CLOCK_NETS_<level> names the leaf clock nets that it may change for
# clock pin slew. Its results stand beside the final ones as eco.*.
ECO_SIGNOFF       ?= $(BUILD)/signoff/$*_final
ECO_FUNC_SDC      ?= constraints/$*/func.sdc
ECO_SHIFT_SDC     ?= constraints/$*/shift.sdc
ECO_SETUP_MARGIN  ?= 5.0
ECO_HOLD_MARGIN   ?= 5.0
ECO_CLOCK_SLEW    ?= 57.0
ECO_CLOCK_NETS_slice       ?=
ECO_CLOCK_NETS_salerno_vse ?=

eco_parasitics = $(if $(ECO_SIGNOFF),$(ECO_SIGNOFF)/report.json $(foreach corner,SS TT FF,$(ECO_SIGNOFF)/parasitics/$(corner).spef),$(BUILD)/$*/final.spef)
eco_settings   = ECO_FROM=final ECO_TO=eco ECO_SIGNOFF="$(ECO_SIGNOFF)" ECO_FUNC_SDC="$(ECO_FUNC_SDC)" ECO_SHIFT_SDC="$(ECO_SHIFT_SDC)" \
                 ECO_SETUP_MARGIN="$(ECO_SETUP_MARGIN)" ECO_HOLD_MARGIN="$(ECO_HOLD_MARGIN)" \
                 ECO_CLOCK_SLEW="$(ECO_CLOCK_SLEW)" ECO_CLOCK_NETS="$(ECO_CLOCK_NETS_$*)"

# Sign-off's extraction of the routed database, which the ECO reads. The
# configuration's stage variable points its files at final.odb.
$(BUILD)/signoff/%_final/report.json $(foreach corner,SS TT FF,$(BUILD)/signoff/%_final/parasitics/$(corner).spef): \
    $(BUILD)/%/final.gds
	$(SIGNOFF) run signoff/$*.toml -D stage=final --only parasitics -j $(THREADS) --out $(BUILD)/signoff/$*_final

# The stamp also holds the settings, which are no files. It names one file
# of the extraction, which the rest follow, and hashes them all.
$(BUILD)/%/eco.stamp: $(BUILD)/%/final.odb $$(firstword $$(eco_parasitics)) $$(stage_common) $$(ECO_FUNC_SDC) \
                      $$(ECO_SHIFT_SDC) flow/common/eco.tcl flow/common/checks.tcl FORCE
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ $(stamp_hash) $< $(eco_parasitics) $(filter-out $< $(firstword $(eco_parasitics)) FORCE,$^); \
	   echo '$(eco_settings)'; } > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# A net that the router leaves open fails the stage, even where it counts
# no violation.
$(BUILD)/%/eco.odb: $(BUILD)/%/eco.stamp
	start=$$(date +%s); \
	$(eco_settings) LEVEL=$* $(OPENROAD) flow/common/eco.tcl 2>&1 | tee $(BUILD)/$*/logs/eco.log; \
	echo "time: $* eco $$(($$(date +%s) - start)) s" | tee -a $(BUILD)/$*/logs/eco.log
	@if grep -q -E "checkConnectivity break|pin not visited" $(BUILD)/$*/logs/eco.log; then \
	  echo "eco: the router left open nets, see $(BUILD)/$*/logs/eco.log"; rm -f $@; exit 1; fi

$(BUILD)/%/eco.def $(BUILD)/%/eco.v $(BUILD)/%/eco.spef: $(BUILD)/%/eco.odb ;

# Slack before and after, each from the parasitics given: sign-off's of the
# final database before, and after either sign-off's of the ECO database
# (ECO_AFTER_PARASITICS, a run folder's parasitics) or the stage's own.
ECO_AFTER_PARASITICS ?=

$(BUILD)/%/reports/eco_timing_before.txt: $(BUILD)/%/final.odb $$(eco_parasitics) flow/common/eco_timing.tcl flow/common/report.tcl
	LEVEL=$* ODB=$< PARASITICS=$(if $(ECO_SIGNOFF),$(ECO_SIGNOFF)/parasitics,$(BUILD)/$*/final.spef) \
	  $(OPENROAD) flow/common/eco_timing.tcl > $(BUILD)/$*/logs/eco_timing_before.log 2>&1
	grep "^timing:" $(BUILD)/$*/logs/eco_timing_before.log | tee $@

$(BUILD)/%/reports/eco_timing_after.txt: $(BUILD)/%/eco.odb flow/common/eco_timing.tcl flow/common/report.tcl FORCE
	LEVEL=$* ODB=$< PARASITICS=$(or $(ECO_AFTER_PARASITICS),$(BUILD)/$*/eco.spef) \
	  $(OPENROAD) flow/common/eco_timing.tcl > $(BUILD)/$*/logs/eco_timing_after.log 2>&1
	grep "^timing:" $(BUILD)/$*/logs/eco_timing_after.log | tee $@

.PHONY: eco-slice eco-top eco-timing-slice eco-timing-top
eco-slice:        $(BUILD)/slice/eco.gds
eco-top:          $(BUILD)/salerno_vse/eco.gds
eco-timing-slice: $(BUILD)/slice/reports/eco_timing_before.txt $(BUILD)/slice/reports/eco_timing_after.txt
eco-timing-top:   $(BUILD)/salerno_vse/reports/eco_timing_before.txt $(BUILD)/salerno_vse/reports/eco_timing_after.txt

# ----------------------------------------------------------------------------
# Touched cells
# ----------------------------------------------------------------------------
# Cells the ECO added, removed, resized, swapped or moved, against the final
# database. Macros and the clock tree must be as they were, but for the
# named leaf nets, and at most ECO_TOUCHED_LIMIT percent of the cells may
# change.
ECO_TOUCHED_LIMIT ?= 1.0

# $1 level, $2 starting database, $3 ECO database, $4 report
touched_check = BEFORE=$2 AFTER=$3 CLOCK_NETS='$(ECO_CLOCK_NETS_$1)' LIMIT_PCT=$(ECO_TOUCHED_LIMIT) REPORT=$4 \
                $(OPENROAD) checks/eco/touched.tcl

.PHONY: touched-slice touched-top touched-bad

touched-slice touched-top: touched-%: $$(BUILD)/$$(subst top,salerno_vse,$$*)/eco.odb checks/eco/touched.tcl
	@level=$(subst top,salerno_vse,$*); \
	$(call touched_check,$(subst top,salerno_vse,$*),$(BUILD)/$$level/final.odb,$<,$(BUILD)/$$level/reports/eco_touched.rpt) \
	  > $(BUILD)/$$level/logs/eco_touched.log 2>&1 || { grep -E "^(FAIL|summary|Error)" $(BUILD)/$$level/logs/eco_touched.log; exit 1; }; \
	sed -n '1,/^$$/d; /^$$/q; p' $(BUILD)/$$level/reports/eco_touched.rpt; grep "^summary" $(BUILD)/$$level/logs/eco_touched.log

# A copy of the slice's final database with a macro moved and the root clock
# buffer resized, a database that is missing and one that is unreadable
# must each be refused for that reason.
touched_bad = $(BUILD)/eco/bad
touched-bad: $(BUILD)/slice/final.odb
	@rm -rf $(touched_bad) && mkdir -p $(touched_bad)
	@ODB=$< OUT=$(touched_bad)/moved.odb $(OPENROAD) checks/eco/bad_touched.tcl > $(touched_bad)/make.log 2>&1 || \
	  { tail -3 $(touched_bad)/make.log; exit 1; }
	@echo "not a database" > $(touched_bad)/garbage.odb
	@for case in moved:"FAIL macro .* changed" moved:"FAIL clock cell clkbuf_0_core_clk changed" \
	             missing:"no database" garbage:"is unreadable"; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  if $(call touched_check,slice,$<,$(touched_bad)/$$name.odb,$(touched_bad)/$$name.rpt) > $(touched_bad)/$$name.log 2>&1; then \
	    echo "touched: accepted the $$name database"; exit 1; fi; \
	  if grep -q "$$expected" $(touched_bad)/$$name.log; then echo "touched: refused $$name as expected: $$(grep -m1 "$$expected" $(touched_bad)/$$name.log)"; \
	  else echo "touched: refused $$name for another reason"; tail -3 $(touched_bad)/$$name.log; exit 1; fi; \
	done

# ============================================================================
# Hand-off
# ============================================================================
# make handoff collects the views of both revisions for chip integration in
# build/handoff/base and build/handoff/eco. The base part starts from each
# level's signed-off eco stage, the ECO part from the revision's rev stage.
.PHONY: handoff handoff-base handoff-eco

HANDOFF          := $(BUILD)/handoff
handoff_levels   := slice salerno_vse
handoff_modes    := func shift
handoff_corners  := SS TT FF
handoff_roles    := slow typical fast

# ----------------------------------------------------------------------------
# Revision slice views and GDS
# ----------------------------------------------------------------------------
# The ECO revision's last round leaves rev.odb, rev.def, rev.v and rev.spef
# at each level (flow/revision.mk). Its slice views carry the prefix rev_.
$(BUILD)/slice/rev_abstract.stamp: private stamp_also = $(BUILD)/slice/rev.spef
$(BUILD)/slice/rev_abstract.stamp: $(BUILD)/slice/rev.odb flow/common/setup.tcl \
                                   flow/slice/setup.tcl flow/common/abstract.tcl constraints/slice/view.sdc FORCE
	$(write_stamp)

$(BUILD)/slice/rev_slice.lef: $(BUILD)/slice/rev_abstract.stamp
	for corner in $(handoff_corners); do \
	  LEVEL=slice CORNER=$$corner VIEW_SOURCE=rev VIEW_PREFIX=rev_ $(OPENROAD) flow/common/abstract.tcl 2>&1 \
	    | tee $(BUILD)/slice/logs/rev_abstract_$$corner.log; \
	done
	@test -s $@

$(filter-out %.lef,$(rev_slice_views)): $(BUILD)/slice/rev_slice.lef ;

$(eval $(call gds_rule,rev,$(BUILD)/slice/rev.gds,$(BUILD)/slice/rev_slice.lef))

abstract-rev-slice: $(BUILD)/slice/rev_slice.lef
gds-rev:            $(BUILD)/slice/rev.gds $(BUILD)/salerno_vse/rev.gds
.PHONY: abstract-rev-slice gds-rev

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------
# The top's LEF and Liberty are written for chip integration alone, so no
# flow stage or sign-off run may name them. Each revision's session reads
# its own signed-off database and the slice views of the same revision.
$(BUILD)/salerno_vse/abstract.stamp: private stamp_also = $(BUILD)/salerno_vse/eco.spef $(filter-out %.lef,$(slice_views))
$(BUILD)/salerno_vse/abstract.stamp: $(BUILD)/salerno_vse/eco.odb $(BUILD)/slice/slice.lef \
                                     flow/common/setup.tcl flow/salerno_vse/setup.tcl flow/common/abstract.tcl \
                                     constraints/salerno_vse/view.sdc FORCE
	$(write_stamp)

$(BUILD)/salerno_vse/rev_abstract.stamp: private stamp_also = $(BUILD)/salerno_vse/rev.spef $(filter-out %.lef,$(rev_slice_views))
$(BUILD)/salerno_vse/rev_abstract.stamp: $(BUILD)/salerno_vse/rev.odb $(BUILD)/slice/rev_slice.lef \
                                         flow/common/setup.tcl flow/salerno_vse/setup.tcl flow/common/abstract.tcl \
                                         constraints/salerno_vse/view.sdc FORCE
	$(write_stamp)

top_views     := $(addprefix $(BUILD)/salerno_vse/,salerno_vse.lef $(foreach role,$(handoff_roles),salerno_vse_$(role).lib))
rev_top_views := $(addprefix $(BUILD)/salerno_vse/rev_,$(notdir $(top_views)))

$(BUILD)/salerno_vse/salerno_vse.lef: $(BUILD)/salerno_vse/abstract.stamp
	for corner in $(handoff_corners); do \
	  LEVEL=salerno_vse CORNER=$$corner VIEW_SOURCE=eco $(OPENROAD) flow/common/abstract.tcl 2>&1 \
	    | tee $(BUILD)/salerno_vse/logs/abstract_$$corner.log; \
	done
	@test -s $@

$(BUILD)/salerno_vse/rev_salerno_vse.lef: $(BUILD)/salerno_vse/rev_abstract.stamp
	for corner in $(handoff_corners); do \
	  LEVEL=salerno_vse CORNER=$$corner VIEW_SOURCE=rev VIEW_PREFIX=rev_ BLOCK_VIEW_PREFIX=rev_ \
	    $(OPENROAD) flow/common/abstract.tcl 2>&1 | tee $(BUILD)/salerno_vse/logs/rev_abstract_$$corner.log; \
	done
	@test -s $@

$(filter-out %.lef,$(top_views)): $(BUILD)/salerno_vse/salerno_vse.lef ;
$(filter-out %.lef,$(rev_top_views)): $(BUILD)/salerno_vse/rev_salerno_vse.lef ;

abstract-top:     $(BUILD)/salerno_vse/salerno_vse.lef
abstract-rev-top: $(BUILD)/salerno_vse/rev_salerno_vse.lef
.PHONY: abstract-top abstract-rev-top

# ----------------------------------------------------------------------------
# Views of one revision
# ----------------------------------------------------------------------------
# $1 revision, $2 stem of the level's files, $3 prefix of the slice views.
# The flow extracts once with the kit's single rule set, so the three corner
# SPEF files of a level hold the same extraction. The SDC of each mode is
# written with its reference pins resolved, by the ECO SDCs in the ECO part.
define handoff_revision
$(HANDOFF)/$1/gds/%.gds: $(BUILD)/%/$2.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$1/netlist/%.v: $(BUILD)/%/$2.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(handoff_corners),
$(HANDOFF)/$1/spef/%_$(corner).spef: $(BUILD)/%/$2.spef
	@mkdir -p $$(@D)
	cp $$< $$@
)

$(foreach level,$(handoff_levels),
$(HANDOFF)/$1/lef/$(level).lef: $(BUILD)/$(level)/$3$(level).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$1/lib/$(level)_%.lib: $(BUILD)/$(level)/$3$(level)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
)

$(foreach mode,$(handoff_modes),
$(HANDOFF)/$1/sdc/%_$(mode).sdc: $(BUILD)/%/$2.odb $(BUILD)/%/$2.spef $$$$(stage_common) constraints/%/$(mode).sdc \
                                 $(if $(filter eco,$1),constraints/%/eco_$(mode).sdc) flow/handoff/write_sdc.tcl \
                                 $$$$(if $$$$(filter salerno_vse,$$$$*),$(slice_views))
	@mkdir -p $$(@D) $(BUILD)/$$*/logs
	LEVEL=$$* SOURCE=$2 MODE=$(if $(filter eco,$1),eco_)$(mode) OUT=$$@ $(OPENROAD) flow/handoff/write_sdc.tcl \
	  2>&1 | tee $(BUILD)/$$*/logs/handoff_$1_$(mode)_sdc.log
	@test -s $$@
)

handoff_$1_files := \
  $(foreach level,$(handoff_levels),$(HANDOFF)/$1/gds/$(level).gds $(HANDOFF)/$1/netlist/$(level).v \
    $(foreach corner,$(handoff_corners),$(HANDOFF)/$1/spef/$(level)_$(corner).spef) \
    $(foreach mode,$(handoff_modes),$(HANDOFF)/$1/sdc/$(level)_$(mode).sdc) \
    $(HANDOFF)/$1/lef/$(level).lef $(foreach role,$(handoff_roles),$(HANDOFF)/$1/lib/$(level)_$(role).lib))

handoff-$1: $$(handoff_$1_files)
	@cd $(HANDOFF)/$1 && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff $1: $$(words $$(handoff_$1_files)) files in $(HANDOFF)/$1"
endef

$(eval $(call handoff_revision,base,eco,))
$(eval $(call handoff_revision,eco,rev,rev_))

handoff: handoff-base handoff-eco
