#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_bench.sh
# Builds the top-level testbench in Verilator and runs it
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

BUILD=build/bench
PERIOD_NS=7.864
THREADS=3

mapfile -t RUNS < tb/bench_runs.txt

# ============================================================================
# Build
# ============================================================================

mkdir -p "$BUILD"
tb/bench_sources.sh > "$BUILD/files.f"

# BENCH_NO_BUILD=1 reuses the last build
# The root class is split and its large part built at -O0, as in sign-off,
# since that file at the default -Os takes the better part of an hour
if [ "${BENCH_NO_BUILD:-0}" != 1 ] && ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
      --top-module tfb_tb -DFUNCTIONAL --timescale 1ns/1ps \
      --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" \
      --build-jobs "$THREADS" -Mdir "$BUILD/obj" -o Vtfb_tb \
      -f "$BUILD/files.f" > "$BUILD/build.log" 2>&1; then
  grep -m 20 -E '%Error' "$BUILD/build.log"
  echo "bench build FAILED (see $BUILD/build.log)"
  exit 1
fi

# ============================================================================
# Runs
# ============================================================================

# Arguments select runs by name, default every run
if [ $# -gt 0 ]; then
  SELECTED=()
  for name in "$@"; do
    for run in "${RUNS[@]}"; do
      case "$run" in "+test=$name"|"+test=$name "*) SELECTED+=("$run") ;; esac
    done
  done
else
  SELECTED=("${RUNS[@]}")
fi

run_one() {
  local plusargs=$1
  local name=${plusargs%% *}
  name=${name#+test=}
  local log=$BUILD/$name.log
  local start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$BUILD/obj/Vtfb_tb" $plusargs "+period_ns=$PERIOD_NS" > "$log" 2>&1
  local status=$?
  local seconds=$(echo "$(date +%s.%N) - $start" | bc)
  local verdict=FAIL
  # The simulator's own report lines after $finish start with "- "
  if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -qE 'BENCH FAIL|%Error|Assertion failed|\$error' "$log"; then
    verdict=PASS
  fi
  local reason=""
  if [ $verdict = FAIL ]; then
    reason=$(grep -m 1 -E 'CHECK FAILED|%Error|Assertion' "$log" | cut -c 1-150)
    [ -z "$reason" ] && reason="exit $status, last line: $(tail -n 1 "$log" | cut -c 1-100)"
  fi
  printf '%-18s %s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$reason"
}
export -f run_one
export BUILD PERIOD_NS

start=$(date +%s.%N)
printf '%s\n' "${SELECTED[@]}" | xargs -P "$THREADS" -I {} bash -c 'run_one "$@"' _ {} \
  | tee "$BUILD/summary.txt"
total=$(echo "$(date +%s.%N) - $start" | bc)
failed=$(grep -c ' FAIL ' "$BUILD/summary.txt")
printf 'bench: %d runs, %d failed, %.1f s wall time\n' "${#SELECTED[@]}" "$failed" "$total"
[ "$failed" -eq 0 ]
