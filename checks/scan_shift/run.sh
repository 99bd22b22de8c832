#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Scan chain trace and shift simulation of one level
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."

if [ $# -lt 6 ] || [ -z "${SCAN_SHIFT_SIM:-}" ]; then
  echo "FAIL inputs: run.sh LEVEL OUT_DIR CLOCK CHAINS HOLDS NETLIST... with SCAN_SHIFT_SIM set"
  exit 1
fi
level=$1
out=$2
clock=$3
chains=$4
holds=$5
shift 5
netlists=("$@")

PYTHON=${PYTHON:-python3}
TIME_LIMIT=${SCAN_SHIFT_TIME_LIMIT:-300}
KIT=${SCAN_SHIFT_KIT:-${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref}
CELLS=$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v
PRIMITIVES=$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS=$KIT/sg13g2_sram/verilog

for file in "${netlists[@]}" "$CELLS" "$PRIMITIVES"; do
  [ -f "$file" ] || { echo "FAIL inputs: $file is missing"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# ============================================================================
# Trace
# ============================================================================

trace=(--top "$level" --cells "$CELLS" --clock "$clock" --chains-out "$out/chains.txt" --testbench-dir "$out")
for netlist in "${netlists[@]}"; do
  trace+=(--netlist "$netlist")
done
if [ -n "${SCAN_SHIFT_SPARE_PREFIX:-}" ]; then
  trace+=(--spare-prefix "$SCAN_SHIFT_SPARE_PREFIX")
fi
for hold in $holds; do
  trace+=(--hold "$hold")
done
"$PYTHON" checks/scan_shift/scan_chains.py "${trace[@]}" > "$out/trace.log" 2>&1
trace_status=$?
echo "trace of $level in ${netlists[*]}"
cat "$out/trace.log"
if [ ! -f "$out/dut.svh" ] || [ ! -f "$out/chains.svh" ]; then
  echo "FAIL scan shift $level: the trace wrote no testbench inputs"
  exit 1
fi
chain_count=$(grep -cE '^ *[0-9]+ ' "$out/trace.log")

# ============================================================================
# Simulation
# ============================================================================

# Memory models named by the netlists, each with the behavioural core of
# its kind
mapfile -t macros < <(grep -ohE '^\s*RM_IHPSG13_\w+' "${netlists[@]}" | tr -d ' ' | sort -u)
{
  echo "+incdir+$out"
  echo "$PRIMITIVES"
  echo "$CELLS"
  for macro in "${macros[@]}"; do
    case "$macro" in
      RM_IHPSG13_1P_*) echo "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ;;
      RM_IHPSG13_2P_*) echo "$SRAM_MODELS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" ;;
    esac
    echo "$SRAM_MODELS/$macro.v"
  done | sort -u
  printf '%s\n' "${netlists[@]}"
  echo checks/scan_shift/scan_shift_tb.sv
} > "$out/files.f"
while read -r file; do
  case "$file" in
    +*) ;;
    *) [ -f "$file" ] || { echo "FAIL inputs: model $file is missing"; exit 1; } ;;
  esac
done < "$out/files.f"

start=$(date +%s.%N)
timeout "$TIME_LIMIT" $SCAN_SHIFT_SIM "$out/files.f" > "$out/sim.log" 2>&1
sim_status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
echo
echo "shift simulation, $(printf '%.1f' "$seconds") s, exit $sim_status"
sed -n '/^chain /,/^SCAN SHIFT/p' "$out/sim.log" | grep -v -E '^(ERROR|WARNING)|^ +Time:'

# ============================================================================
# Verdict
# ============================================================================

trace_failed=$(awk '$1 ~ /^[0-9]+$/ && $4 == "FAIL" { print $1 }' "$out/trace.log" | paste -sd ' ')
sim_rows=$(awk '$1 ~ /^[0-9]+$/ && NF >= 8' "$out/sim.log" | wc -l)
sim_failed=$(awk '$1 ~ /^[0-9]+$/ && NF >= 8 && $8 != "PASS" { print $1 }' "$out/sim.log" | paste -sd ' ')
echo
echo "failed chains, trace: ${trace_failed:-none}"
if [ "$sim_rows" -gt 0 ]; then
  echo "failed chains, simulation: ${sim_failed:-none}"
else
  echo "failed chains, simulation: no result"
fi

reasons=()
[ "$trace_status" -eq 0 ] || reasons+=("trace failed")
[ "$chain_count" -eq "$chains" ] || reasons+=("$chain_count chains at the ports, $chains expected")
[ "$sim_status" -eq 124 ] && reasons+=("simulation timed out after $TIME_LIMIT s")
[ "$sim_status" -eq 0 ] || reasons+=("simulator exit $sim_status")
[ "$sim_rows" -eq "$chain_count" ] && [ "$chain_count" -gt 0 ] \
  || reasons+=("simulation reported $sim_rows of $chain_count chains")
[ "$(grep -c '^SCAN SHIFT PASS$' "$out/sim.log")" -eq 1 ] || reasons+=("no pass line from the testbench")
grep -qE '^(ERROR|FATAL)' "$out/sim.log" && reasons+=("errors in the simulation log")

if [ ${#reasons[@]} -eq 0 ]; then
  echo "PASS scan shift $level: $chain_count chains shift exactly, lengths match the netlist"
  exit 0
fi
echo "FAIL scan shift $level: $(IFS=';'; echo "${reasons[*]}" | sed 's/;/; /g')"
exit 1
