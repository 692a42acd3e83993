# ============================================================================
# revision.mk : ECO rounds of the 1.188 GHz revision
# ============================================================================

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# Every level's rounds start from its signed-off eco stage. Round N reads
# sign-off's parasitics of round N-1, and the last round stands as rev.*.
REV_ROUNDS_slice       := rev1 rev2
REV_ROUNDS_salerno_vse := rev1

# The revision's slice views (rule in the Makefile's hand-off part), read by
# the top's rounds
rev_slice_views := $(addprefix $(BUILD)/slice/,rev_slice.lef rev_slice_slow.lib rev_slice_typical.lib rev_slice_fast.lib)

REV_CLOCK_SLEW    := 57.0
REV_TOUCHED_LIMIT := 4.0
REV_SLVT_LIMIT    := 32.0

# Settings by round: margins in ps, the setup repair's moves in order
# (empty: the tool's own sequence, none: no repair), the most pins of a
# neighbour's net that is rerouted (0: every one), threshold swaps alone
# (1: no route), nets rerouted besides, and registers held as they are (1).
# A round of swaps alone cannot repair hold, so its hold margin is 0 and a
# hold miss stops it. Two settings are optional: flops on paths under the
# setup margin swapped to SLVT ahead of the repair (1), and nets whose
# loads are isolated behind a buffer.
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
REV_REROUTE_NETS_slice_rev2       := net7231
REV_KEEP_REGISTERS_slice_rev2     := 1

# Round 3 is not among the rounds. It starts from round 2 and its
# sign-off extraction (build/signoff/slice_rev2).
REV_SETUP_MARGIN_slice_rev3       := 10.0
REV_HOLD_MARGIN_slice_rev3        := 5.0
REV_SETUP_MOVES_slice_rev3        := none
REV_NEIGHBOUR_PINS_slice_rev3     := 16
REV_SWAP_ONLY_slice_rev3          := 0
REV_REROUTE_NETS_slice_rev3       :=
REV_KEEP_REGISTERS_slice_rev3     := 1
REV_REGISTER_SWAPS_slice_rev3     := 1
REV_ISOLATE_NETS_slice_rev3       := _25522_ _16932_ _07882_ _41769_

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
               $(if $(filter 1,$(REV_REGISTER_SWAPS_$1_$2)),ECO_REGISTER_LIST=$(BUILD)/$1/$2_registers.txt) \
               $(if $(REV_ISOLATE_NETS_$1_$2),ECO_ISOLATE_NETS="$(REV_ISOLATE_NETS_$1_$2)")

# ----------------------------------------------------------------------------
# One round and its extraction
# ----------------------------------------------------------------------------
# Under make signoff, the first round waits for the base's sign-off run of
# its level, whose extraction it reads. Alone (make rev), the rounds take
# the base's run as it stands in build/signoff.
rev_after_base = $(if $(filter signoff,$(MAKECMDGOALS)),$(if $(filter slice,$1),signoff-slice,signoff-top))

