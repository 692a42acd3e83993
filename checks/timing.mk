# ============================================================================
# timing.mk : own timing and layout measurements of both levels
# ============================================================================

BUILD                  ?= build
TIMING                 := $(BUILD)/timing
TIMING_STA             := sta -no_init -no_splash -threads 4 -exit
TIMING_OPENROAD        := openroad -no_splash -exit -threads 4
TIMING_PYTHON          ?= python3

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
TIMING_MODES           ?= func shift
TIMING_CORNERS         ?= SS TT FF
TIMING_ROLES           ?= SS:slow TT:typical FF:fast
TIMING_SKEW_MODE       ?= func
TIMING_PATHS           ?= 10
TIMING_UNANNOTATED     ?= 20
TIMING_SKEW_EXCLUDE    ?= core_clk olink_clk *rst_n scan_en scan_in*
# The ECO revision's flat timing reads the ECO SDCs (eco_func.sdc, eco_shift.sdc).
TIMING_SDC_PREFIX      ?=

# ----------------------------------------------------------------------------
# Bars and pending keys
# ----------------------------------------------------------------------------
# Flat slack may lie at most TIMING_FLAT_TOLERANCE ps below the lower of the
# two levels' own slack. Percentages are of each level's cells (SLVT) and of
# the slice core (starting utilization, in points either side).
TIMING_FLAT_TOLERANCE        ?= 5.0
TIMING_BOUNDARY_AIM          ?= 45.0
TIMING_SLVT_LIMIT            ?= 28.0
TIMING_START_UTILIZATION     ?= 52.0
TIMING_UTILIZATION_TOLERANCE ?= 1.0

TIMING_PENDING         ?= signoff/pending
TIMING_FLAT_NAME       ?= flat-timing
TIMING_FLAT_KEY        ?= flat_timing
TIMING_SKEW_KEY        ?= port_register_skew
TIMING_VT_KEY          ?= vt_mix
TIMING_UTILIZATION_KEY ?= utilization
VERDICTS               ?= $(BUILD)/verdicts

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# TIMING_INPUTS = dev takes the snapshot that timing-dev writes: globally
# routed databases, their netlists and estimated parasitics, and no sign-off
# figures.
TIMING_INPUTS          ?= final
ifeq ($(TIMING_INPUTS),dev)
TIMING_TOP_NETLIST     ?= $(TIMING)/dev/salerno_vse_detail.v
TIMING_SLICE_NETLIST   ?= $(TIMING)/dev/slice_detail.v
TIMING_TOP_SPEF        ?= $(TIMING)/dev/salerno_vse/parasitics
TIMING_SLICE_SPEF      ?= $(TIMING)/dev/slice/parasitics
TIMING_TOP_REPORT      ?= none
TIMING_SLICE_REPORT    ?= none
TIMING_TOP_ODB         ?= $(TIMING)/dev/salerno_vse/groute.odb
TIMING_SLICE_ODB       ?= $(TIMING)/dev/slice/groute.odb
TIMING_SLICE_FLOORPLAN ?= $(TIMING)/dev/slice/floorplan.odb
TIMING_SLICE_VIEWS     ?= $(TIMING)/dev/slice
endif

TIMING_TOP_RUN         ?= $(BUILD)/signoff/salerno_vse
TIMING_SLICE_RUN       ?= $(BUILD)/signoff/slice
TIMING_TOP_NETLIST     ?= $(TIMING_TOP_RUN)/layout/final.v
TIMING_SLICE_NETLIST   ?= $(TIMING_SLICE_RUN)/layout/final.v
TIMING_TOP_SPEF        ?= $(TIMING_TOP_RUN)/parasitics
TIMING_SLICE_SPEF      ?= $(TIMING_SLICE_RUN)/parasitics
TIMING_TOP_REPORT      ?= $(TIMING_TOP_RUN)/report.json
TIMING_SLICE_REPORT    ?= $(TIMING_SLICE_RUN)/report.json
TIMING_TOP_ODB         ?= $(BUILD)/salerno_vse/eco.odb
TIMING_SLICE_ODB       ?= $(BUILD)/slice/eco.odb
TIMING_SLICE_FLOORPLAN ?= $(BUILD)/slice/floorplan.odb
TIMING_SLICE_VIEWS     ?= $(BUILD)/slice
TIMING_VT_ODBS         ?= $(TIMING_SLICE_ODB) $(TIMING_TOP_ODB)

