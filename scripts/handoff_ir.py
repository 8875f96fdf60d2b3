#!/usr/bin/env python3
# =============================================================================
# handoff_ir.py : static IR drop of both levels, summed, with pictures
# =============================================================================

import argparse
import csv
import json
import re
import shutil
import sys
import tomllib
from pathlib import Path

LEVELS = ("fdeq_lane", "fdeq_slice")
RAILS = ("VDD", "VSS")
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")

# The specification's bar is 3% per rail at 1.25 times full-load power.
# Static drop scales with current, so it is 2.4% at the full load that
# sign-off simulates, shared out by the levels' limits files.
BAR_PCT = 3.0
BAR_LOAD = 1.25


def fail(text):
    sys.exit(f"handoff_ir: FAIL, {text}")


def read_run(folder, level):
    report = folder / "report.json"
    if not report.exists():
        fail(f"no sign-off report {report}")
    figures = json.loads(report.read_text())["figures"]
    for name in ("ir_drop_pct", "ir_drop_mv"):
        if name not in figures:
            fail(f"{report} has no {name}, so its run had no ir check")
    supply_mv = 100.0 * figures["ir_drop_mv"] / figures["ir_drop_pct"]

    rails = {}
    for rail in RAILS:
        path = folder / "ir" / f"{rail}.voltage.csv"
        if not path.exists():
            fail(f"no voltage map {path}")
        points = []
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                volts = float(row["Voltage"])
                drop = supply_mv - 1000.0 * volts if rail == "VDD" else 1000.0 * volts
                points.append((row["Instance"], float(row["X location"]), float(row["Y location"]), drop))
        if not points:
            fail(f"{path} is empty")
        rails[rail] = points

    worst = max(max(point[3] for point in rails[rail]) for rail in RAILS)
    if abs(worst - figures["ir_drop_mv"]) > 0.01:
        fail(f"{level}: the maps' worst drop {worst:.3f} mV is not the run's {figures['ir_drop_mv']:.3f} mV")
    return supply_mv, rails


def limit_pct(level):
    limits = tomllib.loads(Path(f"signoff/{level}.limits.toml").read_text())
    return float(limits["limits"]["ir_drop_pct"])


def read_die(def_file):
    """Die size and the origins of the lanes placed in it."""
    die = None
    lanes = []
    with open(def_file) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            else:
                lane = re.match(r"\s*-\s+u_lane\d\s+fdeq_lane\s+\+\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if lane:
                    lanes.append((int(lane.group(1)) / units, int(lane.group(2)) / units))
    if die is None:
        fail(f"no die area in {def_file}")
    return die, lanes


# =============================================================================
# Picture
# =============================================================================
# Each point is binned into squares of about 1/150 of the die's width, and a
# square shows the worst drop that falls into it, in eight steps from the
# rail's least to its worst drop.
COLORS = [0x30307f, 0x2050c0, 0x1890d0, 0x20b0a0, 0x70c040, 0xd0c020, 0xf08020, 0xe02020]


def picture(points, die, blocks, title, worst, png):
    import klayout.db as db
    import klayout.lay as lay

    width, height = die
    step = max(width, height) / 150.0
    cells = {}
    for _, x, y, drop in points:
        key = (int(x / step), int(y / step))
        cells[key] = max(cells.get(key, 0.0), drop)
    low = min(point[3] for point in points)
    high = worst[3]
    span = max(high - low, 1e-9)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir")
    outline = layout.layer(100, 0)
    marker = layout.layer(101, 0)
    bins = [layout.layer(index, 0) for index in range(len(COLORS))]

    extent = layout.layer(102, 0)
    for west, south, east, north in [(0, 0, width, height), *blocks]:
        top.shapes(outline).insert(db.DPath([db.DPoint(west, south), db.DPoint(east, south), db.DPoint(east, north),
                                             db.DPoint(west, north), db.DPoint(west, south)], step * 0.3))
    for (column, row), drop in cells.items():
        index = min(len(COLORS) - 1, int((drop - low) / span * len(COLORS)))
        top.shapes(bins[index]).insert(db.DBox(column * step, row * step, (column + 1) * step, (row + 1) * step))

    # worst point and its label
    _, x, y, drop = worst
    arm = step * 6
    top.shapes(marker).insert(db.DPath([db.DPoint(x - arm, y), db.DPoint(x + arm, y)], step * 0.8))
    top.shapes(marker).insert(db.DPath([db.DPoint(x, y - arm), db.DPoint(x, y + arm)], step * 0.8))
    text_size = max(width, height) / 40.0
    label_x = x + arm if x < width * 0.6 else x - arm - 16 * text_size * 0.6
    label_y = min(y + arm, height - text_size)
    top.shapes(marker).insert(db.DText(f"worst {drop:.2f} mV", db.DTrans(db.DVector(label_x, label_y))))

    # legend beside the die, one swatch a step
    legend_x = width + step * 4
    swatch = height / (len(COLORS) + 2)
    for index in range(len(COLORS)):
        bottom = index * swatch
        top.shapes(bins[index]).insert(db.DBox(legend_x, bottom, legend_x + swatch * 0.8, bottom + swatch * 0.8))
        value = low + span * (index + 0.5) / len(COLORS)
        top.shapes(outline).insert(db.DText(f"{value:.2f} mV", db.DTrans(db.DVector(legend_x + swatch, bottom + swatch * 0.2))))
    top.shapes(outline).insert(db.DText(title, db.DTrans(db.DVector(0, height + step * 3))))

    # Texts take no room in the cell's box, so an undrawn box holds the
    # title and the legend's labels inside the picture.
    full = db.DBox(-step * 2, -step * 2, legend_x + swatch + 14 * text_size, height + step * 3 + 2 * text_size)
    top.shapes(extent).insert(full)

    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "0"),
                       ("default-text-size", f"{text_size / 2.5:.3f}"), ("text-color", "#000000")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier()
    for index, color in enumerate(COLORS):
        properties = lay.LayerProperties()
        properties.source_layer_index = bins[index]
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    for layer, color in ((outline, 0x000000), (marker, 0xff00ff)):
        properties = lay.LayerProperties()
        properties.source_layer_index = layer
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        properties.width = 2
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.save_image(str(png), 800, int(800 * full.height() / full.width()))


