# ============================================================================
# revision.mk : ECO rounds of the 1.188 GHz revision
# ============================================================================

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# Every level's rounds start from its signed-off eco stage. Round N reads
# sign-off's parasitics of round N-1, and the last round stands as rev.*.
REV_ROUNDS_slice       := rev1 rev2 rev3 rev4 rev5
REV_ROUNDS_salerno_vse := rev1

# The revision's slice views (rule in the Makefile's hand-off part), read by
# the top's rounds
rev_slice_views := $(addprefix $(BUILD)/slice/,rev_slice.lef rev_slice_slow.lib rev_slice_typical.lib rev_slice_fast.lib)

REV_CLOCK_SLEW    := 57.0

# Every round that routes keeps the wires of neighbours' nets that run
# beside a clock wire (flow/common/eco.tcl), so that the clock keeps its
# coupling. Rerouted, one such net moved a flop's clock by 1.05 ps.
REV_KEEP_CLOCK_NEIGHBOURS := 1

# A resized flop may move the other pins of its clock net by this much in
# the sizing session (ps), which leaves room within REV_ARRIVAL_LIMIT for
# the leaf net's new wire. The session counts from its own round's start,
# so a later round whose sizes would add to round 4's moves takes 0, which
# leaves every flop at its size.
REV_SIZING_ARRIVAL := 0.7
REV_TOUCHED_LIMIT := 4.0
REV_SLVT_LIMIT    := 32.0

# Settings by round: margins in ps, the setup repair's moves in order
# (empty: the tool's own sequence, none: no repair), the most pins of a
# neighbour's net that is rerouted (0: every one), threshold swaps alone
# (1: no route), nets rerouted besides, and registers held as they are (1).
# A round of swaps alone cannot repair hold, so its hold margin is 0 and a
# hold miss stops it. Three settings are optional: flops on paths under the
# setup margin swapped to SLVT ahead of the repair (1), nets whose loads are
# isolated behind a buffer, and sizes chosen on sign-off's parasitics (1).
REV_SETUP_MARGIN_slice_rev1       := 10.0
REV_HOLD_MARGIN_slice_rev1        := 0.0
REV_SETUP_MOVES_slice_rev1        := vt_swap
REV_NEIGHBOUR_PINS_slice_rev1     := 16
REV_SWAP_ONLY_slice_rev1          := 1
REV_REROUTE_NETS_slice_rev1       :=
REV_KEEP_REGISTERS_slice_rev1     := 0

REV_SETUP_MARGIN_slice_rev2       := 10.0
REV_HOLD_MARGIN_slice_rev2        := 5.0
REV_SETUP_MOVES_slice_rev2        := vt_swap,sizeup,clone
REV_NEIGHBOUR_PINS_slice_rev2     := 16
REV_SWAP_ONLY_slice_rev2          := 0
REV_REROUTE_NETS_slice_rev2       :=
REV_KEEP_REGISTERS_slice_rev2     := 1

REV_SETUP_MARGIN_slice_rev3       := 10.0
REV_HOLD_MARGIN_slice_rev3        := 5.0
REV_SETUP_MOVES_slice_rev3        := none
REV_NEIGHBOUR_PINS_slice_rev3     := 16
REV_SWAP_ONLY_slice_rev3          := 0
REV_REROUTE_NETS_slice_rev3       :=
REV_KEEP_REGISTERS_slice_rev3     := 1
REV_REGISTER_SWAPS_slice_rev3     := 1

REV_SETUP_MARGIN_slice_rev4       := 10.0
REV_HOLD_MARGIN_slice_rev4        := 5.0
REV_SETUP_MOVES_slice_rev4        := none
REV_NEIGHBOUR_PINS_slice_rev4     := 16
REV_SWAP_ONLY_slice_rev4          := 0
REV_REROUTE_NETS_slice_rev4       :=
REV_KEEP_REGISTERS_slice_rev4     := 1
REV_SIZING_slice_rev4             := 1

