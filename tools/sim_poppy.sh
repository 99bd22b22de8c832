#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# sim_poppy.sh
# Runs the top-level testbench in Poppy, four-state
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

BUILD=build/bench/poppy
PERIOD_NS=7.864
THREADS=3

mkdir -p "$BUILD"
tb/bench_sources.sh > "$BUILD/files.f"
mapfile -t RUNS < tb/bench_runs.txt

# Arguments select runs by name, default every run
SELECTED=()
for run in "${RUNS[@]}"; do
  name=${run%% *}
  name=${name#+test=}
  if [ $# -eq 0 ] || [[ " $* " == *" $name "* ]]; then
    SELECTED+=("$run")
  fi
done

failed=0
for run in "${SELECTED[@]}"; do
  name=${run%% *}
  name=${name#+test=}
  log=$BUILD/$name.log

  # Verilator's random start becomes Poppy's two-state random part
  options=()
  plusargs=()
  for word in $run; do
    case "$word" in
      +verilator+rand+reset+*) options+=(--two-state=random:7 --two-state-module tfb_top) ;;
      +verilator+*) ;;
      *) plusargs+=("$word") ;;
    esac
  done

  start=$(date +%s.%N)
  timeout 300 poppy sim -f "$BUILD/files.f" --top tfb_tb -DFUNCTIONAL --timescale 1ns/1ps \
    --threads "$THREADS" --seed 1 "${options[@]}" "${plusargs[@]}" "+period_ns=$PERIOD_NS" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  verdict=FAIL
  if [ $status -eq 0 ] && [ "$(grep -v '^\s*$' "$log" | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -qE 'BENCH FAIL|ERROR:' "$log"; then
    verdict=PASS
  fi
  reason=""
  if [ $verdict = FAIL ]; then
    failed=$((failed + 1))
    reason=$(grep -m 1 -E 'CHECK FAILED|ERROR:' "$log" | cut -c 1-150)
    [ -z "$reason" ] && reason="exit $status, last line: $(tail -n 1 "$log" | cut -c 1-100)"
  fi
  printf '%-18s %s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$reason"
done | tee "$BUILD/summary.txt"

failed=$(grep -c ' FAIL ' "$BUILD/summary.txt")
echo "simulator: ${#SELECTED[@]} runs, $failed failed"
[ "$failed" -eq 0 ]
