# ============================================================================
# crossings.mk : crossing table of the synchronous and asynchronous clocks
# ============================================================================

FLOW_HOME          ?= /opt/orfs/flow
CROSSINGS_DIR      := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CROSSINGS_BUILD    := $(CURDIR)/build/crossings
CROSSINGS_RESULTS  := $(CURDIR)/build/flow/results/asap7/ulbf/base
CROSSINGS_PLATFORM := $(FLOW_HOME)/platforms/asap7

.PHONY: crossings crossings-fault

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The newest routed database: final, detailed route, else global route
CROSSINGS_STAGE ?= $(firstword $(patsubst $(CROSSINGS_RESULTS)/%.odb,%, \
                     $(wildcard $(CROSSINGS_RESULTS)/6_final.odb $(CROSSINGS_RESULTS)/5_route.odb)) 5_1_grt)
CROSSINGS_ODB   ?= $(CROSSINGS_RESULTS)/$(CROSSINGS_STAGE).odb

# Parasitics come from the flow's extracted SPEF when it exists, which
# serves both corners since one set of RC rules covers them, else from
# the database
ULBF_SPEF_SLOW ?= $(wildcard $(CROSSINGS_RESULTS)/6_final.spef)
ULBF_SPEF_FAST ?= $(ULBF_SPEF_SLOW)

# The WC and BC NLDM files of LVT, RVT and SLVT, and the three SRAM macros,
# one corner at a time
CROSSINGS_LIB_DIR := $(CROSSINGS_PLATFORM)/lib/NLDM
crossings_liberty  = $(foreach vt,L R SL, \
                       $(CROSSINGS_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                       $(CROSSINGS_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                       $(CROSSINGS_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                       $(CROSSINGS_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
                       $(CROSSINGS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz) \
                     $(foreach macro,fakeram7_64x21 fakeram_256x64 fakeram7_128x64, \
                       $(CROSSINGS_LIB_DIR)/$(macro).lib)

# Shift mode is read as the flow's sessions read it, with scan_en held at
# the scan flops' SE pins, so that registers behind clock gates are clocked
# (flow/shift_session.tcl; shift_session_sdc is in the Makefile)
CROSSINGS_SHIFT_SDC := $(CROSSINGS_BUILD)/shift_session.sdc

CROSSINGS_ENV = ULBF_ODB=$(CROSSINGS_ODB) \
                ULBF_LIBERTY_SLOW='$(strip $(call crossings_liberty,SS))' \
                ULBF_LIBERTY_FAST='$(strip $(call crossings_liberty,FF))' \
                ULBF_SPEF_SLOW='$(ULBF_SPEF_SLOW)' \
                ULBF_SPEF_FAST='$(ULBF_SPEF_FAST)' \
                ULBF_LAYER_RC=$(CROSSINGS_PLATFORM)/setRC.tcl \
                RCX_RULES=$(CROSSINGS_PLATFORM)/rcx_patterns.rules \
                ULBF_FUNC_SDC=constraints/func.sdc \
                ULBF_PORT_HOLD_MARGIN=0 \
                ULBF_SHIFT_SDC=$(CROSSINGS_SHIFT_SDC) \
                ULBF_TIMING=$(CURDIR)/signoff/ulbf.timing.toml

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

crossings:
	@mkdir -p $(CROSSINGS_BUILD)
	$(call shift_session_sdc,$(CROSSINGS_SHIFT_SDC))
	$(CROSSINGS_ENV) $(CROSSINGS_DIR)/run_crossings.sh $(CROSSINGS_BUILD)/table doc/crossings.rst

# Each case in cases/ adds constraint lines to mode func and names, in its
# "# expect:" lines, the failures that the table must then report. A case
# under which the table passes, or one of those failures is missing, fails
# this target.
crossings-fault:
	@mkdir -p $(CROSSINGS_BUILD)
	$(call shift_session_sdc,$(CROSSINGS_SHIFT_SDC))
	@status=0 ; \
	for case in $(CROSSINGS_DIR)/cases/*.sdc ; do \
	  name=$$(basename $$case .sdc) ; \
	  folder=$(CROSSINGS_BUILD)/$$name ; \
	  mkdir -p $$folder ; \
	  $(CROSSINGS_ENV) $(CROSSINGS_DIR)/run_crossings.sh $$folder $$folder/crossings.rst \
	    $(CURDIR)/$$case > $$folder.log 2>&1 ; \
	  code=$$? ; \
	  sed -n 's/^# expect: //p' $$case > $$folder.expect ; \
	  if [ $$code -eq 0 ] || [ ! -s $$folder.expect ] ; then \
	    echo "FAIL $$name: the table passed or nothing is expected" ; status=1 ; \
	  fi ; \
	  while read -r expected ; do \
	    if ! grep -qF "FAIL $$expected" $$folder.log ; then \
	      echo "FAIL $$name: no failure '$$expected'" ; status=1 ; \
	    fi ; \
	  done < $$folder.expect ; \
	  grep "^FAIL" $$folder.log | sed "s/^/  $$name: /" ; \
	done ; exit $$status