REV_SETUP_MARGIN_slice_rev5       := 10.0
REV_HOLD_MARGIN_slice_rev5        := 5.0
REV_SETUP_MOVES_slice_rev5        := none
REV_NEIGHBOUR_PINS_slice_rev5     := 16
REV_SWAP_ONLY_slice_rev5          := 0
REV_REROUTE_NETS_slice_rev5       :=
REV_KEEP_REGISTERS_slice_rev5     := 1
REV_SIZING_slice_rev5             := 1
REV_SIZING_ARRIVAL_slice_rev5     := 0.0

# Named nets of the slice layout at commit 091519d, where rounds 2, 3 and 5
# rerouted and isolated them. Net names change with every synthesis, so the
# settings are kept under names that no round reads.
REV_REROUTE_NETS_slice_rev2_091519d := net7231
REV_ISOLATE_NETS_slice_rev3_091519d := _25522_ _16932_ _07882_ _41769_
REV_ISOLATE_NETS_slice_rev5_091519d := u_splat.g_view[1].g_bank[1].u_bank.open_cover[4]

REV_SETUP_MARGIN_salerno_vse_rev1 := 10.0
REV_HOLD_MARGIN_salerno_vse_rev1  := 0.0
REV_SETUP_MOVES_salerno_vse_rev1  := vt_swap
REV_NEIGHBOUR_PINS_salerno_vse_rev1 := 16
REV_SWAP_ONLY_salerno_vse_rev1    := 1
REV_REROUTE_NETS_salerno_vse_rev1 :=
REV_KEEP_REGISTERS_salerno_vse_rev1 := 0

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------
# The base databases, their sign-off runs and the slice views that the top's
# setup reads belong to the base flow. Make must never remake them here, so
# the first round's stamp hashes them as plain files and names none of them
# as a prerequisite. A missing one stops the stamp.
rev_toml_slice       := slice_eco
rev_toml_salerno_vse := salerno_vse_eco

rev_extraction = $1/report.json $(foreach corner,SS TT FF,$1/parasitics/$(corner).spef)
rev_views      = $(if $(filter salerno_vse,$1),$(rev_slice_views))
rev_view_lef   = $(filter %.lef,$(call rev_views,$1))
rev_view_prefix = $(if $(filter salerno_vse,$1),BLOCK_VIEW_PREFIX=rev_)
rev_base       = $(BUILD)/$1/eco.odb $(call rev_extraction,$(BUILD)/signoff/$1)

# $1 level, $2 round, $3 start stem, $4 sign-off run of the start
rev_settings = ECO_FROM=$3 ECO_TO=$2 ECO_SIGNOFF=$4 \
               ECO_FUNC_SDC=constraints/$1/eco_func.sdc ECO_SHIFT_SDC=constraints/$1/eco_shift.sdc \
               ECO_SETUP_MARGIN=$(REV_SETUP_MARGIN_$1_$2) ECO_HOLD_MARGIN=$(REV_HOLD_MARGIN_$1_$2) \
               ECO_SETUP_MOVES=$(REV_SETUP_MOVES_$1_$2) ECO_NEIGHBOUR_NET_PINS=$(REV_NEIGHBOUR_PINS_$1_$2) \
               ECO_SWAP_ONLY=$(REV_SWAP_ONLY_$1_$2) ECO_REROUTE_NETS="$(REV_REROUTE_NETS_$1_$2)" \
               ECO_KEEP_REGISTERS=$(REV_KEEP_REGISTERS_$1_$2) \
               ECO_CLOCK_SLEW=$(REV_CLOCK_SLEW) ECO_CLOCK_NETS= $(call rev_view_prefix,$1) \
               ECO_KEEP_CLOCK_NEIGHBOURS=$(REV_KEEP_CLOCK_NEIGHBOURS) \
               $(if $(filter 1,$(REV_REGISTER_SWAPS_$1_$2)),ECO_REGISTER_LIST=$(BUILD)/$1/$2_registers.txt) \
               $(if $(filter 1,$(REV_SIZING_$1_$2)),ECO_RESIZE_LIST=$(BUILD)/$1/$2_sizes.txt ECO_ARRIVAL_LIMIT=$(or $(REV_SIZING_ARRIVAL_$1_$2),$(REV_SIZING_ARRIVAL))) \
               $(if $(REV_ISOLATE_NETS_$1_$2),ECO_ISOLATE_NETS="$(REV_ISOLATE_NETS_$1_$2)")

