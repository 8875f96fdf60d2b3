#!/usr/bin/env python3
# =============================================================================
# handoff_package.py : hand-off views, power tables and manifest
# =============================================================================

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
import textwrap
from pathlib import Path

LEVELS = ("fdeq_lane", "fdeq_slice")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "bist")
RUNS = ("workload", "quarter", "idle")

# speed grades by core clock in MHz, with their periods in ns
GRADES = {"1250": 0.8, "1062": 0.941}
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")

# the specification's ratios of standard-cell power to full load
RATIO_LIMITS = {"quarter": 40.0, "idle": 15.0}

# the specification's macro count: 2.5 mW for each 256x128 macro, 1.5 mW
# for every other
SPEC_MACRO_MW = {"lane": 2.5 + 3 * 1.5, "top": 4 * 1.5}


def fail(text):
    sys.exit(f"handoff: FAIL, {text}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def commit_text():
    head = git("rev-parse", "--short", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no", "--", "rtl", "constraints", "flow", "tools",
                  "scripts", "signoff", "tb", "tests", "eco", "Makefile", "design.json", "designs")
    return head if not changed else f"{head} with {len(changed.splitlines())} modified files"


# =============================================================================
# Views
# =============================================================================
# The lane comes from the build folder, the top from its own folder.
def folders(args):
    return {"fdeq_lane": args.build / "fdeq_lane", "fdeq_slice": args.slice_build}


def sign_off_runs(args, grade="1250"):
    if grade == "1062":
        return {"fdeq_lane": args.lane_run_1062, "fdeq_slice": args.slice_run_1062}
    return {"fdeq_lane": args.lane_run, "fdeq_slice": args.slice_run}


def activity(args, grade):
    return args.own_1062 if grade == "1062" else args.own


def configuration(run):
    """The sign-off configuration that the run read, by its report's name."""
    report = run / "report.json"
    if not report.exists():
        fail(f"no sign-off report {report}")
    return f"signoff/{json.loads(report.read_text())['name']}.toml"


# Each view is (name in the package, source, command, run). A view whose
# source is missing stops the package, so that nothing is handed off empty.
def views(args):
    lane, top = folders(args)["fdeq_lane"], folders(args)["fdeq_slice"]
    runs = sign_off_runs(args)
    layout = {"fdeq_lane": "make final views", "fdeq_slice": f"make {top / 'views' / 'fdeq_slice.lef'}"}
    final = {"fdeq_lane": "make final", "fdeq_slice": f"make {top / 'final.gds'}"}
    found = [
        ("fdeq_slice.gds", top / "final.gds", f"{final['fdeq_slice']} (KLayout merge of the final DEF, lane GDS inside)", top),
        ("fdeq_lane.gds", lane / "final.gds", "make final (KLayout merge of the final DEF)", lane),
    ]
    for level, folder in (("fdeq_lane", lane), ("fdeq_slice", top)):
        config = configuration(runs[level])
        found.append((f"{level}.lef", folder / "views" / f"{level}.lef", layout[level], folder))
        for corner in CORNERS:
            name = f"{level}_{corner.lower()}.lib"
            found.append((name, folder / "views" / name, f"{layout[level]}, corner {corner} in a session of its own", folder))
        found.append((f"{level}.v", folder / "final.v", final[level], folder))
        for corner in CORNERS:
            found.append((f"{level}_{corner.lower()}.spef", runs[level] / "parasitics" / f"{corner}.spef",
                          f"signoff run {config} (parasitics)", runs[level]))
        for grade in GRADES:
            run = sign_off_runs(args, grade)[level]
            for mode in MODES:
                for corner in CORNERS:
                    found.append((f"{level}_{grade}_{mode}_{corner.lower()}.sdc",
                                  run / "timing" / mode / corner / "effective.sdc",
                                  f"signoff run {configuration(run)} (timing), SIGNOFF_MODE={mode}", run))
    return found


def check_run(run, level, layout, judged=None):
    """The sign-off run must have judged this layout, or the file it copies."""
    judged = judged or layout
    report = run / "report.json"
    if not report.exists():
        fail(f"no sign-off report {report}: run signoff on {level}, or name a run in HANDOFF_{'LANE' if level == 'fdeq_lane' else 'SLICE'}_RUN")
    inputs = json.loads(report.read_text()).get("inputs", {})
    digests = [digest for name, digest in inputs.items() if Path(name).resolve() == judged.resolve()]
    if len(digests) != 1:
        fail(f"{report} names no {judged}, so its run judged another layout of {level}")
    if digests[0] != sha256(layout):
        fail(f"sign-off run {run} judged another layout than {layout}: rerun sign-off on it")


def check_activity(own, builds):
    """The activity must come from the final netlists."""
    for level in LEVELS:
        copy = own / "netlists" / f"{level}.v"
        final = builds[level] / "final.v"
        if not copy.exists():
            fail(f"no {copy}: the own checks of the final netlists have not run in {own}")
        if sha256(copy) != sha256(final):
            fail(f"{copy} is not {final}, so the activity in {own} is from another netlist: run the own checks on the final netlists")
    for run in RUNS:
        for name in (f"{run}.saif", f"{run}_rtl.log"):
            if not (own / "power" / name).exists():
                fail(f"no {own / 'power' / name}: run the own checks on the final netlists")


def collect(args):
    # a failed package leaves nothing behind that could pass for a whole one
    if args.out.exists():
        shutil.rmtree(args.out)

    builds = folders(args)
    for grade in GRADES:
        for level in LEVELS:
            check_run(sign_off_runs(args, grade)[level], level, builds[level] / "final.def")
    check_activity(args.own, builds)

    missing = [str(source) for _, source, _, _ in views(args) if not source.exists() or source.stat().st_size == 0]
    if missing:
        fail("missing or empty: " + ", ".join(missing))

    args.out.mkdir(parents=True)
    for name, source, _, run in views(args):
        target = args.out / name
        if name.endswith(".sdc"):
            mode, corner = source.parent.parent.name, source.parent.name
            header = (f"# {name}: the constraints that sign-off read in mode {mode} at {corner}\n"
                      f"# for the {name.split('_')[2]} MHz grade,\n"
                      f"# written by it as {source}. Port delays count from the\n"
                      f"# reference pin, whose clock arrival is nearest the mean at this corner.\n")
            target.write_text(header + source.read_text())
        else:
            shutil.copyfile(source, target)

    # The later steps read the layout from this copy, which must still be
    # the one that sign-off judged, since the layout may be rebuilt meanwhile.
    (args.work / "def").mkdir(parents=True, exist_ok=True)
    for level in LEVELS:
        copy = args.work / "def" / f"{level}.def"
        shutil.copyfile(builds[level] / "final.def", copy)
        for grade in GRADES:
            check_run(sign_off_runs(args, grade)[level], level, copy, builds[level] / "final.def")
        if sha256(args.out / f"{level}.v") != sha256(args.own / "netlists" / f"{level}.v"):
            fail(f"{builds[level] / 'final.v'} changed while it was copied")
    print(f"handoff: {len(views(args))} views copied to {args.out}")


# =============================================================================
# Power
# =============================================================================
def read_power(path):
    if not path.exists():
        fail(f"no power result {path}")
    parts = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 5 and (words[0] in LANES or words[0] == "top"):
            parts[words[0]] = dict(zip(("sequential", "combinational", "clock", "macro"), map(float, words[1:])))
    if set(parts) != set(LANES) | {"top"}:
        fail(f"{path} does not hold every lane and the top")
    return parts


def window(log):
    text = log.read_text()
    found = {}
    for name in ("from", "to"):
        match = re.search(rf"^FIGURE power_{name}_ns\s+(\S+)", text, re.M)
        if not match:
            fail(f"no power window in {log}")
        found[name] = float(match.group(1))
    return found["from"], found["to"]


def rows(parts):
    """Per part: standard cells (clock included), of which clock, macros."""
    def sums(names):
        values = {key: sum(parts[name][key] for name in names) for key in ("sequential", "combinational", "clock", "macro")}
        return values["sequential"] + values["combinational"] + values["clock"], values["clock"], values["macro"]
    table = [(lane, *sums([lane])) for lane in LANES]
    table.append(("all lanes", *sums(LANES)))
    table.append(("top's own", *sums(["top"])))
    table.append(("fdeq_slice", *sums([*LANES, "top"])))
    return table


def power(args):
    results = {(grade, run): read_power(args.work / f"power_{grade}" / f"{run}.txt") for grade in GRADES for run in RUNS}
    windows = {(grade, run): window(activity(args, grade) / "power" / f"{run}_rtl.log") for grade in GRADES for run in RUNS}
    tables = {key: rows(value) for key, value in results.items()}

    lines = ["# workload power at TT, mW: standard cells with the clock tree and gates, the clock part of that,",
             "# and the macros by their Liberty power, at each grade's clock and activity",
             f"# activity {args.own}/power and {args.own_1062}/power, parasitics {args.slice_run}/parasitics "
             f"and {args.lane_run}/parasitics", ""]
    failed = False
    for grade, period in GRADES.items():
        for run in RUNS:
            start, end = windows[grade, run]
            lines.append(f"grade {grade}, test={run}, window {start:.1f} to {end:.1f} ns ({(end - start) / period:.0f} cycles)")
            lines.append(f"  {'part':<11} {'cells_mw':>9} {'clock_mw':>9} {'macro_mw':>9}")
            for part, cells, clock, macro in tables[grade, run]:
                lines.append(f"  {part:<11} {cells:9.3f} {clock:9.3f} {macro:9.3f}")
            lines.append("")

        full = tables[grade, "workload"][-1][1]
        for run, limit in RATIO_LIMITS.items():
            value = tables[grade, run][-1][1]
            ratio = 100.0 * value / full
            verdict = "PASS" if ratio <= limit else "FAIL"
            failed |= ratio > limit
            lines.append(f"grade {grade} ratio {run:<8} {ratio:5.1f}% of full load ({value:.3f} of {full:.3f} mW), "
                         f"limit {limit:.0f}%, {verdict}")
        spec = 4 * SPEC_MACRO_MW["lane"] + SPEC_MACRO_MW["top"]
        lines.append(f"grade {grade} macros at full load {tables[grade, 'workload'][-1][3]:.3f} mW by Liberty, "
                     f"{spec:.1f} mW by the specification's count")
        lines.append("")

    (args.out / "power.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    args.work.joinpath("doc").mkdir(parents=True, exist_ok=True)
    (args.work / "doc" / "power.rst").write_text(power_rst(tables, windows, args))
    if failed:
        fail("a workload's ratio to full load is over the specification's limit")


def rst_table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule, *[line(row) for row in body], rule])


