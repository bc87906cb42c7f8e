#!/usr/bin/env bash
# ============================================================================
# run_scan_shift.sh : scan shift simulation of the gate-level netlist
# ============================================================================

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BENCH=$ROOT/scripts/scan_shift
BUILD=$ROOT/build/scan_shift
RESULTS=$ROOT/build/flow/results/asap7/ulbf/base

NETLIST=${NETLIST:-$RESULTS/6_final.v}
SCAN_CHAINS=${SCAN_CHAINS:-$RESULTS/scan_chains.txt}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT=$FLOW_HOME/platforms/asap7/verilog

THREADS=4
BUILD_TIMEOUT=1200
RUN_TIMEOUT=600
OPENROAD=(openroad -no_init -no_splash -threads 1 -exit)

# Chains broken by the fault run
SWAP_CHAIN=3
TIE_CHAIN=6

mkdir -p "$BUILD"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

for tool in verilator openroad; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL scan-shift: $tool is not installed"
    exit 1
  fi
done
if [ ! -f "$SCAN_CHAINS" ]; then
  echo "FAIL scan-shift: no chain order file $SCAN_CHAINS"
  exit 1
fi
if [ ! -f "$NETLIST" ]; then
  echo "FAIL scan-shift: no netlist $NETLIST"
  exit 1
fi

# A database is written out as Verilog first, beside the other run files
case $NETLIST in
  *.odb)
    database=$NETLIST
    NETLIST=$BUILD/$(basename "$database" .odb).v
    printf 'read_db %s\nwrite_verilog %s\n' "$database" "$NETLIST" > "$BUILD/write_netlist.tcl"
    if ! "${OPENROAD[@]}" "$BUILD/write_netlist.tcl" > "$BUILD/write_netlist.log" 2>&1; then
      echo "FAIL scan-shift: no netlist written from $database (log $BUILD/write_netlist.log)"
      exit 1
    fi
    ;;
esac

# ----------------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------------

# The kit ships RVT models only. The LVT and SLVT copies differ in the
# cell names alone.
#
# Verilator evaluates the kit's sequential primitives like combinational
# logic, so a flop on a late clock leaf can take its neighbour's new output
# on the same edge and a chain seems one flop short. The run-time copies
# keep the kit's gates around each flop and latch, and store the bit in a
# nonblocking always block instead. The X-detection primitives are tied off.
mkdir -p "$BUILD/kit"
LIBRARIES=()
for family in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 \
              SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
  source_file=$KIT/stdcell/asap7sc7p5t_$family.v
  if [ ! -f "$source_file" ]; then
    echo "FAIL scan-shift: kit model $source_file is missing"
    exit 1
  fi
  for vt in R L SL; do
    copy=$BUILD/kit/${family%%_*}_$vt.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e 's/^\(\s*\)altos_[a-z_0-9]*_err (\([^,]*\),.*$/\1assign \2 = 1'"'"'b0;/' \
        -e 's/^\(\s*\)altos_dff (\([^,]*\), [^,]*, \([^,]*\), \([^,]*\), [^)]*);/\1reg \2_state;\n\1always @(posedge \3) \2_state <= \4;\n\1assign \2 = \2_state;/' \
        -e 's/^\(\s*\)altos_latch (\([^,]*\), [^,]*, \([^,]*\), \([^,]*\));/\1reg \2_state;\n\1always_latch if (\3) \2_state = \4;\n\1assign \2 = \2_state;/' \
        "$source_file" > "$copy"
    LIBRARIES+=(-v "$copy")
  done
done
if grep -q '^\s*altos_\(dff\|latch\) (' "$BUILD"/kit/SEQ_*.v; then
  echo "FAIL scan-shift: a flop or latch of the kit models was not converted"
  exit 1
fi

for model in "$KIT/fakeram7_64x21.v" "$KIT/fakeram_256x64.v" "$ROOT/tb/models/fakeram7_128x64.v"; do
  if [ ! -f "$model" ]; then
    echo "FAIL scan-shift: macro model $model is missing"
    exit 1
  fi
  LIBRARIES+=(-v "$model")
done

# ----------------------------------------------------------------------------
# One netlist: trace, build, shift
# ----------------------------------------------------------------------------