# ----------------------------------------------------------------------------
# One round and its extraction
# ----------------------------------------------------------------------------
# Under make signoff, the first round waits for the base's sign-off run of
# its level, whose extraction it reads. Alone (make rev), the rounds take
# the base's run as it stands in build/signoff.
rev_after_base = $(if $(filter signoff,$(MAKECMDGOALS)),$(if $(filter slice,$1),signoff-slice,signoff-top))

# $1 level, $2 round, $3 start stem, $4 sign-off run of the start. A sign-off
# report changes with every run, if only in its times, so the stamp hashes
# the parasitics and leaves the report out.
define rev_round
$(BUILD)/$1/$2.stamp: $(if $(filter eco,$3),,$4/report.json) $(call rev_view_lef,$1) \
                      flow/common/setup.tcl flow/$1/setup.tcl flow/common/eco.tcl flow/common/checks.tcl \
                      $(if $(filter 1,$(REV_REGISTER_SWAPS_$1_$2)),flow/common/eco_registers.tcl) \
                      $(if $(filter 1,$(REV_SIZING_$1_$2)),flow/common/eco_sizing.tcl) \
                      constraints/$1/eco_func.sdc constraints/$1/eco_shift.sdc \
                      constraints/$1/func.sdc constraints/$1/shift.sdc FORCE \
                      $(if $(filter eco,$3),$(if $(call rev_after_base,$1),| $(call rev_after_base,$1)))
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@{ $(stamp_hash) $(filter-out %/report.json,$(if $(filter eco,$3),$(call rev_base,$1),$(BUILD)/$1/$3.odb $(call rev_extraction,$4))) \
	     $(call rev_views,$1) $$(filter-out FORCE %/report.json $(call rev_views,$1),$$^); \
	   echo '$(call rev_settings,$1,$2,$3,$4)'; } > $$@.$$$$$$$$.new; \
	if cmp -s $$@.$$$$$$$$.new $$@; then rm $$@.$$$$$$$$.new; else mv $$@.$$$$$$$$.new $$@; fi

# A round of swaps alone lists its swaps in one session and applies them to
# the start database in a second. A round with register swaps or sizing
# lists its flops or sizes in a session of its own, since the func SDC read
# there would stay in force in the stage's shift mode.
$(BUILD)/$1/$2.odb: $(BUILD)/$1/$2.stamp
	start=$$$$(date +%s); \
	$(if $(filter 1,$(REV_REGISTER_SWAPS_$1_$2)),$(call rev_settings,$1,$2,$3,$4) LEVEL=$1 $(OPENROAD) \
	  flow/common/eco_registers.tcl 2>&1 | tee $(BUILD)/$1/logs/$2_registers.log;) \
	$(if $(filter 1,$(REV_SIZING_$1_$2)),$(call rev_settings,$1,$2,$3,$4) LEVEL=$1 $(OPENROAD) \
	  flow/common/eco_sizing.tcl 2>&1 | tee $(BUILD)/$1/logs/$2_sizing.log;) \
	$(call rev_settings,$1,$2,$3,$4) LEVEL=$1 $(OPENROAD) flow/common/eco.tcl 2>&1 | tee $(BUILD)/$1/logs/$2.log; \
	$(if $(filter 1,$(REV_SWAP_ONLY_$1_$2)),$(call rev_settings,$1,$2,$3,$4) ECO_SWAP_LIST=$(BUILD)/$1/$2_swaps.txt \
	  LEVEL=$1 $(OPENROAD) flow/common/eco.tcl 2>&1 | tee -a $(BUILD)/$1/logs/$2.log;) \
	echo "time: $1 $2 $$$$(($$$$(date +%s) - start)) s" | tee -a $(BUILD)/$1/logs/$2.log
	@if grep -q -E "checkConnectivity break|pin not visited" $(BUILD)/$1/logs/$2.log; then \
	  echo "$2: the router left open nets, see $(BUILD)/$1/logs/$2.log"; rm -f $$@; exit 1; fi

$(BUILD)/$1/$2.def $(BUILD)/$1/$2.v $(BUILD)/$1/$2.spef: $(BUILD)/$1/$2.odb ;

