# Simpsonite-FDEQ

Simpsonite-FDEQ is one slice of the training-aided frequency-domain equalizer
of a 100G coherent PON OLT receiver. It owns 16 of the 256 overlap-save bins,
takes 4 bins a cycle from the transform partition, estimates each ONU's 2x2
Jones channel from the burst's training header, inverts it, and returns 4
equalized bins a cycle after a constant 113 cycles. It is built in ASAP7 at
1.0625 GHz as a top level, `fdeq_slice`, that holds four placements of the
hardened partition `fdeq_lane` and 20 SRAM macros. Release 1.1 adds the
register HDR_ERR_INFO, which names the ONU whose header gave no retrain, by
a functional ECO on release 1.0's routed top.

![fdeq_slice of release 1.1 after the ECO: four lanes along the north edge, the band along the south](runs/eco_hdr_err_info_final.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review findings in [doc/design_review.rst](doc/design_review.rst) and the
notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Status

Release 1.1 is commit `181af3d`. It is the ECO's top, built by the stage in
`eco/` on release 1.0's final top, with the lanes of release 1.0. From a
clean checkout of it, `make signoff SIGNOFF_FLAGS=--release` rebuilt release
1.0's lane and top and the ECO, passed the release bars of the sign-off
command at the lane, the released top and the ECO's top with nothing open
and every figure within 2% of the record, and passed every own check on both
top layouts, in 82 minutes (run release-3, record
[runs/release_1_1.rst](runs/release_1_1.rst)). Release 1.0 is commit
`50b2051` (record [runs/release_1_0.rst](runs/release_1_0.rst)), and `make`
still rebuilds its databases unchanged: the lane's netlist, DEF, GDS and LEF
and the released top's netlist, DEF and GDS have release 1.0's checksums
(`eco/hdr_err_info/release.sha256`, checked by `make eco-own-checks`), and
its two sign-off configurations still pass in release-3.

The ECO's top gives SIGNOFF PASS with its own configuration,
`signoff/fdeq_slice_hdr_err_info.toml`, which includes the same locked limits
and a [frozen] table on release 1.0's final top (run eco-4 on commit
`eef6026`), and every own check passes on it (run own-eco-2). The lane's
figures are those of release 1.0 (run signoff-lane-4 on commit `827e6a7`),
since its files are unchanged. The list of open items,
[signoff/pending](signoff/pending), is empty. All runs are listed in
[runs/runs.csv](runs/runs.csv), and the ECO's record is
[runs/eco_hdr_err_info.rst](runs/eco_hdr_err_info.rst).

Changes from release 1.0:

- HDR_ERR_INFO at control address 0x003 (doc/interface.rst, section 3.2):
  ONU of the first header error since STATUS.HDR_ERR was cleared, the error
  count saturating at 255, and a valid bit equal to STATUS.HDR_ERR. It
  clears with STATUS.HDR_ERR, by a write of 1 or a core reset, and memory
  BIST clears neither, as in release 1.0's STATUS. Review findings E-23 to
  E-29, from a reading of the change as specified, without its patch,
  settled its corner cases.
- The RTL and bench changes are patches in `eco/hdr_err_info/`, which make
  applies to a copy in `build/eco_hdr_err_info/src`. The bench checks the
  register in the runs headers, collide, reset_core, reset_ctl and
  bist_mid, which fail on the released RTL.
- 152 cells were added to the top (20 registers, 131 gates of the new
  logic and the read data, a slew buffer), and none of release 1.0's cells
  moved, changed size or was removed. No pin changed.
- Scan chains 16 and 17 grew to 1,142 and 1,153 flip-flops, and both
  changed polarity. The top's timing views were written again from the
  ECO's layout.

Closed: the register's specification and review, patches and bench cases,
the ECO stage with its sign-off configuration and goals, the own checks on
the ECO's top, the hand-off package of release 1.1 (`make handoff`, run
handoff-eco-1) and CI with the ECO's bench, which passed from a clean clone
of the release in 15.5 minutes on four CPUs shared with release-3 (run
ci-5).

Open, none of them in signoff/pending:

- The top's clock skew at sign-off rose from 28.5 to 35.5 ps, because the
  new registers hang on new stubs of existing leaves of the tree, and the
  ECO adds no clock buffer. Setup and hold stay within 1 ps of release
  1.0's.
- The model leaves as unknown four outcomes that the interface now states
  (a valid header discarded by another ONU or by a new header of its own
  ONU, a header cut by BIST, and a second training block of one run during
  a retrain), so the bench does not check HDR_ERR_INFO there. The same-cycle
  order of a clear or read against a capture can't be seen at the ports.
- From release 1.0: 74,857 cells against the 131,000 of the plan with no
  logic added to reach a size; global route overflow of 19 gcell edges at
  the top and 3 in the lane, which detailed routing clears; five surviving
  mutants, argued unreachable in
  [runs/verification_closure.rst](runs/verification_closure.rst);
  typical-only SRAM views, so every figure that crosses a macro is an
  estimate; no antenna rules in ASAP7 and LVS without device extraction.

## Targets and results

The targets are those of the specification, section 11, and the die areas
are the outline goals of the limits. Top figures come from run eco-4 of the
ECO's top on commit `eef6026` and its own checks own-eco-2, which release-3
gave again from a clean checkout, and lane figures
from run signoff-lane-4 on commit `827e6a7` with own-4 (records
[runs/eco_hdr_err_info.rst](runs/eco_hdr_err_info.rst),
[runs/signoff_lane.rst](runs/signoff_lane.rst) and
[runs/verification_closure.rst](runs/verification_closure.rst)). Release
1.0's top figure stands beside each where the ECO moved it. Figures that
cross an SRAM rest on its typical-only views and are estimates.