# $1 level, $2 round, $3 start stem, $4 sign-off run of the start
define rev_round
$(BUILD)/$1/$2.stamp: $(if $(filter eco,$3),,$(BUILD)/$1/$3.odb $(call rev_extraction,$4)) $(call rev_views,$1) \
                      flow/common/setup.tcl flow/$1/setup.tcl flow/common/eco.tcl flow/common/checks.tcl \
                      $(if $(filter 1,$(REV_REGISTER_SWAPS_$1_$2)),flow/common/eco_registers.tcl) \
                      constraints/$1/eco_func.sdc constraints/$1/eco_shift.sdc \
                      constraints/$1/func.sdc constraints/$1/shift.sdc FORCE \
                      $(if $(filter eco,$3),$(if $(call rev_after_base,$1),| $(call rev_after_base,$1)))
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@{ sha256sum $(if $(filter eco,$3),$(call rev_base,$1)) $$(filter-out FORCE,$$^); \
	   echo '$(call rev_settings,$1,$2,$3,$4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# A round of swaps alone lists its swaps in one session and applies them to
# the start database in a second. A round with register swaps lists its
# flops in a session of their own, since the func SDC read there would stay
# in force in the stage's shift mode.
$(BUILD)/$1/$2.odb: $(BUILD)/$1/$2.stamp
	start=$$$$(date +%s); \
	$(if $(filter 1,$(REV_REGISTER_SWAPS_$1_$2)),$(call rev_settings,$1,$2,$3,$4) LEVEL=$1 $(OPENROAD) \
	  flow/common/eco_registers.tcl 2>&1 | tee $(BUILD)/$1/logs/$2_registers.log;) \
	$(call rev_settings,$1,$2,$3,$4) LEVEL=$1 $(OPENROAD) flow/common/eco.tcl 2>&1 | tee $(BUILD)/$1/logs/$2.log; \
	$(if $(filter 1,$(REV_SWAP_ONLY_$1_$2)),$(call rev_settings,$1,$2,$3,$4) ECO_SWAP_LIST=$(BUILD)/$1/$2_swaps.txt \
	  LEVEL=$1 $(OPENROAD) flow/common/eco.tcl 2>&1 | tee -a $(BUILD)/$1/logs/$2.log;) \
	echo "time: $1 $2 $$$$(($$$$(date +%s) - start)) s" | tee -a $(BUILD)/$1/logs/$2.log
	@if grep -q -E "checkConnectivity break|pin not visited" $(BUILD)/$1/logs/$2.log; then \
	  echo "$2: the router left open nets, see $(BUILD)/$1/logs/$2.log"; rm -f $$@; exit 1; fi

$(BUILD)/$1/$2.def $(BUILD)/$1/$2.v $(BUILD)/$1/$2.spef: $(BUILD)/$1/$2.odb ;

$(BUILD)/signoff/$1_$2/report.json: $(BUILD)/$1/$2.odb $(BUILD)/$1/$2.gds signoff/$(rev_toml_$1).toml
	$(SIGNOFF) run signoff/$(rev_toml_$1).toml -D round=$2 --only parasitics -j $(THREADS) --out $(BUILD)/signoff/$1_$2

$(foreach corner,SS TT FF,$(BUILD)/signoff/$1_$2/parasitics/$(corner).spef): $(BUILD)/signoff/$1_$2/report.json ;

$(BUILD)/$1/reports/$2_timing.txt: $(BUILD)/$1/$2.odb $(call rev_extraction,$(BUILD)/signoff/$1_$2) \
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
# percent, $3 log
define rev_vt_check
ODB=$1 $(OPENROAD) checks/timing/vt_mix.tcl > $3 2>&1 || { tail -3 $3; exit 1; }; \
sed -n '/^Threshold flavours/,$$p' $3; \
share=$$(sed -n 's/^summary: vt-mix .* SLVT \([0-9.]*\)% of .*/\1/p' $3); \
if [ -z "$$share" ]; then echo "vt-mix: no summary in $3"; exit 1; fi; \
if ! awk -v share=$$share -v limit=$2 'BEGIN { exit !(share <= limit) }'; then \
  echo "FAIL vt-mix: SLVT $$share% of the cells, over $2%"; exit 1; fi; \
echo "vt-mix: SLVT $$share% of the cells, limit $2%"
endef

vt-mix-rev-slice vt-mix-rev-top: vt-mix-rev-%: $$(BUILD)/$$(subst top,salerno_vse,$$*)/rev.odb checks/timing/vt_mix.tcl
	@$(call rev_vt_check,$<,$(REV_SLVT_LIMIT),$(BUILD)/$(subst top,salerno_vse,$*)/logs/rev_vt_mix.log)

# The base slice, whose SLVT share is over 10%, must be refused at 10%.
vt-mix-rev-bad:
	@mkdir -p $(BUILD)/eco/bad
	@if ( $(call rev_vt_check,$(BUILD)/slice/eco.odb,10.0,$(BUILD)/eco/bad/vt_mix.log) ) > $(BUILD)/eco/bad/vt_mix.out; then \
	  echo "vt-mix: accepted the base slice at 10%"; exit 1; fi
	@grep -q "^FAIL vt-mix: SLVT" $(BUILD)/eco/bad/vt_mix.out && echo "vt-mix: refused as expected: $$(grep '^FAIL' $(BUILD)/eco/bad/vt_mix.out)"

# ----------------------------------------------------------------------------
# Sign-off of the revision
# ----------------------------------------------------------------------------
# Each level's whole run keeps its exit status in a file, so that under
# make -k the top's run, whose levels check reads the slice's report, also
# follows a failed slice verdict. The phony targets fail on that status.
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
	if [ "$$status" != 0 ]; then echo "signoff-eco-$*: sign-off run exit status $$status"; exit 1; fi

# Flat timing of the revision: both levels' revision runs, the ECO SDCs
flat-timing-rev: $(BUILD)/signoff/slice_eco.status $(BUILD)/signoff/salerno_vse_eco.status
	$(MAKE) --no-print-directory flat-timing TIMING=$(BUILD)/timing_rev TIMING_SDC_PREFIX=eco_ \
	  TIMING_TOP_RUN=$(BUILD)/signoff/salerno_vse_eco TIMING_SLICE_RUN=$(BUILD)/signoff/slice_eco

# The top's part of the slice boundary split at the ECO period
.PHONY: boundary-split-rev
boundary-split-rev: $(BUILD)/signoff/slice_eco.status $(BUILD)/signoff/salerno_vse_eco.status
	$(MAKE) --no-print-directory boundary-split TIMING=$(BUILD)/timing_rev TIMING_SDC_PREFIX=eco_ \
	  TIMING_TOP_RUN=$(BUILD)/signoff/salerno_vse_eco TIMING_SLICE_RUN=$(BUILD)/signoff/slice_eco

own-checks-eco: $(BUILD)/signoff/slice_eco.status $(BUILD)/signoff/salerno_vse_eco.status
	$(MAKE) -k -j 3 touched-rev-slice touched-rev-top vt-mix-rev-slice vt-mix-rev-top flat-timing-rev
