#!/bin/bash
# ============================================================================
# run_bench_units.sh : bench runs with the RTL-only unit assertions
# ============================================================================

# Builds the bench as signoff's RTL bench build does, with ULBF_UNIT_CHECKS
# defined, and runs every run of design.json.  signoff compiles the bench
# without that define, so these assertions never reach its netlist and
# mutant builds.  The bench models and the probe come from a signoff run
# of the bench checks, given as the second argument.
#
# usage: run_bench_units.sh OUT_DIR SIGNOFF_OUT_DIR

set -u
out=$1
reference=$2
root=$(pwd)

for file in "$reference/bench/models.sv" "$reference/design/probe.sv" design.json ; do
  if [ ! -f "$file" ] ; then
    echo "FAIL bench-units: $file is missing" ; exit 1
  fi
done

rm -rf "$out"
mkdir -p "$out"
sources=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Build
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DULBF_UNIT_CHECKS \
  --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module ulbf_tb -o bench \
  --x-initial unique --x-assign unique --output-groups 2 --output-split-cfuncs 1000 \
  -I"$root/tb" -I"$root/rtl" -I"$root" "$reference/bench/models.sv" $sources \
  "$root/tb/ulbf_tb_pkg.sv" "$root/tb/ulbf_tb.sv" "$reference/design/probe.sv" \
  > "$out/build.log" 2>&1 || { echo "FAIL bench-units: build, see $out/build.log" ; exit 1 ; }
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
  > "$out/compile.log" 2>&1 || { echo "FAIL bench-units: compile, see $out/compile.log" ; exit 1 ; }

# Runs
status=0
count=0
while read -r args ; do
  run=$(echo "$args" | sed 's/+//g; s/ /,/g')
  log="$out/run.$run.log"
  timeout 300 "$out/obj/bench" +verilator+seed+1 $args +period_ns=0.8138 > "$log" 2>&1
  code=$?
  count=$((count + 1))
  if [ $code -ne 0 ] || ! grep -q "BENCH PASS" "$log" || grep -q "^ERROR\|%Error" "$log" ; then
    echo "FAIL $run: exit $code, $(grep -m1 '^ERROR\|%Error\|Assertion' "$log" | cut -c1-160)"
    status=1
  else
    echo "PASS $run"
  fi
done < <(python3 -c "import json; [print(p) for p in json.load(open('design.json'))['bench']['plusargs']]")

if [ $count -eq 0 ] ; then
  echo "FAIL bench-units: no runs in design.json" ; exit 1
fi
echo "bench-units: $count runs, $([ $status -eq 0 ] && echo all pass || echo some fail)"
exit $status
