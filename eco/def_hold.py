#!/usr/bin/env python3
"""Hold a patched block's wires as special wiring, for a metal-only route.

Reads a DEF written from the patch stage's database and writes a DEF in which
every routed net except the changed ones (listed one name a line) is a special
net, its wires special wires of the same shapes: the detailed router then
reads them as fixed metal and neither rips them up nor moves them, and the
changed nets, left as ordinary nets without wires, are all that it routes.

Shapes: a segment keeps its width (the layer's default, since the clock tree's
rules keep it) and its extension (half the width unless the DEF gives one); a
via stays a via; a patch (RECT) becomes a segment of the patch's shape. On a
net under a non-default rule, each segment that does not taper to a pin is
widened on both sides by the rule's spacing less the layer's least spacing,
so that the router keeps the rule's spacing between a new wire and that
clock wire (the widened shape is never drawn: the routed nets alone are taken
back into the patched database).

Corner spacing: the router does not hold a new wire to the kit's corner
spacing rule against special wiring (on r22, drt::check_drc found corner
spacing markers between new wires and held wires on M2 and M3 that the
scratch route had not reported). The rule binds at convex corners, which
lie at a segment's ends, so on a layer whose corner rule
(LEF58_CORNERSPACING without CORNERONLY: M2 and M3) asks more than the
least spacing, each end of a held clock net's segment gets a box of its end
cap widened by the difference on every side (trial r23f; widening the whole
segment, trial r23e, closed the base's own access beside a clock wire). A
held signal net gets none (with its segments widened too, the route stood at
722 markers after five passes, trial r22h); a corner marker against one is
found after the splice and releases it (eco_route_hold.sh).

Usage: def_hold.py IN.def CHANGED_NETS.txt LAYERS.txt OUT.def [RELEASED.txt]
LAYERS.txt: 'layer width spacing corner' for each routing layer, in DEF
units (corner 0 where the layer has no corner rule that applies beside an
edge).
RELEASED.txt: held nets that an earlier try released; they lose their wires
and are left ordinary nets, to be routed again with the changed nets.
"""
import re
import sys


def fail(message):
    sys.exit(f"def_hold: {message}")


def parse_layers(path):
    layers = {}
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if len(words) != 4:
                fail(f"unparsed line in {path}: {line.rstrip()}")
            layers[words[0]] = (int(words[1]), int(words[2]), int(words[3]))
    if not layers:
        fail(f"no layers in {path}")
    return layers


