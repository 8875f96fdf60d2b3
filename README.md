# Simpsonite-FDEQ

Simpsonite-FDEQ is one slice of the training-aided frequency-domain equalizer
of a 100G coherent PON OLT receiver. It owns 16 of the 256 overlap-save bins,
takes 4 bins a cycle from the transform partition, estimates each ONU's 2x2
Jones channel from the burst's training header, inverts it, and returns 4
equalized bins a cycle after a constant 113 cycles. It is built in ASAP7 at
1.0625 GHz as a top level, `fdeq_slice`, that holds four placements of the
hardened partition `fdeq_lane` and 20 SRAM macros.

![fdeq_slice after routing: four lanes along the north edge, the band along the south](runs/slice_final_small.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review findings in [doc/design_review.rst](doc/design_review.rst) and the
notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Status

Release 1.0 is commit `50b2051`. From a clean checkout of it,
`make signoff SIGNOFF_FLAGS=--release` rebuilt both levels, passed the
release bars of the sign-off command at both levels with nothing open, and
passed every own check, in 48 minutes, with the figures of the recorded
runs (run release-2, record [runs/release_1_0.rst](runs/release_1_0.rst)).
Both levels give SIGNOFF PASS on commit `827e6a7`, whose layouts the release
rebuilds unchanged (runs signoff-lane-4 and signoff-slice-4), and every
figure below comes from that commit unless its row names another. Memory BIST passes on the final
netlists in the sign-off's gate simulations, and every check of the
project's own (`make own-checks`, run own-4) passes on the same layouts. The
list of open items, [signoff/pending](signoff/pending), is empty. All runs
are listed in [runs/runs.csv](runs/runs.csv).

The RTL was frozen at commit `f65b079`, and one change followed it, at
`7bea392`, which a new testbench case asked for: a block split by idle
cycles now counts as broken (record [runs/rtl_freeze.rst](runs/rtl_freeze.rst)).

Closed: the specification, interface and review table; the bit-exact
reference model and the self-checking testbench with twelve runs, broken
blocks and the lanes' root-gate edges included; RTL of both levels;
constraints by mode; synthesis, scan, floorplan, power grid, placement,
clock trees, routing, ECO and GDS at both levels; the top's port paths at
+21.6 ps (record [runs/slice_closure.rst](runs/slice_closure.rst)); the
hand-off package with power, clock and IR tables and the integration
datasheet (record [runs/handoff.rst](runs/handoff.rst)); CI, which passed from a clean clone of the release in 15 minutes (run ci-3).

Open, none of them in signoff/pending:

- The design holds 74,857 cells against the 131,000 of the plan, because
  the units came out smaller than planned, with INV_MULTS at its upper bound
  of 3. No logic was added to reach a size.
- Global routing ends with gcell edges one track over the derated
  capacity, 19 at the top (on M4 beside the M5 straps' via stacks, under the
  lanes' pins) and 3 in the lane, so detailed routing starts with that
  overflow, and ends clean.
- Five mutants survive, each argued unreachable by a legal input in
  [runs/verification_closure.rst](runs/verification_closure.rst).
- The SRAM views are typical only, so every figure that crosses a macro is
  an estimate. ASAP7 has no antenna rules, and its LVS traces metal to the
  cells' pins without device extraction.

## Targets and results

The targets are those of the specification, section 11, and the die areas
are the outline goals of the limits. Lane figures come from run
signoff-lane-4 and top figures from run signoff-slice-4, both on commit
`827e6a7` (records [runs/signoff_lane.rst](runs/signoff_lane.rst),
[runs/slice_closure.rst](runs/slice_closure.rst) and
[runs/verification_closure.rst](runs/verification_closure.rst)). The own
checks ran as own-4 on the same layouts, and the floorplan figures come from
the floorplan check of the same run and records
[runs/lane_place.rst](runs/lane_place.rst) and
[runs/slice_place.rst](runs/slice_place.rst). Figures that cross an SRAM rest
on its typical-only views and are estimates.

| Target | Limit | fdeq_lane | fdeq_slice | Run |
|---|---|---|---|---|
| setup slack at SS, func and bist | 0 ps or more | +35.7 ps | +21.6 ps | signoff-lane-4, -slice-4 |
| hold slack at FF, every mode | 0 ps or more | +9.5 ps | +11.2 ps | signoff-lane-4, -slice-4 |
| flat timing across both levels | 0 ps or more | | setup +13.8 ps at SS, hold +7.5 ps at FF | own-4 |
| frequency-domain ports | 612 ps outside | | constrained, met | signoff-slice-4 |
| control ports | 4.5 ns outside | | constrained, met | signoff-slice-4 |
| clock insertion and skew at SS | | | 422.8 ps, skew 28.5 ps | signoff-slice-4 |
| egress bins per cycle | at least 4.0 | 4.0 | 4.0 | signoff-lane-4, -slice-4 (bench) |
| payload latency | at most 120 cycles | 113 | 113 | signoff-lane-4, -slice-4 (bench) |
| IR drop at full load, worst rail | lane 0.6%, top 1.8% | 0.407% | 1.32% | signoff-lane-4, -slice-4 |
| IR drop of both levels summed | 2.4% (3% at 1.25 times) | | 1.525% (1.907%) | handoff-4 |
| power at full load, TT | | 18.04 mW | 79.7 mW (macros by Liberty) | signoff-lane-4, -slice-4 |
| die area (outline goal) | lane 10,150 um2, top 68,675 um2 | 10,150 um2 | 68,675 um2 | signoff-lane-4, -slice-4 |
| cells after synthesis | lane 56,000, top 38,000 | 14,198 | 18,065 (74,857 with the lanes) | signoff-lane-4, -slice-4 |
| SLVT share | at most 32% | 11.5% | 23.4% | own-4 |
| idle power, standard cells | at most 15% of full load | | 10.1% (2.33 of 23.09 mW) | own-4 |
| one slot in four busy | at most 40% of full load | | 32.3% (7.47 of 23.09 mW) | own-4 |
| flops behind clock gates | at least 90%, a gate at each lane root | 100.0%, root gate present | 97.0% | own-4 |
| SRAM enables on idle cycles | none | | 0 on 27,040 idle cycles | own-4 |
| memory BIST on the final netlist | passes | passes | passes | signoff-lane-4, -slice-4 (gatesim) |
| top aspect ratio | near 1.6:1 | | 1.63:1 (335 x 205 um) | own-4 (floorplan) |
| lane utilization | 54% | 53.9% placed, 55.9% final | | own-4 (floorplan), signoff-lane-4 |
| channels between lanes | at most 12 um | | 11.94 um | own-4 (floorplan) |
| DRC and LVS | clean | clean | clean | signoff-lane-4, -slice-4 |
| mutants caught, all / control | 85% / 70% | 96.7% / 90% | 96.7% / 95% | signoff-lane-4, -slice-4 |
| coverage, lines / branches | 90% | 100% / 100% | 100% / 100% | signoff-lane-4, -slice-4 |

## Building

The flow needs the installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`),
the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, and the
sign-off command `signoff`, which judges every level. `build/` holds all
output and is not committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: design, testbench and mutants at both levels, the lane through global placement with its flow checks, equivalence of that netlist, the floorplan check, early sign-off of both levels |
| `make final views` | both levels from RTL to GDS, with the lane's views |
| `make handoff` | after `make signoff`: the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC), power, clock and IR tables with a MANIFEST in `build/handoff/` |
| `make signoff` | every level to GDS, then `signoff run` at the lane and the top, then `make own-checks`; `SIGNOFF_FLAGS=--release` adds the release bars |
| `make own-checks` | the project's checks of targets that the sign-off command does not measure |
| `make picture LEVEL=fdeq_slice STAGE=final` | a picture of a level |

`.ci/run` installs what CI needs and calls `make ci`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with `fdeq_pkg.sv` for the shared sizes |
| `tb/` | the self-checking testbench, its bit-exact reference model, macro models |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts by level and stage |
| `tools/` | tool calls, the synthesis script and tool notes |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `runs/` | the table of runs and a record of each decisive run |
| `tests/` | unit benches, the four-state check and the fault cases of the checks |
| `doc/` | specification, interface, review and integration notes |
