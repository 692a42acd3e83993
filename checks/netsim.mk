# ============================================================================
# netsim.mk : scan flush and four-state reset runs on netlists
# ============================================================================

# scan-flush-slice   checks/netsim/scan_flush.py on the slice netlist (Verilator)
# scan-flush-top     checks/netsim/scan_flush.py on the top netlist with four slices (Verilator)
# scan-flush-bad     checks/netsim/break_netlist.py, then scan_flush.py on a cut chain and a flop with SE low
# four-state-slice   checks/netsim/four_state.py on the slice netlist (Icarus)
# four-state-top     checks/netsim/four_state.py on the top netlist with four slices (Icarus)
# four-state-bad     checks/netsim/break_netlist.py, then four_state.py on a bc_credit register with D on QN

BUILD          ?= build
PYTHON         ?= python3
SLICE_NETLIST  ?= $(BUILD)/slice/eco.v
TOP_NETLIST    ?= $(BUILD)/salerno_vse/eco.v
NETSIM_THREADS ?= 4
NETSIM         := $(BUILD)/netsim

.PHONY: scan-flush scan-flush-slice scan-flush-top scan-flush-bad
.PHONY: four-state four-state-slice four-state-top four-state-bad

scan-flush: scan-flush-slice scan-flush-top
four-state: four-state-slice four-state-top

# ----------------------------------------------------------------------------
# Scan flush
# ----------------------------------------------------------------------------
scan-flush-slice: $(SLICE_NETLIST)
	$(PYTHON) checks/netsim/scan_flush.py --level slice --netlist $(SLICE_NETLIST) \
	  --work $(NETSIM)/flush_slice --threads $(NETSIM_THREADS)

scan-flush-top: $(TOP_NETLIST) $(SLICE_NETLIST)
	$(PYTHON) checks/netsim/scan_flush.py --level top --netlist $(TOP_NETLIST) --slice-netlist $(SLICE_NETLIST) \
	  --work $(NETSIM)/flush_top --threads $(NETSIM_THREADS)

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
four-state-slice: $(SLICE_NETLIST)
	$(PYTHON) checks/netsim/four_state.py --level slice --netlist $(SLICE_NETLIST) --work $(NETSIM)/reset_slice

four-state-top: $(TOP_NETLIST) $(SLICE_NETLIST)
	$(PYTHON) checks/netsim/four_state.py --level top --netlist $(TOP_NETLIST) --slice-netlist $(SLICE_NETLIST) \
	  --work $(NETSIM)/reset_top

# ----------------------------------------------------------------------------
# Broken netlists
# ----------------------------------------------------------------------------
# A check must refuse the broken copy and name the fault that was made.
define refuse
	$(PYTHON) checks/netsim/break_netlist.py --fault $1 --netlist $(SLICE_NETLIST) \
	  --out $(NETSIM)/bad/$1.v --expect $(NETSIM)/bad/$1.expect
	@if $(PYTHON) checks/netsim/$2 --level slice --netlist $(NETSIM)/bad/$1.v --work $(NETSIM)/bad/$1 $3 \
	    > $(NETSIM)/bad/$1.log 2>&1; then \
	  echo "$2 passed the broken netlist $(NETSIM)/bad/$1.v"; exit 1; fi
	@grep -F -f $(NETSIM)/bad/$1.expect $(NETSIM)/bad/$1.log || \
	  { echo "$2 refused $(NETSIM)/bad/$1.v for another reason:"; tail -3 $(NETSIM)/bad/$1.log; exit 1; }
endef

scan-flush-bad: $(SLICE_NETLIST)
	@mkdir -p $(NETSIM)/bad
	$(call refuse,cut,scan_flush.py)
	$(call refuse,enable,scan_flush.py,--threads $(NETSIM_THREADS))
	@echo "scan flush refused both broken netlists as expected"

four-state-bad: $(SLICE_NETLIST)
	@mkdir -p $(NETSIM)/bad
	$(call refuse,hold,four_state.py)
	@echo "four-state check refused the broken netlist as expected"
