#!/usr/bin/env python3
# =============================================================================
# path_classes.py : failing endpoints grouped by path class
# =============================================================================
"""Reads the endpoint lists of path_classes.tcl and prints one table row a
class: failing endpoints and worst slack. An endpoint that no class claims
is an error, so the table always covers every endpoint."""

import argparse
import re
import sys

# First match wins, so the narrow classes come first.
CLASSES = [
    ("port register clock-gate enables", lambda s, e: s.startswith("fdi_") and e.endswith("/ENA")),
    ("clock-gate enables elsewhere",     lambda s, e: e.endswith("/ENA")),
    ("SRAM read and write",              lambda s, e: "_ram.u_macro" in s or "_ram.u_macro" in e
                                                      or "u_trn_store" in s + e and "u_macro" in s + e),
    ("frequency-domain ports",           lambda s, e: "/" not in s and s.startswith("fdi_")
                                                      or "/" not in e and e.startswith("fdo_")),
    ("test ports",                       lambda s, e: "/" not in s or "/" not in e),
    ("control-port crossings",           lambda s, e: "u_ctl_front" in s + e and "u_ctl_core" in s + e),
    ("flat across the lane boundary",    lambda s, e: lane_of(s) != lane_of(e)),
    ("BIST",                             lambda s, e: "bist" in s + e),
    ("inversion pipeline",               lambda s, e: s.startswith("u_inv") or e.startswith("u_inv")),
    ("lane multipliers",                 lambda s, e: "u_multipliers" in e),
    ("lane egress sums",                 lambda s, e: "u_egress" in e),
    ("lane estimate update",             lambda s, e: "u_estimate" in e),
    ("lane accumulators",                lambda s, e: "u_accumulators" in e),
    ("lane, other",                      lambda s, e: lane_of(e) is not None or LEVEL == "fdeq_lane"),
    ("sequencer",                        lambda s, e: "u_seq" in e),
    ("control-port register reads",      lambda s, e: "u_ctl_core" in e),
    ("training store address",           lambda s, e: "u_trn_store" in e),
    ("top, other",                       lambda s, e: True),
]

LEVEL = None


def lane_of(pin):
    if LEVEL == "fdeq_lane":
        return "lane"
    match = re.match(r"(u_lane\d)/", pin)
    return match.group(1) if match else None


def main():
    global LEVEL
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["fdeq_lane", "flat"])
    parser.add_argument("endpoints")
    args = parser.parse_args()
    LEVEL = args.level

    rows = {name: [] for name, _ in CLASSES}
    with open(args.endpoints) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"path_classes: line {number} of {args.endpoints} has {len(fields)} fields")
            slack, start, end = float(fields[0]), fields[1], fields[2]
            for name, test in CLASSES:
                if test(start, end):
                    rows[name].append(slack)
                    break

    print(f"{'class':36s} {'endpoints':>9s} {'worst ps':>9s}")
    for name, _ in CLASSES:
        if rows[name]:
            print(f"{name:36s} {len(rows[name]):9d} {min(rows[name]):9.1f}")
    print(f"{'all':36s} {sum(len(v) for v in rows.values()):9d}")


if __name__ == "__main__":
    main()
