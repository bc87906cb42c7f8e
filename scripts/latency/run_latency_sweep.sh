#!/usr/bin/env bash
# ============================================================================
# run_latency_sweep.sh : beam latency over every transfer alignment
# ============================================================================

# usage: run_latency_sweep.sh OUT_DIR SIGNOFF_OUT_DIR
#        run_latency_sweep.sh --check RUN_DIR
#        run_latency_sweep.sh --faults OUT_DIR

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
JOBS=${LATENCY_JOBS:-4}
ALIGNMENTS="0 1 2 3 4 5 6 7 8 9"
RUNS="default $(printf 'align%s ' $ALIGNMENTS)"

cd "$ROOT" || exit 1

# ----------------------------------------------------------------------------
# Limit
# ----------------------------------------------------------------------------

LIMIT=$(python3 - <<'EOF'
import tomllib
with open("signoff/ulbf.limits.toml", "rb") as limits:
    goals = tomllib.load(limits).get("goal", [])
print(next((str(goal["max"]) for goal in goals if goal.get("figure") == "bench_beam_latency_ns"), ""))
EOF
)
if [ -z "$LIMIT" ]; then
  echo "FAIL latency-sweep: no bench_beam_latency_ns goal in signoff/ulbf.limits.toml"
  exit 1
fi

# ----------------------------------------------------------------------------
# Check of one folder of runs
# ----------------------------------------------------------------------------

# Each run leaves NAME.log and NAME.status (the bench's exit status). A run
# without both, without BENCH PASS, or without its two figures fails, and so
# does a referred figure above the limit.
check() {
  local folder=$1
  local status=0
  local name log code raw referred seen verdict

  printf '%-10s %-9s %-14s %-12s %s\n' run alignment "transfer (ns)" "referred (ns)" verdict
  for name in $RUNS; do
    log=$folder/$name.log
    raw=-
    referred=-
    seen=-
    if [ ! -f "$log" ] || [ ! -f "$folder/$name.status" ]; then
      verdict="FAIL did not run"
    else
      code=$(cat "$folder/$name.status")
      raw=$(sed -n 's/^FIGURE beam_transfer_latency_ns \([0-9.]*\)$/\1/p' "$log" | tail -n 1)
      referred=$(sed -n 's/^FIGURE beam_latency_ns \([0-9.]*\)$/\1/p' "$log" | tail -n 1)
      seen=$(sed -n 's/^NOTE .*: transfer alignment \(-\{0,1\}[0-9]*\)$/\1/p' "$log" | tail -n 1)
      if [ "$code" != 0 ]; then
        verdict="FAIL exit status $code"
      elif ! grep -q '^BENCH PASS$' "$log" || grep -q '^ERROR\|^BENCH FAIL\|%Error' "$log"; then
        verdict="FAIL bench did not pass"
      elif [ -z "$raw" ] || [ -z "$referred" ]; then
        verdict="FAIL no latency figure"
      elif awk -v figure="$referred" -v limit="$LIMIT" 'BEGIN { exit !(figure > limit) }'; then
        verdict="FAIL over $LIMIT ns"
      else
        verdict=pass
      fi
    fi
    case $verdict in FAIL*) status=1 ;; esac
    printf '%-10s %-9s %-14s %-12s %s\n' "$name" "${seen:--}" "${raw:--}" "${referred:--}" "$verdict"
  done

  if [ $status -eq 0 ]; then
    echo "latency-sweep: every alignment within $LIMIT ns"
  else
    echo "latency-sweep: FAIL, see the table (limit $LIMIT ns referred)"
  fi
  return $status
}

# ----------------------------------------------------------------------------
# Deliberate faults
# ----------------------------------------------------------------------------

