# ============================================================================
# scan_shift.mk : scan shift simulation through every chain
# ============================================================================

FLOW_HOME      ?= /opt/orfs/flow
SCAN_SHIFT_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
SCAN_RESULTS   := $(CURDIR)/build/flow/results/asap7/ulbf/base

# NETLIST may also name a database, which is written out as Verilog first
NETLIST        ?= $(SCAN_RESULTS)/6_final.v
SCAN_CHAINS    ?= $(SCAN_RESULTS)/scan_chains.txt

SCAN_SHIFT = FLOW_HOME=$(FLOW_HOME) NETLIST=$(abspath $(NETLIST)) \
             SCAN_CHAINS=$(abspath $(SCAN_CHAINS)) $(SCAN_SHIFT_DIR)/run_scan_shift.sh

.PHONY: scan-shift scan-shift-fault

scan-shift:
	$(SCAN_SHIFT)

# Passes only when the check fails the two chains broken in a copy
scan-shift-fault:
	$(SCAN_SHIFT) --fault
