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

The RTL is frozen at commit `f65b079` (record
[runs/rtl_freeze.rst](runs/rtl_freeze.rst)). Both levels are routed to GDS
from `make`. Both levels give SIGNOFF PASS on commit `8ff03a8`
(runs signoff-lane-2 and signoff-slice-2), memory BIST passes on the final
netlists in the sign-off's gate simulations, and every check of the
project's own (`make own-checks`) passes on the final netlists. The list of
open items, [signoff/pending](signoff/pending), is empty. All runs are
listed in [runs/runs.csv](runs/runs.csv).

`make signoff` from a clean checkout of commit `5ccc6dc` rebuilt both
levels to GDS and passed sign-off at both levels and every own check, in
42 minutes ([runs/signoff_clean.rst](runs/signoff_clean.rst)).

Closed: the specification, interface and review table; the bit-exact
reference model and the self-checking testbench with twelve runs; RTL of
both levels; constraints by mode; synthesis, scan, floorplan, power grid,
placement, clock trees, routing, ECO and GDS at both levels; the hand-off
views; CI.

Open: nothing in [signoff/pending](signoff/pending). The design holds
74,686 cells against the 131,000 of the plan, because the units came out
smaller than planned, with INV_MULTS at its upper bound of 3. The bench does
not send broken blocks (slots out of order inside a block), so that rule of
the specification is untested.

## Targets and results

The targets are those of the specification, section 11. Lane figures come
from run signoff-lane-2 and top figures from run signoff-slice-2, both on
commit `8ff03a8` (records [runs/signoff_lane.rst](runs/signoff_lane.rst) and
[runs/signoff_slice.rst](runs/signoff_slice.rst)). The own checks ran as own-2
on the same layouts (record [runs/own_checks.rst](runs/own_checks.rst)), and
the floorplan figures come from the floorplan check and records
[runs/lane_place.rst](runs/lane_place.rst) and
[runs/slice_place.rst](runs/slice_place.rst). Figures that cross an SRAM rest
on its typical-only timing view and are estimates.

| Target | Limit | fdeq_lane | fdeq_slice | Run |
|---|---|---|---|---|
| setup slack at SS, func and bist | 0 ps or more | +35.7 ps | +3.1 ps | signoff |
| hold slack at FF, every mode | 0 ps or more | +9.5 ps | +8.4 ps | signoff |
| flat timing across both levels | 0 ps or more | | setup +12.0 ps at SS, hold +8.4 ps at FF | own-2 |
| frequency-domain ports | 612 ps outside | | constrained, met | signoff |
| control ports | 4.5 ns outside | | constrained, met | signoff |
| egress bins per cycle | at least 4.0 | 4.0 | 4.0 | signoff (bench) |
| payload latency | at most 120 cycles | 113 | 113 | signoff (bench) |
| IR drop at full load, worst rail | lane 0.6%, top 1.8% | 0.407% | 1.32% | signoff |
| cells after synthesis | lane 56,000, top 38,000 | 14,198 | 17,918 (74,686 with the lanes) | signoff |
| SLVT share | at most 32% | 11.5% | 21.8% | own-2 |
| idle power, standard cells | at most 15% of full load | | 9.1% (2.06 of 22.59 mW) | own-2 |
| one slot in four busy | at most 40% of full load | | 31.6% (7.14 of 22.59 mW) | own-2 |
| flops behind clock gates | at least 90%, a gate at each lane root | 100.0%, root gate present | 97.0% | own-2 |
| SRAM enables on idle cycles | none | | 0 on 27,040 idle cycles | own-2 |
| memory BIST on the final netlist | passes | passes | passes | signoff (gatesim) |
| top aspect ratio | near 1.6:1 | | 1.63:1 (335 x 205 um) | floorplan check |
| lane utilization | 54% | 53.9% placed, 55.9% final | | floorplan check, signoff |
| channels between lanes | at most 12 um | | 11.94 um | floorplan check |
| DRC and LVS | clean | clean | clean | signoff |
| mutants caught, all / control | 85% / 70% | 93.3% / 90% | 96.7% / 90% | signoff |
| coverage, lines / branches | 90% | 100% / 100% | 99.7% / 99.7% | signoff |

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
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) in `build/handoff/` |
| `make signoff` | every level to GDS, then `signoff run` at the lane and the top, then `make own-checks` |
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