# Each chain's length and inversion come from the chain order file, which
# the stitch wrote, and not from the netlist under test
PLUSARGS=($(awk '/^chain / {
                   for (i = 3; i < NF; i++) field[$i] = $(i + 1)
                   printf "+length%d=%d +inverting%d=%d +clock%d=%s\n", $2, field["length"],
                          $2, field["inverting"], $2, field["clock"]
                 }' "$SCAN_CHAINS"))
if [ ${#PLUSARGS[@]} -eq 0 ]; then
  echo "FAIL scan-shift: no chain in $SCAN_CHAINS"
  exit 1
fi

# check_netlist NETLIST WORK_DIR returns 0 on PASS, 1 on FAIL and 2 when
# the simulation could not build or run or gave no verdict
check_netlist() {
  local netlist=$1
  local work=$2
  local status=0
  local start=$SECONDS

  rm -rf "$work"
  mkdir -p "$work"

  echo "netlist $netlist"
  echo "chains  $SCAN_CHAINS"

  SCAN_NETLIST=$netlist SCAN_CHAINS=$SCAN_CHAINS FLOW_HOME=$FLOW_HOME \
    "${OPENROAD[@]}" "$BENCH/trace_chains.tcl" > "$work/trace.log" 2>&1
  local trace_code=$?
  grep "^trace" "$work/trace.log"
  if [ $trace_code -ne 0 ]; then
    grep -q "^trace: " "$work/trace.log" || echo "FAIL scan-shift: the trace did not finish (log $work/trace.log)"
    status=1
  fi
  local trace_time=$((SECONDS - start))

  # Filler and tap cells have no ports and no model, so they are left out
  grep -v '^\s*[A-Za-z0-9_]* [^ ]* ();$' "$netlist" > "$work/netlist.v"

  # The clock tree's dummy loads leave their outputs open, which Verilator
  # reports as missing pins
  start=$SECONDS
  if ! timeout $BUILD_TIMEOUT verilator --binary --timing -j $THREADS --threads 1 \
         --timescale 1ns/1ps --x-assign unique --x-initial unique \
         -Wno-fatal -Wno-SPECIFYIGN -Wno-PINMISSING \
         --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift_sim \
         "$BENCH/scan_shift_tb.sv" "$work/netlist.v" "${LIBRARIES[@]}" \
         > "$work/build.log" 2>&1; then
    grep "%Error" "$work/build.log" | head -20
    echo "FAIL scan-shift: Verilator could not build the bench (log $work/build.log)"
    return 2
  fi
  local build_time=$((SECONDS - start))
  grep "^%Warning" "$work/build.log" | head -5

  # Flops start from random values, so a chain that holds its start state
  # cannot pass by chance
  start=$SECONDS
  timeout $RUN_TIMEOUT "$work/obj/scan_shift_sim" +verilator+rand+reset+2 +verilator+seed+7 \
    "${PLUSARGS[@]}" > "$work/sim.log" 2>&1
  local code=$?
  local run_time=$((SECONDS - start))
  grep -E "^(chain|PASS|FAIL)" "$work/sim.log"
  echo "time scan-shift: trace $trace_time s, build $build_time s, simulation $run_time s"

  if [ $code -ne 0 ]; then
    echo "FAIL scan-shift: the simulation ended with code $code (log $work/sim.log)"
    return 2
  fi
  if grep -q "^FAIL" "$work/sim.log"; then
    return 1
  fi
  if ! grep -q "^PASS scan-shift:" "$work/sim.log"; then
    echo "FAIL scan-shift: no verdict in $work/sim.log"
    return 2
  fi
  return $status
}

# ----------------------------------------------------------------------------
# Check of the netlist
# ----------------------------------------------------------------------------

if [ "${1:-}" != "--fault" ]; then
  check_netlist "$NETLIST" "$BUILD/design"
  case $? in
    0) echo "PASS scan-shift: every chain shifts at its recorded length" ; exit 0 ;;
    1) echo "FAIL scan-shift: see the chain lines above" ; exit 1 ;;
    *) exit 1 ;;
  esac
fi

# ----------------------------------------------------------------------------
# Check of a broken copy
# ----------------------------------------------------------------------------

# The copy passes only when the simulation and the trace fail exactly the
# two broken chains and pass every other one
work=$BUILD/fault
rm -rf "$work"
mkdir -p "$work"
broken=$work/broken.v

SCAN_NETLIST=$NETLIST SCAN_CHAINS=$SCAN_CHAINS SCAN_BROKEN=$broken FLOW_HOME=$FLOW_HOME \
SCAN_SWAP_CHAIN=$SWAP_CHAIN SCAN_TIE_CHAIN=$TIE_CHAIN \
  "${OPENROAD[@]}" "$BENCH/break_chains.tcl" > "$work/break.log" 2>&1
if [ $? -ne 0 ] || [ ! -f "$broken" ]; then
  echo "FAIL scan-shift-fault: the broken copy was not written (log $work/break.log)"
  exit 1
fi
grep "^fault" "$work/break.log"

check_netlist "$broken" "$work/check"
code=$?
if [ $code -eq 2 ]; then
  echo "FAIL scan-shift-fault: the check did not run on the broken copy"
  exit 1
fi
if [ $code -eq 0 ]; then
  echo "FAIL scan-shift-fault: the check passed on the broken copy"
  exit 1
fi

status=0
for chain in $(awk '/^chain / { print $2 }' "$SCAN_CHAINS"); do
  case $chain in
    $SWAP_CHAIN|$TIE_CHAIN) expected=FAIL ;;
    *)                      expected=PASS ;;
  esac
  for log in sim trace; do
    prefix=chain
    [ $log = trace ] && prefix="trace chain"
    if ! grep -qE "^$prefix $chain .* $expected( |$)" "$work/check/$log.log"; then
      echo "FAIL scan-shift-fault: $log of chain $chain does not say $expected"
      status=1
    fi
  done
done
if [ $status -eq 0 ]; then
  echo "PASS scan-shift-fault: chains $SWAP_CHAIN and $TIE_CHAIN fail, every other chain passes"
fi
exit $status
