# ============================================================================
# model.mk : Murphi models of the tile-buffer access order
# ============================================================================

MURPHI_DIR   := model/murphi
MURPHI_OUT   := build/murphi
MURPHI_CHECK := bash $(MURPHI_DIR)/check_model.sh

MURPHI_HANDOVER := $(MURPHI_DIR)/tile_handover.m
MURPHI_PIPE     := $(MURPHI_DIR)/bank_pipe.m

.PHONY: model model-fault

# ----------------------------------------------------------------------------
# Models as designed
# ----------------------------------------------------------------------------
model:
	$(MURPHI_CHECK) $(MURPHI_HANDOVER) $(MURPHI_OUT)
	$(MURPHI_CHECK) $(MURPHI_PIPE) $(MURPHI_OUT)

# ----------------------------------------------------------------------------
# Faults, each expected to stop on its own check
# ----------------------------------------------------------------------------
model-fault:
	$(MURPHI_CHECK) --set FORWARD_MAX=4 \
	  --expect 'write-back differs from sequential result' \
	  $(MURPHI_PIPE) $(MURPHI_OUT)
	$(MURPHI_CHECK) --set SAME_WORD=true \
	  --expect 'one word issued in consecutive cycles' \
	  $(MURPHI_PIPE) $(MURPHI_OUT)
	$(MURPHI_CHECK) --set FAULT=1 --expect 'tile buffer used by a unit that does not own it' \
	  $(MURPHI_HANDOVER) $(MURPHI_OUT)
	$(MURPHI_CHECK) --set FAULT=2 --expect 'tile buffer used by a unit that does not own it' \
	  $(MURPHI_HANDOVER) $(MURPHI_OUT)
	$(MURPHI_CHECK) --set FAULT=3 --expect 'trailing-run record differs from the next tile' \
	  $(MURPHI_HANDOVER) $(MURPHI_OUT)
	$(MURPHI_CHECK) --set FAULT=4 --expect 'deadlock' \
	  $(MURPHI_HANDOVER) $(MURPHI_OUT)
	$(MURPHI_CHECK) --set FAULT=5 --expect 'tile buffer used by a unit that does not own it' \
	  $(MURPHI_HANDOVER) $(MURPHI_OUT)
	$(MURPHI_CHECK) --set FAULT=6 --expect 'drain reads a buffer with pending writes' \
	  $(MURPHI_HANDOVER) $(MURPHI_OUT)
	$(MURPHI_CHECK) --set FAULT=7 --expect 'first pixels changed after a trailing run used them' \
	  $(MURPHI_HANDOVER) $(MURPHI_OUT)
	$(MURPHI_CHECK) --set FAULT=8 --expect 'unexpected message' \
	  $(MURPHI_HANDOVER) $(MURPHI_OUT)
	$(MURPHI_CHECK) --set FAULT=9 --expect 'drain reads a word that was never cleared' \
	  $(MURPHI_HANDOVER) $(MURPHI_OUT)
	$(MURPHI_CHECK) --set FAULT=10 --expect 'trailing-run record differs from the next tile' \
	  $(MURPHI_HANDOVER) $(MURPHI_OUT)
	$(MURPHI_CHECK) --set LINE_TILES=1 \
	  --expect 'cover "trailing run waits for its mark" not hit' \
	  $(MURPHI_HANDOVER) $(MURPHI_OUT)