$(BUILD)/signoff/$1_$2/report.json: $(BUILD)/$1/$2.gds signoff/$(rev_toml_$1).toml
	$(SIGNOFF) run signoff/$(rev_toml_$1).toml -D round=$2 --only parasitics -j $(THREADS) --out $(BUILD)/signoff/$1_$2

$(foreach corner,SS TT FF,$(BUILD)/signoff/$1_$2/parasitics/$(corner).spef): $(BUILD)/signoff/$1_$2/report.json ;

$(BUILD)/$1/reports/$2_timing.txt: $(BUILD)/$1/$2.odb $(BUILD)/signoff/$1_$2/report.json \
                                   flow/common/eco_timing.tcl flow/common/report.tcl
	LEVEL=$1 ODB=$(BUILD)/$1/$2.odb PARASITICS=$(BUILD)/signoff/$1_$2/parasitics $(call rev_view_prefix,$1) \
	  $(OPENROAD) flow/common/eco_timing.tcl > $(BUILD)/$1/logs/$2_timing.log 2>&1
	grep "^timing:" $(BUILD)/$1/logs/$2_timing.log | tee $$@
endef

# $1 level, $2 rounds left, $3 start stem
define rev_rounds
$(if $2,$(call rev_round,$1,$(firstword $2),$3,$(if $(filter eco,$3),$(BUILD)/signoff/$1,$(BUILD)/signoff/$1_$3))
$(call rev_rounds,$1,$(wordlist 2,$(words $2),$2),$(firstword $2)))
endef

$(foreach level,slice salerno_vse,$(eval $(call rev_rounds,$(level),$(REV_ROUNDS_$(level)),eco)))

# Every round is streamed for its extraction run. The top merges the
# revision's slice.
$(foreach round,$(sort $(REV_ROUNDS_slice) $(REV_ROUNDS_salerno_vse)),\
  $(eval $(call gds_rule,$(round),$(BUILD)/slice/rev.gds,$(BUILD)/slice/rev_slice.lef)))

# ----------------------------------------------------------------------------
# Last round
# ----------------------------------------------------------------------------
# The database is copied last, so that it stands for all four files.
define rev_result
$(BUILD)/$1/rev.odb: $(BUILD)/$1/$(lastword $(REV_ROUNDS_$1)).odb
	for ext in def v spef odb; do cp $(BUILD)/$1/$(lastword $(REV_ROUNDS_$1)).$$$$ext $(BUILD)/$1/rev.$$$$ext; done

$(BUILD)/$1/rev.def $(BUILD)/$1/rev.v $(BUILD)/$1/rev.spef: $(BUILD)/$1/rev.odb ;
endef

$(foreach level,slice salerno_vse,$(eval $(call rev_result,$(level))))

# ----------------------------------------------------------------------------
# Slack by round
# ----------------------------------------------------------------------------
# Each database with sign-off's parasitics of it, the base included, at SS
# for setup and at SS and FF for hold in both modes

$(BUILD)/%/reports/rev0_timing.txt: flow/common/eco_timing.tcl flow/common/report.tcl
	@mkdir -p $(@D) $(BUILD)/$*/logs
	LEVEL=$* ODB=$(BUILD)/$*/eco.odb PARASITICS=$(BUILD)/signoff/$*/parasitics \
	  $(OPENROAD) flow/common/eco_timing.tcl > $(BUILD)/$*/logs/rev0_timing.log 2>&1
	grep "^timing:" $(BUILD)/$*/logs/rev0_timing.log | tee $@

.PHONY: rev-timing-slice rev-timing-top
rev-timing-slice: $(foreach stem,rev0 $(REV_ROUNDS_slice),$(BUILD)/slice/reports/$(stem)_timing.txt)
rev-timing-top:   $(foreach stem,rev0 $(REV_ROUNDS_salerno_vse),$(BUILD)/salerno_vse/reports/$(stem)_timing.txt)

.PHONY: rev rev-slice rev-top
rev:       gds-rev
rev-slice: $(BUILD)/slice/rev.gds
rev-top:   $(BUILD)/salerno_vse/rev.gds

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# A resized flop keeps its leaf net, whose wire is routed again. Every other
# pin of the clock network must keep its arrival at SS within
# REV_ARRIVAL_LIMIT of the base eco stage, each layout timed with sign-off's
# extraction of it (the last round's extraction run for the revision).
REV_ARRIVAL_LIMIT := 1.0

