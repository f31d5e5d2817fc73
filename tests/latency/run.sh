#!/usr/bin/env bash
# ============================================================================
# run.sh    Testbench runs with the latency monitor bound in
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

design=${DESIGN_JSON:-design.json}
source_root=${SOURCE_ROOT:-.}
threads=${THREADS:-4}
run_timeout=${RUN_TIMEOUT:-600}
latency_max=${LATENCY_MAX:-6}
here=tests/latency
build=${BUILD_DIR:-build/latency/bench}

if [ ! -f "$design" ]; then
  echo "FAIL  build  $design not found"
  echo "0 passed, 1 failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Sources and runs from the design file
# ----------------------------------------------------------------------------
settings=$(python3 - "$design" "$here" "$source_root" <<'EOF'
import glob, json, os, re, shlex, sys

design_path, here, source_root = sys.argv[1], sys.argv[2], sys.argv[3]
with open(design_path) as handle:
    design = json.load(handle)
bench = design.get("bench") or {}
if not bench.get("top") or not bench.get("files"):
    print("echo 'FAIL  build  design file has no bench'; echo '0 passed, 1 failed'; exit 1")
    sys.exit(0)

def listed(value):
    return list(value or [])

def defines(value):
    if isinstance(value, dict):
        return ["+define+%s=%s" % item for item in value.items()]
    return ["+define+%s" % item for item in listed(value)]

files = []
for path in listed(design.get("files")) + listed(design.get("verilog")):
    if path not in files:
        files.append(path)

# simulation models of the macros, then the kit cells that nothing defines
models = sorted(glob.glob(os.path.join(source_root, "sim/*.v"))) + sorted(glob.glob(os.path.join(source_root, "sim/*.sv")))
for path in [os.path.normpath(model) for model in models]:
    if path not in files:
        files.append(path)
for path in [here + "/msp_latency_monitor.sv", here + "/msp_latency_bind.sv"]:
    files.append(path)
for path in listed(bench.get("files")):
    if path not in files:
        files.append(path)

defined = set()
text = ""
for path in files:
    with open(path, errors="replace") as handle:
        source = handle.read()
    text += source
    defined.update(re.findall(r"^\s*module\s+(\w+)", source, re.M))
if "ICGx1_ASAP7_75t_L" not in defined and re.search(r"\bICGx1_ASAP7_75t_L\b", text):
    files.insert(0, "tests/alloc_match/kit_icg_model.sv")
if "FAx1_ASAP7_75t_L" not in defined and re.search(r"\bFAx1_ASAP7_75t_L\b", text):
    files.insert(0, "tests/alloc_match/kit_fa_model.sv")

incdirs = ["+incdir+" + path for path in listed(design.get("inc")) + listed(bench.get("inc"))]
flags = incdirs + defines(design.get("defines")) + defines(bench.get("defines"))
clocks = design.get("clocks") or [{}]
period = clocks[0].get("period_ns") or 1.111
runs = listed(bench.get("plusargs")) or [""]

print("bench_top=%s" % shlex.quote(bench["top"]))
print("timescale=%s" % shlex.quote(bench.get("timescale") or "1ns/1ps"))
print("period=%s" % shlex.quote("%g" % period))
print("files=(%s)" % " ".join(shlex.quote(path) for path in files))
print("flags=(%s)" % " ".join(shlex.quote(flag) for flag in flags))
print("runs=(%s)" % " ".join(shlex.quote(run) for run in runs))
EOF
) || { echo "FAIL  build  cannot read $design"; echo "0 passed, 1 failed"; exit 1; }
eval "$settings"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
rm -rf "$build"
mkdir -p "$build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
     --timescale "$timescale" -j "$threads" --top-module "$bench_top" \
     -Mdir "$build/obj" "${flags[@]}" "${files[@]}" > "$build/build.log" 2>&1; then
  echo "FAIL  build  verilator failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
passed=0
failed=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^ *+//; s/ *+/,/g; s/ *$//')
  [ -n "$name" ] || name=default
  log="$build/$(printf '%s' "$name" | tr -c 'A-Za-z0-9_.,=-' '_').log"
  read -r -a args <<< "$entry"
  timeout "$run_timeout" "$build/obj/V$bench_top" "${args[@]}" "+latency_max=$latency_max" \
    "+period_ns=$period" > "$log" 2>&1
  status=$?

  # judge the run and the comparator's own summary
  verdict=$(python3 - "$log" "$status" "$latency_max" <<'EOF'
import re, sys

log, status, limit = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
lines = [line.rstrip() for line in open(log, errors="replace")]
summary = [line for line in lines if line.startswith("latency ") and "stamps measured" in line]
printed = [line for line in lines if line and not line.startswith("- ") and line not in summary]
errors = [line for line in lines if re.search(r"BENCH FAIL|%Error|Assertion failed", line)]
reasons = [line[:160] for line in errors[:1]]
if status == 124:
    reasons.append("timed out")
elif status != 0:
    reasons.append("exit status %d" % status)
if not errors and (not printed or printed[-1] != "BENCH PASS"):
    reasons.append("last line is not BENCH PASS")
if len(summary) != 1:
    reasons.append("monitor not bound or never finished" if not summary else "more than one monitor")
detail = ""
for line in summary:
    pattern = (r"(\d+) stamps measured, worst (\d+) cycles, limit (\d+), (\d+) above, "
               r"raw worst (\d+) cycles, (\d+) never held, worst (\d+) cycles, (\d+) without writes, "
               r"(\d+) in flight or dropped, (\d+) errors, histogram(.*)$")
    found = re.search(pattern, line)
    if not found:
        reasons.append("unparsed monitor line")
        continue
    measured, worst, bound, above, raw, unheld, unheld_worst, empty, dropped, faults = (
        int(found.group(k)) for k in range(1, 11))
    if bound != limit:
        reasons.append("monitor ran with limit %d" % bound)
    if measured == 0:
        reasons.append("no stamp measured")
    if worst > limit or above != 0 or unheld_worst > limit:
        reasons.append("worst latency %d cycles above %d (%d stamps)" % (worst, limit, above))
    if faults != 0:
        reasons.append("%d monitor errors" % faults)
    detail = "%d stamps, worst %d cycles, %d never held, worst %d, raw worst %d, histogram%s" % (
        measured, worst, unheld, unheld_worst, raw, found.group(11))
if reasons:
    print("FAIL  " + "; ".join(reasons + ([detail] if detail else [])))
else:
    print("PASS  " + detail)
EOF
)
  case "$verdict" in
    PASS*) passed=$((passed + 1)) ;;
    *)     failed=$((failed + 1)) ;;
  esac
  printf '%s  %s  (%s)\n' "${verdict%%  *}" "$name" "${verdict#*  }"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
