#!/bin/bash
# ------------------------------------------------------------------------------
# route_retry.sh: a detailed-route session, tried again on DRT-1231
# ------------------------------------------------------------------------------
# Usage: route_retry.sh SCRIPT OUTPUT_ODB LOG_PREFIX ACCESS_LIST "OPENROAD COMMAND"
#
# Runs SCRIPT, which reads the pins in ACCESS_LIST (environment variable
# ROUTE_ACCESS_LIST), takes out the wires of their nets, routes and writes
# OUTPUT_ODB. When the router stops with DRT-1231 (a pin without access
# point, which run r07 met on a scan flop's SE pin that no change touched),
# the pin is added to ACCESS_LIST and SCRIPT starts again from its input;
# at most five tries. Any other error in a log, a missing OUTPUT_ODB, the
# same pin twice or a sixth stop fails.
#
# Seen to fail: with ACCESS_LIST holding a pin name of no instance, the
# script stopped with "has no net" and this exited with 1.
set -u
script=$1
output=$2
prefix=$3
listed=$4
openroad=$5
export ROUTE_ACCESS_LIST=$listed
rm -f "$listed" "$output"
for try in 1 2 3 4 5; do
  log=${prefix}_$try.log
  $openroad -log "$log" "$script" > /dev/null
  status=$?
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$/\1/p' "$log" | head -1)
  if [ -n "$pin" ]; then
    if grep -qxF -- "$pin" "$listed" 2>/dev/null; then
      echo "route_retry: DRT-1231 again on $pin, whose net was already unrouted" >&2
      exit 1
    fi
    echo "route_retry: try $try stopped with DRT-1231 on $pin; its net is unrouted for the next try"
    printf '%s\n' "$pin" >> "$listed"
    rm -f "$output"
    continue
  fi
  if [ $status -ne 0 ] || grep -qE '^\[ERROR|^Error' "$log" || [ ! -f "$output" ]; then
    echo "route_retry: try $try failed (exit $status); see $log" >&2
    exit 1
  fi
  echo "route_retry: routed in try $try"
  exit 0
done
echo "route_retry: five tries stopped with DRT-1231" >&2
exit 1
