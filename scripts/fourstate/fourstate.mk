# ============================================================================
# fourstate.mk : four-state reset and clock-alignment checks
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
FOURSTATE_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: fourstate fourstate-fault

fourstate:
	FLOW_HOME=$(FLOW_HOME) $(FOURSTATE_DIR)/run_fourstate.sh

# Passes only when each deliberate fault makes its own check fail
fourstate-fault:
	FLOW_HOME=$(FLOW_HOME) $(FOURSTATE_DIR)/run_fourstate.sh --faults

# ============================================================================
# Divider alignment on the routed netlist
# ============================================================================

FOURSTATE_NETLIST ?= $(CURDIR)/build/flow/results/asap7/ulbf/base/6_final.v
NETLIST_FAULT_DIR := $(CURDIR)/build/fourstate/netlist_faults

.PHONY: fourstate-netlist fourstate-netlist-fault

fourstate-netlist:
	FLOW_HOME=$(FLOW_HOME) $(FOURSTATE_DIR)/run_fourstate_netlist.sh $(abspath $(FOURSTATE_NETLIST))

# ----------------------------------------------------------------------------
# Faulty copies of the netlist
# ----------------------------------------------------------------------------

# Each copy is made by sed from the netlist under test. NETLIST_MARK_x is the
# rewired connection, which must be present for the copy to count.
NETLIST_FAULTS = sync_late phase_stuck leaf_inverted

# div_sync passes one more flop before the divider's sync register, so the
# divider is loaded one clk_dfe edge late
NETLIST_MARK_sync_late  = .D(fault_sync_q)
NETLIST_FAULT_sync_late = \
  -e '/\\u_clock_reset\/u_div_sync /,/;/ s/\.D([^)]*)/.D(fault_sync_q)/' \
  -e 's/^endmodule/ DFFHQNx1_ASAP7_75t_R fault_sync_stage (.CLK(dfe_clock), .D(div_sync), .QN(fault_sync_n));\n INVx1_ASAP7_75t_R fault_sync_invert (.A(fault_sync_n), .Y(fault_sync_q));\nendmodule/'

# div_phase cut from its driver and tied low
NETLIST_MARK_phase_stuck  = .Y(fault_phase_open)
NETLIST_FAULT_phase_stuck = \
  -e 's/\.Y(div_phase)/.Y(fault_phase_open)/' \
  -e 's/^endmodule/ TIELOx1_ASAP7_75t_R fault_phase_tie (.L(div_phase));\nendmodule/'

# One clk_io leaf net driven through an inverter
NETLIST_MARK_leaf_inverted  = .Y(fault_leaf_n)
NETLIST_FAULT_leaf_inverted = \
  -e 's/\.Y(clknet_leaf_0_io_clock_regs)/.Y(fault_leaf_n)/' \
  -e 's/^endmodule/ INVx1_ASAP7_75t_R fault_leaf_invert (.A(fault_leaf_n), .Y(clknet_leaf_0_io_clock_regs));\nendmodule/'

# Passes only when the check fails on every faulty copy
fourstate-netlist-fault: $(addprefix fourstate-netlist-fault-,$(NETLIST_FAULTS))

# Not phony, so that the pattern applies. No file of that name is made.
fourstate-netlist-fault-%:
	@mkdir -p $(NETLIST_FAULT_DIR)
	sed $(NETLIST_FAULT_$*) $(abspath $(FOURSTATE_NETLIST)) > $(NETLIST_FAULT_DIR)/$*.v
	@grep -qF '$(NETLIST_MARK_$*)' $(NETLIST_FAULT_DIR)/$*.v || \
	  { echo "FAIL $*: the fault was not applied to $(FOURSTATE_NETLIST)" ; exit 1 ; }
	@echo "fault $*: fourstate-netlist must fail"
	@FLOW_HOME=$(FLOW_HOME) $(FOURSTATE_DIR)/run_fourstate_netlist.sh $(NETLIST_FAULT_DIR)/$*.v \
	  $(NETLIST_FAULT_DIR)/$* ; \
	case $$? in \
	  1) echo "done $*: fourstate-netlist failed as it must" ;; \
	  0) echo "FAIL $*: fourstate-netlist passed on a faulty netlist" ; exit 1 ;; \
	  *) echo "FAIL $*: fourstate-netlist did not run" ; exit 1 ;; \
	esac