| Target | Limit | fdeq_lane | fdeq_slice 1.1 (1.0) | Run |
|---|---|---|---|---|
| setup slack at SS, func and bist | 0 ps or more | +35.7 ps | +21.1 ps (+21.6) | signoff-lane-4, eco-4 |
| hold slack at FF, every mode | 0 ps or more | +9.5 ps | +11.2 ps (+11.2) | signoff-lane-4, eco-4 |
| flat timing across both levels | 0 ps or more | | setup +14.8 ps at SS, hold +7.1 ps at FF (+13.8, +7.5) | own-eco-2 |
| frequency-domain ports | 612 ps outside | | constrained, met | eco-4 |
| control ports | 4.5 ns outside | | constrained, met | eco-4 |
| clock insertion and skew at SS | | | 424.0 ps, skew 35.5 ps (422.8, 28.5) | eco-4 |
| egress bins per cycle | at least 4.0 | 4.0 | 4.0 | signoff-lane-4, eco-4 (bench) |
| payload latency | at most 120 cycles | 113 | 113 | signoff-lane-4, eco-4 (bench) |
| IR drop at full load, worst rail | lane 0.6%, top 1.8% | 0.407% | 1.32% | signoff-lane-4, eco-4 |
| IR drop of both levels summed | 2.4% (3% at 1.25 times) | | 1.525% (1.907%) | handoff-eco-1 |
| power at full load, TT | | 18.04 mW | 79.77 mW, macros by Liberty (79.7) | signoff-lane-4, eco-4 |
| die area (outline goal) | lane 10,150 um2, top 68,675 um2 | 10,150 um2 | 68,675 um2 | signoff-lane-4, eco-4 |
| cells after synthesis | lane 56,000, top 38,000 | 14,198 | 18,334 (18,065), 75,097 with the lanes | signoff-lane-4, eco-4 |
| SLVT share | at most 32% | 11.5% | 23.3% (23.4%) | own-4, own-eco-2 |
| idle power, standard cells | at most 15% of full load | | 10.3% (2.37 of 23.13 mW) (10.1%) | own-eco-2 |
| one slot in four busy | at most 40% of full load | | 32.5% (7.51 of 23.13 mW) (32.3%) | own-eco-2 |
| flops behind clock gates | at least 90%, a gate at each lane root | 100.0%, root gate present | 96.4% (97.0%) | own-4, own-eco-2 |
| SRAM enables on idle cycles | none | | 0 on 27,040 idle cycles | own-eco-2 |
| memory BIST on the final netlist | passes | passes | passes | signoff-lane-4, eco-4 (gatesim) |
| top aspect ratio | near 1.6:1 | | 1.63:1 (335 x 205 um) | own-eco-2 (floorplan) |
| lane utilization | 54% | 53.9% placed, 55.9% final | | own-4 (floorplan), signoff-lane-4 |
| channels between lanes | at most 12 um | | 11.94 um | own-eco-2 (floorplan) |
| DRC and LVS | clean | clean | clean | signoff-lane-4, eco-4 |
| mutants caught, all / control | 85% / 70% | 96.7% / 90% | 96.7% / 95% | signoff-lane-4, eco-4 |
| coverage, lines / branches | 90% | 100% / 100% | 100% / 100% | signoff-lane-4, eco-4 |

The ECO's own targets, from the [frozen] table and goals of its sign-off
configuration and from its own checks, are listed below.

| ECO target | Bound | Result | Run |
|---|---|---|---|
| ports, pin shapes, pin order, die and core | unchanged | unchanged | eco-4 (frozen) |
| release 1.0 cells moved | none | 0 | eco-4 (frozen, goal cells_moved) |
| release 1.0 cells removed | only where logic is replaced, none here | 0 | eco-4 (frozen, goal cells_removed) |
| cells added, resized | | 152, 0 | eco-4 (frozen) |
| nets routed again | | 223 | eco-4 (frozen) |
| setup slack at sign-off | at most 5 ps below +21.6 ps | +21.1 ps | eco-4 (goal) |
| hold slack at sign-off | at most 5 ps below +11.2 ps | +11.2 ps | eco-4 (goal) |
| lane files and the ECO's start | release 1.0's checksums | equal | own-eco-2 (layout_sums) |
| scan shift through every chain | every chain | 20 chains, top 1,142, 1,153, 1,137 and 89 | own-eco-2 |

## Building

The flow needs the installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`),
the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, and the
sign-off command `signoff`, which judges every level. `build/` holds all
output and is not committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: design, testbench and mutants at both levels, the ECO's design and bench on its patched copy, the lane through global placement with its flow checks, equivalence of that netlist, the floorplan check, early sign-off of both levels |
| `make final views` | both levels of release 1.0 from RTL to GDS, with the lane's views |
| `make eco-final` | the patched copy, its synthesis and the ECO stage on release 1.0's top, to GDS |
| `make signoff` | every level and the ECO to GDS, then `signoff run` at the lane, the released top and the ECO's top, then the own checks on both top layouts; `SIGNOFF_FLAGS=--release` adds the release bars |
| `make handoff` | after `make signoff`: the hand-off package of release 1.1 in `build/handoff/`, with the variables for release 1.0's package given in the Makefile |
| `make own-checks`, `make eco-own-checks` | the project's checks of targets that the sign-off command does not measure, on the released top and on the ECO's top |
| `make picture LEVEL=fdeq_slice STAGE=final`, `make eco-picture` | a picture of a level, and the ECO's new cells |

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
| `eco/` | ECOs on the released design: patches, the ECO's layout stage and the patch generator |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `runs/` | the table of runs and a record of each decisive run |
| `tests/` | unit benches, the four-state check and the fault cases of the checks |
| `doc/` | specification, interface, review and integration notes |
