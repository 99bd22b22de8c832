#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scenario.sh
# Gate-level activity window and its power, one scenario
# ----------------------------------------------------------------------------

# Arguments: folder, lane and top netlists to simulate, then the plusargs.
# The netlists, parasitics and constraints for the power figures come from
# POWER_LANE_NETLIST, POWER_LANE_SPEF, POWER_TOP_NETLIST, POWER_TOP_SPEF and
# POWER_SDC, the commands from POWER_SIM and POWER_STA.

set -u
cd "$(dirname "$0")/../.."

if [ $# -lt 4 ]; then
  echo "usage: scenario.sh FOLDER LANE_NETLIST TOP_NETLIST PLUSARG..."
  exit 1
fi
OUT=$1
SIM_LANE=$2
SIM_TOP=$3
shift 3
PLUSARGS=("$@")
NAME=$(basename "$OUT")
SIM_LIMIT=${POWER_SIM_TIME_LIMIT:-1800}
STA_LIMIT=${POWER_STA_TIME_LIMIT:-1200}
PYTHON=${PYTHON:-python3}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "$NAME: FAIL $*"
  exit 1
}

elapsed() {
  echo $(( $(date +%s) - $1 ))
}

# ============================================================================
# Inputs
# ============================================================================

SIM_FILES=(
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v"
  "$SIM_LANE"
  "$SIM_TOP"
  tb/tfb_tb_pkg.sv
  tb/tfb_tb.sv
  checks/power/activity_dump.sv
)
STA_FILES=("$POWER_LANE_NETLIST" "$POWER_LANE_SPEF" "$POWER_TOP_NETLIST" "$POWER_TOP_SPEF" "$POWER_SDC")
SCRIPTS=(checks/power/scenario.sh checks/power/vcd_window.py checks/power/power.tcl tests/cases/workload/*.hex)

for file in "${SIM_FILES[@]}" "${STA_FILES[@]}" "${SCRIPTS[@]}"; do
  [ -s "$file" ] || fail "input $file is missing or empty"
done

# A folder whose inputs, commands and plusargs are unchanged is reused
hash=$( { printf '%s\n' "$POWER_SIM" "$POWER_STA" "${PLUSARGS[@]}" "${SIM_FILES[@]}" "${STA_FILES[@]}";
          sha256sum "${SIM_FILES[@]}" "${STA_FILES[@]}" "${SCRIPTS[@]}" | cut -d ' ' -f 1; } | sha256sum | cut -c 1-64)
if [ -s "$OUT/summary.txt" ] && [ "$(cat "$OUT/inputs.sha256" 2>/dev/null)" = "$hash" ]; then
  echo "$NAME: reused from an earlier run with the same inputs"
  exit 0
fi

rm -rf "$OUT"
mkdir -p "$OUT"
printf '%s\n' "${SIM_FILES[@]}" > "$OUT/files.f"

# ============================================================================
# Simulation
# ============================================================================

start=$(date +%s)
# shellcheck disable=SC2086
timeout "$SIM_LIMIT" $POWER_SIM "$OUT/files.f" "${PLUSARGS[@]}" "+activity_vcd=$OUT/activity.vcd" \
  > "$OUT/sim.log" 2>&1
status=$?
echo "$NAME: simulation exit $status, $(elapsed "$start") s"
[ $status -eq 124 ] && fail "simulation over its limit of $SIM_LIMIT s"
[ $status -eq 0 ] || fail "simulation exit $status: $(grep -m 1 -E 'CHECK FAILED|rror' "$OUT/sim.log" | cut -c 1-160)"
[ "$(grep -v '^\s*$' "$OUT/sim.log" | tail -n 1)" = "BENCH PASS" ] \
  || fail "the testbench did not end with BENCH PASS (see $OUT/sim.log)"
grep -q '^ACTIVITY window' "$OUT/sim.log" || fail "the testbench reports no activity window"

$PYTHON checks/power/vcd_window.py "$OUT/activity.vcd" > "$OUT/window.txt" || fail "activity dump unusable"

# ============================================================================
# Power
# ============================================================================

start=$(date +%s)
POWER_VCD=$OUT/activity.vcd POWER_VCD_SCOPE=tfb_tb/dut POWER_OUT_DIR=$OUT \
  timeout "$STA_LIMIT" $POWER_STA checks/power/power.tcl > "$OUT/sta.log" 2>&1
status=$?
echo "$NAME: power analysis exit $status, $(elapsed "$start") s"
[ $status -eq 124 ] && fail "power analysis over its limit of $STA_LIMIT s"
[ $status -eq 0 ] || fail "power analysis exit $status (see $OUT/sta.log)"
if grep -qE '^(Error|Warning)' "$OUT/sta.log"; then
  grep -m 5 -E '^(Error|Warning)' "$OUT/sta.log"
  fail "power analysis reported errors or warnings (see $OUT/sta.log)"
fi
for file in summary.txt power.json memories.json instances.json; do
  [ -s "$OUT/$file" ] || fail "power analysis left no $file"
done

[ "${POWER_KEEP_VCD:-0}" = 1 ] || rm -f "$OUT/activity.vcd"
echo "$hash" > "$OUT/inputs.sha256"
echo "$NAME: done"
