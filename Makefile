# ============================================================================
# Makefile : build the ulbf block with ORFS and the team's hooks
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
BUILD     := $(CURDIR)/build/flow
RESULTS   := $(BUILD)/results/asap7/ulbf/base
REPORTS   := $(BUILD)/reports/asap7/ulbf/base
LOGS      := $(BUILD)/logs/asap7/ulbf/base

# The platform overwrites DONT_USE_CELLS in its own config, so the list is
# given on the command line.  DFFHQx4 has no scan twin.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(BUILD) \
       NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(DONT_USE)'

OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: all synth floorplan place check-floorplan check-floorplan-cases \
        place-report ir-early image image-routed restart clean cts route final signoff \
        redo-cts redo-grt redo-route redo-final stage-report views check-routed eco grt-repair

all: place

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# Restart from a stage: make restart FROM=floorplan rebuilds that stage and
# every later one through placement from the saved database before it.
FROM ?= floorplan

restart:
	@case "$(FROM)" in \
	  synth)     $(ORFS) clean_synth clean_floorplan clean_place ;; \
	  floorplan) $(ORFS) clean_floorplan clean_place ;; \
	  place)     $(ORFS) clean_place ;; \
	  *) echo "restart: FROM must be synth, floorplan or place" ; exit 1 ;; \
	esac
	$(ORFS) place

# ----------------------------------------------------------------------------
# Project checks and reports on the placed database
# ----------------------------------------------------------------------------

PLACED_ODB ?= $(RESULTS)/3_place.odb

check-floorplan:
	ULBF_ODB=$(PLACED_ODB) ULBF_CONFIG=$(CURDIR)/flow/config.mk \
	  ULBF_STAGE=place $(OPENROAD) scripts/check_floorplan.tcl

# Each case spoils the placed database or the settings and names, in its
# "# expect:" line, the checks that must then fail.  A case that leaves
# one of them passing fails this target.
check-floorplan-cases:
	@test -f $(PLACED_ODB) || { echo "no placed database $(PLACED_ODB)" ; exit 1 ; }
	@status=0 ; \
	for case in tests/cases/floorplan_*.tcl ; do \
	  log=$(BUILD)/$$(basename $$case .tcl).log ; \
	  ULBF_ODB=$(PLACED_ODB) ULBF_CONFIG=$(CURDIR)/flow/config.mk \
	    ULBF_STAGE=place ULBF_CASE=$$case \
	    $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1 ; \
	  code=$$? ; \
	  for check in $$(sed -n 's/^# expect: //p' $$case) ; do \
	    if [ $$code -eq 0 ] || ! grep -q "^FAIL $$check " $$log ; then \
	      echo "FAIL $$case: $$check was not rejected" ; status=1 ; \
	    fi ; \
	  done ; \
	  echo "done $$case: $$(grep -c '^FAIL' $$log) checks failed as a bad input should" ; \
	done ; exit $$status

place-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report

# PSM needs every instance placed, so the drop run reads the placed
# database.  Cells carry no power in it.
ir-early:
	ULBF_ODB=$(PLACED_ODB) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) flow/ir_early.tcl | tee $(LOGS)/ir_early.log

# Feed points of the supply pads, from the floorplan's grid
FLOORPLAN_ODB ?= $(RESULTS)/2_floorplan.odb

power-sources:
	ULBF_ODB=$(FLOORPLAN_ODB) ULBF_SOURCES=$(CURDIR)/signoff/ulbf.power.toml \
	  $(OPENROAD) flow/power_sources.tcl

image:
	ULBF_ODB=$(PLACED_ODB) ULBF_IMAGE=$(CURDIR)/runs/placed.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) \
	  flow/save_image.tcl
	magick runs/placed.png -resize 600x600 -colors 16 PNG8:runs/placed.png

