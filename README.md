# Simpsonite-FDEQ

Simpsonite-FDEQ is one slice of the training-aided frequency-domain equalizer
of a 100G coherent PON OLT receiver. It owns 16 of the 256 overlap-save bins,
takes 4 bins a cycle from the transform partition, estimates each ONU's 2x2
Jones channel from the burst's training header, inverts it, and returns 4
equalized bins a cycle after a constant 113 cycles. It is built in ASAP7 as
a top level, `fdeq_slice`, that holds four placements of the hardened
partition `fdeq_lane` and 20 SRAM macros. It runs at 1.25 GHz, and its
layout also signs off at release 1.x's 1.0625 GHz. Release 2.2 keeps
release 2.1's pins, outline and function, drops a retrain in flight cleanly
at a core reset of any width, puts the top's clock trunk on a rule of twice
the spacing, keeps the spread of each level's registers within 25 ps at
both corners with far fewer hold buffers, and takes less standard-cell
power than release 2.1 at every workload.

![fdeq_slice of release 2.2: four lanes along the north edge, the band along the south](runs/slice_final_2_2.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review findings in [doc/design_review.rst](doc/design_review.rst) and the
notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Status

Release 2.2 is commit `b59325b`. From a clean clone of it beside the
locked files, `make signoff SIGNOFF_FLAGS=--release` rebuilt both levels at
800 ps and gave SIGNOFF PASS with the release bars in all four
configurations, and every own check passed at 1.25 GHz (run release-7, 52
minutes, record [runs/release_2_2.rst](runs/release_2_2.rst)). CI passed
from a clean clone of the release in 618 seconds (run ci-9), and
`make handoff` packed release 2.2 at both grades in the same clone
(handoff-7). The clone's layouts equal those of runs clock-37 and
lane-clock-10 in the working tree.

A first layout of release 2.2, commit `8011e2c`, gave SIGNOFF PASS in all
four configurations but missed the power targets; it stays buildable from
its commit and is superseded by this one, which lays out the lane's clock
tree and the top again on the same RTL, pins and outline. The lane's tree
now forms its sink clusters for an SLVT BUFx4, which gathers about ten
clock gates under each free-running leaf where the builder's own pick
gathered five, and the top's flow sizes the cells that clock its latest
register at FF alone and strengthens four slow clk_ctl gates; the record
is [runs/clock_power_2_2.rst](runs/clock_power_2_2.rst). The record of the
reset change, the trunk rule, the branch trim and the hold step is
[runs/clock_2_2.rst](runs/clock_2_2.rst), and all runs are listed in
[runs/runs.csv](runs/runs.csv).

Changes from release 2.1:

- The lanes clear on the top's stretched core reset (the core reset and the
  merge's copy of it a cycle later), with no reset register of their own,
  and their root gates open on the core reset through seq_gate_en. A core
  reset of any width now drops a retrain in flight: no lane memory is
  written after it until the lane's next request (specification, section
  7.2). Release 2.1 let one write of a cut retrain land after a one-cycle
  reset, which could set STATUS.SINGULAR or STATUS.SATURATED; that is the
  one difference at the ports.
- `make compare` runs release 2.1's RTL beside `rtl/`, ten cases at seeds
  1 to 16, among them a sweep of a one-cycle reset over every cycle of a
  retrain with a bound on the lanes' memory write enables, which fails on
  release 2.1 at every seed.
- The top's trunk keeps twice the spacing on M6 and M7, and the route,
  ECO and final stages stop on a trunk net without the rule.
- The group gates are strong SLVT cells, the free branch's buffer stands
  beside the west feeder, delay chains end in a strong buffer, and the
  branches are trimmed at both corners in the clock, ECO and final stages
  (section 13.6). Hold is repaired only in the ECO stage, and the buffers
  that the routed wires show were not needed are taken out in the final
  stage.
- The lane's clock tree forms its sink clusters for an SLVT BUFx4 (53
  free-running buffers above the gates against 80). The top's final stage
  sizes the buffers that clock the latest register at FF alone, and its
  ECO stage makes a synthesized clock gate whose registers see over 80 ps
  of slew at SS its SLVT twin.
- Two own checks were added or tightened: the top's hold buffers against
  release 2.0's count, and the skew limit at FF as well as SS.

Closed: the cause of the late writes, traced and fixed, with the sweep
passing at every seed and position on release 2.2 and failing on release
2.1; release 2.1's hold buffers and branch delays measured (run clock-19);
the plan and its review (RM-1 to RM-9); the trunk on its rule; the spread
at both corners; the hold buffers; the insertion; the standard-cell power
at idle, one slot in four and full load, each below release 2.1's.

Open:

- The lane's spread is 21.38 ps at SS and 21.57 ps at FF, within 25 ps but
  wider than release 2.1's 18.2 / 21.1 ps; the cause was not traced.