def power_rst(tables, windows, args):
    body = []
    for grade in GRADES:
        for run in RUNS:
            for part, total, clock, macro in tables[grade, run]:
                body.append([grade, part, f"test={run}", f"{total:.2f}", f"{clock:.2f}", f"{macro:.2f}"])
    parts = rst_table(["Grade", "Part", "Workload", "Cells mW", "Clock mW", "Macros mW"], body)

    ratios = []
    for grade, period in GRADES.items():
        full = tables[grade, "workload"][-1][1]
        for run in RUNS:
            start, end = windows[grade, run]
            value = tables[grade, run][-1][1]
            limit = f"{RATIO_LIMITS[run]:.0f}" if run in RATIO_LIMITS else "-"
            ratios.append([grade, f"test={run}", f"{start:.1f} to {end:.1f}", f"{(end - start) / period:.0f}",
                           f"{value:.2f}", f"{100.0 * value / full:.1f}", limit])
    return (parts + "\n\nThe runs' windows and the slice's standard cells against full load are\nlisted below.\n\n" +
            rst_table(["Grade", "Workload", "Window ns", "Cycles", "Cells mW", "Of full load %", "Limit %"], ratios) + "\n")


# =============================================================================
# Clock
# =============================================================================
def clock(args):
    rows = []
    text = []
    for corner in ("SS", "FF"):
        path = args.work / "clock" / f"{corner}.txt"
        if not path.exists():
            fail(f"no clock result {path}")
        lines = path.read_text().splitlines()
        text += lines if not text else lines[1:]
        for line in lines[1:]:
            rows.append(line.split())

    body = []
    for clock_name in ("clk_core", "clk_ctl"):
        for corner in ("SS", "FF"):
            found = {row[2]: row for row in rows if row[0] == clock_name and row[1] == corner}
            if set(found) != {"all", "port"}:
                fail(f"no {clock_name} figures at {corner}")
            every, port = found["all"], found["port"]
            mean = float(every[4])
            body.append([clock_name, corner, every[3], f"{mean:.1f}", port[3], port[4], port[5], port[6], port[7],
                         f"{float(port[5]) - mean:+.1f} / {float(port[6]) - mean:+.1f}"])
    (args.out / "clock.txt").write_text("\n".join(text) + "\n")
    args.work.joinpath("doc").mkdir(parents=True, exist_ok=True)
    header = ["Clock", "Corner", "Registers", "Mean ps", "Port registers", "Mean ps", "Min ps", "Max ps",
              "Spread ps", "Against mean ps"]
    (args.work / "doc" / "clock.rst").write_text(rst_table(header, body) + "\n")
    print("\n".join(text))


