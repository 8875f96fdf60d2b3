# Simpsonite-FDEQ

Simpsonite-FDEQ is one slice of the training-aided frequency-domain equalizer
of a 100G coherent PON OLT receiver. It owns 16 of the 256 overlap-save bins,
takes 4 bins a cycle from the transform partition, estimates each ONU's 2x2
Jones channel from the burst's training header, inverts it, and returns 4
equalized bins a cycle after a constant 113 cycles. It is built in ASAP7 as
a top level, `fdeq_slice`, that holds four placements of the hardened
partition `fdeq_lane` and 20 SRAM macros. It runs at 1.25 GHz, and its
layout also signs off at release 1.x's 1.0625 GHz. Release 3.1 adds spare
cells to both levels of release 3.0, the layout for the chip's slot of
310 x 194 um, so that a later change of function can be made in the metal
layers alone.

![fdeq_slice of release 3.1: four lanes along the north edge, the band along the south](runs/slice_final_3_1.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review findings in [doc/design_review.rst](doc/design_review.rst) and the
notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Status

Release 3.1 is commit `915a099`. It adds spare cells to both levels of
release 3.0 for a later change in metal only, on release 3.0's RTL,
testbench, outline, pins, grid and clock structure. It is not signed off:
two items are open, and both are listed in signoff/pending.

- Sign-off's equivalence check (equiv) leaves the next states of some
  spare flip-flops undecided (8 of 18 in the lane, 13 of 36 in the top),
  because it pairs registers one to one with the synthesized netlist, which
  has no spares, and has no setting for registers added after synthesis.
  It proves every output, clock, reset and macro input. This is the
  command's limit; the own check `equivalence`, which proves both final
  netlists equal to the RTL with registers free, stands in.
- The top's clk_core register spread at FF is 29.55 ps against 25 ps.

From a clean clone of `d5536f1`, the same layouts without the pending
equiv row, `make signoff SIGNOFF_FLAGS=--release` passed every check of
all four configurations with the release bars but equiv (and the top's
levels check, which follows the lane's verdict), and every own check at
1.25 GHz but the clock check (run release-9, 58 minutes). From a clean
clone of `915a099`, `make signoff` gave SIGNOFF OPEN in all four
configurations with equiv the one open check, and the same own-check
results with the own equivalence check passing (run release-10,
53 minutes); the release bars admit no open item, so that run went
without them. The make target ends non-zero on the clock check. Both runs
rebuilt the working tree's layouts exactly (MD5), and
[runs/release_3_1.rst](runs/release_3_1.rst) records them. CI passed from
clean clones of both commits in 558 and 1,006 seconds (runs ci-11 and
ci-12), and `make handoff` packed release 3.1 at both grades in the clone
of release-10 (handoff-9). `git diff b59325b -- rtl tb` is empty.

The spare plan was derived in the specification before the flow changed
(section 15) and read by a fresh reviewer, whose seven faults changed it
(review rows SP-1 to SP-12). The runs of the spare insertion and what it
cost each level are in [runs/spares_3_1.rst](runs/spares_3_1.rst), and all
runs are listed in [runs/runs.csv](runs/runs.csv).

![fdeq_slice of release 3.1 with its spare clusters (red) and their 20 um reach (orange)](runs/spares_3_1_slice.png)

Changes from release 3.0:

- Spare cells in both levels: 18 clusters a lane and 33 in the top, each of
  inverters and buffers of two drives, NAND2, NOR2, AOI22, OAI22, XOR2 and
  two scan flip-flops, all RVT, with its own TIEHI and TIELO. Every
  register lies within 20 um of a cluster, the reach at which a detour
  through an x1 spare costs 80 ps at SS. Gates have their inputs tied at
  their least leaking state and their outputs open. The 18 and 36 spare
  flip-flops stand on the chains and behind leaf gates of units that are
  open on under 5% of cycles at full load, and a cluster with no such gate
  within 20 um has none, which leaves out the west strip. They are placed
  at the end of placement on free sites with every other cell locked, and
  are off the tree builder's sinks while the tree is built.
- The lane's ECO reads its constraints again once the routed parasitics
  are in, so its port budgets count from the register that sign-off picks
  (sign-off's lane hold +3.2 ps before, +9.5 ps after).
- The top's ECO rebuilds every hold buffer between an fdi port and its
  register with SLVT buffers (sign-off's top setup +10.4 ps before,
  +20.9 ps after).
- The own check `spares` holds both final layouts to the plan, and the
  idle run to closed spare clocks; the own check `equivalence` proves both
  final netlists equal to the RTL; `make endpoint-slack` gives setup slack
  by unit, `scripts/spare_reach.py` the reach table, and `make handoff`
  adds each level's spare list.

Closed: the spare plan derived and reviewed (SP-1 to SP-11), the spare
check seen to fail on release 3.0's layouts and on an open spare input,
and the idle-clock check on release 3.0's netlist and on full-load
activity (spare-fault-1 to spare-fault-3), the own equivalence check seen
to fail on a changed gate (eq-fault-1), and every target of the
specification's section 15.7 met at both grades but the FF spread below.

Open:

- Sign-off's equivalence check cannot pair the spare flip-flops (above,
  finding SP-12); the own equivalence check stands in for it.
- The top's clk_core register spread at FF is 29.55 ps on sign-off's
  extraction (limit 25 ps; 17.94 ps at SS). The merge branch arrives 8.9 ps
  after the mean at FF on sign-off's parasitics, which carry 9% less wire
  capacitance than the layout tool's, on which the trims balanced the top
  at 23.9 ps. Three attempts to trim on an extraction equal to sign-off's
  reached 25.26 ps but broke hold at sign-off, and were taken back
  (spare-5 to spare-7, signoff/pending).
- The idle power rose by 0.053 mW, on the free branch to the port
  registers, and stands 0.004 mW under release 2.1's.
- The lane's mean insertion rose by 8.4 ps (222.0 ps at SS) while its
  spread narrowed to 15.92 ps; the cause was not traced.
- The frozen settings for a metal-only change (specification, section
  15.5) have not been run on a change.
- From release 3.0 and earlier: the reshaped lane (67 x 151.2 um) was not
  taken past global route at the top; sign-off's clock_skew figure, which
  has no limit, is not read against the own check; the clk_ctl to clk_core
  hold buffers exist for shift mode only; the model leaves four outcomes
  of HDR_ERR_INFO unknown; 79,643 cells against the 131,000 of the plan,
  with no logic added to reach a size; surviving mutants that the bars
  allow; typical-only SRAM views, so every figure that crosses a macro is
  an estimate; no antenna rules in ASAP7 and LVS without device
  extraction.

## Targets and results

The targets are those of the specification, section 11, at 1.25 GHz, with
those of sections 13.5, 13.7, 14.7 and 15.7 below them, and the die areas
are the outline goals of the limits. The figures come from the release
runs release-9 and release-10 on the same layouts (sign-off of both levels
at both grades and the own checks at 1.25 GHz) and the hand-off run
handoff-9. The 1.0625 GHz sign-off figure stands in parentheses where the
grade changes it. Release 3.0's figure (release-8, handoff-8) follows
where release 3.1 moved it. Figures that cross an SRAM rest on its
typical-only views and are estimates.

| Target | Limit | fdeq_lane | fdeq_slice | Run |
|---|---|---|---|---|
| setup slack at SS, func and bist | 0 ps or more (own goal +15 ps at 800 ps) | +25.9 ps (+87.8), was +25.5 | +20.9 ps (+71.5), was +21.3 | release-9 |
| hold slack at FF, every mode | 0 ps or more (own goal +5 ps at 800 ps) | +9.5 ps (+9.5), was +9.4 | +9.3 ps (+9.3), was +10.8 | release-9 |
| flat timing across both levels at 800 ps | 0 ps or more | | setup +18.4 ps at SS, hold +7.7 ps at SS and +9.3 at FF, was +13.8 and +9.3 | release-9 (own) |
| frequency-domain ports | 520 ps outside (612 ps) | | constrained, met | release-9 |
| control ports | 4.5 ns outside | | constrained, met | release-9 |
| egress bins per cycle | at least 4.0 | 4.0 | 4.0 | release-9 (bench) |
| payload latency | at most 120 cycles | 113 | 113 | release-9 (bench) |
| equivalence of the final netlist | proved | sign-off: open (spare flip-flops undecided); own: proved | sign-off: open; own: proved | release-9, release-10 (own) |
| IR drop at full load, worst rail | lane 0.6%, top 1.8% | 0.503% (0.428%) | 1.114% (0.951%), was 1.112% | release-9 |
| IR drop of both levels summed, worst lane and rail | 2.4% (3% at 1.25 times) | | 1.616% on VDD at lane 0 (2.021% at 1.25 times), was 1.616% (2.020%) | handoff-9 |
| power at full load, TT | | 21.48 mW (18.35) | 94.67 mW (80.93), macros by Liberty | release-9 |
| die area (outline goal) | lane 10,150 um2, top 60,140 um2 | 10,150 um2 | 60,140 um2 | release-9 |
| cells after synthesis | lane 56,000, top 38,000 | 15,189 | 18,887, 79,643 with the lanes | release-9 |
| final cells, with and without spares | | 18,135 and 17,847 | 26,096 and 25,565 | release-9 (layout) |
| spare cells | as specification section 15 derives | 18 clusters, 288 cells, 32.5 um2, 18 flip-flops | 33 clusters, 531 cells, 59.8 um2, 36 flip-flops | release-9 (own) |
| every register within the spare reach | 20 um of a cluster | 18.6 um at most | 18.6 um at most | release-9 (own) |
| SLVT share | at most 32% | 24.0% | 25.2%, was 24.8% | release-9 (own) |
| idle power, standard cells | at most 15% of full load | | 6.2% (1.737 of 28.040 mW) | release-9 (own) |
| one slot in four busy | at most 40% of full load | | 29.3% (8.222 of 28.040 mW) | release-9 (own) |
| flops behind clock gates | at least 90%, a gate at each lane root | 100.0%, root gate present | 94.4% | release-9 (own) |
| SRAM enables on idle cycles | none | | 0 on 27,871 idle cycles | release-9 (own) |
| memory BIST on the final netlist | passes | passes | passes | release-9 (gatesim) |
| top die | 310 x 194 um exactly | | 310 x 194 um, 1.60:1 | release-9 (floorplan) |
| lane utilization | 54% within 3 points | 55.3% placed, spares counted (54.9% in 3.0) | | spare-4 (placement) |
| channels between lanes | at most 12 um | | 4.30 um | release-9 (floorplan) |
| global route before detailed route | no edge short of tracks | 0 | 0, 15 tracks over the derated capacity (was 30) | release-9 (route log) |
| DRC and LVS | clean | clean | clean | release-9 |
| mutants caught, all / control | 85% / 70% | 93.3% / 90% | 100% / 95% | release-9 |
| coverage, lines / branches | 90% | 100% / 100% | 100% / 100% | release-9 |
| slice standard cells, idle, TT | at most 2.25 mW; not above release 2.1's 1.741 | | 1.737 mW, was 1.684 | release-9 (own) |
| slice standard cells, one slot in four | at most 8.84 mW; not above release 2.1's 8.307 | | 8.222 mW, was 8.146 | release-9 (own) |
| slice standard cells, full load | at most 28.55 mW; not above release 2.1's 28.384 | | 28.040 mW, was 27.896 | release-9 (own) |
| mean clk_core insertion | at most 357.6 ps at SS | 222.0 ps (139.4 at FF), was 213.6 | 341.6 ps at SS, 235.1 at FF, was 334.3 and 228.0 | release-9 (clock) |
| register spread of clk_core, each level | at most 25 ps at SS and FF | 15.92 / 14.56 ps, was 21.38 / 21.57 | 17.94 / 29.55 ps, was 21.86 / 23.04: missed at FF, open | release-9 (clock) |
| top trunk nets on the spacing rule | all, length off it stated | | 12 of 12, 815.2 um on, 2.3 um off | release-9 (route) |
| top hold buffers | at most 2,837 | | 2,613, was 2,666 | release-9 (hold) |
| scan chains, shift simulation | every flip-flop on a chain | 681, 677, 680, 679 | 1,158, 1,156, 1,154 and 89 | release-9 (own) |
| lane memory writes after a one-cycle core reset in mid-retrain | none | | none at seeds 1 to 16 and every position | release-9 (compare) |

## Building

The flow needs the installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`),
the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, and the
sign-off command `signoff`, which judges every level. `build/` holds all
output and is not committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: the lock, design, testbench, mutants and coverage at both levels at 1.25 GHz, the lane through global placement with its flow checks, equivalence of that netlist, the floorplan check, early sign-off of both levels at 1.25 GHz |
| `make final views` | both levels from RTL to GDS at 800 ps, with the lane's views |
| `make signoff` | both levels to GDS, then `signoff run` with the four configurations, each lane before its top, then the own checks at 1.25 GHz; `SIGNOFF_FLAGS=--release` adds the release bars |
| `make handoff` | after `make signoff` (with `PYTHON_EXE` set): the hand-off package of release 3.2 in `build/handoff/`, with SDC, power at both grades and each level's spare list |
| `make ir-estimate IR_STAGE=floorplan` | the top grid's static IR on a saved stage, each lane at release 2.2's sign-off power, before sign-off |
| `make compare` | release 2.1's RTL beside `rtl/`, every output compared on every edge in ten cases at seeds 1 to 16, with the reset sweep (also one of the own checks) |
| `make power-breakdown`, `make clock-trees`, `make hold-classes` | standard-cell power by level, unit and kind for the three workloads, each level's clock tree as built, and the top's hold buffers by path class |
| `make own-checks OWN_STAGE=final` | the project's checks of targets that the sign-off command does not measure, the spare check and the equivalence of both final netlists among them |
| `make endpoint-slack` | setup slack of every flip-flop by unit, flat, in func at SS, on the own checks' netlists and sign-off's extraction |
| `make picture LEVEL=fdeq_slice STAGE=final` | a picture of a level; `PICTURE_CLOCK=1` draws its clock nets alone |
| `make clock-picture` | the top's clock wires by part: trunk, branches and chains, leaves, group gates (with `PYTHON_EXE` set) |

`.ci/run` installs what CI needs and calls `make ci`.

Earlier releases are rebuilt from their own commits. Release 3.0 is
`7ee46c9`: a checkout of it beside the same lock runs `make signoff`,
which builds both levels without spares and signs them off at both
grades, and `make handoff` packs it. Release 2.2 is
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
| `tb/` | the self-checking testbench, its bit-exact reference model, and the package and macro models (locked) |
| `constraints/` | SDC by level and mode, and the grade setting |
| `flow/` | the layout scripts by level and stage |
| `tools/` | tool calls, the synthesis script and tool notes |
| `scripts/` | the project's own checks, the path classes and the hand-off package |
| `eco/` | the patch generator for functional ECOs |
| `signoff/` | sign-off configurations of both grades, locked limits and the list of open items |
| `runs/` | the table of runs and a record of each decisive run |
| `tests/` | unit benches, the four-state check and the fault cases of the checks |
| `doc/` | specification, interface, review and integration notes |
