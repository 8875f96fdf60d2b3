#!/usr/bin/env python3
# =============================================================================
# handoff_spares.py : spare cell lists of both levels
# =============================================================================

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(spare_(c\d+)_(\S+))\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
KIND = re.compile(r"^(.+)_\d+$")


def fail(text):
    sys.exit(f"handoff_spares: FAIL, {text}")


def read_spares(path, sizes):
    if not path.exists():
        fail(f"no DEF {path}")
    units = 1000
    spares = []
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = COMPONENT.match(line)
        if match:
            name, cluster, part, master, x, y, orient = match.groups()
            kind = part if part.startswith("tie") else KIND.match(part).group(1)
            if master not in sizes:
                fail(f"no size of {master} in the cell LEF")
            spares.append({"name": name, "cluster": cluster, "kind": kind, "master": master,
                           "x_um": int(x) / units, "y_um": int(y) / units, "orient": orient})
    if not spares:
        fail(f"no spare cells in {path}")
    return spares


def cell_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def table(header, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda values: "  ".join(str(value).ljust(width) for value, width in zip(values, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-def", type=Path, required=True)
    parser.add_argument("--slice-def", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--doc", type=Path, required=True)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    args.doc.mkdir(parents=True, exist_ok=True)
    text = []
    for level, path in (("fdeq_lane", args.lane_def), ("fdeq_slice", args.slice_def)):
        spares = read_spares(path, sizes)
        with open(args.out / f"spares_{level}.csv", "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=["name", "cluster", "kind", "master", "x_um", "y_um", "orient"])
            writer.writeheader()
            writer.writerows(spares)

        counts = Counter((spare["kind"], spare["master"]) for spare in spares)
        clusters = defaultdict(list)
        for spare in spares:
            clusters[spare["cluster"]].append(spare)
        rows = [(kind, master, count, f"{count * sizes[master]:.2f}") for (kind, master), count in sorted(counts.items())]
        total = sum(sizes[spare["master"]] for spare in spares)
        rows.append(("total", "", len(spares), f"{total:.2f}"))
        places = []
        for cluster, members in sorted(clusters.items()):
            x = sum(member["x_um"] for member in members) / len(members)
            y = sum(member["y_um"] for member in members) / len(members)
            places.append((cluster, len(members), f"{x:.1f}", f"{y:.1f}"))
        text += [f"{'Top' if level == 'fdeq_slice' else 'Lane'} ({level}), {len(clusters)} clusters, by kind:", "",
                 table(("Kind", "Master", "Cells", "Area (um2)"), rows), "",
                 f"Clusters of {level} and their centres:", "",
                 table(("Cluster", "Cells", "x (um)", "y (um)"), places), ""]
        print(f"handoff: {len(spares)} spare cells in {len(clusters)} clusters of {level}, {total:.2f} um2")
    (args.doc / "spares.rst").write_text("\n".join(text))


if __name__ == "__main__":
    main()