# =============================================================================
# Document
# =============================================================================
# Each generated table of the datasheet stands between two comment lines,
# ".. generated NAME ..." and ".. end of generated NAME", and is replaced
# here by the last package's text, with a line that names its runs.
def doc(args):
    target = Path("doc/integration.rst")
    text = target.read_text()
    named = f"run {args.name}, from " if args.name else ""
    source = (f"Source: {named}sign-off runs {args.lane_run} and {args.slice_run} (1.25 GHz) and "
              f"{args.lane_run_1062} and {args.slice_run_1062} (1.0625 GHz), activity {args.own} and "
              f"{args.own_1062}, release {args.release}.")
    for name in ("pins", "clock", "power", "ir", "spares"):
        snippet = args.work / "doc" / f"{name}.rst"
        if not snippet.exists():
            fail(f"no {snippet}: run make handoff first")
        pattern = re.compile(rf"(\.\. generated {name}\b[^\n]*\n)(.*?)(\n\.\. end of generated {name}\n)", re.S)
        if not pattern.search(text):
            fail(f"{target} has no markers for {name}")
        line = source if name not in ("pins", "spares") else f"Source: {named}the final DEF of both levels."
        body = "\n" + snippet.read_text().rstrip() + "\n\n" + textwrap.fill(line, 76) + "\n"
        text = pattern.sub(lambda match: match.group(1) + body + match.group(3), text)
    target.write_text(text)
    print(f"handoff: tables of {target} written from {args.work / 'doc'}")