rev_last        = $(lastword $(REV_ROUNDS_$1))
rev_arrivals    = LEVEL=$1 ODB=$2 SPEF=$3 OUT=$4 $(OPENROAD) checks/eco/clock_arrivals.tcl > $4.log 2>&1 \
                  || { tail -3 $4.log; exit 1; }; grep "^summary" $4.log

define rev_arrival_rules
$(BUILD)/$1/reports/base_arrivals.tsv: $(BUILD)/$1/eco.odb $(BUILD)/signoff/$1/parasitics/SS.spef checks/eco/clock_arrivals.tcl
	@$$(call rev_arrivals,$1,$(BUILD)/$1/eco.odb,$(BUILD)/signoff/$1/parasitics/SS.spef,$$@)

$(BUILD)/$1/reports/rev_arrivals.tsv: $(BUILD)/$1/$(call rev_last,$1).odb \
                                      $(BUILD)/signoff/$1_$(call rev_last,$1)/parasitics/SS.spef checks/eco/clock_arrivals.tcl
	@$$(call rev_arrivals,$1,$(BUILD)/$1/$(call rev_last,$1).odb,$(BUILD)/signoff/$1_$(call rev_last,$1)/parasitics/SS.spef,$$@)
endef

$(foreach level,slice salerno_vse,$(eval $(call rev_arrival_rules,$(level))))

.PHONY: clock-arrivals-rev-slice clock-arrivals-rev-top clock-arrivals-rev-bad
clock-arrivals-rev-slice clock-arrivals-rev-top: clock-arrivals-rev-%: \
    $$(BUILD)/$$(subst top,salerno_vse,$$*)/reports/base_arrivals.tsv $$(BUILD)/$$(subst top,salerno_vse,$$*)/reports/rev_arrivals.tsv \
    checks/eco/compare_arrivals.py
	@mkdir -p $(VERDICTS)
	@$(PYTHON) checks/eco/compare_arrivals.py --before $(word 1,$^) --after $(word 2,$^) --limit-ps $(REV_ARRIVAL_LIMIT) \
	  --name $@ --pending $(TIMING_PENDING) --verdict $(VERDICTS)/$@ | tee $(dir $(word 2,$^))rev_arrivals.rpt

# The slice's revision, whose register swaps move arrivals by a fraction of
# a picosecond, must be refused at a limit of 0.
clock-arrivals-rev-bad: $(BUILD)/slice/reports/base_arrivals.tsv $(BUILD)/slice/reports/rev_arrivals.tsv $(timing_no_pending)
	@mkdir -p $(BUILD)/eco/bad
	@if $(PYTHON) checks/eco/compare_arrivals.py --before $(word 1,$^) --after $(word 2,$^) --limit-ps 0 \
	  --name clock-arrivals-rev-slice --pending $(timing_no_pending) --verdict $(BUILD)/eco/bad/arrivals.verdict \
	  > $(BUILD)/eco/bad/arrivals.out; then echo "clock-arrivals: accepted the revision at 0 ps"; exit 1; fi
	@if grep -q "^FAIL arrival at .* changed by" $(BUILD)/eco/bad/arrivals.out; then \
	  echo "clock-arrivals: refused as expected: $$(grep -m1 '^FAIL' $(BUILD)/eco/bad/arrivals.out)"; \
	else echo "clock-arrivals: refused for another reason"; tail -3 $(BUILD)/eco/bad/arrivals.out; exit 1; fi

# ----------------------------------------------------------------------------
# Limits of the revision
# ----------------------------------------------------------------------------
# Cells that all rounds together touched, against the base eco stage, with
# macros and clock tree unchanged and no leaf net named
.PHONY: touched-rev-slice touched-rev-top vt-mix-rev-slice vt-mix-rev-top vt-mix-rev-bad

