#!/usr/bin/env bash
# ============================================================================
# run.sh    Testbench runs with the allocator comparator bound in
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

design=${DESIGN_JSON:-design.json}
source_root=${SOURCE_ROOT:-.}
threads=${THREADS:-4}
run_timeout=${RUN_TIMEOUT:-600}
here=tests/alloc_match
build=build/alloc/match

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
for path in [here + "/msp_alloc_check.sv", here + "/msp_alloc_bind.sv"]:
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
if "msp_alloc_ref" not in defined:
    files.insert(0, os.path.normpath(os.path.join(source_root, "rtl/msp_alloc_ref.sv")))
if "ICGx1_ASAP7_75t_L" not in defined and re.search(r"\bICGx1_ASAP7_75t_L\b", text):
    files.insert(0, here + "/kit_icg_model.sv")
if "FAx1_ASAP7_75t_L" not in defined and re.search(r"\bFAx1_ASAP7_75t_L\b", text):
    files.insert(0, here + "/kit_fa_model.sv")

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
  timeout "$run_timeout" "$build/obj/V$bench_top" "${args[@]}" "+period_ns=$period" > "$log" 2>&1
  status=$?

  # judge the run and the comparator's own summary
  verdict=$(python3 - "$log" "$status" <<'EOF'
import re, sys

log, status = sys.argv[1], int(sys.argv[2])
lines = [line.rstrip() for line in open(log, errors="replace")]
summary = [line for line in lines if line.startswith("alloc_match ") and "cycles compared" in line]
printed = [line for line in lines if line and not line.startswith("- ") and line not in summary]
errors = [line for line in lines if re.search(r"BENCH FAIL|%Error|Assertion failed", line)]
reasons = [line[:160] for line in errors[:1]]
if status == 124:
    reasons.append("timed out")
elif status != 0:
    reasons.append("exit status %d" % status)
if not errors and (not printed or printed[-1] != "BENCH PASS"):
    reasons.append("last line is not BENCH PASS")
if not errors and not summary:
    reasons.append("comparator not bound or never finished")
compared = 0
for line in summary:
    found = re.search(r"(\d+) cycles compared, (\d+) mismatches", line)
    if not found:
        reasons.append("unparsed comparator line")
        continue
    compared += int(found.group(1))
    if int(found.group(2)) != 0:
        reasons.append("%s allocator mismatches" % found.group(2))
    if int(found.group(1)) == 0:
        reasons.append("comparator saw no cycle")
if reasons:
    print("FAIL  " + "; ".join(reasons))
else:
    print("PASS  %d allocator cycles compared" % compared)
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