# A clean set of logs in the bench's format, then one fault planted in a
# copy. The clean set must pass and every faulty copy must fail on the run
# that holds the fault.
good_log() {
  printf '%s\n' \
    "NOTE  at 95.290 ns: case workload" \
    "NOTE  at 75520.478 ns: transfer alignment $1" \
    "FIGURE products_per_10_cycles 8.000" \
    "FIGURE beam_transfer_latency_ns 74.888" \
    "FIGURE beam_latency_ns 78.958" \
    "FIGURE update_latency_samples 58.80" \
    "test workload seed 1: 8769 samples in, 17536 beats checked, 0 errors" \
    "BENCH PASS"
}

faults() {
  local out=$1
  local status=0
  local name number fault folder

  rm -rf "$out"
  mkdir -p "$out/clean"
  for name in $RUNS; do
    number=$(echo "$name" | tr -dc 0-9)
    good_log "${number:-1}" > "$out/clean/$name.log"
    echo 0 > "$out/clean/$name.status"
  done
  if check "$out/clean" > "$out/clean.log"; then
    echo "done clean: the check passed on clean logs"
  else
    echo "FAIL clean: the check failed on clean logs"
    cat "$out/clean.log"
    status=1
  fi

  for fault in over_limit no_figure bench_fail exit_status not_run; do
    folder=$out/$fault
    cp -r "$out/clean" "$folder"
    case $fault in
      over_limit)  sed -i 's/^FIGURE beam_latency_ns .*/FIGURE beam_latency_ns 85.498/' "$folder/align7.log"
                   name=align7 ;;
      no_figure)   sed -i '/^FIGURE beam_latency_ns /d' "$folder/align3.log"
                   name=align3 ;;
      bench_fail)  sed -i 's/^BENCH PASS$/BENCH FAIL/' "$folder/align5.log"
                   name=align5 ;;
      exit_status) echo 134 > "$folder/align2.status"
                   name=align2 ;;
      not_run)     rm "$folder/align9.log" "$folder/align9.status"
                   name=align9 ;;
    esac
    check "$folder" > "$folder.log"
    if [ $? -eq 1 ] && grep -q "^$name .*FAIL" "$folder.log"; then
      echo "done $fault: the check failed on $name as it must"
    else
      echo "FAIL $fault: the check did not reject $name"
      cat "$folder.log"
      status=1
    fi
  done

  if [ $status -eq 0 ]; then
    echo "latency-sweep-fault: every fault rejected"
  fi
  return $status
}

case ${1:-} in
  --check)  check "$2" ; exit $? ;;
  --faults) faults "$2" ; exit $? ;;
esac

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

out=$1
reference=$2

for file in "$reference/bench/models.sv" "$reference/design/probe.sv" design.json; do
  if [ ! -f "$file" ]; then
    echo "FAIL latency-sweep: $file is missing"
    exit 1
  fi
done

rm -rf "$out"
mkdir -p "$out/runs"
sources=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DULBF_UNIT_CHECKS \
  --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module ulbf_tb -o bench \
  --x-initial unique --x-assign unique --output-groups 2 --output-split-cfuncs 1000 \
  -I"$ROOT/tb" -I"$ROOT/rtl" -I"$ROOT" "$reference/bench/models.sv" $sources \
  "$ROOT/tb/ulbf_tb_pkg.sv" "$ROOT/tb/ulbf_tb.sv" "$reference/design/probe.sv" \
  > "$out/build.log" 2>&1 || { echo "FAIL latency-sweep: build, see $out/build.log" ; exit 1 ; }
make -s -C "$out/obj" -f Vbench.mk -j "$JOBS" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
  > "$out/compile.log" 2>&1 || { echo "FAIL latency-sweep: compile, see $out/compile.log" ; exit 1 ; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

run() {
  local name=$1
  shift
  timeout 300 "$out/obj/bench" +verilator+seed+1 +test=workload "$@" +period_ns=0.8138 \
    > "$out/runs/$name.log" 2>&1
  echo $? > "$out/runs/$name.status"
}

run default &
for align in $ALIGNMENTS; do
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
    wait -n
  done
  run "align$align" "+align=$align" &
done
wait

check "$out/runs"
