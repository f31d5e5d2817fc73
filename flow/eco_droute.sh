#!/bin/bash
# ------------------------------------------------------------------------------
# eco_droute.sh: detailed route of the repair stage, retried on DRT-1231
# ------------------------------------------------------------------------------
# Usage: eco_droute.sh FLOW_BUILD "OPENROAD COMMAND"
# Runs eco_droute.tcl on 9_2_grt.odb. When the router stops with DRT-1231 (a
# pin without access point), the pin is added to 9_2_access.txt and the
# route starts again from 9_2_grt.odb with that pin's net unrouted; at most
# five tries. Any other error in a log, or a sixth stop, fails the stage.
set -u
build=$1
openroad=$2
listed=$build/9_2_access.txt
rm -f "$listed" "$build/9_2_eco.odb"
for try in 1 2 3 4 5; do
  log=$build/logs/9_2_droute_$try.log
  $openroad -log "$log" flow/eco_droute.tcl > /dev/null
  status=$?
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$/\1/p' "$log" | head -1)
  if [ -n "$pin" ]; then
    if grep -qxF -- "$pin" "$listed" 2>/dev/null; then
      echo "eco_droute: DRT-1231 again on $pin, whose net was already unrouted" >&2
      exit 1
    fi
    echo "eco_droute: try $try stopped with DRT-1231 on $pin; its net is unrouted for the next try"
    printf '%s\n' "$pin" >> "$listed"
    continue
  fi
  if [ $status -ne 0 ] || grep -qE '^\[ERROR' "$log" || [ ! -f "$build/9_2_eco.odb" ]; then
    echo "eco_droute: try $try failed (exit $status); see $log" >&2
    exit 1
  fi
  echo "eco_droute: routed in try $try"
  exit 0
done
echo "eco_droute: five tries stopped with DRT-1231" >&2
exit 1
