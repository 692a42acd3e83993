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
.PHONY: flat-timing port-skew vt-mix utilization timing-dev
.PHONY: flat-timing-bad port-skew-bad vt-mix-bad utilization-bad boundary-split-bad timing-bad

# $1 report file, $2 command
timing_report = if $2 > $1; then status=0; else status=1; fi; cat $1; exit $$status

timing_flat_report = $(TIMING_PYTHON) checks/timing/flat_report.py --out $(TIMING)/flat \
                     --modes $(TIMING_MODES) --corners $(TIMING_CORNERS) --roles $(TIMING_ROLES) \
                     --top-report $(TIMING_TOP_REPORT) --slice-report $(TIMING_SLICE_REPORT)
timing_skew_report = $(TIMING_PYTHON) checks/timing/skew_report.py --level-out $(TIMING)/level \
                     --flat-out $(TIMING)/flat --levels slice salerno_vse --corners $(TIMING_CORNERS) \
                     --mode $(TIMING_SKEW_MODE)

flat-timing: $(timing_flat_results)
	@$(call timing_report,$(TIMING)/flat/report.txt,$(timing_flat_report))

port-skew: $(timing_level_results) $(filter $(TIMING)/flat/$(TIMING_SKEW_MODE)/%,$(timing_flat_results))
	@$(call timing_report,$(TIMING)/level/report.txt,$(timing_skew_report))

vt-mix:
	@mkdir -p $(TIMING)/layout
	@for odb in $(TIMING_VT_ODBS); do \
	  ODB=$$odb $(TIMING_OPENROAD) checks/timing/vt_mix.tcl > $(TIMING)/layout/vt_mix.log 2>&1 || \
	    { tail -3 $(TIMING)/layout/vt_mix.log; exit 1; }; \
	  sed -n '/^Threshold flavours/,$$p' $(TIMING)/layout/vt_mix.log; echo; \
	done

utilization:
	@mkdir -p $(TIMING)/layout
	@for run in start:$(TIMING_SLICE_FLOORPLAN) final:$(TIMING_SLICE_ODB) final:$(TIMING_TOP_ODB); do \
	  STAGE=$${run%%:*} ODB=$${run#*:} $(TIMING_OPENROAD) checks/timing/utilization.tcl > $(TIMING)/layout/utilization.log 2>&1 || \
	    { tail -3 $(TIMING)/layout/utilization.log; exit 1; }; \
	  sed -n '/utilization of/,$$p' $(TIMING)/layout/utilization.log; echo; \
	done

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

# A missing slice SPEF, and a slice netlist that holds no slice
flat-timing-bad:
	@rm -rf $(TIMING)/bad/flat_spef $(TIMING)/bad/flat_link
	@$(call timing_refuses,$(TIMING)/bad/flat_spef,$(timing_bad_spef),no SPEF (SLICE_SPEF))
	@mkdir -p $(TIMING)/bad/flat_link
	@echo "module unused; endmodule" > $(TIMING)/bad/flat_link/no_slice.v
	@$(call timing_refuses,$(TIMING)/bad/flat_link,$(timing_bad_link),unlinked instances.*slice)

# The top's netlist with the slice's parasitics
port-skew-bad:
	@rm -rf $(TIMING)/bad/skew_spef
	@$(call timing_refuses,$(TIMING)/bad/skew_spef,$(timing_bad_skew),loaded drivers lack parasitics)

# A copy of the slice floorplan with a cell of no flavour
vt-mix-bad:
	@rm -rf $(TIMING)/bad/vt_mix
	@mkdir -p $(TIMING)/bad/vt_mix
	@ODB=$(TIMING_SLICE_FLOORPLAN) OUT=$(TIMING)/bad/vt_mix/flavour.odb $(TIMING_OPENROAD) checks/timing/bad_flavour.tcl \
	  > $(TIMING)/bad/vt_mix/make.log 2>&1 || { tail -3 $(TIMING)/bad/vt_mix/make.log; exit 1; }
	@$(call timing_refuses,$(TIMING)/bad/vt_mix,ODB=$(TIMING)/bad/vt_mix/flavour.odb $(TIMING_OPENROAD) checks/timing/vt_mix.tcl,no known threshold flavour: INVx1_ASAP7_75t (1))

# The floorplan, whose cells are not placed yet, taken as a final layout
utilization-bad:
	@rm -rf $(TIMING)/bad/utilization
	@$(call timing_refuses,$(TIMING)/bad/utilization,STAGE=final ODB=$(TIMING_SLICE_FLOORPLAN) $(TIMING_OPENROAD) checks/timing/utilization.tcl,instances are not placed)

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