def rst_table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule, *[line(row) for row in body], rule])


# =============================================================================
# Summary
# =============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-run", type=Path, required=True)
    parser.add_argument("--slice-run", type=Path, required=True)
    parser.add_argument("--lane-def", type=Path, required=True)
    parser.add_argument("--slice-def", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--doc", type=Path, required=True)
    args = parser.parse_args()

    runs = {"fdeq_lane": args.lane_run, "fdeq_slice": args.slice_run}
    shapes = {"fdeq_lane": read_die(args.lane_def), "fdeq_slice": read_die(args.slice_def)}
    dies = {level: shapes[level][0] for level in LEVELS}
    lane_width, lane_height = dies["fdeq_lane"]
    blocks = {"fdeq_lane": [],
              "fdeq_slice": [(x, y, x + lane_width, y + lane_height) for x, y in shapes["fdeq_slice"][1]]}
    levels = {level: read_run(runs[level], level) for level in LEVELS}
    limits = {level: limit_pct(level) for level in LEVELS}
    shared_pct = sum(limits.values())
    args.out.mkdir(parents=True, exist_ok=True)

    lines = ["# static IR drop at the full-load workload, TT",
             f"# lane run {args.lane_run}, top run {args.slice_run}",
             "",
             f"{'level':<11} {'rail':<4} {'supply_mv':>9} {'drop_mv':>8} {'drop_pct':>8} {'limit_pct':>9}  worst point"]
    worst = {}
    level_rows = []
    for level in LEVELS:
        supply_mv, rails = levels[level]
        for rail in RAILS:
            shutil.copyfile(runs[level] / "ir" / f"{rail}.voltage.csv", args.out / f"ir_{level}_{rail}.csv")
            point = max(rails[rail], key=lambda item: item[3])
            worst[level, rail] = point
            pct = 100.0 * point[3] / supply_mv
            level_rows.append([level, rail, f"{point[3]:.2f}", f"{pct:.3f}", f"{limits[level]:.1f}",
                               f"{point[0]} ({point[1]:.1f}, {point[2]:.1f})"])
            lines.append(f"{level:<11} {rail:<4} {supply_mv:9.1f} {point[3]:8.3f} {pct:8.3f} {limits[level]:9.2f}  "
                         f"{point[0]} at ({point[1]:.2f}, {point[2]:.2f}) um")
            picture(rails[rail], dies[level], blocks[level], f"{level} {rail}, drop at full load", point,
                    args.out / f"ir_{level}_{rail}.png")

    # a lane's cells see the top's drop at that lane's pins plus the lane's own
    sum_rows = []
    lines += ["", f"{'lane':<8} {'rail':<4} {'top_mv':>7} {'lane_mv':>7} {'sum_pct':>7} {'limit_pct':>9} "
                  f"{'at_1.25_pct':>11} {'bar_pct':>7}"]
    failed = False
    supply_mv = levels["fdeq_slice"][0]
    for rail in RAILS:
        lane_drop = worst["fdeq_lane", rail][3]
        for lane in LANES:
            drops = [point[3] for point in levels["fdeq_slice"][1][rail] if point[0].startswith(lane + "/") or point[0] == lane]
            if not drops:
                fail(f"the top's {rail} map has no point of {lane}")
            top_drop = max(drops)
            total_pct = 100.0 * (top_drop + lane_drop) / supply_mv
            failed |= total_pct > shared_pct
            lines.append(f"{lane:<8} {rail:<4} {top_drop:7.3f} {lane_drop:7.3f} {total_pct:7.3f} {shared_pct:9.2f} "
                         f"{BAR_LOAD * total_pct:11.3f} {BAR_PCT:7.2f}")
        top_pct = 100.0 * worst["fdeq_slice", rail][3] / supply_mv
        bound_pct = top_pct + 100.0 * lane_drop / supply_mv
        failed |= bound_pct > shared_pct
        sum_rows.append([rail, f"{worst['fdeq_slice', rail][3]:.2f}", f"{lane_drop:.2f}", f"{bound_pct:.3f}",
                         f"{shared_pct:.1f}", f"{BAR_LOAD * bound_pct:.3f}", f"{BAR_PCT:.1f}"])
        lines.append(f"{'bound':<8} {rail:<4} {worst['fdeq_slice', rail][3]:7.3f} {lane_drop:7.3f} {bound_pct:7.3f} "
                     f"{shared_pct:9.2f} {BAR_LOAD * bound_pct:11.3f} {BAR_PCT:7.2f}")

    (args.out / "ir_summary.txt").write_text("\n".join(lines) + "\n")
    args.doc.mkdir(parents=True, exist_ok=True)
    (args.doc / "ir.rst").write_text(
        rst_table(["Level", "Rail", "Drop mV", "Drop %", "Limit %", "Worst point (um)"], level_rows) + "\n\n" +
        rst_table(["Rail", "Top mV", "Lane mV", "Sum %", "Limit %", "Sum at 1.25x %", "Limit at 1.25x %"], sum_rows) + "\n")
    print("\n".join(lines))
    verdict = "FAIL" if failed else "PASS"
    print(f"handoff_ir: {verdict}, worst sum of the two levels against {shared_pct:.1f}% at full load")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