# The routed block with its signal wires
image-routed:
	ULBF_ODB=$(RESULTS)/6_final.odb ULBF_IMAGE=$(CURDIR)/runs/routed.png ULBF_IMAGE_WIRES=1 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) \
	  flow/save_image.tcl
	magick runs/routed.png -resize 600x600 -colors 32 PNG8:runs/routed.png

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------

include scripts/fourstate/fourstate.mk
include scripts/scan_shift/scan_shift.mk
include scripts/clocks/clocks.mk
include scripts/crossings/crossings.mk
include scripts/views/views.mk
include scripts/latency/latency.mk

SIGNOFF      = signoff run signoff/ulbf.toml -j $(NUM_CORES)
SIGNOFF_OUT := $(CURDIR)/build/signoff-runs

.PHONY: model-test cases-check bench mutants bench-units coverage early ci ci-function ci-flow power-sources

model-test:
	python3 -m unittest discover -s tests/model

# The committed cases must equal what the generator writes now
cases-check:
	python3 tests/cases/generate.py
	git diff --exit-code --stat -- tests/cases

bench:
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	$(SIGNOFF) --only lock,design,coverage --out $(SIGNOFF_OUT)/coverage

# The bench with its RTL-only unit assertions, built from the models of
# the mutants run (runs/mutants.rst)
bench-units: mutants
	scripts/bench_units/run_bench_units.sh $(CURDIR)/build/bench-units $(SIGNOFF_OUT)/mutants

early: place
	$(SIGNOFF) --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: ci-function ci-flow

ci-function: model-test cases-check fourstate fourstate-fault mutants bench-units coverage \
             latency-sweep latency-sweep-fault

ci-flow: place check-floorplan check-floorplan-cases early

# ----------------------------------------------------------------------------
# Clock tree, routing and final
# ----------------------------------------------------------------------------

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

# Each redo target rebuilds one stage from the saved database before it,
# without checking the stages ahead of that database.
redo-cts:
	$(ORFS) clean_cts do-cts

redo-grt:
	$(ORFS) do-grt

redo-route:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

redo-final:
	$(ORFS) do-finish do-gds

# Repair at global route (flow/eco.tcl), one session a mode: shift with the
# shift-mode constraints, which the flow's own repair does not see, then
# func again with the flow's constraints, which repairs what the shift pass
# may have cost func.  Shift runs one session a corner, fast first, because
# the scan ports' input delay refers to a register's mean clock arrival,
# which with both corners loaded is not the one sign-off reads at FF.  It rewrites 5_1_grt.odb ahead of detailed routing,
# keeping the global route's result as 5_1_grt_before_repair.odb.
grt-repair:
	$(call shift_session_sdc,$(RESULTS)/5_1_shift.sdc)
	cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_before_repair.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ULBF_ECO_MODE=shift CORNERS=fast \
	  ECO_HOLD_MARGIN=$(GRT_SHIFT_HOLD_MARGIN) \
	  ULBF_ECO_IN=5_1_grt_before_repair.odb ULBF_ECO_SDC=5_1_shift.sdc ULBF_ECO_OUT=5_1_grt_shift_fast.odb \
	  RUN_LOG_NAME_STEM=5_1_grt_repair_shift_fast > /dev/null
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ULBF_ECO_MODE=shift CORNERS=slow \
	  ECO_HOLD_MARGIN=$(GRT_SHIFT_HOLD_MARGIN) \
	  ULBF_ECO_IN=5_1_grt_shift_fast.odb ULBF_ECO_SDC=5_1_shift.sdc ULBF_ECO_OUT=5_1_grt_shift.odb \
	  RUN_LOG_NAME_STEM=5_1_grt_repair_shift_slow > /dev/null
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ULBF_ECO_MODE=func \
	  ECO_HOLD_MARGIN=$(GRT_HOLD_MARGIN) \
	  ULBF_ECO_IN=5_1_grt_shift.odb ULBF_ECO_SDC=5_1_grt.sdc ULBF_ECO_OUT=5_1_grt_repair.odb \
	  RUN_LOG_NAME_STEM=5_1_grt_repair_func > /dev/null
	cp $(RESULTS)/5_1_grt_repair.odb $(RESULTS)/5_1_grt.odb
	grep -h -A4 -e "^eco " -e "FLW-097" $(LOGS)/5_1_grt_repair_shift_fast.log \
	  $(LOGS)/5_1_grt_repair_shift_slow.log $(LOGS)/5_1_grt_repair_func.log

