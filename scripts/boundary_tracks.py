# ==================================================================
# boundary_tracks.py  Routed nets across the bank cluster's column
#                     boundaries, against the track budget
# ==================================================================
# python3 scripts/boundary_tracks.py DEF [M6_BUDGET TOTAL_BUDGET]
#
# Reads the top's routed DEF. The five SRAM columns of the bank cluster
# give four column boundaries, each midway between two columns. A net
# crosses a boundary on a layer when one of its routed segments on that
# layer spans the boundary's x. The budget is that of the specification
# (section 8.2, track budget): 2,285 usable M6 tracks and 2,686 usable
# tracks in all at one boundary. Prints one BOUNDARY line for each
# boundary and exits 1 when a boundary is over either budget, or when the
# DEF cannot be read as expected.

import collections
import os
import re
import sys

SRAM = "fakeram7_256x256"


def fail(message):
    print(f"boundary_tracks: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) not in (2, 4):
        fail("usage: boundary_tracks.py DEF [M6_BUDGET TOTAL_BUDGET]")
    path = sys.argv[1]
    m6_budget, total_budget = (2285, 2686) if len(sys.argv) == 2 else map(int, sys.argv[2:4])
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    if not units:
        fail("no UNITS line in the DEF")
    dbu = int(units.group(1))

    # SRAM columns from their placed origins, and the SRAM's width from
    # the platform's LEF of the macro
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not components:
        fail("no COMPONENTS section in the DEF")
    origins = sorted({int(m.group(1)) for m in re.finditer(
        r"- \S+ " + SRAM + r"\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) -?\d+ \)", components.group(1))})
    if len(origins) != 5:
        fail(f"{len(origins)} SRAM columns found where 5 are expected")
    lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef", SRAM + ".lef")
    try:
        size = re.search(r"SIZE ([0-9.]+) BY", open(lef).read())
    except OSError as error:
        fail(f"cannot read {lef}: {error}")
    if not size:
        fail(f"no SIZE in {lef}")
    width = int(round(float(size.group(1)) * dbu))
    boundaries = [(origins[i] + width + origins[i + 1]) / 2 for i in range(4)]

    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not nets:
        fail("no NETS section in the DEF")
    crossing = [collections.Counter() for _ in boundaries]
    counted = 0
    routed = 0
    point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
    for net in re.split(r"\n\s*- ", nets.group(1))[1:]:
        seen = [set() for _ in boundaries]
        # Each routed statement starts with a layer and lists points; a
        # star repeats the previous coordinate.
        for statement in re.finditer(r"(?:ROUTED|NEW) (M\d)\s+((?:\( [^)]*\)\s*(?:[^\s(]\S*\s*)?)+)", net):
            layer = statement.group(1)
            routed += 1
            x_prev = None
            for match in point.finditer(statement.group(2)):
                x = x_prev if match.group(1) == "*" else int(match.group(1))
                if x_prev is not None:
                    low, high = min(x, x_prev), max(x, x_prev)
                    for index, boundary in enumerate(boundaries):
                        if low < boundary < high:
                            seen[index].add(layer)
                x_prev = x
        for index in range(len(boundaries)):
            for layer in seen[index]:
                crossing[index][layer] += 1
        counted += 1
    if not counted:
        fail("the NETS section holds no net")
    if not routed:
        fail("no net of the DEF is routed")

    over = False
    for index, boundary in enumerate(boundaries):
        counts = crossing[index]
        total = sum(counts.values())
        layers = "  ".join(f"{layer} {counts[layer]}" for layer in sorted(counts))
        m6 = counts.get("M6", 0)
        verdict = "ok" if m6 <= m6_budget and total <= total_budget else "OVER"
        over |= verdict == "OVER"
        print(f"BOUNDARY {index + 1} x {boundary / dbu:8.2f} um  {layers}  total {total}  "
              f"M6 {m6} of {m6_budget} ({100.0 * m6 / m6_budget:.0f}%), "
              f"all {total} of {total_budget}  {verdict}")
    print(f"boundary_tracks: {counted} nets read")
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
