# Simpsonite-FDEQ

Simpsonite-FDEQ is one slice of the training-aided frequency-domain equalizer
of a 100G coherent PON OLT receiver. It owns 16 of the 256 overlap-save bins,
takes 4 bins a cycle from the transform partition, estimates each ONU's 2x2
Jones channel from the burst's training header, inverts it, and returns 4
equalized bins a cycle after a constant 113 cycles. It is built in ASAP7 as
a top level, `fdeq_slice`, that holds four placements of the hardened
partition `fdeq_lane` and 20 SRAM macros. It runs at 1.25 GHz, and its
layout also signs off at release 1.x's 1.0625 GHz. Release 2.1 keeps
release 2.0's pins, outline and function, and stops the top's clock above
its leaf gates whenever the band's register groups are idle.

![fdeq_slice of release 2.1: four lanes along the north edge, the band along the south](runs/slice_final_2_1.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review findings in [doc/design_review.rst](doc/design_review.rst) and the
notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Status

Release 2.1 is commit `f8e6334`. From a clean clone of it beside the
locked files, `make signoff SIGNOFF_FLAGS=--release` rebuilt both levels at
800 ps and passed the release bars of the sign-off command with all four
configurations on the same layouts, with the lock compared, nothing open and
every figure within 2% of the record, and passed every own check at
1.25 GHz, in 42 minutes (run release-5, record
[runs/release_2_1.rst](runs/release_2_1.rst)). The clone rebuilt the
layouts of runs signoff-3 and own-6 on commit `10303a4` exactly, whose
figures stand below, and `make handoff` in it packed release 2.1 at both
grades (handoff-5). CI passed every step from a clean clone of the release
in 9 minutes 26 seconds (run ci-7). The records are
[runs/clock_power_2_0.rst](runs/clock_power_2_0.rst), which measured
release 2.0 first, and [runs/clock_2_1.rst](runs/clock_2_1.rst), the runs
of release 2.1. The list of open items, [signoff/pending](signoff/pending),
is empty. All runs are listed in [runs/runs.csv](runs/runs.csv).

Changes from release 2.0:

- Each register group of the band (distribution, merge, inversion, retrain
  bus, sequencer, ONU context table, BIST controller, training store,
  control) has a clock gate at its root, whose enable is the group's own
  input and state terms with the synchronized core reset and bist_active,
  none through a further register (specification, section 13.2). The leaf
  gates stay below. The ports are cycle for cycle those of release 2.0
  (`make compare`, eight cases).
- The top's clock script lays the distribution down from the floorplan: a
  trunk from the clk_core pin along the band to the four lane pins,
  equalized by delay ahead of the nearer lanes, and a branch to two feeders
  of the group gates and to the free registers. The tree builder makes only
  the leaves under each gate, and each branch is aligned by delay chains
  behind its gate, trimmed on the routed wires in the ECO stage
  (section 13.3, [runs/clock_2_1.rst](runs/clock_2_1.rst)).
- The mean clk_core insertion moved from 357.6 to 353.0 ps at SS and from
  233.2 to 238.2 ps at FF (signoff-3); the chip re-aligns its tree to it
  ([doc/integration.rst](doc/integration.rst), section 3.1). The scan
  chains kept their lengths (675, 1,144 and 89).
- The lane is release 2.0's. Its views step also writes the lane's mean
  register arrival, which the top's clock script aligns to.

Closed: release 2.0's power by unit and kind and its clock trees (run
clock-0), the plan in the specification's section 13 with its review
(CK-1 to CK-8), the group gates and the comparison with release 2.0, the
designed trunk, every target in the table below, and the own checks of
them.

Open, none of them in signoff/pending:

- The trunk keeps the router's default rule. A rule of twice the width
  cannot be routed in ASAP7. One of twice the spacing was read as open at
  sign-off until the nets' names, which equalled their drivers', were
  changed; a later trial of it passed extraction with 22.1 ps of spread at
  SS (run clock-18), but was not rebuilt and signed off for this release
  ([runs/clock_2_1.rst](runs/clock_2_1.rst)).
- The skew target is met at SS by 0.3 ps (24.7 ps); at FF the spread is
  27.1 ps, and sign-off's clock_skew figure, the larger of the two, reads
  27.2 ps.
- A one-cycle core reset in mid-retrain lets a coefficient write of that
  retrain land after the reset, in release 2.0 as well: the sequencer's
  assertion fires in both copies at comparison seeds 4 to 9, while the
  ports match.
- From release 2.0: the model leaves four outcomes of HDR_ERR_INFO unknown;
  79,370 cells against the 131,000 of the plan, with no logic added to reach
  a size; surviving mutants that the bars allow; typical-only SRAM views,
  so every figure that crosses a macro is an estimate; no antenna rules in
  ASAP7 and LVS without device extraction.

## Targets and results

The targets are those of the specification, section 11, at 1.25 GHz, with
release 2.1's of section 13.5 below them, and the die areas are the outline
goals of the limits. The figures come from the sign-off runs signoff-3 of
both levels at both grades and the own checks own-6 at 1.25 GHz, all on
commit `10303a4`, and the hand-off run handoff-4. The 1.0625 GHz sign-off
figure stands in parentheses where the grade changes it. Release 2.0's
figure (signoff-2, own-5) follows where release 2.1 moved it. Figures that
cross an SRAM rest on its typical-only views and are estimates.