touched-rev-slice touched-rev-top: touched-rev-%: $$(BUILD)/$$(subst top,salerno_vse,$$*)/rev.odb checks/eco/touched.tcl
	@level=$(subst top,salerno_vse,$*); \
	BEFORE=$(BUILD)/$$level/eco.odb AFTER=$< CLOCK_NETS='' LIMIT_PCT=$(REV_TOUCHED_LIMIT) \
	  REPORT=$(BUILD)/$$level/reports/rev_touched.rpt $(OPENROAD) checks/eco/touched.tcl \
	  > $(BUILD)/$$level/logs/rev_touched.log 2>&1 || { grep -E "^(FAIL|summary|Error)" $(BUILD)/$$level/logs/rev_touched.log; exit 1; }; \
	sed -n '1,/^$$/d; /^$$/q; p' $(BUILD)/$$level/reports/rev_touched.rpt; grep "^summary" $(BUILD)/$$level/logs/rev_touched.log

# The slice's revision, which touches over 0.5% of its cells, must be
# refused at a limit of 0.5%.
.PHONY: touched-rev-bad
touched-rev-bad: $(BUILD)/slice/rev.odb checks/eco/touched.tcl
	@mkdir -p $(BUILD)/eco/bad
	@if BEFORE=$(BUILD)/slice/eco.odb AFTER=$< CLOCK_NETS='' LIMIT_PCT=0.5 REPORT=$(BUILD)/eco/bad/rev_touched.rpt \
	  $(OPENROAD) checks/eco/touched.tcl > $(BUILD)/eco/bad/rev_touched.log 2>&1; then \
	  echo "touched-rev: accepted the slice's revision at 0.5%"; exit 1; fi
	@if grep -q "^FAIL .*% of the cells touched, over 0.50%" $(BUILD)/eco/bad/rev_touched.log; then \
	  echo "touched-rev: refused as expected: $$(grep -m1 '^FAIL' $(BUILD)/eco/bad/rev_touched.log)"; \
	else echo "touched-rev: refused for another reason"; tail -3 $(BUILD)/eco/bad/rev_touched.log; exit 1; fi

# SLVT share of the cells against its limit. $1 database, $2 limit in
# percent, $3 log, $4 check, $5 pending list, $6 verdict file
REV_SLVT_KEY := vt_mix_rev

rev_vt_check = ODB=$1 $(OPENROAD) checks/timing/vt_mix.tcl > $3 2>&1 || tail -3 $3; \
               sed -n '/^Threshold flavours/,$$p' $3; \
               $(call timing_vt_judge,$3,$2,$4,$(REV_SLVT_KEY),$5,$6)

vt-mix-rev-slice vt-mix-rev-top: vt-mix-rev-%: $$(BUILD)/$$(subst top,salerno_vse,$$*)/rev.odb checks/timing/vt_mix.tcl
	@$(call rev_vt_check,$<,$(REV_SLVT_LIMIT),$(BUILD)/$(subst top,salerno_vse,$*)/logs/rev_vt_mix.log,$@,$(TIMING_PENDING),$(VERDICTS)/$@)

# The base slice, whose SLVT share is over 10%, must be refused at 10%.
vt-mix-rev-bad: $(timing_no_pending)
	@mkdir -p $(BUILD)/eco/bad
	@if ( $(call rev_vt_check,$(BUILD)/slice/eco.odb,10.0,$(BUILD)/eco/bad/vt_mix.log,vt-mix-rev-slice,$(timing_no_pending),$(BUILD)/eco/bad/vt_mix.verdict) ) \
	    > $(BUILD)/eco/bad/vt_mix.out; then \
	  echo "vt-mix: accepted the base slice at 10%"; exit 1; fi
	@if grep -q "^FAIL vt-mix-rev-slice: .*slice over 10%" $(BUILD)/eco/bad/vt_mix.out; then \
	  echo "vt-mix: refused as expected: $$(grep '^FAIL' $(BUILD)/eco/bad/vt_mix.out)"; \
	else echo "vt-mix: refused for another reason"; tail -3 $(BUILD)/eco/bad/vt_mix.out; exit 1; fi