timing_role             = $(patsubst $1:%,%,$(filter $1:%,$(TIMING_ROLES)))
timing_session_scripts := checks/timing/session.tcl checks/timing/libraries.tcl

# ----------------------------------------------------------------------------
# Session commands
# ----------------------------------------------------------------------------
# Each writes its log into its folder and prints the log's summary, so that
# a failed session shows its error. $1 is the folder, $2 the tool command.
timing_session = rm -rf $1 && mkdir -p $1 && start=$$(date +%s) && \
                 if $2 > $1/session.log 2>&1; then status=0; else status=1; fi; \
                 grep -E '^(summary|annotation|reference|Error)' $1/session.log || true; \
                 echo "time: $1 $$(($$(date +%s) - start)) s"; \
                 exit $$status

# Flat: $1 mode, $2 corner, $3 folder, $4 top netlist, $5 slice netlist,
# $6 top SPEF, $7 slice SPEF
timing_flat = MODE=$1 CORNER=$2 OUT=$3 TOP_NETLIST=$4 SLICE_NETLIST=$5 TOP_SPEF=$6 SLICE_SPEF=$7 \
              SDC=constraints/salerno_vse/$(TIMING_SDC_PREFIX)$1.sdc FLAT_SDC="$(wildcard checks/timing/flat_$1.sdc)" \
              UNANNOTATED_MAX=$(TIMING_UNANNOTATED) PATHS=$(TIMING_PATHS) \
              ARRIVALS=$(if $(filter $1,$(TIMING_SKEW_MODE)),1,0) SKEW_EXCLUDE="$(TIMING_SKEW_EXCLUDE)" \
              $(TIMING_STA) checks/timing/flat_timing.tcl

# One level: $1 level, $2 corner, $3 folder, $4 netlist, $5 SPEF, $6 views
timing_level = LEVEL=$1 CORNER=$2 OUT=$3 NETLIST=$4 SPEF=$5 VIEWS="$6" \
               SDC=constraints/$1/$(TIMING_SKEW_MODE).sdc UNANNOTATED_MAX=$(TIMING_UNANNOTATED) \
               SKEW_EXCLUDE="$(TIMING_SKEW_EXCLUDE)" $(TIMING_STA) checks/timing/level_skew.tcl

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
define timing_flat_rule
$(TIMING)/flat/$1/$2/figures.tsv: $(TIMING_TOP_NETLIST) $(TIMING_SLICE_NETLIST) $(TIMING_TOP_SPEF)/$2.spef \
                                  $(TIMING_SLICE_SPEF)/$2.spef constraints/salerno_vse/$(TIMING_SDC_PREFIX)$1.sdc \
                                  checks/timing/flat_timing.tcl $(wildcard checks/timing/flat_$1.sdc) $(timing_session_scripts)
	@$$(call timing_session,$$(@D),$$(call timing_flat,$1,$2,$$(@D),$(TIMING_TOP_NETLIST),$(TIMING_SLICE_NETLIST),$(TIMING_TOP_SPEF)/$2.spef,$(TIMING_SLICE_SPEF)/$2.spef))
endef

define timing_level_rule
$(TIMING)/level/$1/$2/arrivals.tsv: $3 $4/$2.spef $5 constraints/$1/$(TIMING_SKEW_MODE).sdc \
                                    checks/timing/level_skew.tcl $(timing_session_scripts)
	@$$(call timing_session,$$(@D),$$(call timing_level,$1,$2,$$(@D),$3,$4/$2.spef,$5))
endef

$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
  $(eval $(call timing_flat_rule,$(mode),$(corner)))))
$(foreach corner,$(TIMING_CORNERS),\
  $(eval $(call timing_level_rule,slice,$(corner),$(TIMING_SLICE_NETLIST),$(TIMING_SLICE_SPEF),))\
  $(eval $(call timing_level_rule,salerno_vse,$(corner),$(TIMING_TOP_NETLIST),$(TIMING_TOP_SPEF),$(TIMING_SLICE_VIEWS)/slice_$(call timing_role,$(corner)).lib)))