# =============================================================================
# Manifest
# =============================================================================
def manifest(args):
    commit = commit_text()
    runs = sign_off_runs(args)
    reports = {level: json.loads((runs[level] / "report.json").read_text()) for level in LEVELS}
    entries = [(name, source, command, run) for name, source, command, run in views(args)]
    derived = [
        ("power.txt", "scripts/handoff_power.tcl on three workloads at both grades",
         "make handoff", f"activity {args.own}/power (own checks on the final netlists) and {args.own_1062}/power, "
                         "parasitics of the 1.25 GHz sign-off runs"),
        ("ir_summary.txt", "scripts/handoff_ir.py", "make handoff", f"ir/ of {args.lane_run} and {args.slice_run}"),
        ("clock.txt", "scripts/handoff_clock.tcl at SS and FF", "make handoff", f"parasitics of {args.slice_run}"),
    ]
    for level in LEVELS:
        for rail in ("VDD", "VSS"):
            derived.append((f"ir_{level}_{rail}.csv", f"{runs[level]}/ir/{rail}.voltage.csv",
                            f"signoff run {configuration(runs[level])} (ir)", "copied"))
            derived.append((f"ir_{level}_{rail}.png", "scripts/handoff_ir.py", "make handoff", "picture of the CSV above"))
        derived.append((f"pins_{level}.csv", "scripts/handoff_pins.py", "make handoff", str(folders(args)[level] / "final.def")))
        derived.append((f"spares_{level}.csv", "scripts/handoff_spares.py", "make handoff", str(folders(args)[level] / "final.def")))

    lines = ["Simpsonite-FDEQ hand-off views", "",
             f"release     {args.release}",
             f"commit      {commit}",
             f"lane        {folders(args)['fdeq_lane']}",
             f"top         {folders(args)['fdeq_slice']}",
             f"lane run    {args.lane_run} ({configuration(args.lane_run)}), verdict {reports['fdeq_lane']['verdict']}",
             f"top run     {args.slice_run} ({configuration(args.slice_run)}), verdict {reports['fdeq_slice']['verdict']}",
             f"lane run    {args.lane_run_1062} ({configuration(args.lane_run_1062)}), verdict "
             f"{json.loads((args.lane_run_1062 / 'report.json').read_text())['verdict']}",
             f"top run     {args.slice_run_1062} ({configuration(args.slice_run_1062)}), verdict "
             f"{json.loads((args.slice_run_1062 / 'report.json').read_text())['verdict']}",
             f"activity    {args.own}/power (1.25 GHz), {args.own_1062}/power (1.0625 GHz)", ""]
    for name, source, command, run in entries:
        target = args.out / name
        if not target.exists():
            fail(f"{target} was not written")
        lines += [name,
                  f"  source   {source}",
                  f"  command  {command}",
                  f"  commit   {commit}",
                  f"  run      {run}",
                  f"  sha256   {sha256(target)}", ""]
    for name, source, command, run in derived:
        target = args.out / name
        if not target.exists() or target.stat().st_size == 0:
            fail(f"{target} was not written")
        lines += [name,
                  f"  source   {source}",
                  f"  command  {command}",
                  f"  commit   {commit}",
                  f"  run      {run}",
                  f"  sha256   {sha256(target)}", ""]
    (args.out / "MANIFEST").write_text("\n".join(lines))
    print(f"handoff: MANIFEST of release {args.release} lists {len(entries) + len(derived)} files, commit {commit}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("collect", "power", "clock", "manifest", "doc"))
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--slice-build", type=Path, required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--lane-run", type=Path, required=True)
    parser.add_argument("--slice-run", type=Path, required=True)
    parser.add_argument("--own", type=Path, required=True)
    parser.add_argument("--lane-run-1062", type=Path, required=True)
    parser.add_argument("--slice-run-1062", type=Path, required=True)
    parser.add_argument("--own-1062", type=Path, required=True)
    parser.add_argument("--name", default="")
    args = parser.parse_args()
    {"collect": collect, "power": power, "clock": clock, "manifest": manifest, "doc": doc}[args.step](args)


if __name__ == "__main__":
    main()
