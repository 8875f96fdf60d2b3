# Simpsonite-FDEQ

Simpsonite-FDEQ is one slice of the training-aided frequency-domain equalizer
of a 100G coherent PON OLT receiver. It owns 16 of the 256 overlap-save bins,
takes 4 bins a cycle from the transform partition, estimates each ONU's 2x2
Jones channel from the burst's training header, inverts it, and returns 4
equalized bins a cycle after a constant 113 cycles. It is built in ASAP7 as
a top level, `fdeq_slice`, that holds four placements of the hardened
partition `fdeq_lane` and 20 SRAM macros, in the chip's slot of
310 x 194 um, with spare cells in both levels for a later change in the
metal layers alone. It runs at 1.25 GHz, and its layout also signs off at
release 1.x's 1.0625 GHz. Release 3.2 mends the burst sequencer, which
lost or corrupted the payload of two kinds of legal burst in release 3.1.
Release 3.2.1 is release 3.2 with two statements of its documents
corrected to the design's behaviour.

![fdeq_slice of release 3.2: four lanes along the north edge, the band along the south](runs/slice_final_3_2.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review findings in [doc/design_review.rst](doc/design_review.rst) and the
notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Status

Release 3.2.1 is commit `1826bd4`. It changes only documents and records of
release 3.2:

- The lane's timing rules (interface, section 7) give BIST entry and
  reset entry a row each. A bin due in the cycle after bist_mode rises
  still leaves, and one due two or more cycles after it is dropped; a bin
  due in the cycle after rst_n falls, or later, is dropped. The single
  row before gave the BIST edge for both.
- Review row DR-4: BIST clears every trained flag as it starts.

No RTL, testbench, constraint, flow, script, sign-off configuration or
limit changed (`git diff 46e1e71` touches doc/, runs/, README.md and the
hand-off target's default release name alone), and sign-off reads no
document, so release 3.2's sign-off below (release-15) and its hand-off
package (handoff-11) stand for release 3.2.1. Neither was run again, and
no layout was run. [runs/documents_3_2_1.rst](runs/documents_3_2_1.rst)
records the behaviour behind both corrections and the scratch runs that
showed it (probe-40-1, probe-40-2). CI passed from a clean clone of
`1826bd4` (release 3.2.1) with an empty home in 884 seconds (ci-18).

Release 3.2 is commit `46e1e71`. It changes the top's RTL, testbench and
documents of release 3.1, gives each cluster's second spare flip-flop the
other tie level, and lays out both levels again on release 3.1's flow,
outline, pins, grid, spare plan and clock structure. It supersedes the
first layout of release 3.2, `99ec36b`, which did not sign off, because
sign-off's equivalence check could not tell the two spare flip-flops of a
cluster apart, and which stays buildable from its commit.

Release 3.2 is signed off. From a clean clone of `46e1e71` beside the
lock, `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS with the
release bars in all four configurations (fdeq_lane_1250, fdeq_slice_1250,
fdeq_lane and fdeq_slice), and every own check passed at 1.25 GHz (run
release-15, 65 minutes). signoff/pending is empty. Its layouts equal those
of the earlier clean run of `26304f9` (MD5 of both levels' final DEFs and
netlists), which failed only the lanes' record, on the first layout's cell
area, and the tops' levels check with it (release-14); the records were
renewed before the release commit. CI passed from a clean clone of
`46e1e71` with an empty home in 863 seconds beside release-15 (ci-16),
and from a clean clone of the records commit `b43caf4` in 801 seconds on a
quiet machine (ci-17).
`make handoff` packed release 3.2 at both grades in the clone of
release-15 (handoff-11). [runs/spare_ties_3_2.rst](runs/spare_ties_3_2.rst)
records the cause, the change and the runs of the second layout, and
[runs/release_3_2.rst](runs/release_3_2.rst) the sequencer mend and the first
layout.

Changes from release 3.1:

- A burst ends at the 128th cycle in a row without a valid cycle. Its
  block and header state ends with it, so a header left open by one burst
  no longer joins or blocks the next, and a header still open then counts
  a header error with its ONU (specification, section 2.3; interface,
  section 3.2). Release 3.1 kept that state with no bound in time, so a
  lone TRAIN_Y, a cut header or a broken pair in one burst kept the next
  burst of the same ONU from retraining.
- The lanes' root gates stay open while a header is open as well as for
  116 cycles after the last valid cycle, so a retrain whose payload
  follows its header after a gap of 116 to 127 cycles reaches lane 0.
  Release 3.1 wrote every bin's neighbour's coefficients there. The top
  asserts that nothing reaches a lane at an edge its gate holds back.
- The top's testbench has the cases of both (runs test=gate and
  test=headers), which fail on release 3.1's RTL. Its model ends a burst
  at the guard, and predicts a complete header closed by another ONU or
  by its own training block after an OTHER block, and a lone TRAIN_Y,
  which it took as unknown before. The guard's header error is read over
  the control port at edges g + 1 and g + 2.
- The second spare flip-flop of each cluster holds 1 (specification,
  section 15.3), so that sign-off's equivalence check proves every spare.
- CI runs the coverage check at both levels.
- The documents state the design's behaviour where they differed or were
  silent: trained flags cleared as BIST starts, the block that counts a
  header error, the width of a control reset, the reciprocal within 0.4%,
  and seven outcomes that were open (review rows HB-1 to HB-5).

Closed in release 3.2.1: the lane's rules for a bin in flight at BIST and
reset entry, and review row DR-4's fix, now say what the design does.

Closed in release 3.2: both sequencer defects mended at their cause,
each case tested in the top's testbench and seen to fail on release 3.1,
the lane-input
assertion seen to fire on release 3.1's sequencer, coverage in CI, the two
layout comments, the documents, the top's FF register spread, the spare
flip-flops in sign-off's equivalence check (finding SP-12), and the edge of
the guard's header error in the testbench.

Open:

- The flow's extraction still reads about 9% more wire capacitance than
  sign-off's, which was the cause of release 3.1's FF spread. The top's
  spread is 23.15 ps at SS and 23.21 ps at FF on sign-off's extraction,
  a margin of this layout against 25 ps, not a fix.
- The spare plan admits a flip-flop's clock gate by its unit. In this
  layout every spare flip-flop is clocked on at most 4% of full-load
  cycles, but the first layout put four behind busy sequencer gates, and
  the plan does not prevent that.
- The testbench times the guard's header error against errors of a block's
  slot 0, so a delay common to both would not show. The model keeps its
  header state across BIST entry, and leaves open the status of a TRAIN_X
  that follows its ONU's own training block and starts no header. Where
  such training blocks go on after a retrain's window, the model predicts
  no header error, which the specification does not state (the RTL
  agrees).
- The frozen settings for a metal-only change (specification, section
  15.5) have not been run on a change; both levels were laid out again.
- The unit benches in tests/unit, which no target runs, are stale (run
  probe-40-2): the lane's fails 9 checks in its opening reset, where it
  expects the root gate to pass edges with rst_n low, and the top's does
  not compile against the inverse's ports; only the inverse's passes. The
  locked testbench in tb/ is the one sign-off runs.
- From release 3.1 and earlier: the reshaped lane (67 x 151.2 um) was not
  taken past global route at the top; sign-off's clock_skew figure, which
  has no limit, is not read against the own check; the clk_ctl to clk_core
  hold buffers exist for shift mode only; the lane's mean insertion,
  222.0 ps at SS in release 3.1 and 221.0 ps now, 8 ps over release 3.0's,
  is not traced; 79,867 cells against the 131,000 of the plan, with no
  logic added to reach a size; surviving mutants that the bars allow;
  typical-only SRAM views, so every figure that crosses a macro is an
  estimate; no antenna rules in ASAP7 and LVS without device extraction.

## Targets and results

The targets are those of the specification, section 11, at 1.25 GHz, with
those of sections 13.5, 13.7, 14.7 and 15.7 below them, and the die areas
are the outline goals of the limits. The figures come from the release run release-15 (sign-off of both
levels at both grades with the release bars, and the own checks at
1.25 GHz) and the hand-off run handoff-11, both in a clean clone of
`46e1e71` (release 3.2), and stand for release 3.2.1, whose design, flow
and sign-off files are release 3.2's.
The 1.0625 GHz sign-off figure stands in parentheses where the grade
changes it. The first layout's figure (release-12) follows where the
second moved it. Figures that cross an SRAM rest on its typical-only views
and are estimates.

| Target | Limit | fdeq_lane | fdeq_slice | Run |
|---|---|---|---|---|
| setup slack at SS, func and bist | 0 ps or more (own goal +15 ps at 800 ps) | +32.1 ps (+102.4), was +25.9 | +22.5 ps (+76.0), was +27.4 | release-15 |
| hold slack at FF, every mode | 0 ps or more (own goal +5 ps at 800 ps) | +9.3 ps (+9.3), was +9.5 | +10.9 ps (+10.9), was +8.9 | release-15 |
| flat timing across both levels at 800 ps | 0 ps or more | | setup +18.7 ps at SS, hold +23.4 ps at SS and +9.2 at FF, was +22.0, +23.7 and +9.5 | release-15 (own) |
| frequency-domain ports | 520 ps outside (612 ps) | | constrained, met | release-15 |
| control ports | 4.5 ns outside | | constrained, met | release-15 |
| egress bins per cycle | at least 4.0 | 4.0 | 4.0 | release-15 (bench) |
| payload latency | at most 120 cycles | 113 | 113 | release-15 (bench) |
| equivalence of the final netlist | proved | proved (own check also) | proved (own check also), was open | release-15 |
| IR drop at full load, worst rail | lane 0.6%, top 1.8% | 0.501% (0.426%) | 1.116% (0.953%), was 1.113% | release-15 |
| IR drop of both levels summed, worst lane and rail | 2.4% (3% at 1.25 times) | | 1.617% on VDD at lane 0 (2.022% at 1.25 times), was 1.616% (2.020%) | handoff-11 |
| power at full load, TT | | 21.53 mW (18.39) | 94.80 mW (81.04), macros by Liberty, was 94.51 | release-15 |
| die area (outline goal) | lane 10,150 um2, top 60,140 um2 | 10,150 um2 | 60,140 um2 | release-15 |
| cells after synthesis | lane 56,000, top 38,000 | 15,189 | 19,140, 79,867 with the lanes | release-15 |
| final cells, with and without spares | | 18,204 and 17,916, was 18,135 | 26,427 and 25,900, was 26,566 | release-15 (own) |
| spare cells | as specification section 15 derives | 18 clusters, 288 cells, 32.5 um2, 18 flip-flops | 33 clusters, 527 cells, 58.3 um2, 32 flip-flops, was 36, 578, 64.8 and 38 | release-15 (own) |
| every register within the spare reach | 20 um of a cluster | 18.6 um at most | 18.6 um at most | release-15 (own) |
| spare flip-flops clocked at full load | at most 5% of cycles each (plan) | 4.00% at most | 4.00% at most, was 99.96% for four | release-15 (own) |
| SLVT share | at most 32% | 24.0% | 25.1%, was 25.0% | release-15 (own) |
| idle power, standard cells | at most 15% of full load | | 5.9% (1.673 of 28.180 mW) | release-15 (own) |
| one slot in four busy | at most 40% of full load | | 29.1% (8.205 of 28.180 mW) | release-15 (own) |
| flops behind clock gates | at least 90%, a gate at each lane root | 100.0%, root gate present | 94.4% | release-15 (own) |
| SRAM enables on idle cycles | none | | 0 on 27,871 idle cycles | release-15 (own) |
| memory BIST on the final netlist | passes | passes | passes | release-15 (gatesim) |
| top die | 310 x 194 um exactly | | 310 x 194 um, 1.60:1 | release-15 (floorplan) |
| lane utilization | 54% within 3 points | 55.3% placed, spares counted | | release-15 (placement log) |
| channels between lanes | at most 12 um | | 4.30 um | release-15 (floorplan) |
| global route before detailed route | no edge short of tracks | 0, 6 tracks over | 0, 35 tracks over the derated capacity (was 12) | release-15 (route log) |
| DRC and LVS | clean | clean | clean | release-15 |
| mutants caught, all / control | 85% / 70% | 93.3% / 90% | 100% / 95% | release-15 |
| coverage, lines / branches | 90% | 100% / 100% | 100% / 100% | release-15 |
| slice standard cells, idle, TT | at most 2.25 mW; not above release 2.1's 1.741 | | 1.673 mW, was 1.674 | release-15 (own) |
| slice standard cells, one slot in four | at most 8.84 mW; not above release 2.1's 8.307 | | 8.205 mW, was 8.134 | release-15 (own) |
| slice standard cells, full load | at most 28.55 mW; not above release 2.1's 28.384 | | 28.180 mW, was 27.872 | release-15 (own) |
| mean clk_core insertion | at most 357.6 ps at SS | 221.0 ps (138.4 at FF) | 345.5 ps at SS, 236.1 at FF, was 352.1 and 238.6 | release-15 (clock) |
| register spread of clk_core, each level | at most 25 ps at SS and FF | 14.80 / 14.59 ps, was 15.92 / 14.56 | 23.15 / 23.21 ps, was 24.90 / 21.07 | release-15 (clock) |
| top trunk nets on the spacing rule | all, length off it stated | | 12 of 12, 840.3 um on, 2.0 um off | release-15 (route) |
| top hold buffers | at most 2,837 | | 2,723, was 2,768 | release-15 (hold) |
| scan chains, shift simulation | every flip-flop on a chain | 681, 677, 680, 679 | 1,156, 1,156, 1,153 and 89 | release-15 (own) |
| lane memory writes after a one-cycle core reset in mid-retrain | none | | none at seeds 1 to 16 and every position | release-15 (compare) |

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
| `make handoff` | after `make signoff` (with `PYTHON_EXE` set): the hand-off package of release 3.2.1 in `build/handoff/`, with SDC, power at both grades and each level's spare list; its views are release 3.2's |
| `make ir-estimate IR_STAGE=floorplan` | the top grid's static IR on a saved stage, each lane at release 2.2's sign-off power, before sign-off |
| `make compare` | release 2.1's RTL beside `rtl/`, every output compared on every edge in ten cases at seeds 1 to 16, with the reset sweep (also one of the own checks) |
| `make power-breakdown`, `make clock-trees`, `make hold-classes` | standard-cell power by level, unit and kind for the three workloads, each level's clock tree as built, and the top's hold buffers by path class |
| `make own-checks OWN_STAGE=final` | the project's checks of targets that the sign-off command does not measure, the spare check and the equivalence of both final netlists among them |
| `make endpoint-slack` | setup slack of every flip-flop by unit, flat, in func at SS, on the own checks' netlists and sign-off's extraction |
| `make picture LEVEL=fdeq_slice STAGE=final` | a picture of a level; `PICTURE_CLOCK=1` draws its clock nets alone |
| `make clock-picture` | the top's clock wires by part: trunk, branches and chains, leaves, group gates (with `PYTHON_EXE` set) |

`.ci/run` installs what CI needs and calls `make ci`.

Earlier releases are rebuilt from their own commits. Release 3.2 is
`46e1e71`: a checkout of it beside the same lock runs `make signoff`,
which rebuilds the layouts of release 3.2.1, and `make handoff` packs it
as release 3.2. The first layout of
release 3.2 is `99ec36b`: a checkout of it beside the same lock runs
`make signoff`, which rebuilds that layout and ends SIGNOFF OPEN on the
equivalence row of its signoff/pending. Release 3.1 is
`915a099`: a checkout of it beside the same lock (its lock check passes)
runs `make signoff`, which builds both levels with spares and release
3.1's sequencer and signs them off at both grades, and
`make handoff HANDOFF_RELEASE=3.1` packs it (the default at that commit
names release 3.0). Release 3.0 is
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