timing_flat_results  := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING)/flat/$(mode)/$(corner)/figures.tsv))
timing_level_results := $(foreach level,slice salerno_vse,$(foreach corner,$(TIMING_CORNERS),$(TIMING)/level/$(level)/$(corner)/arrivals.tsv))

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Each report ends with the check's verdict, PASS, OPEN or FAIL, which is
# also written to $(VERDICTS). A check exits 1 on FAIL alone.
.PHONY: flat-timing port-skew vt-mix utilization timing-dev
.PHONY: flat-timing-bad port-skew-bad vt-mix-bad utilization-bad boundary-split-bad timing-bad

# $1 report file, $2 command
timing_report = if $2 > $1; then status=0; else status=1; fi; cat $1; exit $$status

# $1 flat results, $2 top report, $3 slice report, $4 pending list, $5 verdict file
timing_flat_judge = $(TIMING_PYTHON) checks/timing/flat_report.py --out $1 \
                    --modes $(TIMING_MODES) --corners $(TIMING_CORNERS) --roles $(TIMING_ROLES) \
                    --top-report $2 --slice-report $3 --tolerance $(TIMING_FLAT_TOLERANCE) \
                    --name $(TIMING_FLAT_NAME) --key $(TIMING_FLAT_KEY) --pending $4 --verdict $5

# $1 boundary aim in ps, $2 pending list, $3 verdict file
timing_skew_judge = $(TIMING_PYTHON) checks/timing/skew_report.py --level-out $(TIMING)/level \
                    --flat-out $(TIMING)/flat --levels slice salerno_vse --corners $(TIMING_CORNERS) \
                    --mode $(TIMING_SKEW_MODE) --aim $1 --name port-skew --key $(TIMING_SKEW_KEY) --pending $2 --verdict $3

# $1 logs, $2 limit in percent, $3 name, $4 key, $5 pending list, $6 verdict file
timing_vt_judge = $(TIMING_PYTHON) checks/timing/layout_report.py vt-mix --logs $1 --limit $2 \
                  --name $3 --key $4 --pending $5 --verdict $6

# $1 logs, $2 target in percent, $3 pending list, $4 verdict file
timing_utilization_judge = $(TIMING_PYTHON) checks/timing/layout_report.py utilization --logs $1 --target $2 \
                           --tolerance $(TIMING_UTILIZATION_TOLERANCE) --name utilization \
                           --key $(TIMING_UTILIZATION_KEY) --pending $3 --verdict $4

flat-timing: $(timing_flat_results)
	@$(call timing_report,$(TIMING)/flat/report.txt,$(call timing_flat_judge,$(TIMING)/flat,$(TIMING_TOP_REPORT),$(TIMING_SLICE_REPORT),$(TIMING_PENDING),$(VERDICTS)/$(TIMING_FLAT_NAME)))

port-skew: $(timing_level_results) $(filter $(TIMING)/flat/$(TIMING_SKEW_MODE)/%,$(timing_flat_results))
	@$(call timing_report,$(TIMING)/level/report.txt,$(call timing_skew_judge,$(TIMING_BOUNDARY_AIM),$(TIMING_PENDING),$(VERDICTS)/port-skew))

# A session that cannot run leaves no summary, which the judgement fails.
vt-mix:
	@mkdir -p $(TIMING)/layout && rm -f $(TIMING)/layout/vt_mix*.log
	@logs=; index=0; \
	for odb in $(TIMING_VT_ODBS); do \
	  index=$$((index + 1)); log=$(TIMING)/layout/vt_mix_$$index.log; logs="$$logs $$log"; \
	  ODB=$$odb $(TIMING_OPENROAD) checks/timing/vt_mix.tcl > $$log 2>&1 || tail -3 $$log; \
	  sed -n '/^Threshold flavours/,$$p' $$log; echo; \
	done; \
	$(call timing_vt_judge,$$logs,$(TIMING_SLVT_LIMIT),vt-mix,$(TIMING_VT_KEY),$(TIMING_PENDING),$(VERDICTS)/vt-mix)