# Global-route parasitics read hold about 10 ps better than extraction
GRT_HOLD_MARGIN = 10

# Shift-mode hold takes the same margin.  Run 12's one shift miss at
# sign-off (-9.5 ps at FF) lay behind a clock gate, which the sessions
# left unclocked (flow/shift_session.tcl), not in the margin; run 13's
# 30 ps margin added 5,450 buffers at FF and took the routed utilization
# of the L to 55.4%.
GRT_SHIFT_HOLD_MARGIN = 10

# The flow's sessions read the shift-mode constraints with scan_en held at
# the scan flops' SE pins instead of the port, so that the clock gates pass
# scan_clk (flow/shift_session.tcl).  The switch comes after the ports'
# reference register has been chosen with scan_en held at the port, as
# sign-off chooses it: chosen after the switch, the mean took in the gated
# registers, and run 18's scan_in[7] path read at least 7.4 ps more hold
# slack in the flow than at sign-off (-4.5 ps at FF).  The copy fails if
# the line that it follows is gone.
define shift_session_sdc
	sed 's|^set scan_arrival \[at_mean_arrival scan_clk\]$$|&\nsource $(CURDIR)/flow/shift_session.tcl|' \
	  constraints/shift.sdc > $(1)
	grep -q '^source $(CURDIR)/flow/shift_session.tcl$$' $(1)
endef

# Repair on the routed database (flow/eco.tcl), one session a corner as
# sign-off times the block: func at SS (setup, slew and capacitance), func
# at FF (hold, slew and capacitance), shift at FF and at SS (hold), and func
# at SS again, which judges setup after the hold buffers.  A session that
# finds nothing under its margins passes its database on unchanged.  It
# reads 5_3_fillcell.odb, the detailed router's result, and writes
# 5_4_eco.odb, which becomes 5_route.odb for the final stage.  A session
# that leaves a miss or a router violation fails, and 5_4_eco.odb is then
# not written.
#
# The func sessions read sign-off's functional constraints (5_4_func.sdc,
# a copy of constraints/func.sdc) with one corner loaded, so that the
# divided clocks are timed from the tree and the ports without the flow's
# margin (ULBF_PORT_HOLD_MARGIN is 0 here, also for the shift sessions).
# In run 18 the flow's own view, both corners loaded with the divided
# clocks' estimated source latency, read -2.9 ps of hold with the port
# margin and -0.1 ps without it, where sign-off's FF reads +2.95 ps, and
# the repair that followed was stopped in the router's second iteration.
ECO_ODB := $(RESULTS)/5_4_eco.odb

# One session of the routed check: mode, corner, input database, constraints
# and the stem of its output database and log
define eco_session
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ULBF_ECO_MODE=$(1) CORNERS=$(2) ULBF_PORT_HOLD_MARGIN=0 \
	  ULBF_ECO_IN=$(3) ULBF_ECO_SDC=$(4) ULBF_ECO_OUT=$(5).odb RUN_LOG_NAME_STEM=$(5) > /dev/null
endef

