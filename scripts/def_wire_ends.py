# ============================================================================
# def_wire_ends.py    DEF for the GDS stream, with short zero-extension ends
# ============================================================================
#
# Usage: python3 scripts/def_wire_ends.py IN.def OUT.def
#
# The detailed router ends some wires with a point a few nm past the last
# one, written with an extension of 0, as in
#     VIA12 ( 2850 * ) ( 2853 * 0 ) ;
# The database draws each segment with its own extensions, so the M2 wire
# reaches 2859 (2850 plus half its 18 nm width). The GDS stream draws the
# points as one path whose end has no extension, so it stops at 2853 and the
# last 6 nm of metal is lost. Where such an end point lies on the line of the
# point before it, and no further from it than 9 nm (half the narrowest
# routing width), dropping it leaves exactly the database's metal: the path
# then ends at the earlier point with its normal extension. A path of two
# points keeps both, since one point alone draws nothing; the stream draws
# such a path with its start extension as the database does.
#
# Only the NETS section is changed, and only such end points. The number of
# points dropped is printed.

import re
import sys

HALF_WIDTH = 9

in_path, out_path = sys.argv[1], sys.argv[2]
with open(in_path) as handle:
    text = handle.read()

start = text.find("\nNETS ")
end = text.find("\nEND NETS", start)
if start < 0 or end < 0:
    sys.exit("def_wire_ends: no NETS section in " + in_path)
section = text[start:end]

token = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)|;|\bNEW\b|\+|-\s|[^\s()]+")
drops = []
previous = None        # (x, y) of the last point of the current path
previous_kind = None   # "point" or "other" for the token before this one
points = 0             # points of the current path so far
pending = None         # a zero-extension point that may end its path
for match in token.finditer(section):
    word = match.group(0)
    if match.group(1) is not None:
        x_text, y_text, extension = match.group(1), match.group(2), match.group(3)
        x = previous[0] if x_text == "*" and previous else (int(x_text) if x_text != "*" else None)
        y = previous[1] if y_text == "*" and previous else (int(y_text) if y_text != "*" else None)
        pending = None
        if (extension == "0" and previous is not None and previous_kind == "point" and points >= 2
                and x is not None and y is not None
                and (x == previous[0] or y == previous[1])
                and abs(x - previous[0]) + abs(y - previous[1]) <= HALF_WIDTH):
            pending = (match.start(), match.end())
        previous = (x, y)
        previous_kind = "point"
        points += 1
        continue
    if word in (";", "NEW", "+") or word.startswith("-"):
        if pending is not None:
            drops.append(pending)
        pending = None
        previous = None
        previous_kind = "other"
        points = 0
        continue
    pending = None
    previous_kind = "other"

pieces = []
cursor = 0
for first, last in drops:
    pieces.append(section[cursor:first])
    cursor = last
pieces.append(section[cursor:])

with open(out_path, "w") as handle:
    handle.write(text[:start] + "".join(pieces) + text[end:])
print("def_wire_ends: %d zero-extension wire ends dropped" % len(drops))
