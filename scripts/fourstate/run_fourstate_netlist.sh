#!/usr/bin/env bash
# ============================================================================
# run_fourstate_netlist.sh : divider alignment on the routed netlist
# ============================================================================

# Usage: run_fourstate_netlist.sh NETLIST [WORK_DIR]

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BENCH=$ROOT/scripts/fourstate
NETLIST=${1:-}
WORK=${2:-$ROOT/build/fourstate/netlist}
TOP=fourstate_netlist_tb
TIMEOUT=600

if [ -z "$NETLIST" ] || [ ! -f "$NETLIST" ]; then
  echo "FAIL fourstate-netlist: netlist '$NETLIST' is missing"
  exit 2
fi

mkdir -p "$WORK/kit"
rm -f "$WORK/$TOP.vvp" "$WORK/netlist.log" "$WORK/fourstate_netlist_leaves.svh"

# ----------------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------------

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT=$FLOW_HOME/platforms/asap7/verilog

# Icarus rejects the edge path "(posedge clk *> rd_out)" of the kit's fakeram
# models, which has no data source. The run-time copies use "(clk *> rd_out)".
# Timing checks are not simulated, so the behaviour is the same.
for model in fakeram7_64x21 fakeram_256x64; do
  if [ ! -f "$KIT/$model.v" ]; then
    echo "FAIL fourstate-netlist: kit model $KIT/$model.v is missing"
    exit 2
  fi
  sed 's/(posedge clk \*> rd_out)/(clk *> rd_out)/' "$KIT/$model.v" > "$WORK/kit/$model.v"
done

# The kit ships RVT models only. The LVT (_L) and SLVT (_SL) cells have the
# same Liberty functions as their RVT namesakes, so their run-time models are
# the RVT files with the module names renamed and nothing else changed.
LIBRARIES=()
for group in SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 \
             SIMPLE_RVT_TT_201020; do
  model=$KIT/stdcell/asap7sc7p5t_$group.v
  if [ ! -f "$model" ]; then
    echo "FAIL fourstate-netlist: kit model $model is missing"
    exit 2
  fi
  LIBRARIES+=(-l "$model")
  for vt in L SL; do
    copy=$WORK/kit/asap7sc7p5t_${group/RVT/${vt}VT}.v
    sed -E "s/^(module [A-Za-z0-9]+_ASAP7_75t)_R /\1_$vt /" "$model" > "$copy"
    LIBRARIES+=(-l "$copy")
  done
done

for model in "$ROOT/tb/models/fakeram7_128x64.v" "$WORK/kit/fakeram7_64x21.v" \
             "$WORK/kit/fakeram_256x64.v"; do
  if [ ! -f "$model" ]; then
    echo "FAIL fourstate-netlist: model $model is missing"
    exit 2
  fi
  LIBRARIES+=(-l "$model")
done

# ----------------------------------------------------------------------------
# Leaves of the ungated divided trees
# ----------------------------------------------------------------------------

leaf_vector() {
  local name=$1
  local tree=$2
  local leaves
  leaves=$(grep -oE "\bclknet_leaf_[0-9]+_${tree}\b" "$NETLIST" | sort -u -V)
  if [ -z "$leaves" ]; then
    echo "FAIL fourstate-netlist: no clknet_leaf_*_$tree nets in $NETLIST" >&2
    return 1
  fi
  printf '  wire [%d:0] %s = {\n' $(($(wc -l <<< "$leaves") - 1)) "$name"
  sed 's/^/    dut./; $!s/$/,/' <<< "$leaves"
  printf '  };\n\n'
}

{
  leaf_vector trk_leaves trk_clock_regs &&
  leaf_vector io_leaves io_clock_regs
} > "$WORK/fourstate_netlist_leaves.svh" || exit 2

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# Icarus parses specify blocks and ignores them, and the delayed clock and
# data nets of $setuphold are then copies of the cell's inputs. Its
# "sorry: ifnone with an edge-sensitive path" lines for DFFASRHQNx1 concern
# zero path delays only.
start=$SECONDS
echo "netlist $NETLIST"

if ! timeout "$TIMEOUT" iverilog -g2012 -s "$TOP" -I "$WORK" -o "$WORK/$TOP.vvp" \
       "$BENCH/$TOP.sv" "$NETLIST" "${LIBRARIES[@]}" > "$WORK/build.log" 2>&1; then
  grep -v "sorry:" "$WORK/build.log" | head -20
  echo "FAIL fourstate-netlist: Icarus could not build the bench (log $WORK/build.log)"
  exit 2
fi
echo "time build: $((SECONDS - start)) s"

start=$SECONDS
timeout "$TIMEOUT" vvp -n "$WORK/$TOP.vvp" > "$WORK/netlist.log" 2>&1
code=$?
grep -E "^(NOTE|ERROR)" "$WORK/netlist.log"
echo "time simulation: $((SECONDS - start)) s"

# Exit code 0 on PASS, 1 on FAIL and 2 when the check could not build or run
# or gave no verdict
if [ $code -ne 0 ]; then
  echo "FAIL fourstate-netlist: vvp ended with code $code (log $WORK/netlist.log)"
  exit 2
fi
if grep -q "^PASS fourstate-netlist:" "$WORK/netlist.log" && ! grep -q "^FAIL" "$WORK/netlist.log"; then
  grep "^PASS" "$WORK/netlist.log"
  exit 0
fi
if grep -q "^FAIL fourstate-netlist:" "$WORK/netlist.log"; then
  grep "^FAIL" "$WORK/netlist.log"
  exit 1
fi
echo "FAIL fourstate-netlist: no verdict in $WORK/netlist.log"
exit 2
