#!/usr/bin/env bash
# ============================================================================
# run.sh    Allocator equivalence proof and bounded check
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=build/alloc/formal
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Tasks of alloc_equiv.sby
# ----------------------------------------------------------------------------
status=0
for task in prove bmc; do
  depth=$(sed -n "s/^$task: depth \([0-9]*\)/\1/p" formal/alloc_equiv.sby)
  (cd formal && timeout 3600 sby -f -d "../$build/$task" alloc_equiv.sby "$task") > "$build/$task.log" 2>&1
  result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$build/$task.log" | tail -1)
  case "$task:$result" in
    prove:PASS)
      echo "alloc_equiv prove: PROVED by k-induction of depth $depth"
      ;;
    bmc:PASS)
      echo "alloc_equiv bmc: PASS, no difference within $depth cycles of reset"
      ;;
    *)
      echo "alloc_equiv $task: ${result:-ERROR}, see $build/$task.log"
      grep -E 'failed assertion|Assert failed|ERROR' "$build/$task.log" | head -5
      status=1
      ;;
  esac
done

if [ "$status" -eq 0 ]; then
  echo "alloc_equiv: PROVED"
else
  echo "alloc_equiv: NOT PROVED"
fi
exit "$status"
