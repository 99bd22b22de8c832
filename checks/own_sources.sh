#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# own_sources.sh
# Lists the sources of a check testbench
# ----------------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
  echo "usage: $0 RTL_FOLDER TESTBENCH" >&2
  exit 1
fi
rtl_folder=${1%/}
testbench=$2

# ============================================================================
# Files
# ============================================================================

# RTL in the design's compile order, moved to the given folder
mapfile -t rtl_files < <("${PYTHON:-python3}" -c \
  'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/tfb_top.json)

# Kit memory models, cell models and the bench package, without the bench
mapfile -t model_files < <(tb/bench_sources.sh | grep -v -e '^rtl/' -e '^tb/tfb_tb\.sv$')

files=()
for file in "${rtl_files[@]}"; do
  files+=("$rtl_folder/${file#rtl/}")
done
files+=("${model_files[@]}" "$testbench")

# ============================================================================
# Presence
# ============================================================================

if [ ${#rtl_files[@]} -eq 0 ] || [ ${#model_files[@]} -eq 0 ]; then
  echo "own_sources: empty RTL or model list" >&2
  exit 1
fi

missing=0
for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "own_sources: missing $file" >&2
    missing=1
  fi
done
[ $missing -eq 0 ]

printf '%s\n' "${files[@]}"