# ----------------------------------------------------------------------------
# Sign-off of the revision
# ----------------------------------------------------------------------------
# Each level's whole run keeps its exit status in a file, so that under
# make -k the top's run, whose levels check reads the slice's report, also
# follows a failed slice verdict. The phony targets write each run's verdict
# and, alone, fail on that status.
$(BUILD)/signoff/slice_eco.status: $(BUILD)/slice/rev.gds $(BUILD)/slice/rev.odb signoff/slice_eco.toml \
                                   signoff/slice.limits.toml
	@mkdir -p $(@D)
	if $(SIGNOFF) run signoff/slice_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/slice_eco.log 2>&1; \
	  then echo 0 > $@; else echo $$? > $@; fi
	@grep -E "^(PASS|FAIL|ERROR|N/A|SIGNOFF)|^ +(fail|error)" $(BUILD)/signoff/slice_eco.log || true

$(BUILD)/signoff/salerno_vse_eco.status: $(BUILD)/salerno_vse/rev.gds $(BUILD)/salerno_vse/rev.odb $(rev_slice_views) \
                                         $(BUILD)/signoff/slice_eco.status signoff/salerno_vse_eco.toml \
                                         signoff/salerno_vse.limits.toml
	@mkdir -p $(@D)
	if $(SIGNOFF) run signoff/salerno_vse_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff/salerno_vse_eco.log 2>&1; \
	  then echo 0 > $@; else echo $$? > $@; fi
	@grep -E "^(PASS|FAIL|ERROR|N/A|SIGNOFF)|^ +(fail|error)" $(BUILD)/signoff/salerno_vse_eco.log || true

.PHONY: signoff-eco signoff-eco-slice signoff-eco-top own-checks-eco flat-timing-rev
signoff-eco: signoff-eco-slice signoff-eco-top

signoff-eco-slice signoff-eco-top: signoff-eco-%: $$(BUILD)/signoff/$$(subst top,salerno_vse,$$*)_eco.status
	@status=$$(cat $<); tail -1 $(<:.status=.log); \
	run=$(subst top,salerno_vse,$*)_eco; \
	$(PYTHON) checks/signoff_verdict.py run --name $$run --run $(BUILD)/signoff/$$run --status $$status \
	  --verdict $(VERDICTS)/$$run || status=1; \
	exit $(signoff_exit)

# Flat timing of the revision: both levels' revision runs, the ECO SDCs.
# Its misses stand under a pending key of their own.
flat-timing-rev: $(BUILD)/signoff/slice_eco.status $(BUILD)/signoff/salerno_vse_eco.status
	$(MAKE) --no-print-directory flat-timing TIMING=$(BUILD)/timing_rev TIMING_SDC_PREFIX=eco_ \
	  TIMING_TOP_RUN=$(BUILD)/signoff/salerno_vse_eco TIMING_SLICE_RUN=$(BUILD)/signoff/slice_eco \
	  TIMING_FLAT_NAME=flat-timing-rev TIMING_FLAT_KEY=flat_timing_rev

# The top's part of the slice boundary split at the ECO period
.PHONY: boundary-split-rev
boundary-split-rev: $(BUILD)/signoff/slice_eco.status $(BUILD)/signoff/salerno_vse_eco.status
	$(MAKE) --no-print-directory boundary-split TIMING=$(BUILD)/timing_rev TIMING_SDC_PREFIX=eco_ \
	  TIMING_TOP_RUN=$(BUILD)/signoff/salerno_vse_eco TIMING_SLICE_RUN=$(BUILD)/signoff/slice_eco

# The revision's own checks, with verdicts as those of the base
own_checks_eco_ran    := touched-rev-slice touched-rev-top boundary-split-rev
own_checks_eco_judged := vt-mix-rev-slice vt-mix-rev-top flat-timing-rev clock-arrivals-rev-slice

own-checks-eco: $(BUILD)/signoff/slice_eco.status $(BUILD)/signoff/salerno_vse_eco.status
	@mkdir -p $(VERDICTS) && rm -f $(addprefix $(VERDICTS)/,$(own_checks_eco_ran) $(own_checks_eco_judged))
	-$(MAKE) -k -j 3 $(addprefix pass-,$(own_checks_eco_ran)) $(own_checks_eco_judged)
	@$(call own_checks_verdict,$(own_checks_eco_ran) $(own_checks_eco_judged))
