# Simpsonite-FDEQ

Simpsonite-FDEQ is one slice of the training-aided frequency-domain equalizer
of a 100G coherent PON OLT receiver. It owns 16 of the 256 overlap-save bins,
takes 4 bins a cycle from the transform partition, estimates each ONU's 2x2
Jones channel from the burst's training header, inverts it, and returns 4
equalized bins a cycle after a constant 113 cycles. It is built in ASAP7 as
a top level, `fdeq_slice`, that holds four placements of the hardened
partition `fdeq_lane` and 20 SRAM macros. Release 2.0 is its 1.25 GHz speed
grade, a drop-in for release 1.1 at the same pins, outline and function,
and its layout also signs off at release 1.x's 1.0625 GHz.

![fdeq_slice of release 2.0: four lanes along the north edge, the band along the south](runs/slice_final_2_0.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review findings in [doc/design_review.rst](doc/design_review.rst) and the
notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Status

Release 2.0 is commit `a2c9967`. From a clean clone of it beside the
locked files, `make signoff SIGNOFF_FLAGS=--release` rebuilt both levels at
800 ps and passed the release bars of the sign-off command with all four
configurations on the same layouts, with the lock compared, nothing open and
every figure within 2% of the record, and passed every own check at
1.25 GHz (run release-4, record [runs/release_2_0.rst](runs/release_2_0.rst)):
`signoff/fdeq_lane_1250.toml` and `signoff/fdeq_slice_1250.toml` with the
1.25 GHz limits and the grade's own goals of +15 ps setup and +5 ps hold,
and `signoff/fdeq_lane.toml` and `signoff/fdeq_slice.toml` with release
1.x's limits at 941 ps. The clone rebuilt the layouts of runs signoff-2 and
own-5 exactly, whose figures stand below (record
[runs/signoff_2_0.rst](runs/signoff_2_0.rst)). The list of open items,
[signoff/pending](signoff/pending), is empty. All runs are listed in
[runs/runs.csv](runs/runs.csv).

Changes from release 1.1:

- clk_core runs at 800 ps. Each mode's constraints take the period and the
  frequency-domain budget from one grade setting, `FDEQ_GRADE`: 800 and
  520 ps for 1.25 GHz, 941 and 612 ps for 1.0625 GHz (specification,
  section 9).
- ECO 1 is folded into `rtl/`, and the testbench is release 1.1's, locked,
  with its twelve runs. The ingress port registers load on every cycle
  without a clock gate, since their enable could not meet 800 ps (review
  finding G-30). No register stage was added, so the latency stays 113
  cycles and the retrain window is unchanged.
- Both levels were synthesized and laid out again at 800 ps. The trees use
  SLVT buffers, the top's ECO stage rebuilds the hold of the
  frequency-domain inputs with SLVT buffers and repairs the scan enable and
  test mode trees, and both ECO stages give SLVT cells with slack back as
  LVT (runs grade-2 to grade-9,
  [runs/grade_1250_closure.rst](runs/grade_1250_closure.rst)).
- The scan ports are timed only in shift, with their hold checks kept in
  func and bist (finding G-36).
- Scan chains 16 to 18 now have 1,144 flip-flops each, and the lanes' 675.

Closed: release 1.1's paths at 800 ps by class (run grade-1,
[runs/grade_1250_paths.rst](runs/grade_1250_paths.rst)), the plan by class
in the specification, section 12, with its review (G-30 to G-37), closure
of every class at both levels, the four configurations and the own checks,
the hand-off package at both grades (`make handoff`, run handoff-2), and CI
at 1.25 GHz, which passed every step from a clean clone of the release in
842 s on four CPUs shared with release-4 (run ci-6).

Open, none of them in signoff/pending:

- The model leaves four outcomes of HDR_ERR_INFO unknown, as in release
  1.1 (valid header discarded by another ONU or by a new header of its own
  ONU, header cut by BIST, second training block of one run during a
  retrain), and the same-cycle order of a clear or read against a capture
  can't be seen at the ports.
- 79,383 cells against the 131,000 of the plan, with no logic added to reach
  a size; surviving mutants (one in each level's draw of all modules, two
  and one in the control draws) that the bars allow; typical-only SRAM
  views, so every figure that crosses a macro is an estimate; no antenna
  rules in ASAP7 and LVS without device extraction.
- The fallbacks of the specification's section 12.2 were not needed and are
  not built.

