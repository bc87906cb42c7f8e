# ============================================================================
# views.mk : checks of the hand-off LEF and timing models
# ============================================================================

VIEWS_DIR       := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
VIEWS_LEF       ?= $(CURDIR)/build/views/ulbf.lef
VIEWS_INTERFACE ?= $(CURDIR)/doc/interface.rst
VIEWS_PINS      ?= $(CURDIR)/doc/integration.rst
VIEWS_FAULTS    := $(CURDIR)/build/views-check

.PHONY: views-check views-check-fault

# Ports come from the interface specification, and edges, order and the
# notch from the integration notes, which hold the pin table
views-check:
	python3 $(VIEWS_DIR)/lef_pins.py --lef $(VIEWS_LEF) \
	  --interface $(VIEWS_INTERFACE) --pins $(VIEWS_PINS)

# Each case spoils a copy of the LEF or of one document and names the check
# that must then fail.  A case that passes, or that leaves that check
# passing or not run, fails this target.
views-check-fault:
	@python3 $(VIEWS_DIR)/lef_faults.py --lef $(VIEWS_LEF) \
	  --interface $(VIEWS_INTERFACE) --pins $(VIEWS_PINS) --out $(VIEWS_FAULTS)
	@test -s $(VIEWS_FAULTS)/cases.tsv || { echo "FAIL no cases in $(VIEWS_FAULTS)" ; exit 1 ; }
	@status=0 ; \
	while IFS='	' read -r name lef interface pins expect ; do \
	  log=$(VIEWS_FAULTS)/$$name.log ; \
	  python3 $(VIEWS_DIR)/lef_pins.py --lef $$lef --interface $$interface --pins $$pins > $$log 2>&1 ; \
	  code=$$? ; \
	  if [ $$code -ne 1 ] || ! grep "^FAIL $$expect " $$log | grep -qv " not run," ; then \
	    echo "FAIL $$name: exit $$code, $$expect not rejected" ; status=1 ; \
	  else \
	    echo "done $$name: $$(grep '^FAIL' $$log | awk '{print $$2}' | tr '\n' ' ')failed" ; \
	  fi ; \
	  grep "^FAIL $$expect " $$log | sed "s/^/  /" ; \
	done < $(VIEWS_FAULTS)/cases.tsv ; exit $$status

# Timing model against the database on a few port arcs, one openroad
# session a corner as the views themselves.  Old figures are removed
# first, so that a session that fails leaves none behind.
ARCS_VIEWS    = $(VIEWS)
ARCS_FAULTS  := $(CURDIR)/build/port-arcs-fault
ARCS_FIGURES  = $(LOGS)/port_arcs_slow.log $(LOGS)/port_arcs_fast.log
ARCS_SDC      = --clocks $(CURDIR)/constraints/ulbf_clocks.tcl \
                --environment $(CURDIR)/constraints/ulbf_environment.tcl

.PHONY: port-arcs port-arcs-fault
port-arcs:
	@rm -f $(ARCS_FIGURES)
	@for corner in slow fast ; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(VIEWS_DIR)/port_arcs.tcl CORNERS=$$corner \
	    ULBF_VIEWS=$(ARCS_VIEWS) RUN_LOG_NAME_STEM=port_arcs_$$corner > /dev/null || exit 1 ; \
	done
	python3 $(VIEWS_DIR)/port_arcs.py --views $(ARCS_VIEWS) --figures $(ARCS_FIGURES) $(ARCS_SDC)

# Bad copies of the models and figures from the last port-arcs run: a
# setup arc 20 ps late, a clock-to-output arc removed, and a session that
# did not finish.  A case that the check does not reject fails this target.
port-arcs-fault:
	python3 $(VIEWS_DIR)/arc_faults.py --views $(ARCS_VIEWS) --figures $(ARCS_FIGURES) \
	  $(ARCS_SDC) --out $(ARCS_FAULTS)