| Target | Limit | fdeq_lane | fdeq_slice | Run |
|---|---|---|---|---|
| setup slack at SS, func and bist | 0 ps or more (own goal +15 ps at 800 ps) | +28.8 ps (+120.4) | +23.6 ps (+72.7), was +21.2 | signoff-3 |
| hold slack at FF, every mode | 0 ps or more (own goal +5 ps at 800 ps) | +9.7 ps (+9.7) | +12.4 ps (+12.4), was +10.2 | signoff-3 |
| flat timing across both levels at 800 ps | 0 ps or more | | setup +22.6 ps at SS, hold +9.7 ps at FF | own-6 |
| frequency-domain ports | 520 ps outside (612 ps) | | constrained, met | signoff-3 |
| control ports | 4.5 ns outside | | constrained, met | signoff-3 |
| egress bins per cycle | at least 4.0 | 4.0 | 4.0 | signoff-3 (bench) |
| payload latency | at most 120 cycles | 113 | 113 | signoff-3 (bench) |
| IR drop at full load, worst rail | lane 0.6%, top 1.8% | 0.503% (0.428%) | 1.575% (1.345%) | signoff-3 |
| IR drop of both levels summed, worst lane and rail | 2.4% (3% at 1.25 times) | | 1.813% (2.267% at 1.25 times) | handoff-4 |
| power at full load, TT | | 21.52 mW (18.38) | 95.00 mW (81.21), macros by Liberty | signoff-3 |
| die area (outline goal) | lane 10,150 um2, top 68,675 um2 | 10,150 um2 | 68,675 um2 | signoff-3 |
| cells after synthesis | lane 56,000, top 38,000 | 15,069 | 19,123, 79,370 with the lanes | signoff-3 |
| SLVT share | at most 32% | 24.0% | 24.0% | own-6 |
| idle power, standard cells | at most 15% of full load | | 6.1% (1.741 of 28.384 mW) | own-6 |
| one slot in four busy | at most 40% of full load | | 29.3% (8.307 of 28.384 mW) | own-6 |
| flops behind clock gates | at least 90%, a gate at each lane root | 100.0%, root gate present | 94.3%, was 92.0% | own-6 |
| SRAM enables on idle cycles | none | | 0 on 27,871 idle cycles | own-6 |
| memory BIST on the final netlist | passes | passes | passes | signoff-3 (gatesim) |
| top aspect ratio | near 1.6:1 | | 1.63:1 (335 x 205 um) | own-6 (floorplan) |
| lane utilization | 54% | 54.7% placed | | own-6 (floorplan) |
| channels between lanes | at most 12 um | | 11.94 um | own-6 (floorplan) |
| DRC and LVS | clean | clean | clean | signoff-3 |
| mutants caught, all / control | 85% / 70% | 96.7% / 90% | 96.7% / 95% | signoff-3 |
| coverage, lines / branches | 90% | 100% / 100% | 100% / 100% | signoff-3 |
| slice standard cells, idle, TT | at most 2.25 mW | | 1.741 mW, was 3.00 | own-6 |
| slice standard cells, one slot in four | at most 8.84 mW | | 8.307 mW, was 9.30 | own-6 |
| slice standard cells, full load | at most 28.55 mW | | 28.384 mW, was 28.55 | own-6 |
| top clock power, idle (buffers, wire, gates) | stated | | 0.725 mW, was 1.83: trunk to the lane pins 0.113, branch to the 189 ungated flip-flops 0.506, group gates 0.056, leakage 0.051 | clock-17 |
| mean clk_core insertion | at most 357.6 ps at SS | 215.5 ps (136.1 at FF) | 352.9 ps at SS, 238.2 at FF, was 357.6 and 233.2 | own-6 (clock) |
| clock skew at SS, each level | at most 25 ps | 18.2 ps (21.1 at FF) | 24.7 ps (27.1 at FF), was 17.5 | own-6 (clock) |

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
| `make handoff` | after `make signoff` (with `PYTHON_EXE` set): the hand-off package of release 2.1 in `build/handoff/`, with SDC and power at both grades |
| `make compare` | release 2.0's RTL beside `rtl/`, every output compared on every edge in eight cases (also one of the own checks) |
| `make power-breakdown`, `make clock-trees` | standard-cell power by level, unit and kind for the three workloads, and each level's clock tree as built |
| `make own-checks OWN_STAGE=final` | the project's checks of targets that the sign-off command does not measure |
| `make picture LEVEL=fdeq_slice STAGE=final` | a picture of a level; `PICTURE_CLOCK=1` draws its clock nets alone |

`.ci/run` installs what CI needs and calls `make ci`.

Earlier releases are rebuilt from their own commits. Release 2.0 is
`a2c9967`: a checkout of it runs `make signoff`, which builds both levels at
800 ps and signs them off at both grades, and `make handoff` packs release
2.0. Release 1.1 is `181af3d`: its `make signoff` builds release 1.0's lane
and top and the ECO's top, and its `make handoff` packs release 1.1.
Release 1.0 is commit `50b2051`. The ECO patch generator
`eco/cone_patch.py` stays for a later functional ECO.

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
