#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_plan.py: spare-cell clusters of the base, from the watermark patch
# ------------------------------------------------------------------------------
"""Writes flow/spare_plan.tcl, the spare cells that flow/spares.tcl places.

Two kinds of cluster:

* ECO clusters. The cells that the watermark patch of release 1.1 added
  (flow/spare_patch_cells.txt, with their placed centres) are grouped by
  k-means into ECO_CLUSTERS groups. Each group becomes a cluster at its
  centre holding, of every function that its cells use, ceil(1.5 n) spares
  of the LVT master (a patch cell in SLVT maps to the LVT spare of its
  function), and of each clock, ceil(1.5 n) scan flops.
* Grid clusters. A GRID_X by GRID_Y grid over the core, each point with the
  general mix GRID_MIX for a change not yet known. A point inside a macro
  (with MACRO_MARGIN around it) moves vertically out of it.

Usage: spare_plan.py PATCH_CELLS OUTPUT
"""
import math
import sys

ECO_CLUSTERS = 12
GRID_X, GRID_Y = 5, 4
MACRO_MARGIN = 3.0
GRID_GAP = 15.0           # a grid point moved nearer than this to another is dropped
TIE_GROUP = 12            # spare cells per tie cell

# The core and the macros, as flow/floorplan.tcl places them (um).
CORE = (1.08, 1.08, 162.27, 116.10)
MACROS = [
    (9.72, 82.368, 18.08, 115.968), (18.08, 82.368, 26.44, 115.968),
    (35.08, 82.368, 43.44, 115.968), (43.44, 82.368, 51.8, 115.968),
    (60.44, 82.368, 68.8, 115.968),
    (63.206, 1.104, 71.566, 29.104), (71.566, 1.104, 79.926, 29.104),
    (87.972, 1.104, 96.332, 29.104), (96.332, 1.104, 104.692, 29.104),
    (112.738, 1.104, 121.098, 29.104), (121.098, 1.104, 129.458, 29.104),
    (137.504, 1.104, 145.864, 29.104), (145.864, 1.104, 154.224, 29.104),
]

# General mix of a grid cluster: two-input gates, inverters, AOI/OAI, XOR,
# a mux function (AO22 with an inverter on the select), full and half
# adders, a constant one, strong buffers and scan flops of the block's type
# on the ungated clk tree.
GRID_MIX = [
    ("INVx1", 3), ("NAND2x1", 1), ("NOR2x1", 1), ("AND2x2", 1), ("OR2x2", 1),
    ("AOI21x1", 1), ("OAI21x1", 1), ("AO21x1", 1), ("OA21x2", 1),
    ("AOI22x1", 1), ("AO22x1", 1), ("XOR2x2", 1), ("XNOR2x2", 1),
    ("FAx1", 1), ("HAxp5", 1), ("TIEHIx1", 1), ("BUFx12f", 1),
]
GRID_FLOPS = {"clk": 2}


def function_of(master):
    return master.split("_ASAP7_75t_")[0]


def read_cells(path):
    cells = []
    for line in open(path):
        if not line.startswith("cell "):
            continue
        _, name, master, x, y, domain = line.split()
        cells.append((name, function_of(master), float(x), float(y), domain))
    if not cells:
        sys.exit("spare_plan: no cells in " + path)
    return cells


def kmeans(points, k):
    """Deterministic k-means: the first centres are spread over the points
    in order of x + y, and the rounds run until no point changes group."""
    order = sorted(range(len(points)), key=lambda i: (points[i][0] + points[i][1], i))
    centres = [points[order[(2 * j + 1) * len(points) // (2 * k)]] for j in range(k)]
    groups = None
    for _ in range(200):
        new = [min(range(k), key=lambda j: (p[0] - centres[j][0]) ** 2 + (p[1] - centres[j][1]) ** 2)
               for p in points]
        if new == groups:
            break
        groups = new
        for j in range(k):
            members = [points[i] for i in range(len(points)) if groups[i] == j]
            if members:
                centres[j] = (sum(p[0] for p in members) / len(members),
                              sum(p[1] for p in members) / len(members))
    return centres, groups


def out_of_macros(x, y):
    for (x0, y0, x1, y1) in MACROS:
        if x0 - MACRO_MARGIN < x < x1 + MACRO_MARGIN and y0 - MACRO_MARGIN < y < y1 + MACRO_MARGIN:
            below, above = y0 - MACRO_MARGIN, y1 + MACRO_MARGIN
            y = below if (y - below < above - y and below > CORE[1] + 2) or above > CORE[3] - 2 else above
    return x, y


def main():
    cells = read_cells(sys.argv[1])
    points = [(c[2], c[3]) for c in cells]
    centres, groups = kmeans(points, ECO_CLUSTERS)
    clusters = []
    for j, (cx, cy) in enumerate(centres):
        members = [c for c, g in zip(cells, groups) if g == j]
        if not members:
            continue
        gates, flops = {}, {}
        for name, function, x, y, domain in members:
            if domain == "-":
                gates[function] = gates.get(function, 0) + 1
            else:
                flops[domain] = flops.get(domain, 0) + 1
        reach = max(math.hypot(m[2] - cx, m[3] - cy) for m in members)
        clusters.append({
            "name": "e%d" % j, "x": cx, "y": cy, "reach": reach, "need": len(members),
            "gates": {f: math.ceil(1.5 * n) for f, n in sorted(gates.items())},
            "flops": {d: math.ceil(1.5 * n) for d, n in sorted(flops.items())},
        })
    w = (CORE[2] - CORE[0]) / GRID_X
    h = (CORE[3] - CORE[1]) / GRID_Y
    for i in range(GRID_X):
        for j in range(GRID_Y):
            x, y = out_of_macros(CORE[0] + (i + 0.5) * w, CORE[1] + (j + 0.5) * h)
            if any(c["name"].startswith("g") and math.hypot(c["x"] - x, c["y"] - y) < GRID_GAP
                   for c in clusters):
                continue
            clusters.append({"name": "g%d%d" % (i, j), "x": x, "y": y, "reach": 0.0, "need": 0,
                             "gates": dict(GRID_MIX), "flops": dict(GRID_FLOPS)})

    with open(sys.argv[2], "w") as out:
        out.write("# Generated by scripts/spare_plan.py from flow/spare_patch_cells.txt; do not edit.\n")
        out.write("# One entry per cluster: name, centre x and y (um), the reach (um, the farthest\n")
        out.write("# patch cell of the group from the centre; 0 for a grid cluster), the patch\n")
        out.write("# cells of the group, spare gates {function count ...} (LVT masters) and spare\n")
        out.write("# scan flops {clock count ...}.\n")
        out.write("set spare_tie_group %d\n" % TIE_GROUP)
        out.write("set spare_clusters {\n")
        for c in clusters:
            gates = " ".join("%s %d" % kv for kv in c["gates"].items())
            flops = " ".join("%s %d" % kv for kv in c["flops"].items())
            out.write("  {%s %.3f %.3f %.1f %d {%s} {%s}}\n" % (c["name"], c["x"], c["y"], c["reach"],
                                                             c["need"], gates, flops))
        out.write("}\n")
    total = sum(sum(c["gates"].values()) + sum(c["flops"].values()) for c in clusters)
    print("spare_plan: %d clusters, %d spare cells (ties aside)" % (len(clusters), total))


if __name__ == "__main__":
    main()
