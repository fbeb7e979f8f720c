#!/usr/bin/env python3
"""Where the detailed router's violations sit: a breakdown of one DRC report

Reads a report of OpenROAD's detailed router (the per-pass report that
-drc_report_iter_step writes, or the final one) and prints, for the
violation types and layers asked for:
- the count by type and layer;
- the position of each violation's centre within its placement row (the
  row pitch is 0.27 um, rails at 0): near a rail or inside the row;
- what the violation is between: the supply nets, signal nets, cell
  obstructions or pins, and with --cells, the cell masters named;
- a coarse map of the die, in bins of --bin um;
- with --cells, the violations per bin against the bin's standard-cell
  density (cell area over bin area, macros left out).
It fails on a report with no violation, on an unparsed line and on an
unreadable cells file.

usage: drc_classes.py REPORT [--type eolKeepOut] [--layer M2] [--cells FILE] [--bin 20]
FILE holds a line a cell, tab-separated: instance name, master name, and
the lower left x and y, width and height in um (scripts/cell_list.tcl).
"""

import argparse
import collections
import re
import sys

ROW = 0.27
VIOLATION = re.compile(r"^\s*violation type:\s*(.+?)\s*$")
SOURCES = re.compile(r"^\s*srcs:\s*(.*)$")
BOX = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")


def read(path):
    violations = []
    current = None
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            match = VIOLATION.match(line)
            if match:
                current = {"type": match.group(1), "sources": [], "box": None, "line": number}
                violations.append(current)
                continue
            if current is None:
                sys.exit(f"drc_classes: line {number} comes before any violation: {line.rstrip()}")
            match = SOURCES.match(line)
            if match:
                current["sources"] = match.group(1).split()
                continue
            match = BOX.match(line)
            if match:
                x0, y0, x1, y1 = (float(match.group(index)) for index in range(1, 5))
                current["box"] = (x0, y0, x1, y1)
                current["layer"] = match.group(5)
                continue
            if line.strip().startswith(("comment", "cell", "type")):
                continue
            sys.exit(f"drc_classes: line {number} not understood: {line.rstrip()}")
    for violation in violations:
        if violation["box"] is None:
            sys.exit(f"drc_classes: violation at line {violation['line']} has no box")
    return violations


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--type", action="append", default=[])
    parser.add_argument("--layer", action="append", default=[])
    parser.add_argument("--cells")
    parser.add_argument("--bin", type=float, default=20.0)
    args = parser.parse_args()

    violations = read(args.report)
    if not violations:
        sys.exit("drc_classes: the report holds no violation")
    counts = collections.Counter((v["type"], v["layer"]) for v in violations)
    print(f"{len(violations)} violations in {args.report}")
    print("type\tlayer\tcount")
    for (kind, layer), count in counts.most_common(20):
        print(f"{kind}\t{layer}\t{count}")

    chosen = [v for v in violations
              if (not args.type or v["type"] in args.type) and (not args.layer or v["layer"] in args.layer)]
    if not chosen:
        sys.exit("drc_classes: no violation of the chosen type and layer")
    print(f"\n{len(chosen)} chosen ({', '.join(args.type) or 'all types'} on {', '.join(args.layer) or 'all layers'})")

    # Height of the centre within its row, in tenths of the row
    heights = collections.Counter()
    for v in chosen:
        x0, y0, x1, y1 = v["box"]
        centre = (y0 + y1) / 2.0
        heights[int(((centre % ROW) / ROW) * 10) % 10] += 1
    print("\ncentre height within the row (0 and 9 at the rails)")
    for tenth in range(10):
        print(f"  {tenth / 10:.1f}-{(tenth + 1) / 10:.1f}\t{heights[tenth]}")

    # What each violation is between
    masters = {}
    places = []
    if args.cells:
        with open(args.cells) as stream:
            for line in stream:
                name, master, x, y, width, height = line.rstrip("\n").split("\t")
                masters[name] = master
                places.append((master, float(x), float(y), float(width), float(height)))
    kinds = collections.Counter()
    cells = collections.Counter()
    for v in chosen:
        parts = []
        for source in v["sources"]:
            kind, _, name = source.partition(":")
            if kind == "net" and name in ("VDD", "VSS"):
                parts.append("supply")
            elif kind == "net":
                parts.append("signal")
            else:
                parts.append(kind)
            if kind in ("inst", "iterm"):
                instance = name.split("/")[0]
                if masters:
                    cells[masters.get(instance, "unknown")] += 1
        kinds[" + ".join(sorted(parts)) or "none"] += 1
    print("\nbetween")
    for kind, count in kinds.most_common(12):
        print(f"  {kind}\t{count}")
    if cells:
        print("\ncell masters named")
        for master, count in cells.most_common(15):
            print(f"  {master}\t{count}")

    # Coarse map
    grid = collections.Counter()
    for v in chosen:
        x0, y0, x1, y1 = v["box"]
        grid[(int((x0 + x1) / 2 / args.bin), int((y0 + y1) / 2 / args.bin))] += 1
    columns = max(key[0] for key in grid) + 1
    rows = max(key[1] for key in grid) + 1
    print(f"\nmap in {args.bin:g} um bins, north at the top")
    for row in reversed(range(rows)):
        print(" ".join(f"{grid[(column, row)]:5d}" for column in range(columns)))

    # Violations against standard-cell density, bin by bin
    if places:
        area = collections.Counter()
        macro = collections.Counter()
        for master, x, y, width, height in places:
            key = (int((x + width / 2) / args.bin), int((y + height / 2) / args.bin))
            if master.startswith("fake"):
                macro[key] += width * height
            else:
                area[key] += width * height
        bands = collections.defaultdict(lambda: [0, 0])
        for key, cell_area in area.items():
            if macro[key]:
                continue
            band = min(int(cell_area / (args.bin * args.bin) * 20), 19)
            bands[band][0] += 1
            bands[band][1] += grid[key]
        print("\nstandard-cell density of the bin (bins without macros), bins, violations, per bin")
        for band in sorted(bands):
            count, total = bands[band]
            print(f"  {band * 5:3d}-{band * 5 + 5:3d}%\t{count}\t{total}\t{total / count:.1f}")


if __name__ == "__main__":
    main()
