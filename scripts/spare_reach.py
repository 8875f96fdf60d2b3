#!/usr/bin/env python3
# =============================================================================
# spare_reach.py : delay of a spare gate detour from the kit's tables
# =============================================================================

import argparse
import bisect
import glob
import gzip
import os
import re

WIRE_R = 0.0323  # kohm/um, the flow's signal wire
WIRE_C = 0.173   # fF/um
DRIVER = "INVx1_ASAP7_75t_R"
DRIVER_SLEW = 20.0
LOAD_PIN = 0.6

# spare: input pin, inverting
SPARES = {
    "INVx1_ASAP7_75t_R":   ("A", True),
    "INVx4_ASAP7_75t_R":   ("A", True),
    "BUFx2_ASAP7_75t_R":   ("A", False),
    "BUFx4f_ASAP7_75t_R":  ("A", False),
    "NAND2x1_ASAP7_75t_R": ("A", True),
    "NOR2x1_ASAP7_75t_R":  ("A", True),
    "AOI22x1_ASAP7_75t_R": ("A1", True),
    "OAI22x1_ASAP7_75t_R": ("A1", True),
    "XOR2xp5_ASAP7_75t_R": ("A", False),
    "XOR2x1_ASAP7_75t_R":  ("A", False),
    "XOR2x2_ASAP7_75t_R":  ("A", False),
}


def braced(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]


class Library:
    def __init__(self, corner):
        folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
        self.text = ""
        self.cache = {}
        for path in sorted(glob.glob(f"{folder}/asap7sc7p5t_*_RVT_{corner}_nldm_*.lib*")):
            opener = gzip.open if path.endswith(".gz") else open
            self.text += opener(path, "rt").read()

    def tables(self, spare, pin):
        if spare not in self.cache:
            cell = self.cell(spare)
            self.cache[spare] = (self.arcs(self.cell(DRIVER), "A"), self.arcs(cell, pin), self.capacitance(cell, pin))
        return self.cache[spare]

    def cell(self, name):
        return braced(self.text, re.search(rf"\bcell\s*\(\s*\"?{re.escape(name)}\"?\s*\)", self.text).start())

    def capacitance(self, cell, pin):
        body = braced(cell, re.search(rf"\bpin\s*\(\s*\"?{pin}\"?\s*\)", cell).start())
        return float(re.search(r"\bcapacitance\s*:\s*([\d.]+)", body).group(1))

    def arcs(self, cell, pin, output="Y"):
        body = braced(cell, re.search(rf"\bpin\s*\(\s*\"?{output}\"?\s*\)", cell).start())
        found = {}
        for match in re.finditer(r"\btiming\s*\(\s*\)", body):
            arc = braced(body, match.start())
            if re.search(r"related_pin\s*:\s*\"?(\w+)", arc).group(1) != pin:
                continue
            for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                table = braced(arc, re.search(rf"\b{kind}\s*\(", arc).start())
                slews = numbers(re.search(r"index_1\s*\(\"([^\"]*)\"\)", table).group(1))
                loads = numbers(re.search(r"index_2\s*\(\"([^\"]*)\"\)", table).group(1))
                values = numbers(re.search(r"values\s*\((.*?)\)\s*;", table, re.S).group(1))
                rows = [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
                # the worst over the arc's when conditions
                if kind in found:
                    rows = [[max(a, b) for a, b in zip(old, new)] for old, new in zip(found[kind][2], rows)]
                found[kind] = (slews, loads, rows)
        return found


def lookup(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
        return upper - 1, upper

    a, b = bracket(slews, slew)
    p, q = bracket(loads, load)
    along_load = (load - loads[p]) / (loads[q] - loads[p])
    along_slew = (slew - slews[a]) / (slews[b] - slews[a])
    low = rows[a][p] + (rows[a][q] - rows[a][p]) * along_load
    high = rows[b][p] + (rows[b][q] - rows[b][p]) * along_load
    return low + (high - low) * along_slew


def added_delay(library, spare, distance):
    pin, inverting = SPARES[spare]
    driver, arcs, spare_pin = library.tables(spare, pin)
    wire = WIRE_C * distance
    worst = 0.0
    for edge in ("rise", "fall"):
        before = lookup(driver[f"cell_{edge}"], DRIVER_SLEW, LOAD_PIN)
        after = lookup(driver[f"cell_{edge}"], DRIVER_SLEW, wire + spare_pin)
        slew = lookup(driver[f"{edge}_transition"], DRIVER_SLEW, wire + spare_pin)
        out = ("fall" if edge == "rise" else "rise") if inverting else edge
        through = lookup(arcs[f"cell_{out}"], slew, wire + LOAD_PIN)
        worst = max(worst, after - before + through + WIRE_R * WIRE_C * distance * distance)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--allowance", type=float, default=80.0)
    parser.add_argument("--corner", default="SS")
    args = parser.parse_args()

    library = Library(args.corner)
    distances = (10, 15, 20, 25)
    print(f"added delay (ps) of a spare detour at {args.corner}, x1 driver, propagated slew")
    print(f"{'spare':22s}" + "".join(f"{d:>8d} um" for d in distances) + f"   reach at {args.allowance:.0f} ps")
    for spare in SPARES:
        reach = 0.0
        while added_delay(library, spare, reach + 0.1) <= args.allowance and reach < 60:
            reach += 0.1
        delays = "".join(f"{added_delay(library, spare, d):11.1f}" for d in distances)
        print(f"{spare:22s}{delays}   {reach:6.1f} um")


if __name__ == "__main__":
    main()
