# ============================================================================
# clocks.mk : clock tree, SLVT and routed utilization checks
# ============================================================================

FLOW_HOME       ?= /opt/orfs/flow
CLOCKS_DIR      := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CLOCKS_BUILD    := $(CURDIR)/build/clocks
CLOCKS_RESULTS  := $(CURDIR)/build/flow/results/asap7/ulbf/base
CLOCKS_PLATFORM := $(FLOW_HOME)/platforms/asap7
CLOCKS_OPENROAD := openroad -no_init -no_splash -threads 4 -exit

.PHONY: clock-check slvt-share utilization clocks-fault

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The newest routed database: final, detailed route, else global route
CLOCKS_STAGE ?= $(firstword $(patsubst $(CLOCKS_RESULTS)/%.odb,%, \
                  $(wildcard $(CLOCKS_RESULTS)/6_final.odb $(CLOCKS_RESULTS)/5_route.odb)) 5_1_grt)
CLOCKS_ODB   ?= $(CLOCKS_RESULTS)/$(CLOCKS_STAGE).odb
CLOCKS_SDC   ?= $(CLOCKS_RESULTS)/$(CLOCKS_STAGE).sdc
CLOCKS_SPEF  ?= $(wildcard $(CLOCKS_RESULTS)/$(CLOCKS_STAGE).spef)

# The slow corner as the flow's settings give it: the platform's WC NLDM
# files in LVT, RVT and SLVT, and the three SRAM macros
CLOCKS_LIB_DIR := $(CLOCKS_PLATFORM)/lib/NLDM
CLOCKS_LIBERTY := $(foreach vt,L R SL, \
                    $(CLOCKS_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                    $(CLOCKS_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                    $(CLOCKS_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                    $(CLOCKS_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                    $(CLOCKS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
                  $(foreach macro,fakeram7_64x21 fakeram_256x64 fakeram7_128x64, \
                    $(CLOCKS_LIB_DIR)/$(macro).lib)

CLOCKS_ENV = ULBF_ODB=$(CLOCKS_ODB) \
             ULBF_SDC=$(CLOCKS_SDC) \
             ULBF_SPEF='$(CLOCKS_SPEF)' \
             ULBF_LIBERTY='$(strip $(CLOCKS_LIBERTY))' \
             ULBF_LAYER_RC=$(CLOCKS_PLATFORM)/setRC.tcl \
             RCX_RULES=$(CLOCKS_PLATFORM)/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The log keeps the tool's messages, the screen only the check's own lines
define clocks_check
	@mkdir -p $(CLOCKS_BUILD)
	@$(CLOCKS_ENV) $(CLOCKS_OPENROAD) $(CLOCKS_DIR)/$(1).tcl > $(CLOCKS_BUILD)/$(1).log 2>&1 ; \
	  status=$$? ; \
	  grep -v -e '^\[INFO' -e 'STA-1212' $(CLOCKS_BUILD)/$(1).log ; \
	  exit $$status
endef

clock-check:
	$(call clocks_check,clock_check)

slvt-share:
	$(call clocks_check,slvt_share)

utilization:
	$(call clocks_check,utilization)

# Each case in cases/ spoils the loaded database for the script that its
# name starts with, and names in its "# expect:" line the checks that must
# then fail.  A case under which its script passes, or one of those checks
# does not fail, fails this target.
clocks-fault:
	@mkdir -p $(CLOCKS_BUILD)
	@status=0 ; \
	for script in clock_check slvt_share utilization ; do \
	  found=0 ; \
	  for case in $(CLOCKS_DIR)/cases/$${script}_*.tcl ; do \
	    [ -f $$case ] || continue ; \
	    found=1 ; \
	    name=$$(basename $$case .tcl) ; \
	    log=$(CLOCKS_BUILD)/$$name.log ; \
	    $(CLOCKS_ENV) ULBF_CASE=$$case $(CLOCKS_OPENROAD) $(CLOCKS_DIR)/$$script.tcl > $$log 2>&1 ; \
	    code=$$? ; \
	    expected=$$(sed -n 's/^# expect: //p' $$case) ; \
	    if [ $$code -eq 0 ] || [ -z "$$expected" ] ; then \
	      echo "FAIL $$name: $$script passed or nothing is expected" ; status=1 ; \
	    fi ; \
	    for check in $$expected ; do \
	      if ! grep -q "^FAIL $$check " $$log ; then \
	        echo "FAIL $$name: $$check was not rejected" ; status=1 ; \
	      fi ; \
	    done ; \
	    echo "done $$name: $$(grep '^FAIL' $$log | awk '{print $$2}' | tr '\n' ' ')failed" ; \
	  done ; \
	  if [ $$found -eq 0 ] ; then echo "FAIL no case for $$script" ; status=1 ; fi ; \
	done ; exit $$status