def parse_ndrs(lines):
    """{rule: {layer: spacing}} from the NONDEFAULTRULES section."""
    rules = {}
    current = None
    inside = False
    for line in lines:
        if line.startswith("NONDEFAULTRULES"):
            inside = True
            continue
        if line.startswith("END NONDEFAULTRULES"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            current = match.group(1)
            rules[current] = {}
            continue
        match = re.match(r"\s*\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", line)
        if match and current:
            rules[current][match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return rules


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def convert_path(text, layers, bloat_by_layer, counts, clock):
    """One routing statement ('M2 ( x y ) ( x * )', 'M1 ( x y ) VIA12',
    'M3 ( x y ) RECT ( dx1 dy1 dx2 dy2 )', with TAPER) as special wiring
    items: a list of ('path', string) or ('rect', string)."""
    words = text.split()
    if not words:
        fail("an empty routing statement")
    layer = words[0]
    if layer not in layers:
        fail(f"unknown layer {layer} in '{text}'")
    rest = text[len(layer):].strip()
    taper = False
    if rest.startswith("TAPER"):
        taper = True
        rest = rest[len("TAPER"):].strip()
    if re.search(r"\b(MASK|VIRTUAL|STYLE|TAPERRULE)\b", rest):
        fail(f"unhandled routing keyword in '{text}'")
    width, spacing, corner = layers[layer]
    corner_bloat = 0
    end_bloat = max(0, corner - spacing) if corner and clock else 0
    points = POINT.findall(rest)
    tail = POINT.sub("", rest).split()
    if "RECT" in rest:
        match = re.match(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)\s*$", rest)
        if not match:
            fail(f"unparsed patch '{text}'")
        x, y, dx1, dy1, dx2, dy2 = map(int, match.groups())
        x1, y1, x2, y2 = x + dx1, y + dy1, x + dx2, y + dy2
        w, h = x2 - x1, y2 - y1
        counts["patches"] += 1
        # A patch as a segment without extension whose width is one side of
        # the patch (an even one, so that the centre line is on the grid).
        b = max(corner_bloat, bloat_by_layer.get(layer, 0))
        if h % 2 == 0 and (w >= h or w % 2):
            yc = y1 + h // 2
            return [("path", f"{layer} {h + 2 * b} ( {x1} {yc} {b} ) ( {x2} {yc} {b} )")]
        if w % 2 == 0:
            xc = x1 + w // 2
            return [("path", f"{layer} {w + 2 * b} ( {xc} {y1} {b} ) ( {xc} {y2} {b} )")]
        fail(f"patch with two odd sides in '{text}'")
    if len(points) == 1 and len(tail) == 1:
        x, y, ext = points[0]
        if ext:
            fail(f"a via point with an extension in '{text}'")
        counts["vias"] += 1
        return [("path", f"{layer} 0 ( {x} {y} ) {tail[0]}")]
    if len(points) == 2 and not tail:
        bloat = max(corner_bloat, 0 if taper else bloat_by_layer.get(layer, 0))
        resolved = []
        previous = None
        for x, y, ext in points:
            if x == "*":
                x = previous[0]
            if y == "*":
                y = previous[1]
            previous = (x, y)
            extension = int(ext) if ext else width // 2
            resolved.append((int(x), int(y), extension + bloat))
        if width % 2 and not bloat:
            fail(f"odd wire width on {layer}")
        counts["segments"] += 1
        if bloat > corner_bloat:
            counts["widened"] += 1
        (x1, y1, e1), (x2, y2, e2) = resolved
        items = [("path", f"{layer} {width + 2 * bloat} ( {x1} {y1} {e1} ) ( {x2} {y2} {e2} )")]
        if end_bloat and not bloat:
            # The corner rule binds at the convex corners, the segment's ends:
            # a square at each end, the end cap widened by the rule's margin
            vertical = x1 == x2 and (y1 != y2 or layer == "M3")
            for x, y, e in ((x1, y1, e1), (x2, y2, e2)):
                reach = e + end_bloat
                if vertical:
                    box = f"( {x} {y - reach} 0 ) ( {x} {y + reach} 0 )"
                else:
                    box = f"( {x - reach} {y} 0 ) ( {x + reach} {y} 0 )"
                items.append(("path", f"{layer} {width + 2 * end_bloat} {box}"))
                counts["end_squares"] += 1
        return items
    fail(f"unhandled routing statement '{text}'")


def main():
    if len(sys.argv) not in (5, 6):
        fail("usage: def_hold.py IN.def CHANGED_NETS.txt LAYERS.txt OUT.def [RELEASED.txt]")
    source, changed_path, layers_path, target = sys.argv[1:5]
    released = set()
    if len(sys.argv) == 6:
        with open(sys.argv[5]) as channel:
            released = {line.strip() for line in channel if line.strip()}
    with open(changed_path) as channel:
        changed = {line.strip() for line in channel if line.strip()}
    if not changed:
        fail(f"no changed nets in {changed_path}")
    layers = parse_layers(layers_path)
    with open(source) as channel:
        lines = channel.read().split("\n")
    ndrs = parse_ndrs(lines)

    try:
        snets_start = next(i for i, l in enumerate(lines) if re.match(r"SPECIALNETS \d+ ;", l))
        snets_end = next(i for i, l in enumerate(lines) if l.startswith("END SPECIALNETS"))
        nets_start = next(i for i, l in enumerate(lines) if re.match(r"NETS \d+ ;", l))
        nets_end = next(i for i, l in enumerate(lines) if l.startswith("END NETS"))
    except StopIteration:
        fail(f"{source} lacks a SPECIALNETS or NETS section")
    if not snets_end < nets_start:
        fail("NETS does not follow SPECIALNETS")

    # Split NETS into entries
    body = "\n".join(lines[nets_start + 1:nets_end])
    entries = [e for e in re.split(r"(?m)^\s*- ", body) if e.strip()]
    kept = []
    held = []
    seen_changed = set()
    seen_released = set()
    counts = {"segments": 0, "vias": 0, "patches": 0, "widened": 0, "end_squares": 0}
    ndr_nets = 0
    for entry in entries:
        text = entry.strip()
        if not text.endswith(";"):
            fail(f"net entry without ';': {text[:80]}")
        name = text.split()[0]
        routed = re.search(r"\+ (ROUTED|FIXED|COVER)\b", text)
        if name in released:
            if not routed:
                fail(f"released net {name} has no wires in {source}")
            seen_released.add(name)
            kept.append("- " + text[:routed.start()].rstrip() + " ;")
            continue
        if name in changed:
            seen_changed.add(name)
            if re.search(r"\+ USE CLOCK\b", text):
                fail(f"clock net {name} is among the nets to route; every clock net keeps its wires")
            if routed:
                fail(f"changed net {name} has wires in {source}")
            kept.append("- " + text)
            continue
        if not routed:
            head = re.split(r"\s\+\s", text)[0]
            if len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head)) >= 2:
                fail(f"net {name} has no wires in {source} and is not a changed net")
            kept.append("- " + text)
            continue
        head = text[:routed.start()]
        wiring = text[routed.end():].rstrip(";").strip()
        ndr = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        bloat_by_layer = {}
        if ndr:
            ndr_nets += 1
            rule = ndrs.get(ndr.group(1))
            if rule is None:
                fail(f"net {name} names an unknown rule {ndr.group(1)}")
            for layer, (ndr_width, ndr_spacing) in rule.items():
                if layer in layers:
                    width, spacing, _ = layers[layer]
                    if ndr_width != width:
                        fail(f"rule {ndr.group(1)} widens {layer}; only spacing rules are handled")
                    bloat_by_layer[layer] = max(0, ndr_spacing - spacing)
            head = head[:ndr.start()] + head[ndr.end():]
        if re.search(r"\+ (SHIELDNET|SUBNET|VPIN|WEIGHT|SOURCE|PATTERN|ESTCAP|ORIGINAL|FREQUENCY|PROPERTY)\b", head):
            fail(f"net {name} carries an unhandled option")
        clock = bool(re.search(r"\+ USE CLOCK\b", head))
        statements = [s.strip() for s in re.split(r"\bNEW\b", wiring) if s.strip()]
        items = []
        for statement in statements:
            items.extend(convert_path(statement, layers, bloat_by_layer, counts, clock))
        paths = [text for kind, text in items if kind == "path"]
        out = head.rstrip() + "\n  + ROUTED " + "\n    NEW ".join(paths) + " ;"
        held.append("- " + out)
    if released - seen_released:
        fail(f"released nets not in {source}: {sorted(released - seen_released)[:3]}")
    missing = changed - seen_changed
    if missing:
        fail(f"{len(missing)} changed nets are not in {source}, e.g. {sorted(missing)[:3]}")

    snet_body = lines[snets_start + 1:snets_end]
    special_count = int(re.match(r"SPECIALNETS (\d+) ;", lines[snets_start]).group(1))
    out_lines = lines[:snets_start]
    out_lines.append(f"SPECIALNETS {special_count + len(held)} ;")
    out_lines.extend(snet_body)
    out_lines.extend(held)
    out_lines.append("END SPECIALNETS")
    out_lines.extend(lines[snets_end + 1:nets_start])
    out_lines.append(f"NETS {len(kept)} ;")
    out_lines.extend(kept)
    out_lines.extend(lines[nets_end:])
    with open(target, "w") as channel:
        channel.write("\n".join(out_lines))
    print(f"def_hold: {len(held)} nets held as special wiring ({ndr_nets} under a non-default rule,"
          f" {counts['widened']} of their segments widened), {counts['segments']} segments,"
          f" {counts['vias']} vias, {counts['patches']} patches, {counts['end_squares']} clock end squares; {len(kept)} nets left ordinary,"
          f" {len(seen_changed)} of them changed and {len(seen_released)} released")


if __name__ == "__main__":
    main()