- Why the tree builder forms larger clusters for a weaker named driver is
  not stated in its documentation; the effect was measured on this
  placement only.
- Sign-off's clock_skew figure of the top reads 30.5 ps (25.03 ps on the
  first layout). It has no limit, and how sign-off measures it was not
  read. The own check reads clk_core's registers at 21.58 / 18.27 ps; the
  hand-off's clock table puts clk_ctl's 89 registers 30.2 ps apart at SS
  (14.0 ps on the first layout), since the four SLVT clk_ctl gates clock
  theirs up to 17 ps ahead of clk_ctl's mean. clk_ctl runs at 10 ns, its
  port skew limit is 500 ps, and hold passes.
- Flat timing across both levels keeps +14.0 ps of setup at SS (+17.5 ps
  on the first layout); the own goal of +15 ps is for each level alone.
- The top's clk_ctl to clk_core hold buffers (409) exist for shift mode
  only and were not reduced.
- From release 2.1 and earlier: the model leaves four outcomes of
  HDR_ERR_INFO unknown; 79,643 cells against the 131,000 of the plan, with
  no logic added to reach a size; surviving mutants that the bars allow;
  typical-only SRAM views, so every figure that crosses a macro is an
  estimate; no antenna rules in ASAP7 and LVS without device extraction.

## Targets and results

The targets are those of the specification, section 11, at 1.25 GHz, with
those of sections 13.5 and 13.7 below them, and the die areas are the
outline goals of the limits. The figures come from the release run
release-7 on commit `b59325b` (sign-off of both levels at both grades and
the own checks at 1.25 GHz) and the hand-off run handoff-7. The
1.0625 GHz sign-off figure stands in parentheses where the grade changes
it. Release 2.1's figure (signoff-3, own-6) follows where release 2.2
moved it. Figures that cross an SRAM rest on its typical-only views and
are estimates.

| Target | Limit | fdeq_lane | fdeq_slice | Run |
|---|---|---|---|---|
| setup slack at SS, func and bist | 0 ps or more (own goal +15 ps at 800 ps) | +25.5 ps (+88.7), was +28.8 | +20.9 ps (+70.1), was +23.6 | release-7 |
| hold slack at FF, every mode | 0 ps or more (own goal +5 ps at 800 ps) | +9.4 ps (+9.4), was +9.7 | +8.9 ps (+8.9), was +12.4 | release-7 |
| flat timing across both levels at 800 ps | 0 ps or more | | setup +14.0 ps at SS, hold +8.1 ps at FF, was +22.6 and +9.7 | release-7 (own) |
| frequency-domain ports | 520 ps outside (612 ps) | | constrained, met | release-7 |
| control ports | 4.5 ns outside | | constrained, met | release-7 |
| egress bins per cycle | at least 4.0 | 4.0 | 4.0 | release-7 (bench) |
| payload latency | at most 120 cycles | 113 | 113 | release-7 (bench) |
| IR drop at full load, worst rail | lane 0.6%, top 1.8% | 0.504% (0.429%) | 1.572% (1.343%) | release-7 |
| IR drop of both levels summed, worst lane and rail | 2.4% (3% at 1.25 times) | | 1.810% on VSS (2.263% at 1.25 times), was 1.813% | handoff-7 |
| power at full load, TT | | 21.47 mW (18.34) | 94.62 mW (80.89), macros by Liberty | release-7 |
| die area (outline goal) | lane 10,150 um2, top 68,675 um2 | 10,150 um2 | 68,675 um2 | release-7 |
| cells after synthesis | lane 56,000, top 38,000 | 15,189 | 18,887, 79,643 with the lanes | release-7 |
| SLVT share | at most 32% | 24.0% | 24.4% | release-7 (own) |
| idle power, standard cells | at most 15% of full load | | 6.0% (1.675 of 27.973 mW) | release-7 (own) |
| one slot in four busy | at most 40% of full load | | 29.2% (8.158 of 27.973 mW) | release-7 (own) |
| flops behind clock gates | at least 90%, a gate at each lane root | 100.0%, root gate present | 94.3% | release-7 (own) |
| SRAM enables on idle cycles | none | | 0 on 27,871 idle cycles | release-7 (own) |
| memory BIST on the final netlist | passes | passes | passes | release-7 (gatesim) |
| top aspect ratio | near 1.6:1 | | 1.63:1 (335 x 205 um) | release-7 (floorplan) |
| lane utilization | 54% | 54.9% placed | | reset-4 (placement) |
| channels between lanes | at most 12 um | | 11.94 um, the floorplan of release 2.1 | release-7 (floorplan) |
| DRC and LVS | clean | clean | clean | release-7 |
| mutants caught, all / control | 85% / 70% | 93.3% / 90% | 100% / 95% | release-7 |
| coverage, lines / branches | 90% | 100% / 100% | 100% / 100% | release-7 |
| slice standard cells, idle, TT | at most 2.25 mW; not above release 2.1 | | 1.675 mW, was 1.741 | release-7 (own) |
| slice standard cells, one slot in four | at most 8.84 mW; not above release 2.1 | | 8.158 mW, was 8.307 | release-7 (own) |
| slice standard cells, full load | at most 28.55 mW; not above release 2.1 | | 27.973 mW, was 28.384 | release-7 (own) |
| mean clk_core insertion | at most 357.6 ps at SS | 213.6 ps (134.0 at FF) | 340.0 ps at SS, 237.6 at FF, was 352.9 and 238.2 | release-7 (clock) |
| register spread of clk_core, each level | at most 25 ps at SS and FF | 21.38 / 21.57 ps, was 18.2 / 21.1 | 21.58 / 18.27 ps, was 24.7 / 27.1 | release-7 (clock) |
| top trunk nets on the spacing rule | all, length off it stated | | 12 of 12, 888.3 um on, 1.8 um off | clock-37 |
| top hold buffers | at most 2,837 | | 2,461, was 3,824 | release-7 (hold) |
| lane memory writes after a one-cycle core reset in mid-retrain | none | | none at seeds 1 to 16 and every position, was 16 and 21 positions a seed | release-7 (compare) |

