#!/bin/bash
# ------------------------------------------------------------------------------
# eco_route_hold.sh: the metal-only route on spares (eco_route_hold.tcl), in
# its three sessions, with up to five tries of the route
# ------------------------------------------------------------------------------
# Environment: ECO_LAYOUT, MSP_ROOT, FLOW_THREADS and the rest of the ECO
# stages' environment; OPENROAD (the command and its fixed arguments).
# A try whose markers name routed nets, in the scratch route or in the rule
# check of the spliced block, releases the held signal nets that those
# markers name (2_hold_release.txt): the next try leaves them ordinary nets
# without wires, so the router routes them again with the changed nets, and
# each is counted in 2_route_released.txt. A try that leaves markers and
# names no new net to release, or the fifth try with markers, fails.
set -euo pipefail
layout=$ECO_LAYOUT
tries=5
# Router iterations a try: the route of the changed nets alone converges in
# its first passes or not at all (run r22's trial: 890, 127, 74, 17, then 10
# markers from the sixth pass on)
export ECO_HOLD_ITERS=${ECO_HOLD_ITERS:-8}

session() {
  local step=$1 tag=$2
  ECO_HOLD_STEP=$step $OPENROAD -log "$layout/logs/2_route_$tag.log" "$MSP_ROOT/eco/eco_route_hold.tcl" \
    > "$layout/logs/2_route_$tag.out" 2>&1 || { tail -5 "$layout/logs/2_route_$tag.out"; return 1; }
  if grep -E "^\[ERROR|^Error" "$layout/logs/2_route_$tag.log"; then
    return 1
  fi
}

session export export
: > "$layout/2_route_released.txt"
for try in $(seq 1 $tries); do
  sort -u "$layout/1_patch_nets.txt" "$layout/2_route_released.txt" > "$layout/2_hold_route_nets.txt"
  python3 "$MSP_ROOT/eco/def_hold.py" "$layout/2_hold_in.def" "$layout/1_patch_nets.txt" \
    "$layout/2_hold_layers.txt" "$layout/2_hold.def" "$layout/2_route_released.txt" \
    | tee "$layout/logs/2_route_hold_$try.txt"
  session route "route_$try"
  read -r own held_only < "$layout/2_hold_markers.txt"
  echo "eco_route_hold.sh: try $try: $own markers on routed nets, $held_only between held wiring alone"
  if [ "$own" -eq 0 ] && [ "$held_only" -eq 0 ]; then
    # The routed wires into the patched database, and the rule check around
    # them there (markers that the scratch route does not see)
    python3 "$MSP_ROOT/eco/def_routes.py" "$layout/2_hold_routed.def" "$layout/2_hold_route_nets.txt" \
      "$layout/2_hold_routes.txt"
    session splice "splice_$try"
    read -r own held_only < "$layout/2_hold_markers.txt"
    echo "eco_route_hold.sh: try $try: $own markers on routed nets stand in the spliced block"
    if [ "$own" -eq 0 ]; then
      exit 0
    fi
  fi
  new=$(comm -13 <(sort -u "$layout/2_route_released.txt") <(sort -u "$layout/2_hold_release.txt") | wc -l)
  if [ "$try" -eq "$tries" ] || [ "$new" -eq 0 ]; then
    echo "eco_route_hold.sh: markers stand after try $try, $new held nets left to release; see $layout/reports" >&2
    exit 1
  fi
  sort -u "$layout/2_route_released.txt" "$layout/2_hold_release.txt" -o "$layout/2_route_released.txt"
  echo "eco_route_hold.sh: $new held signal nets released for try $((try + 1))"
done
