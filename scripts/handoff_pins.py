#!/usr/bin/env python3
# =============================================================================
# handoff_pins.py : pin positions of both levels from their DEF
# =============================================================================

import argparse
import csv
import re
import sys
import textwrap
from pathlib import Path

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)$")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
DIRECTION = re.compile(r"\+\s+DIRECTION\s+(\S+)")
BUS = re.compile(r"^(.*)\[(\d+)\]$")


def fail(text):
    sys.exit(f"handoff_pins: FAIL, {text}")


def read_def(path):
    if not path.exists():
        fail(f"no DEF {path}")
    units = 1000
    die = None
    pins = []
    lanes = []
    section = None
    entry = ""
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END PINS"):
                section = None
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif section == "components" and " fdeq_lane " in line:
                name, x, y, orient = re.match(r"\s*-\s+(\S+)\s+fdeq_lane\s+\+\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line).groups()
                lanes.append((name, int(x) / units, int(y) / units, orient))
            elif section == "pins":
                entry += line
                if line.rstrip().endswith(";"):
                    pins.append(entry)
                    entry = ""

    found = []
    for text in pins:
        head = PIN.match(text.splitlines()[0])
        if not head or "USE SIGNAL" not in text and "USE CLOCK" not in text:
            continue
        layer = LAYER.search(text)
        place = PLACE.search(text)
        if not layer or not place:
            fail(f"pin {head.group(1)} of {path} has no layer or place")
        found.append({
            "name": head.group(1),
            "direction": DIRECTION.search(text).group(1).lower(),
            "layer": layer.group(1),
            "x": int(place.group(1)) / units,
            "y": int(place.group(2)) / units,
        })
    if die is None or not found:
        fail(f"{path} holds no die or no signal pins")
    return die, found, lanes


def edge_of(pin, die):
    width, height = die
    gaps = {"west": pin["x"], "east": width - pin["x"], "south": pin["y"], "north": height - pin["y"]}
    return min(gaps, key=gaps.get)


def along(pin, edge):
    return pin["y"] if edge in ("west", "east") else pin["x"]


def groups(pins, die):
    """Runs of one port on one edge, in the order of the edge."""
    for pin in pins:
        pin["edge"] = edge_of(pin, die)
        bus = BUS.match(pin["name"])
        pin["port"], pin["bit"] = (bus.group(1), int(bus.group(2))) if bus else (pin["name"], None)

    runs = []
    for edge in ("west", "south", "east", "north"):
        # west and east read north to south, south and north west to east
        descending = edge in ("west", "east")
        ordered = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: along(pin, edge), reverse=descending)
        for pin in ordered:
            if runs and runs[-1]["edge"] == edge and runs[-1]["port"] == pin["port"]:
                runs[-1]["pins"].append(pin)
            else:
                runs.append({"edge": edge, "port": pin["port"], "pins": [pin]})
    return runs


def bits_text(run):
    bits = [pin["bit"] for pin in run["pins"]]
    if bits[0] is None:
        return run["port"]
    first, last = bits[0], bits[-1]
    if bits == list(range(first, last + 1)) or bits == list(range(first, last - 1, -1)):
        return f"{run['port']}[{first}:{last}]" if first != last else f"{run['port']}[{first}]"
    return f"{run['port']}[{','.join(str(bit) for bit in bits)}]"


def run_rows(runs):
    rows = []
    for run in runs:
        pins = run["pins"]
        start, end = along(pins[0], run["edge"]), along(pins[-1], run["edge"])
        pitch = abs(end - start) / (len(pins) - 1) if len(pins) > 1 else 0.0
        layers = "/".join(sorted({pin["layer"] for pin in pins}))
        rows.append([run["edge"], bits_text(run), pins[0]["direction"], str(len(pins)), layers,
                     f"{start:.3f}", f"{end:.3f}", f"{pitch:.3f}" if len(pins) > 1 else "-"])
    return rows


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule, *[line(row) for row in rows], rule])


def write_csv(path, pins):
    with open(path, "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["pin", "direction", "layer", "edge", "x_um", "y_um"])
        for pin in pins:
            table.writerow([pin["name"], pin["direction"], pin["layer"], pin["edge"], f"{pin['x']:.3f}", f"{pin['y']:.3f}"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def", type=Path, required=True)
    parser.add_argument("--lane-def", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--doc", type=Path, required=True)
    args = parser.parse_args()

    slice_die, slice_pins, lanes = read_def(args.slice_def)
    lane_die, lane_pins, _ = read_def(args.lane_def)
    if len(lanes) != 4:
        fail(f"{args.slice_def} places {len(lanes)} lanes, 4 expected")

    header = ["Edge", "Pins", "Dir", "Count", "Layers", "First um", "Last um", "Mean pitch um"]
    slice_rows = run_rows(groups(slice_pins, slice_die))
    lane_rows = run_rows(groups(lane_pins, lane_die))
    lane_places = [[name, f"{x:.3f}", f"{y:.3f}", orient] for name, x, y, orient in lanes]

    args.out.mkdir(parents=True, exist_ok=True)
    write_csv(args.out / "pins_fdeq_slice.csv", slice_pins)
    write_csv(args.out / "pins_fdeq_lane.csv", lane_pins)

    wrap = lambda sentence: textwrap.fill(sentence, 76)
    text = [
        wrap(f"fdeq_slice is {slice_die[0]:g} x {slice_die[1]:g} um. Positions are along the edge, "
        "y on the west edge and x on the south edge, from the die's south-west corner."),
        "",
        rst_table(header, slice_rows),
        "",
        wrap(f"fdeq_lane is {lane_die[0]:g} x {lane_die[1]:g} um, with every signal pin on its south edge. "
             "Positions are x from the lane's south-west corner."),
        "",
        rst_table(header, lane_rows),
        "",
        wrap("The four lanes are placed in the top as follows. A lane pin lies at the lane's origin plus its "
             "position above, since every lane stands in R0 (N in DEF)."),
        "",
        rst_table(["Instance", "Origin x um", "Origin y um", "Orientation"], lane_places),
        "",
    ]
    args.doc.mkdir(parents=True, exist_ok=True)
    (args.doc / "pins.rst").write_text("\n".join(text))
    print(f"handoff_pins: {len(slice_pins)} top pins in {len(slice_rows)} runs, "
          f"{len(lane_pins)} lane pins in {len(lane_rows)} runs, {len(lanes)} lanes")


if __name__ == "__main__":
    main()
