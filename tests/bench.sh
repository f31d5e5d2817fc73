#!/usr/bin/env bash
# ============================================================================
# bench.sh    One top-level bench, built and run alone
# ============================================================================

# usage: bash tests/bench.sh TOP PLUSARGS FILE...

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if [ $# -lt 3 ]; then
  echo "BENCH FAIL usage: bash tests/bench.sh TOP PLUSARGS FILE..."
  exit 1
fi
top=$1
plusargs=$2
shift 2

design=${DESIGN_JSON:-design.json}
threads=${THREADS:-4}
build=${BUILD_DIR:-build/bench/$top}

files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") || {
  echo "BENCH FAIL cannot read $design"
  exit 1
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
rm -rf "$build"
mkdir -p "$build"
# shellcheck disable=SC2086
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
     --timescale 1ns/1ps -j "$threads" --top-module "$top" -Mdir "$build/obj" \
     tests/alloc_match/kit_icg_model.sv tests/alloc_match/kit_fa_model.sv $files sim/*.v "$@" \
     > "$build/build.log" 2>&1; then
  echo "BENCH FAIL build, see $build/build.log"
  exit 1
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# shellcheck disable=SC2086
timeout 300 "$build/obj/V$top" $plusargs +period_ns=1.111 > "$build/run.log" 2>&1
status=$?
last=$(grep -v '^- ' "$build/run.log" | grep -v '^$' | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$build/run.log"; then
  failure=$(grep -m 1 "BENCH FAIL" "$build/run.log")
  echo "${failure:-BENCH FAIL $top: exit status $status, last line '$last'}"
  exit 1
fi
echo "$last"