## Building

The flow needs the installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`),
the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, and the
sign-off command `signoff`, which judges every level. `build/` holds all
output and is not committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: the lock, design, testbench and mutants at both levels at 1.25 GHz, the lane through global placement with its flow checks, equivalence of that netlist, the floorplan check, early sign-off of both levels at 1.25 GHz |
| `make final views` | both levels from RTL to GDS at 800 ps, with the lane's views |
| `make signoff` | both levels to GDS, then `signoff run` with the four configurations, each lane before its top, then the own checks at 1.25 GHz; `SIGNOFF_FLAGS=--release` adds the release bars |
| `make handoff` | after `make signoff` (with `PYTHON_EXE` set): the hand-off package of release 2.2 in `build/handoff/`, with SDC and power at both grades |
| `make compare` | release 2.1's RTL beside `rtl/`, every output compared on every edge in ten cases at seeds 1 to 16, with the reset sweep (also one of the own checks) |
| `make power-breakdown`, `make clock-trees`, `make hold-classes` | standard-cell power by level, unit and kind for the three workloads, each level's clock tree as built, and the top's hold buffers by path class |
| `make own-checks OWN_STAGE=final` | the project's checks of targets that the sign-off command does not measure |
| `make picture LEVEL=fdeq_slice STAGE=final` | a picture of a level; `PICTURE_CLOCK=1` draws its clock nets alone |
| `make clock-picture` | the top's clock wires by part: trunk, branches and chains, leaves, group gates (with `PYTHON_EXE` set) |

`.ci/run` installs what CI needs and calls `make ci`.

Earlier releases are rebuilt from their own commits. Releases before 3.0
carry the die-area goal of their own outline (68,675 um2) in their limits
files, so the sign-off command's lock check fails for them beside the lock
of release 3.0. Each is signed off beside a lock folder made from its own
commit, `scripts/release_lock.sh COMMIT FOLDER`, which takes the commit's
`signoff/*.limits.toml` and its testbench (the testbench locked for it),
put where `signoff lock` looks for the lock, or with no lock beside it.
Release 2.2 passed the lock check so and failed it beside the lock of
release 3.0 (run lock-1, [runs/outline_3_0.rst](runs/outline_3_0.rst)).
The first layout of
release 2.2, which missed the power targets, is `8011e2c`: its
`make signoff` rebuilds that layout. Release 2.1 is
`f8e6334` and release 2.0 `a2c9967`: a checkout of either runs
`make signoff`, which builds both levels at 800 ps and signs them off at
both grades, and `make handoff` packs that release. Release 1.1 is
`181af3d`: its `make signoff` builds release 1.0's lane and top and the
ECO's top, and its `make handoff` packs release 1.1. Release 1.0 is commit
`50b2051`. The ECO patch generator `eco/cone_patch.py` stays for a later
functional ECO.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with `fdeq_pkg.sv` for the shared sizes |
| `tb/` | the self-checking testbench, its bit-exact reference model, macro models (locked) |
| `constraints/` | SDC by level and mode, and the grade setting |
| `flow/` | the layout scripts by level and stage |
| `tools/` | tool calls, the synthesis script and tool notes |
| `scripts/` | the project's own checks, the path classes and the hand-off package |
| `eco/` | the patch generator for functional ECOs |
| `signoff/` | sign-off configurations of both grades, locked limits and the list of open items |
| `runs/` | the table of runs and a record of each decisive run |
| `tests/` | unit benches, the four-state check and the fault cases of the checks |
| `doc/` | specification, interface, review and integration notes |