$(ECO_ODB): $(RESULTS)/5_3_fillcell.odb flow/eco.tcl flow/clock_latency.tcl constraints/shift.sdc \
            constraints/func.sdc flow/shift_session.tcl
	$(call shift_session_sdc,$(RESULTS)/5_4_shift.sdc)
	cp constraints/func.sdc $(RESULTS)/5_4_func.sdc
	$(call eco_session,func,slow,5_3_fillcell.odb,5_4_func.sdc,5_4_eco_func_slow)
	$(call eco_session,func,fast,5_4_eco_func_slow.odb,5_4_func.sdc,5_4_eco_func_fast)
	$(call eco_session,shift,fast,5_4_eco_func_fast.odb,5_4_shift.sdc,5_4_eco_shift_fast)
	$(call eco_session,shift,slow,5_4_eco_shift_fast.odb,5_4_shift.sdc,5_4_eco_shift_slow)
	$(call eco_session,func,slow,5_4_eco_shift_slow.odb,5_4_func.sdc,5_4_eco_final)
	cp $(RESULTS)/5_4_eco_final.odb $(ECO_ODB)
	cp $(ECO_ODB) $(RESULTS)/5_route.odb
	grep -h -A3 -e "^eco " -e "FLW-09" $(LOGS)/5_4_eco_func_slow.log $(LOGS)/5_4_eco_func_fast.log \
	  $(LOGS)/5_4_eco_shift_fast.log $(LOGS)/5_4_eco_shift_slow.log $(LOGS)/5_4_eco_final.log

eco: $(ECO_ODB)

# Timing, insertion delay and skew of one stage, in one session per corner
# as sign-off reads them (make stage-report STAGE=5_1_grt)
STAGE ?= 4_cts

stage-report:
	@for corner in slow fast ; do \
	  ULBF_REPORT_STAGE=$(STAGE) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl \
	    CORNERS=$$corner RUN_LOG_NAME_STEM=$(STAGE)_report_$$corner > /dev/null || exit 1 ; \
	  sed -n '/^stage /,$$p' $(LOGS)/$(STAGE)_report_$$corner.log ; \
	done

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

FINAL_ODB ?= $(RESULTS)/6_final.odb

check-routed:
	ULBF_ODB=$(FINAL_ODB) ULBF_CONFIG=$(CURDIR)/flow/config.mk \
	  ULBF_STAGE=route $(OPENROAD) scripts/check_floorplan.tcl

# The project's own checks of the final database and netlist, each with
# the bad input that it must reject
OWN_CHECKS = model-test cases-check fourstate fourstate-fault check-routed \
             scan-shift scan-shift-fault clock-check slvt-share utilization clocks-fault \
             crossings crossings-fault views-check views-check-fault \
             fourstate-netlist fourstate-netlist-fault latency-sweep latency-sweep-fault \
             port-arcs port-arcs-fault

# From a clean checkout: the flow to GDS, the views, sign-off in full and
# the own checks.  The routed ECO stage replaces 5_route.odb with its
# repaired database.  If it fails (a miss or a router violation left, or a
# crash), the flow goes on from the detailed router's database, so that
# sign-off reads the misses itself, and the target fails.  Sign-off and the
# own checks run even after an earlier one has failed, and the target fails
# if any did.
signoff:
	$(ORFS) grt
	$(MAKE) --no-print-directory grt-repair
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@rm -f $(BUILD)/eco.failed
	$(MAKE) --no-print-directory eco || { touch $(BUILD)/eco.failed ; \
	  cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb ; }
	$(ORFS) do-finish do-gds
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory power-sources
	git diff --exit-code -- signoff/ulbf.power.toml
	@status=0 ; \
	$(SIGNOFF) --out $(SIGNOFF_OUT)/full || status=1 ; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) || status=1 ; \
	if [ -f $(BUILD)/eco.failed ] ; then echo "eco: the routed repair failed; sign-off read the router's database" ; status=1 ; fi ; \
	exit $$status

# Hand-off views: GDS, abstract LEF, netlist, per-corner Liberty and SPEF,
# and both modes' constraints
VIEWS := $(CURDIR)/build/views

views:
	@for corner in slow typical fast ; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl CORNERS=$$corner ULBF_VIEWS=$(VIEWS) \
	    RUN_LOG_NAME_STEM=views_$$corner > /dev/null || exit 1 ; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/ulbf.gds
	cp constraints/func.sdc constraints/shift.sdc constraints/ulbf_*.tcl $(VIEWS)/
	ls -l $(VIEWS)

clean:
	rm -rf $(BUILD)
