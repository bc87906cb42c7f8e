#!/usr/bin/env bash
# ============================================================================
# run_crossings.sh : crossing table of the routed database
# ============================================================================

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
SCRIPTS=$ROOT/scripts/crossings
FOLDER=$1
TABLE=$2
EXTRA=${3:-}

for name in ULBF_ODB ULBF_LIBERTY_SLOW ULBF_LIBERTY_FAST ULBF_LAYER_RC RCX_RULES \
            ULBF_FUNC_SDC ULBF_SHIFT_SDC ULBF_TIMING; do
  if [ -z "${!name:-}" ]; then
    echo "FAIL unreadable $name is not set"
    exit 1
  fi
done

mkdir -p "$FOLDER"
rm -f "$FOLDER"/*.tsv "$FOLDER"/*.log "$FOLDER"/registers.txt

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One OpenROAD session per mode and corner, at most two at a time with four
# threads each. Shift mode groups its registers by the functional clocks
# that the func session at FF writes out.
session() {
  local mode=$1 corner=$2 sdc=$3 extra=$4 liberty spef
  if [ "$corner" = slow ]; then
    liberty=$ULBF_LIBERTY_SLOW
    spef=${ULBF_SPEF_SLOW:-}
  else
    liberty=$ULBF_LIBERTY_FAST
    spef=${ULBF_SPEF_FAST:-}
  fi
  ULBF_ROOT=$ROOT ULBF_MODE=$mode ULBF_CORNER=$corner \
    ULBF_LIBERTY="$liberty" ULBF_SPEF="$spef" \
    ULBF_SDC="$sdc" ULBF_EXTRA_SDC="$extra" \
    ULBF_FIGURES=$FOLDER/${mode}_$corner.tsv \
    ULBF_REGISTERS=$FOLDER/registers.txt ULBF_REGISTERS_OUT=$FOLDER/registers_$corner.txt \
    openroad -no_init -no_splash -threads 4 -exit "$SCRIPTS/crossings.tcl" \
    > "$FOLDER/${mode}_$corner.log" 2>&1
  echo "session $mode $corner ended with status $?"
}

session func slow "$ULBF_FUNC_SDC" "$EXTRA" &
slow=$!
session func fast "$ULBF_FUNC_SDC" "$EXTRA" &
fast=$!
wait $slow $fast

if [ -f "$FOLDER/registers_fast.txt" ]; then
  mv "$FOLDER/registers_fast.txt" "$FOLDER/registers.txt"
fi

session shift slow "$ULBF_SHIFT_SDC" "" &
slow=$!
session shift fast "$ULBF_SHIFT_SDC" "" &
fast=$!
wait $slow $fast

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

python3 "$SCRIPTS/crossings_table.py" --figures "$FOLDER" --timing "$ULBF_TIMING" \
  --database "$ULBF_ODB" --table "$TABLE"
