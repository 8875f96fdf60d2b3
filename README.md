# Simpsonite-FDEQ

Simpsonite-FDEQ is one slice of the training-aided frequency-domain equalizer
of a 100G coherent PON OLT receiver. It owns 16 of the 256 overlap-save bins,
takes 4 bins a cycle from the transform partition, estimates each ONU's 2x2
Jones channel from the burst's training header, inverts it, and returns 4
equalized bins a cycle after a constant 113 cycles. It is built in ASAP7 as
a top level, `fdeq_slice`, that holds four placements of the hardened
partition `fdeq_lane` and 20 SRAM macros. It runs at 1.25 GHz, and its
layout also signs off at release 1.x's 1.0625 GHz. Release 3.0 puts release
2.2's RTL, lane, pin order and function into the chip's slot of
310 x 194 um, 12.4% less area than release 2.2's 335 x 205 um.

![fdeq_slice of release 3.0: four lanes along the north edge, the band along the south](runs/slice_final_3_0.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review findings in [doc/design_review.rst](doc/design_review.rst) and the
notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Status

Release 3.0 is commit `7ee46c9`. From a clean clone of it beside the
locked files, `make signoff SIGNOFF_FLAGS=--release` rebuilt both levels at
800 ps and gave SIGNOFF PASS with the release bars in all four
configurations, and every own check passed at 1.25 GHz (run release-8,
55 minutes, record [runs/release_3_0.rst](runs/release_3_0.rst)). CI
passed from a clean clone of the release in 679 seconds (run ci-10), and
`make handoff` packed release 3.0 at both grades in the same clone
(handoff-8). signoff/pending
is empty. `git diff b59325b -- rtl tb` is empty.

The outline was planned before the layout scripts changed (specification,
section 14): two lane shapes and two places of lane 2's training macro were
compared at global route, and the grid was sized on a static IR estimate
compared with release 2.2's sign-off on both rails
([runs/outline_3_0.rst](runs/outline_3_0.rst)). All runs are listed in
[runs/runs.csv](runs/runs.csv).

Changes from release 2.2:

- The top is 310 x 194 um (60,140 um2, the chip's slot). The lane is
  release 2.2's, 70 x 145 um, unchanged; the channels between lanes are
  4.30 um and the band under the lanes 46.6 um tall.
- Lane 2's training macro stands 60 um east of the lane's west edge, at
  the band's least crossed cut under the lane; at 24 um, where the other
  three stand, the global route ended 1,540 tracks over the derated
  capacity, and now ends 30 over, with no edge short of tracks.
- 24 bumps at 50 um pitch from (45, 30) um (28 before). M9 straps are
  3.0 um and M8 straps 2.0 um wide (1.6 um before), which keeps the top's
  drop under its 1.8% share with 12 bumps a net.
- The synthesized gates that clock the fdo port registers alone stand
  beside them in the west strip, which keeps the top's register spread at
  FF within 25 ps (section 14.4).
- `make ir-estimate` gives the top grid's static IR on a saved stage, the
  floorplan check holds the top's die to the slot, and
  `scripts/release_lock.sh` makes the lock folder that an earlier release
  signs off beside.

Closed: the outline derived and two candidates compared at global route
(outline-1 to outline-5); the IR estimate compared with release 2.2's
sign-off and the grid and bump origin chosen on it (ir-1 to ir-11); the
plan's review rows AR-1 to AR-8; the lock check of release 2.2 beside its
own lock folder (lock-1); the estimate on the final layout (ir-12: 1.115%
on VDD, 1.094% on VSS) within 0.02 points of sign-off's 1.11% and 1.08%
on the wider straps; every target of the specification's section 14.7 met
at both grades.

Open:

- The top needs 2,666 hold buffers (2,461 in release 2.2, limit 2,837).
  Those between trunk branches (646 against 500) and within one branch
  (369 against 264) grew most; the cause was not traced.
- The reshaped lane (67 x 151.2 um) was laid out alone and checked for
  slack, clocks and IR only, and its top was not taken past global route.
- From release 2.2 and earlier: the lane's spread is wider than release
  2.1's (cause not traced); sign-off's clock_skew figure, which has no
  limit, is not read against the own check; the clk_ctl to clk_core hold
  buffers exist for shift mode only; the model leaves four outcomes of
  HDR_ERR_INFO unknown; 79,643 cells against the 131,000 of the plan, with
  no logic added to reach a size; surviving mutants that the bars allow;
  typical-only SRAM views, so every figure that crosses a macro is an
  estimate; no antenna rules in ASAP7 and LVS without device extraction.

## Targets and results

The targets are those of the specification, section 11, at 1.25 GHz, with
those of sections 13.5, 13.7 and 14.7 below them, and the die areas are the
outline goals of the limits. The figures come from the release run
release-8 on commit `7ee46c9` (sign-off of both levels at both grades and
the own checks at 1.25 GHz) and the hand-off run handoff-8. The
1.0625 GHz sign-off figure stands in parentheses where the grade changes
it. Release 2.2's figure (release-7, handoff-7) follows where release 3.0
moved it; the lane's layout is release 2.2's. Figures that cross an SRAM
rest on its typical-only views and are estimates.

| Target | Limit | fdeq_lane | fdeq_slice | Run |
|---|---|---|---|---|
| setup slack at SS, func and bist | 0 ps or more (own goal +15 ps at 800 ps) | +25.5 ps (+88.7) | +21.3 ps (+70.3), was +20.9 | release-8 |
| hold slack at FF, every mode | 0 ps or more (own goal +5 ps at 800 ps) | +9.4 ps (+9.4) | +10.8 ps (+10.8), was +8.9 | release-8 |
| flat timing across both levels at 800 ps | 0 ps or more | | setup +13.8 ps at SS, hold +9.3 ps at FF, was +14.0 and +8.1 | release-8 (own) |
| frequency-domain ports | 520 ps outside (612 ps) | | constrained, met | release-8 |
| control ports | 4.5 ns outside | | constrained, met | release-8 |
| egress bins per cycle | at least 4.0 | 4.0 | 4.0 | release-8 (bench) |
| payload latency | at most 120 cycles | 113 | 113 | release-8 (bench) |
| IR drop at full load, worst rail | lane 0.6%, top 1.8% | 0.504% (0.429%) | 1.112% (0.950%), was 1.572% | release-8 |
| IR drop of both levels summed, worst lane and rail | 2.4% (3% at 1.25 times) | | 1.616% on VDD at lane 0 (2.020% at 1.25 times), was 1.810% on VSS (2.263%) | handoff-8 |
| power at full load, TT | | 21.47 mW (18.34) | 94.48 mW (80.76), macros by Liberty | release-8 |
| die area (outline goal) | lane 10,150 um2, top 60,140 um2 | 10,150 um2 | 60,140 um2, was 68,675 | release-8 |
| cells after synthesis | lane 56,000, top 38,000 | 15,189 | 18,887, 79,643 with the lanes | release-8 |
| SLVT share | at most 32% | 24.0% | 24.8%, was 24.4% | release-8 (own) |
| idle power, standard cells | at most 15% of full load | | 6.0% (1.684 of 27.896 mW) | release-8 (own) |
| one slot in four busy | at most 40% of full load | | 29.2% (8.146 of 27.896 mW) | release-8 (own) |
| flops behind clock gates | at least 90%, a gate at each lane root | 100.0%, root gate present | 94.3% | release-8 (own) |
| SRAM enables on idle cycles | none | | 0 on 27,871 idle cycles | release-8 (own) |
| memory BIST on the final netlist | passes | passes | passes | release-8 (gatesim) |
| top die | 310 x 194 um exactly | | 310 x 194 um, 1.60:1 | release-8 (floorplan) |
| lane utilization | 54% | 54.9% placed | | reset-4 (placement) |
| channels between lanes | at most 12 um | | 4.30 um, was 11.94 | release-8 (floorplan) |
| global route before detailed route | no edge short of tracks | 0 | 0, 30 tracks over the derated capacity (was 18) | release-8 (route log) |
| DRC and LVS | clean | clean | clean | release-8 |
| mutants caught, all / control | 85% / 70% | 93.3% / 90% | 100% / 95% | release-8 |
| coverage, lines / branches | 90% | 100% / 100% | 100% / 100% | release-8 |
| slice standard cells, idle, TT | at most 2.25 mW; not above release 2.1's 1.741 | | 1.684 mW, was 1.675 | release-8 (own) |
| slice standard cells, one slot in four | at most 8.84 mW; not above release 2.1's 8.307 | | 8.146 mW, was 8.158 | release-8 (own) |
| slice standard cells, full load | at most 28.55 mW; not above release 2.1's 28.384 | | 27.896 mW, was 27.973 | release-8 (own) |
| mean clk_core insertion | at most 357.6 ps at SS | 213.6 ps (134.0 at FF) | 334.3 ps at SS, 228.0 at FF, was 340.0 and 237.6 | release-8 (clock) |
| register spread of clk_core, each level | at most 25 ps at SS and FF | 21.38 / 21.57 ps | 21.86 / 23.04 ps, was 21.58 / 18.27 | release-8 (clock) |
| top trunk nets on the spacing rule | all, length off it stated | | 12 of 12, 838.6 um on, 2.2 um off | release-8 (route) |
| top hold buffers | at most 2,837 | | 2,666, was 2,461 | release-8 (hold) |
| lane memory writes after a one-cycle core reset in mid-retrain | none | | none at seeds 1 to 16 and every position | release-8 (compare) |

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
| `make handoff` | after `make signoff` (with `PYTHON_EXE` set): the hand-off package of release 3.0 in `build/handoff/`, with SDC and power at both grades |
| `make ir-estimate IR_STAGE=floorplan` | the top grid's static IR on a saved stage, each lane at release 2.2's sign-off power, before sign-off |
| `make compare` | release 2.1's RTL beside `rtl/`, every output compared on every edge in ten cases at seeds 1 to 16, with the reset sweep (also one of the own checks) |
| `make power-breakdown`, `make clock-trees`, `make hold-classes` | standard-cell power by level, unit and kind for the three workloads, each level's clock tree as built, and the top's hold buffers by path class |
| `make own-checks OWN_STAGE=final` | the project's checks of targets that the sign-off command does not measure |
| `make picture LEVEL=fdeq_slice STAGE=final` | a picture of a level; `PICTURE_CLOCK=1` draws its clock nets alone |
| `make clock-picture` | the top's clock wires by part: trunk, branches and chains, leaves, group gates (with `PYTHON_EXE` set) |

`.ci/run` installs what CI needs and calls `make ci`.

Earlier releases are rebuilt from their own commits. Release 2.2 is
`b59325b`: a checkout of it runs `make signoff`, which builds both levels
on the 335 x 205 um outline and signs them off at both grades, and
`make handoff` packs it. Releases before 3.0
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
