#!/usr/bin/env python3
"""The wires of the changed nets from the scratch route's DEF, as plain lines
that eco_route_hold.tcl encodes into the patched database.

Output lines: 'NET name', 'PATH layer', 'POINT x y [ext]', 'VIA name',
'RECT dx1 dy1 dx2 dy2'. A changed net without wires, or a routing keyword
that is not handled, stops the script.

Usage: def_routes.py ROUTED.def CHANGED_NETS.txt OUT.txt
"""
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def fail(message):
    sys.exit(f"def_routes: {message}")


def main():
    if len(sys.argv) != 4:
        fail("usage: def_routes.py ROUTED.def CHANGED_NETS.txt OUT.txt")
    source, changed_path, target = sys.argv[1:]
    with open(changed_path) as channel:
        changed = {line.strip() for line in channel if line.strip()}
    with open(source) as channel:
        text = channel.read()
    match = re.search(r"(?ms)^NETS \d+ ;\n(.*?)^END NETS", text)
    if not match:
        fail(f"{source} has no NETS section")
    out = []
    found = set()
    counts = {"segments": 0, "vias": 0, "patches": 0}
    unrouted_single = 0
    single = set()
    for entry in re.split(r"(?m)^\s*- ", match.group(1)):
        entry = entry.strip()
        if not entry:
            continue
        name = entry.split()[0]
        if name not in changed:
            if re.search(r"\+ (ROUTED|FIXED|COVER)\b", entry):
                fail(f"net {name} is not a changed net but has wires in {source}")
            continue
        routed = re.search(r"\+ ROUTED\b", entry)
        if not routed:
            head = re.split(r"\s\+\s", entry)[0]
            if len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head)) < 2:
                unrouted_single += 1
                single.add(name)
                continue
            fail(f"changed net {name} has no wires in {source}")
        if re.search(r"\+ (FIXED|COVER|NONDEFAULTRULE|SHIELDNET)\b", entry):
            fail(f"changed net {name} carries an unhandled option")
        found.add(name)
        out.append(f"NET {name}")
        wiring = entry[routed.end():].rstrip(";").strip()
        # Options after the wiring (+ USE ...) end it
        wiring = re.split(r"\s\+\s", " " + wiring)[0]
        for statement in re.split(r"\bNEW\b", wiring):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split()
            layer = words[0]
            rest = statement[len(layer):].strip()
            if re.search(r"\b(MASK|VIRTUAL|STYLE|TAPER|TAPERRULE)\b", rest):
                fail(f"unhandled routing keyword in net {name}: '{statement}'")
            out.append(f"PATH {layer}")
            points = POINT.findall(rest)
            tail = POINT.sub(" ", rest).split()
            previous = None
            if "RECT" in tail:
                rect = re.match(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)\s*$", rest)
                if not rect:
                    fail(f"unparsed patch in net {name}: '{statement}'")
                x, y, dx1, dy1, dx2, dy2 = rect.groups()
                out.append(f"POINT {x} {y}")
                out.append(f"RECT {dx1} {dy1} {dx2} {dy2}")
                counts["patches"] += 1
                continue
            # Points then at most one via, in order
            tokens = re.findall(r"\([^)]*\)|\S+", rest)
            for token in tokens:
                if token.startswith("("):
                    words = token.strip("()").split()
                    if len(words) not in (2, 3):
                        fail(f"unparsed point in net {name}: '{statement}'")
                    x, y = words[0], words[1]
                    if x == "*":
                        x = previous[0]
                    if y == "*":
                        y = previous[1]
                    previous = (x, y)
                    out.append("POINT " + " ".join([x, y] + words[2:]))
                else:
                    if not re.match(r"^[A-Za-z][A-Za-z0-9_]*$", token):
                        fail(f"unparsed token {token} in net {name}")
                    out.append(f"VIA {token}")
                    counts["vias"] += 1
            counts["segments"] += 1
    missing = changed - found - single
    if missing:
        fail(f"{len(missing)} changed nets not found with wires in {source}, e.g. {sorted(missing)[:3]}")
    with open(target, "w") as channel:
        channel.write("\n".join(out) + "\n")
    print(f"def_routes: {len(found)} nets, {counts['segments']} paths, {counts['vias']} vias,"
          f" {counts['patches']} patches; {unrouted_single} changed nets of one pin, left without wires")


if __name__ == "__main__":
    main()
