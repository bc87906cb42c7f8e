# ============================================================================
# config.mk : ORFS settings for the ulbf block
# ============================================================================

ULBF_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_DIR  := $(ULBF_ROOT)/flow

export DESIGN_NAME     = ulbf
export DESIGN_NICKNAME = ulbf
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

export VERILOG_FILES      ?= $(ULBF_ROOT)/rtl/ulbf_pkg.sv \
                             $(filter-out %/ulbf_pkg.sv,$(sort $(wildcard $(ULBF_ROOT)/rtl/*.sv)))
export SDC_FILE           ?= $(ULBF_ROOT)/constraints/flow.sdc
export SYNTH_HDL_FRONTEND  = slang

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

MACRO_NAMES = fakeram7_64x21 fakeram_256x64 fakeram7_128x64

export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export ASAP7_USE_VT            = LVT RVT SLVT
export CORNER                  = WC
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Read only by the hand-off views, which give a typical timing model too
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The die is the bounding box of the L, and the core sits 2.16 um (eight
# rows) inside it.  Size derivation: runs/floorplan_size.rst.
export DIE_AREA  ?= 0 0 224.532 224.64
export CORE_AREA ?= 2.16 2.16 222.372 222.48

export FOOTPRINT_TCL       = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export NOTCH_WIDTH_FRACTION  = 0.40
export NOTCH_HEIGHT_FRACTION = 0.45
export MACRO_CHANNEL_MIN     = 5.0
export MACRO_GROUP_GAP       = 14.0
export ROW_MIN_LENGTH        = 14.0
export MACRO_STACK_GAP       = 1.08

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/place_keep.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_CHAIN_COUNT = 8
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/pre_detail_place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# SLVT buffers take 30 ps off the divided trees, which the 420 ps target
# needs.  Clusters of 30 registers save one level of the tree.  Placed over
# the macros' blockages, buffers land beside their sinks; obstruction-aware
# placement put some 30 um away and made 80 ps of skew in clk_trk.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export CTS_ARGS     = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
                      -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
                      -no_obstruction_aware

export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The divider and div_sync registers are clocked from the clk_dfe root
export EARLY_BRANCH_CELLS = *u_clock_reset/u_div_*

# Mean insertion delay at the slow corner, in ps, with placement
# parasitics.  The specification asks for 350 ps on clk_dfe and 420 ps on
# clk_trk and clk_io, each within 5%, with extracted parasitics.  On the
# routed database of run 10 the placement estimate read 29.6, 29.3 and
# 22.6 ps more than extraction on the three trees (runs/clock_tree.rst),
# so the targets here began as the extracted aims 360, 406 and 406 ps plus
# those offsets.  Run 11 read clk_dfe 370.9 ps extracted, 18.1 ps under its
# target and 3.4 ps over its band, so its target is 7 ps lower (364 ps
# expected).  Run 12 then read clk_dfe 359.9 ps and clk_trk 398.3 ps, 0.7
# ps under its band with its target unchanged, so clk_trk's target is 4 ps
# higher.  clk_dfe sits near the top of its band and the divided clocks
# near the bottom of theirs, about 40 ps apart, so that crossing pairs keep
# inside the 80 ps skew limit (run 11: 64.7 ps).  pclk is asynchronous in func, so its
# insertion is free there; in shift its registers share scan_clk with the
# rest, and the APB outputs are timed against scan_clk's mean.  Its tree
# is therefore brought to clk_dfe's, about 360 ps extracted (run 10 left it at
# 97 ps; on this small tree the placement estimate reads only 2.6 ps high).
export CLOCK_LATENCY_TARGETS = clk_dfe 382 clk_trk 439 clk_io 429 pclk 365
# Register groups on one clock net more than this many ps later than
# their tree's mean get the largest leaf driver, and groups more than
# this much earlier get delay buffers of their own
export CLOCK_LATE_GROUP  = 25
export CLOCK_EARLY_GROUP = 25
# clk_dfe's crossing registers take leaves this many ps after its mean
# (flow/post_cts.tcl). A delay buffer adds about CLOCK_DELAY_STEP ps.
export CLOCK_CROSSING_LATE = 25
export CLOCK_DELAY_STEP    = 18
# Tree buffers above the leaves drive at most this many buffers
export CLOCK_STAR_FANOUT = 9
# Clock drivers whose register loads see more slew than this at the slow
# corner are upsized or split (the limit is 60 ps at TT)
export CLOCK_SLEW_SLOW   = 65
export CLOCK_DELAY_CELL      = BUFx4_ASAP7_75t_SL
export CLOCK_ROOT_SIZES      = BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL \
                               BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL \
                               BUFx16f_ASAP7_75t_SL
export EARLY_HOLD_CELL       = BUFx2_ASAP7_75t_R

# The flow's SDC is read again once the tree exists, from its own path
export ULBF_SDC = $(ULBF_ROOT)/constraints/flow.sdc

export HOLD_SLACK_MARGIN = 10

# Input ports' hold takes this many ps more in the flow's constraints than
# at sign-off (constraints/flow.sdc, flow/shift_session.tcl); the routed
# check judges the ports without it.  Run 16's only hold misses were port
# paths: scan_in[6] into u_ingress/staging_q[20] read +10.0 ps at the
# global-route repair, +0.8 ps in the routed check and -6.8 ps at sign-off
# (FF), and sc_beam[1] and scan_in[7] missed by 2.2 and 2.5 ps in shift.
# Run 18, with 15 ps here, missed one: scan_in[7] into
# u_ingress/port_data_q[2] (SI) at -4.5 ps in shift at FF, a path that
# had at least 25 ps without the margin at global route.  Of its loss, 3 ps
# came from the flow's shift sessions choosing the ports' reference
# register with the gated registers clocked (now chosen as sign-off does)
# and 4.5 ps lie between the routed check's extraction and sign-off's.
# Register-to-register paths kept the 10 ps margin in both runs.
export ULBF_PORT_HOLD_MARGIN = 25

# repair_design aims this many percent under each slew limit.  Run 16's
# routed database read 11 pins at up to 327.1 ps against 320 ps at FF, all
# on high-fanout nets of u_apb_regs/u_config, which the global-route
# repair had left just under the limit.
export SLEW_MARGIN = 10

# Repair on the routed database (make eco), in ps and as a fraction of
# the limit for slew and capacitance.  On run 10 the ECO's extracted hold
# read within 0.3 ps of sign-off's, so the hold margin is small; any cell
# that the ECO adds costs a full detailed route here (runs/run11.rst).
export ECO_HOLD_MARGIN  = 1
export ECO_SETUP_MARGIN = 10
export ECO_SLEW_MARGIN  = 10
# The routed ECO's detailed route stops after this many iterations, or
# earlier at no marker; its markers on the nets routed again then fail the
# stage.  On a finished database the router reports markers that were there
# before the change (136 on run 18's) through its iterations 0 to 2 and
# cleared them in iteration 3 (runs/eco_trial.rst, trial B, 18 minutes).
export ECO_ROUTE_END_ITERATION = 6

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The stock repair here loads both corners at once; the hook repairs each
# corner with its own divided-clock latency
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route.tcl

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Run control
# ----------------------------------------------------------------------------

export NUM_CORES           = 8
export OR_SEED             = 1237
export SKIP_REPORT_METRICS = 1
