#!/bin/bash
# ------------------------------------------------------------------------------
# route_retry.sh: a detailed-route session, routed again whole on DRT-1231
# ------------------------------------------------------------------------------
# Usage: route_retry.sh SCRIPT OUTPUT_ODB LOG_PREFIX "OPENROAD COMMAND"
#
# Runs SCRIPT, which routes the unrouted nets among the existing wires and
# writes OUTPUT_ODB. When the router stops with DRT-1231 (a pin without
# access point, which run r07 met on a scan flop's SE pin that no change
# touched), SCRIPT runs once more with ROUTE_ALL=1, which takes out every
# signal and clock wire so that the router routes the whole block again
# inside the same guides. Any other error in a log, a missing OUTPUT_ODB or
# a second DRT-1231 fails.
#
# Seen to fail: with SCRIPT reading a database that does not exist, the first
# try stopped with ORD-0007 and this exited with 1; with a stand-in router
# that wrote DRT-1231 to every log, the second try stopped and this exited
# with 1 after naming the pin of each try.
set -u
script=$1
output=$2
prefix=$3
openroad=$4
rm -f "$output"
for try in 1 2; do
  log=${prefix}_$try.log
  if [ $try -eq 1 ]; then
    ROUTE_ALL=0 $openroad -log "$log" "$script" > /dev/null
  else
    ROUTE_ALL=1 $openroad -log "$log" "$script" > /dev/null
  fi
  status=$?
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$/\1/p' "$log" | head -1)
  if [ -n "$pin" ]; then
    echo "route_retry: try $try stopped with DRT-1231 on $pin"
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
echo "route_retry: the whole block routed again inside its guides stopped with DRT-1231 too" >&2
exit 1