# Only the slice's floorplan is judged. The final figures are listed beside
# it, and a session that cannot run fails the check.
utilization:
	@mkdir -p $(TIMING)/layout && rm -f $(TIMING)/layout/utilization*.log
	@logs=; index=0; \
	for run in start:$(TIMING_SLICE_FLOORPLAN) final:$(TIMING_SLICE_ODB) final:$(TIMING_TOP_ODB); do \
	  index=$$((index + 1)); log=$(TIMING)/layout/utilization_$$index.log; logs="$$logs $$log"; \
	  STAGE=$${run%%:*} ODB=$${run#*:} $(TIMING_OPENROAD) checks/timing/utilization.tcl > $$log 2>&1 || tail -3 $$log; \
	  sed -n '/utilization of/,$$p' $$log; echo; \
	done; \
	$(call timing_utilization_judge,$$logs,$(TIMING_START_UTILIZATION),$(TIMING_PENDING),$(VERDICTS)/utilization)

# ----------------------------------------------------------------------------
# Slice boundary split
# ----------------------------------------------------------------------------
# The top's part of each slice port group, mode func at SS, flat, for the
# split of the slice's port budgets (TIMING_SETUP_UNCERTAINTY as in the SDC)
TIMING_SETUP_UNCERTAINTY ?= 26.2

.PHONY: boundary-split
$(TIMING)/split/top_part.tsv: $(TIMING_TOP_NETLIST) $(TIMING_SLICE_NETLIST) $(TIMING_TOP_SPEF)/SS.spef \
                              $(TIMING_SLICE_SPEF)/SS.spef constraints/salerno_vse/$(TIMING_SDC_PREFIX)func.sdc \
                              checks/timing/boundary_split.tcl checks/timing/flat_func.sdc $(timing_session_scripts)
	@$(call timing_session,$(@D),CORNER=SS OUT=$(@D) TOP_NETLIST=$(TIMING_TOP_NETLIST) SLICE_NETLIST=$(TIMING_SLICE_NETLIST) \
	  TOP_SPEF=$(TIMING_TOP_SPEF)/SS.spef SLICE_SPEF=$(TIMING_SLICE_SPEF)/SS.spef \
	  SDC=constraints/salerno_vse/$(TIMING_SDC_PREFIX)func.sdc FLAT_SDC=checks/timing/flat_func.sdc \
	  UNANNOTATED_MAX=$(TIMING_UNANNOTATED) SETUP_UNCERTAINTY=$(TIMING_SETUP_UNCERTAINTY) \
	  $(TIMING_STA) checks/timing/boundary_split.tcl)

boundary-split: $(TIMING)/split/top_part.tsv
	@cat $<

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each passes only when the script refuses its input with the named reason.
# $1 folder, $2 command, $3 expected message
timing_refuses = mkdir -p $1 && \
                 if $2 > $1/session.log 2>&1; then echo "accepted a bad input, see $1/session.log"; exit 1; fi; \
                 if grep -q "$3" $1/session.log; then echo "refused as expected: $$(grep -m1 "$3" $1/session.log)"; \
                 else echo "failed for another reason, see $1/session.log"; tail -3 $1/session.log; exit 1; fi

timing_first_corner   := $(firstword $(TIMING_CORNERS))
timing_bad_top_spef    = $(TIMING_TOP_SPEF)/$(timing_first_corner).spef
timing_bad_slice_spef  = $(TIMING_SLICE_SPEF)/$(timing_first_corner).spef
timing_bad_view        = $(TIMING_SLICE_VIEWS)/slice_$(call timing_role,$(timing_first_corner)).lib
timing_bad_spef        = $(call timing_flat,func,$(timing_first_corner),$(TIMING)/bad/flat_spef,$(TIMING_TOP_NETLIST),$(TIMING_SLICE_NETLIST),$(timing_bad_top_spef),$(TIMING)/bad/missing.spef)
timing_bad_link        = $(call timing_flat,func,$(timing_first_corner),$(TIMING)/bad/flat_link,$(TIMING_TOP_NETLIST),$(TIMING)/bad/flat_link/no_slice.v,$(timing_bad_top_spef),$(timing_bad_slice_spef))
timing_bad_skew        = $(call timing_level,salerno_vse,$(timing_first_corner),$(TIMING)/bad/skew_spef,$(TIMING_TOP_NETLIST),$(timing_bad_slice_spef),$(timing_bad_view))

# The judgements read an empty pending list, so that a miss is refused
# whatever signoff/pending holds.
timing_no_pending := $(TIMING)/bad/no_pending

$(timing_no_pending):
	@mkdir -p $(@D) && : > $@

# A missing slice SPEF and a slice netlist that holds no slice. Then a copy
# of the flat results with a setup miss at func SS, and the real results
# against both levels' reports with every slack 1 ns more than in their runs.
flat-timing-bad: $(timing_flat_results) $(timing_no_pending)
	@rm -rf $(TIMING)/bad/flat_spef $(TIMING)/bad/flat_link $(TIMING)/bad/flat_slack $(TIMING)/bad/flat_own
	@$(call timing_refuses,$(TIMING)/bad/flat_spef,$(timing_bad_spef),no SPEF (SLICE_SPEF))
	@mkdir -p $(TIMING)/bad/flat_link
	@echo "module unused; endmodule" > $(TIMING)/bad/flat_link/no_slice.v
	@$(call timing_refuses,$(TIMING)/bad/flat_link,$(timing_bad_link),unlinked instances.*slice)
	@mkdir -p $(TIMING)/bad/flat_slack $(TIMING)/bad/flat_own
	@cp -r $(addprefix $(TIMING)/flat/,$(TIMING_MODES)) $(TIMING)/bad/flat_slack/
	@sed -i 's/^setup_wns\t.*/setup_wns\t-5.0/' $(TIMING)/bad/flat_slack/func/$(timing_first_corner)/figures.tsv
	@$(call timing_refuses,$(TIMING)/bad/flat_slack,$(call timing_flat_judge,$(TIMING)/bad/flat_slack,$(TIMING_TOP_REPORT),$(TIMING_SLICE_REPORT),$(timing_no_pending),$(TIMING)/bad/flat_slack/verdict),^FAIL $(TIMING_FLAT_NAME): .*setup -5.0 ps at func $(timing_first_corner))
	@$(TIMING_PYTHON) checks/timing/bad_report.py --report $(TIMING_TOP_REPORT) --raise-ns 1.0 --out $(TIMING)/bad/flat_own/top.json
	@$(TIMING_PYTHON) checks/timing/bad_report.py --report $(TIMING_SLICE_REPORT) --raise-ns 1.0 --out $(TIMING)/bad/flat_own/slice.json
	@$(call timing_refuses,$(TIMING)/bad/flat_own,$(call timing_flat_judge,$(TIMING)/flat,$(TIMING)/bad/flat_own/top.json,$(TIMING)/bad/flat_own/slice.json,$(timing_no_pending),$(TIMING)/bad/flat_own/verdict),^FAIL $(TIMING_FLAT_NAME): .*ps below the own, over)

# The top's netlist with the slice's parasitics, and the real results
# against a boundary aim of 20 ps
port-skew-bad: $(timing_level_results) $(filter $(TIMING)/flat/$(TIMING_SKEW_MODE)/%,$(timing_flat_results)) $(timing_no_pending)
	@rm -rf $(TIMING)/bad/skew_spef $(TIMING)/bad/skew_aim
	@$(call timing_refuses,$(TIMING)/bad/skew_spef,$(timing_bad_skew),loaded drivers lack parasitics)
	@$(call timing_refuses,$(TIMING)/bad/skew_aim,$(call timing_skew_judge,20,$(timing_no_pending),$(TIMING)/bad/skew_aim/verdict),^FAIL port-skew: .*mean skew over the aim of 20 ps)

# A copy of the slice floorplan with a cell of no flavour, and the slice's
# signed-off layout at a limit of 10%
vt-mix-bad: $(timing_no_pending)
	@rm -rf $(TIMING)/bad/vt_mix $(TIMING)/bad/vt_limit
	@mkdir -p $(TIMING)/bad/vt_mix $(TIMING)/bad/vt_limit
	@ODB=$(TIMING_SLICE_FLOORPLAN) OUT=$(TIMING)/bad/vt_mix/flavour.odb $(TIMING_OPENROAD) checks/timing/bad_flavour.tcl \
	  > $(TIMING)/bad/vt_mix/make.log 2>&1 || { tail -3 $(TIMING)/bad/vt_mix/make.log; exit 1; }
	@$(call timing_refuses,$(TIMING)/bad/vt_mix,ODB=$(TIMING)/bad/vt_mix/flavour.odb $(TIMING_OPENROAD) checks/timing/vt_mix.tcl,no known threshold flavour: INVx1_ASAP7_75t (1))
	@ODB=$(TIMING_SLICE_ODB) $(TIMING_OPENROAD) checks/timing/vt_mix.tcl > $(TIMING)/bad/vt_limit/vt_mix.log 2>&1 || \
	  { tail -3 $(TIMING)/bad/vt_limit/vt_mix.log; exit 1; }
	@$(call timing_refuses,$(TIMING)/bad/vt_limit,$(call timing_vt_judge,$(TIMING)/bad/vt_limit/vt_mix.log,10,vt-mix,$(TIMING_VT_KEY),$(timing_no_pending),$(TIMING)/bad/vt_limit/verdict),^FAIL vt-mix: .*slice over 10%)

# The floorplan, whose cells are not placed yet, taken as a final layout,
# and the slice floorplan against a starting utilization of 60%
utilization-bad: $(timing_no_pending)
	@rm -rf $(TIMING)/bad/utilization $(TIMING)/bad/utilization_target
	@$(call timing_refuses,$(TIMING)/bad/utilization,STAGE=final ODB=$(TIMING_SLICE_FLOORPLAN) $(TIMING_OPENROAD) checks/timing/utilization.tcl,instances are not placed)
	@mkdir -p $(TIMING)/bad/utilization_target
	@STAGE=start ODB=$(TIMING_SLICE_FLOORPLAN) $(TIMING_OPENROAD) checks/timing/utilization.tcl \
	  > $(TIMING)/bad/utilization_target/utilization.log 2>&1 || { tail -3 $(TIMING)/bad/utilization_target/utilization.log; exit 1; }
	@$(call timing_refuses,$(TIMING)/bad/utilization_target,$(call timing_utilization_judge,$(TIMING)/bad/utilization_target/utilization.log,60,$(timing_no_pending),$(TIMING)/bad/utilization_target/verdict),^FAIL utilization: .*slice outside 59% to 61%)

# The top part of the boundary split with no slice SPEF
boundary-split-bad:
	@rm -rf $(TIMING)/bad/split
	@$(call timing_refuses,$(TIMING)/bad/split,CORNER=SS OUT=$(TIMING)/bad/split TOP_NETLIST=$(TIMING_TOP_NETLIST) \
	  SLICE_NETLIST=$(TIMING_SLICE_NETLIST) TOP_SPEF=$(TIMING_TOP_SPEF)/SS.spef SLICE_SPEF=$(TIMING)/bad/missing.spef \
	  SDC=constraints/salerno_vse/func.sdc FLAT_SDC=checks/timing/flat_func.sdc UNANNOTATED_MAX=$(TIMING_UNANNOTATED) \
	  SETUP_UNCERTAINTY=$(TIMING_SETUP_UNCERTAINTY) $(TIMING_STA) checks/timing/boundary_split.tcl,no SPEF (SLICE_SPEF))

timing-bad: flat-timing-bad port-skew-bad vt-mix-bad utilization-bad boundary-split-bad

# ----------------------------------------------------------------------------
# Development inputs
# ----------------------------------------------------------------------------
# Globally routed databases and their netlists, with parasitics estimated
# from the global routes. One estimate serves every corner.
timing-dev:
	@mkdir -p $(TIMING)/dev/slice/parasitics $(TIMING)/dev/salerno_vse/parasitics
	cp $(BUILD)/nets/slice_detail.v $(BUILD)/nets/salerno_vse_detail.v $(TIMING)/dev/
	cp $(BUILD)/slice/floorplan.odb $(BUILD)/slice/groute.odb $(BUILD)/slice/slice_*.lib $(TIMING)/dev/slice/
	cp $(BUILD)/salerno_vse/floorplan.odb $(BUILD)/salerno_vse/groute.odb $(TIMING)/dev/salerno_vse/
	@for level in slice salerno_vse; do \
	  folder=$(TIMING)/dev/$$level/parasitics; \
	  ODB=$(TIMING)/dev/$$level/groute.odb SPEF=$$folder/$(timing_first_corner).spef \
	    $(TIMING_OPENROAD) checks/timing/dev_parasitics.tcl > $$folder/estimate.log 2>&1 || \
	    { tail -3 $$folder/estimate.log; exit 1; }; \
	  grep "^summary" $$folder/estimate.log; \
	  for corner in $(filter-out $(timing_first_corner),$(TIMING_CORNERS)); do \
	    ln -sf $(timing_first_corner).spef $$folder/$$corner.spef; \
	  done; \
	done
