# ============================================================================
# latency.mk : beam latency over the transfer alignments
# ============================================================================

LATENCY_DIR       := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
LATENCY_BUILD     ?= $(CURDIR)/build/latency
LATENCY_JOBS      ?= 4

# The bench models come from a sign-off run of the bench checks. Without
# LATENCY_REFERENCE the target makes one in its own folder.
LATENCY_REFERENCE ?=

.PHONY: latency-sweep latency-sweep-fault

latency-sweep:
ifeq ($(LATENCY_REFERENCE),)
	signoff run signoff/ulbf.toml --only lock,design,bench -j $(LATENCY_JOBS) \
	  --out $(LATENCY_BUILD)/signoff
	LATENCY_JOBS=$(LATENCY_JOBS) $(LATENCY_DIR)/run_latency_sweep.sh $(LATENCY_BUILD)/sweep \
	  $(LATENCY_BUILD)/signoff
else
	LATENCY_JOBS=$(LATENCY_JOBS) $(LATENCY_DIR)/run_latency_sweep.sh $(LATENCY_BUILD)/sweep \
	  $(abspath $(LATENCY_REFERENCE))
endif

# Passes only when the check rejects every planted fault and accepts the
# clean logs
latency-sweep-fault:
	$(LATENCY_DIR)/run_latency_sweep.sh --faults $(LATENCY_BUILD)/faults