## Targets and results

The targets are those of the specification, section 11, at 1.25 GHz, and the
die areas are the outline goals of the limits. The figures come from the
sign-off runs signoff-2 (lane and top at each grade) on commit `6341feb`
(`e5208c5` for the top at 1.0625 GHz), the own checks own-5 at 1.25 GHz
and the hand-off run handoff-2, whose layouts release-4 rebuilt exactly from
`a2c9967` and passed within 2% of these figures. The 1.0625 GHz sign-off
figure stands in parentheses where the grade changes it. Figures that cross
an SRAM rest on its typical-only views and are estimates.

| Target | Limit | fdeq_lane | fdeq_slice | Run |
|---|---|---|---|---|
| setup slack at SS, func and bist | 0 ps or more (own goal +15 ps at 800 ps) | +28.8 ps (+120.4) | +21.2 ps (+70.2) | signoff-2 |
| hold slack at FF, every mode | 0 ps or more (own goal +5 ps at 800 ps) | +9.7 ps (+9.7) | +10.2 ps (+10.2) | signoff-2 |
| flat timing across both levels at 800 ps | 0 ps or more | | setup +25.6 ps at SS, hold +9.7 ps at FF | own-5 |
| frequency-domain ports | 520 ps outside (612 ps) | | constrained, met | signoff-2 |
| control ports | 4.5 ns outside | | constrained, met | signoff-2 |
| clock insertion and skew at SS | | 215.4 ps, skew 21.2 ps | 357.6 ps, skew 17.5 ps | signoff-2 |
| egress bins per cycle | at least 4.0 | 4.0 | 4.0 | signoff-2 (bench) |
| payload latency | at most 120 cycles | 113 | 113 | signoff-2 (bench) |
| IR drop at full load, worst rail | lane 0.6%, top 1.8% | 0.503% (0.428%) | 1.575% (1.346%) | signoff-2 |
| IR drop of both levels summed, worst lane and rail | 2.4% (3% at 1.25 times) | | 1.814% (2.268% at 1.25 times) | handoff-2 |
| power at full load, TT | | 21.52 mW (18.38) | 95.08 mW (81.27), macros by Liberty | signoff-2 |
| die area (outline goal) | lane 10,150 um2, top 68,675 um2 | 10,150 um2 | 68,675 um2 | signoff-2 |
| cells after synthesis | lane 56,000, top 38,000 | 15,063 | 19,131, 79,383 with the lanes | signoff-2 |
| SLVT share | at most 32% | 24.0% | 24.0% | own-5 |
| idle power, standard cells | at most 15% of full load | | 10.5% (3.00 of 28.55 mW) | own-5 |
| one slot in four busy | at most 40% of full load | | 32.6% (9.30 of 28.55 mW) | own-5 |
| flops behind clock gates | at least 90%, a gate at each lane root | 100.0%, root gate present | 92.0% | own-5 |
| SRAM enables on idle cycles | none | | 0 on 27,871 idle cycles | own-5 |
| memory BIST on the final netlist | passes | passes | passes | signoff-2 (gatesim) |
| top aspect ratio | near 1.6:1 | | 1.63:1 (335 x 205 um) | own-5 (floorplan) |
| lane utilization | 54% | 54.7% placed | | own-5 (floorplan) |
| channels between lanes | at most 12 um | | 11.94 um | own-5 (floorplan) |
| DRC and LVS | clean | clean | clean | signoff-2 |
| mutants caught, all / control | 85% / 70% | 96.7% / 90% | 96.7% / 95% | signoff-2 |
| coverage, lines / branches | 90% | 100% / 100% | 100% / 100% | signoff-2 |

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
| `make handoff` | after `make signoff` (with `PYTHON_EXE` set): the hand-off package of release 2.0 in `build/handoff/`, with SDC and power at both grades |
| `make own-checks OWN_STAGE=final` | the project's checks of targets that the sign-off command does not measure |
| `make picture LEVEL=fdeq_slice STAGE=final` | a picture of a level |

`.ci/run` installs what CI needs and calls `make ci`.

Release 1.1 is rebuilt from its own commit, `181af3d`: a checkout of it
runs `make signoff`, which builds release 1.0's lane and top and the ECO's
top, and `make handoff` packs release 1.1. Release 1.0 is commit `50b2051`.
The ECO patch generator `eco/cone_patch.py` stays for a later functional
ECO on release 2.0.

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
