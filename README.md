# Crowfoot-RMC

Crowfoot-RMC is the range-migration and wideband-steering correction unit of
a 192-channel imaging radar. Each channel record of 512 complex samples is
delayed by a fractional number of samples with a three-tap Lagrange
interpolator and then rotated by a carrier phase. The unit is eight identical
hardened partitions (`rmc_bank`, 24 channels each, one sample per cycle) and a
top (`rmc_top`) with the stream pipelines, the frame sequencer, clock gating
and the register ring node, in ASAP7 at 1.0 GHz.

![rmc_top routed](doc/images/rmc_top_routed.png)

The top's final layout of `runs/032` (release 1.1, flow of commit
`d330fe4`, its ECO stage and Vt swap included): eight partitions in two
rows, the spine between them with the stream slices and control, the
output slices at its east end, and the ring node in the south channel
(`make image-top STAGE=6_final`). The output-bus revision, with the
`m_axis_*` pins on the east half of the north edge, is drawn with what its
ECO changed picked out in `doc/images/rmc_top_eco_changes.png`, and its
north-east corner, with the pin band and the M7 routes into it, in
`doc/images/rmc_top_eco_corner.png` (`make image-eco
ECO_CORNER=375,420,467,461`, layouts of `runs/032`).

The specification is in `doc/`: `plan.rst` (structure, arithmetic,
floorplan, clocking, power, budgets), `interface.rst` (ports, registers,
behaviour) and `design_review.rst` (the review's findings and what covers
each). Run records are in `runs/`, with `runs/runs.rst` as their index.

## Status

**Release 1.1 is commit `0a7c9e1`, tagged `v1.1`.** Every level has
SIGNOFF PASS with the release bars, with static drop and power judged at
SS (0.63 V, 100 C) as the locked limits say (`[power] corner`). The release
run (`runs/032`) was `make release` on a clean clone of that commit, with
`build/` the kept build of the record run before it: every stage of layout,
the own checks and the hand-off were current by their keys (the content of
their inputs) and were not run again. The partition's sign-off with the
release bars was current from a first attempt on a clean clone of
`1aae96f`, whose keys are the same; the top's and the revision's ran with
the release bars at `0a7c9e1`, which makes them wait for the partition's
(they had failed `levels` and `record` when started beside it).

Against release 1.0 the flow has a new power grid (`55a5b6f`: the top's M7
straps over the partitions at 2.8125 um in place of 5.625 um, each
coefficient SRAM centred on an M6 supply pair), a Vt swap in the
partition's final stage (`ec009de`), and the registers of `u_cfg_ctrl` held
above the south channel during the top's global placement (`d330fe4`), so
that the clock tree's region stays on the spine. Release 1.0's partition
dropped 1.153% on VDD and 1.049% on VSS at SS against its 1.0% share
(`runs/031`).

- `rmc_bank`: SIGNOFF PASS with the release bars (29 passed,
  `runs/032`): static drop at SS 0.820% on VDD and 0.798% on VSS, power
  86.5 mW at SS, setup +36.6 ps, hold +14.6 ps (estimates), die
  103.464 x 206.28 um (21,343 um2), 54.2% utilization.
- `rmc_top`: SIGNOFF PASS with the release bars (30 passed, DRC among
  them, `runs/032`): setup +49.8 ps at SS, hold +14.1 ps at FF, port skew
  23.3 ps at SS, static drop at SS 1.262% on VDD and 1.603% on VSS, power
  701.8 mW at SS (estimates). Die 466.128 x 460.08 um (214,456 um2).
- `rmc_top_eco`: SIGNOFF PASS with the release bars (31 passed,
  `runs/032`): `m_axis_tready` at 450 ps +25.4 ps, outputs at 550 ps
  +153.6 ps, hold +14.1 ps at FF, frozen ports, logic, clock tree and
  outline unchanged, 0.31% of the base's cells added or moved (goal 5%),
  static drop at SS 1.262% and 1.603%, power 702.4 mW at SS (estimates).
- Every own check passed on the layouts of `runs/032`, and `make handoff`
  wrote and read back the views of both revisions and the partition (25
  files in its MANIFEST).

Release 1.0 is commit `e1adf1c`, tagged `v1.0`, with power and drop judged
at TT (`runs/028`).

The RTL is frozen at commit `03a49f3` (`doc/plan.rst`, "RTL freeze").
`signoff/pending` is empty.

## Targets and results

Every figure is release 1.1's, from the layouts of `runs/032` and the
sign-off runs and own checks on them, unless the row names another run;
those rows' figures do not depend on the layout. Layout figures rest on
the SRAMs' typical-only timing views with a 10% derate, so they are
estimates, as is power, in which each SRAM counts at its stated 6 or 1 mW.

| target | limit | base: rmc_top and rmc_bank | revision: rmc_top_eco | run |
|---|---|---|---|---|
| main clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 ns | rmc_bank +36.6 ps; rmc_top +49.8 ps | +25.4 ps (`m_axis_tready`) | `runs/032` |
| hold at FF, and in shift at every corner | 0 ps | rmc_bank +14.6 ps; rmc_top +14.1 ps at FF, +22.5 ps at TT, +31.7 ps at SS | +14.1 ps at FF, +31.7 ps at SS | `runs/032` |
| `m_axis_*` outputs | 400 ps output delay (base), 550 ps (revision) | met by 238.3 ps at 550 ps on the east edge (`make check-eco-budget`) | sign-off +153.6 ps | `runs/032` |
| `m_axis_tready` input | 450 ps input delay | met | sign-off +25.4 ps, own flat timing +25.4 ps | `runs/032` |
| ECO size | at most 5% of the base's routed cells added or moved | -- | 0.31% of 26,908 (16 added, 68 moved; 69 more resized in place, 27 removed) | `runs/032` |
| throughput, eight lanes | at least 7.95 samples per cycle | 7.995 | same RTL | sign-off `bench`, `runs/032` |
| partition size | about 26,000 cells (limit 52,000) | 39,524 synthesized, 43,711 routed (46,163 with its 2,452 taps) | same partition | `doc/plan.rst`, `runs/032` |
| top size | about 14,000 cells (limit 28,000) | 21,120 synthesized, 26,908 routed (44,103 with its 17,195 taps) | 26,897 (16 added, 27 removed) | `doc/plan.rst`, `runs/032` |
| unit size, eight partitions and the top | about 222,000 cells | 337,312 synthesized, 376,596 routed (413,407 with taps), 1.7 times the estimate | 376,585 | `doc/plan.rst`, `runs/032` |
| die area | rmc_bank 21,450 um2, rmc_top 216,000 um2 | rmc_bank 103.464 x 206.28 um (21,343 um2), rmc_top 466.128 x 460.08 um (214,456 um2) | same die | sign-off `goals`, `runs/032` |
| partition utilization | 54% on the final layout | 54.2% routed (floorplan check, band 53.2 to 54.8%) | same partition | `runs/032` |
| read address to rotated output | at most 13 cycles | 10 stages to the FIFO, 11 to the port | same | `make check-depth`, `runs/032` |
| unit pin to partition port | at most 5 cycles | streams 2 each way, ring to cfg_in 4, cfg_out to ring 5 | same | `make check-depth`, `runs/004` |
| channels between partitions | at most 12 um | 11.93 um | same floorplan | floorplan check, `runs/032` |
| SLVT share | at most 32% | rmc_bank 24.0%, rmc_top 0.4% | passes (`check-vt-top` on its netlist) | `make check-vt-bank`, `check-vt-top`, `runs/032` |
| line and branch coverage | 90% | rmc_top 99.1% and 98.6%; rmc_bank 99.3% and 98.4% | same RTL | sign-off `coverage`, `runs/032` |
| mutants (all, control) | 26 of 30, 14 of 20 | rmc_top 27 and 20; rmc_bank 29 and 19, every survivor argued equivalent | same RTL | sign-off `mutants`, `runs/013`, `runs/032` |
| skew, insertion delay over all registers | 100 ps, 595 ps | 55.2 ps and 511.8 ps at SS, 66.2 and 354.7 ps at FF | 55.2 and 511.7 ps at SS, 66.1 and 354.6 ps at FF | `make check-clock-tree`, `-eco`, `runs/032` |
| flat timing across the hierarchy | met | all six sessions pass: setup +36.6 ps, hold +14.1 ps at FF in func and +19.3 ps in shift | all six pass: setup +25.4 ps, hold +14.1 ps at FF in func and +19.3 ps in shift | `make check-flat-timing`, `-eco`, `runs/032` |
| slew over the flat design, partitions' cells included | 320 ps (the cells' Liberty limit) | met: worst 267.4 ps at SS and 225.0 ps at FF | met: 280.8 ps at SS and 225.0 ps at FF | `make check-flat-slew`, `-eco`, `runs/032` |
| scan shift through every chain | every bit | every bit of all 4 partition chains and all 10 top chains (longest 4,355 flip-flops) | all 10 top chains | `make check-scan-bank`, `check-scan-top`, `runs/032` |
| control outputs known after reset (four-state) | none unknown | none unknown | none unknown | `make check-xreset`, `runs/032` |
| static IR drop at SS, and power at SS | 1.0% partition, 2.0% top | rmc_bank 0.820% VDD, 0.798% VSS, 86.5 mW; rmc_top 1.262% VDD, 1.603% VSS, 701.8 mW | 1.262% VDD, 1.603% VSS, 702.4 mW | sign-off `ir`, `power`, `runs/032` |
| slew, capacitance and fanout (sign-off `electrical`) | Liberty limits, fanout 32 | met at both levels | met (19 of 19) | sign-off `electrical`, `runs/032` |
| clock slew | 60 ps at TT | rmc_bank 26.5 ps; rmc_top 33.7 ps | 33.7 ps | sign-off `clocks`, `runs/032` |
| idle power between frames | at most 15% of full load, at SS | 6.86% at SS (1.08% at TT) | 6.86% at SS (1.08% at TT) | `make check-idle-power`, `-eco`, `runs/032` |
| routing, DRC, LVS | clean | sign-off's routing, DRC and LVS pass at both levels; the router left no marker in the partition and in the top before its ECO, and 101 of its own after the top's ECO (see "Open items") | sign-off's routing, DRC (442 of 2,209 windows) and LVS pass; the revision's router left 68 markers of its own | sign-off `routing`, `drc`, `lvs`, `runs/032` |

## Open items

- The router's own markers after the top's ECO (101: 70 of metal spacing,
  66 of them at clock nets with the tree's double-spacing rule; 18 shorts
  on M2 and M3, 16 of them at nets of cells the ECO added, split tie cells,
  hold and slew buffers; 13 end-of-line and cut spacings) and after the
  revision's (68, 24 of them shorts on M2 to M7 at the spine's east end,
  33 of the 68 at `m_axis_*` port nets).
  Sign-off's `routing` check, which holds nets with a non-default rule to
  the LEF's spacing, its `lvs` (no short, no open, from the GDS) and its
  `drc` passed on both final layouts, and a `check_drc` probe over the
  region of the top's shorts found no short. Why the router kept them has
  not been found (`runs/032`).
- Sign-off's DRC runs on 442 of the top's 2,209 windows (and of the
  revision's) and on 47 of the partition's 231, so the other windows have
  not been checked by it. Four more draws of release 1.0's partition
  windows (`--seed 1` to `4`) passed in `runs/027`; no further draws were
  made on release 1.1's layouts.
- The release run of `runs/032` reused the kept build of the record run
  before it: its layout stages, own checks and hand-off were current by
  their keys and did not run again. Release 1.0 (`runs/028`) rebuilt every
  stage from an empty `build/`; release 1.1 was not rebuilt so.
- A release from an empty `build/` takes about four hours on the machine of
  `runs/031` and `runs/032` (the critical path: partition 31 minutes, the
  top to its routing about 45, the ECO 41, the swap 6, the revision 75 and
  its sign-off 62), and six and a half on the slowest machine it has run
  on (`runs/028`, see "Build graph").
- Mutants: 3 of 30 survive at the top and 1 of 30 and 1 of 20 in the
  partition. Each is argued equivalent at the ports in `runs/013`, backed by
  36 hashed bench runs; none is proved, and sign-off has no way to list one.
- The unit holds 376,596 routed cells against the specification's estimate
  of about 222,000, at three taps, the least the tap count allows
  (`doc/plan.rst`, "Size").
- Timing, drop and power figures rest on the SRAMs' typical-only views with
  a 10% derate, so they are estimates.
- `diag/` and `make trace-revision-route` traced the revision's router on
  copies of release 1.0's build (commit `e1adf1c`, `runs/029`); they stand
  outside the build and CI and were not run on release 1.1's layouts.

A check this project writes was seen to fail on a bad input
(`make check-selftest`); the assertions in the top were seen to fire on
copies with the matching fault (`runs/007`).

## Using the repository

Tools: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, asap7 platform),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the
`signoff` command, which is the project's sign-off. Nothing here wraps or
repeats a check that `signoff` makes; the project's own scripts cover only
what it does not measure.

| command | what it does |
|---|---|
| `make ci` | the test command (what `.ci/run` calls): model tests, `signoff --only lock,design,bench,coverage,mutants` at both levels, the partition placed with its floorplan check and `signoff --early`, its views, the top's synthesis and `signoff --early` on its synthesized netlist (the top is not placed in CI), the four-state reset check, every own check on its bad input (`make check-selftest`) and the partition's SLVT share |
| `make place-bank`, `make place-top` | one level's stages up to global placement |
| `make final-bank`, `make final-top` | the partition to GDS, with the Vt swap of `flow/lib/eco_swap.tcl` on its extracted layout; the top to its routed and extracted layout before the ECO |
| `make eco-top` | the top's ECO stage (`flow/lib/eco.tcl`: registers far from their clock leaf moved to a near one, tie cells split by load, slew, setup and hold repaired against the extracted parasitics, the changed nets rerouted, the final stages run) and its Vt swap (`flow/lib/eco_swap.tcl`: drivers of pins over 95% of the slew limit take the SLVT flavour of their cell, with no wire changed), then the top's GDS |
| `make abstract-bank` | the partition's LEF and one Liberty view a corner, each corner in its own session, from its final layout (`BANK_ABSTRACT_SOURCE=3_place` in CI) |
| `make eco-revision` | the output-bus revision `rmc_top_eco` on a copy of the base's final top (`flow/rmc_top_eco`, `eco.mk`); `make check-flat-timing-eco` times it at 550 ps |
| `make signoff` | the whole graph at `make -j4`: every stage of both levels, the top's ECO and Vt swap and the revision, `signoff run` at each level, `make own-checks`, `make own-checks-eco` and `make handoff` |
| `make release` | `make signoff` with `signoff run --release` (the release bars: nothing may be open) at every level |
| `make stages`, `make -n release` | which stages are current and which would run, and why, without running any |
| `make eco-revision-trial ECO_BASE_ODB=... ECO_BASE_SPEF=...` | the revision's script up to its timing estimates on a copy of any routed top, in a folder of its own; it writes no database (`RMC_ECO_PORT_LAYERS` holds the port nets' first global route to a layer range) |
| `make handoff`, `make pin-orders` | the hand-off views of each revision and the partition, with a MANIFEST, and the pin orders written from the layouts (`handoff.mk`, `doc/integration.rst`) |
| `make trace-revision-route` | the revision's script on a copy up to its detailed routing, then the router alone from there, with a database after each iteration (`TRACE_SNAPSHOTS=1`) or with the clock tree's rule held off for routed clock nets (`TRACE_HOLD_CLOCKS=1`); `diag/route_diff.py` and `diag/clock_latency.tcl` compare the results (`diag.mk`, `runs/029`) |
| `make report-input-slew-bank` | what the wire from each partition input to its first cell adds to its slew, which sets the views' input limit |
| `make own-checks` | the project's own scripts on the final layouts: floorplan checks, four-state reset, pipeline depths, SLVT share, scan shift at both levels, flat timing, skew and insertion, the ECO's output budget, flat slew and idle power at SS |
| `make check-selftest` | every own check on a committed bad input in `tests/cases/`, which it must fail |
| `make feed-points` | regenerates the IR feed points in `signoff/*.feed.toml` and `signoff/*.bumps.toml` from the power grids |
| `make image-bank STAGE=6_final`, `make image-top STAGE=6_final` | the layout pictures in `doc/images/` |
| `python3 -m unittest discover -s tests` | the reference model's tests |
| `python3 model/make_cases.py` | regenerates the model vectors in `tests/cases/` |

The functional sign-off runs in `make ci` are run once more when the first
run ends on "Text file busy": the sign-off command writes each mutant bench's
start script while its other threads start programs, and the kernel then now
and then refuses to start that script (seen once, in the partition's
`mutants`). The second run starts from an empty folder and must pass on its
own; the first run's log is kept as `build/ci/function_*.first.log`.

CI aims at 20 minutes. It does not place the top, and runs the partition's
bench checks and the selftests beside the flow. A run of `.ci/run` on a
clean clone of commit `e1adf1c` with an empty HOME passed all 12 steps in
20 minutes, beside the release run of `runs/028` on the same machine, and
one on a clean clone of `1ca50fe` (the release's records and `diag/`) in
23 minutes, beside nothing else. On the machine of `runs/031` a run on a clean
clone of `5247002` passed all 12 steps in 12 minutes, beside the top's
routing, and one on a clean clone of `0a7c9e1` (release 1.1) in 16
minutes, beside the top's and the revision's sign-off runs of the release.

`build/` is where every run writes. It is best made a link to a cache folder
outside the checkout.

## Build graph

`flow.mk` holds the build as a graph of stages: the partition's seven
(synthesis to its views), the top's nine (synthesis to the Vt swap after its
ECO), the revision, the three sign-off runs, the own checks of each
revision and the hand-off. `make signoff` and `make release` run it with
`make -j4`, so independent stages run side by side.

Each stage writes a stamp, `build/stamps/NAME.stamp`, when it ends. The
stamp holds the stage's key, which is the SHA-1 of its settings (thread
count, margins), of the committed files it reads and of the outputs its
upstream stages recorded, and the SHA-1 of each file the stage made. A
stage runs when its stamp is missing, its key differs or one of its
outputs is gone. Dates play no part, so a new checkout on a kept `build/`
redoes nothing, and a make that was stopped resumes at the first stage
without a stamp. The partition's netlist, SPEF and GDS hold the checkout's
path or the time they were written, so a stage after one that writes them
runs again whenever that stage does, even when its layout is the same.
`make stages` lists each stage as current or with the reason it would run,
and `make -n release` says the same without running anything. The
installed tools and the kit are not part of the keys.

Thread counts are pinned (eight for both levels and the top's ECO, six for
the revision), since the placer and router repeat a layout exactly only at
the same count. The sign-off runs take six jobs for the partition, beside
the top's flow, five for the top, beside the revision's flow and the top's
own checks, and six for the revision, beside the top's sign-off and the
revision's own checks.

The critical path is the partition, the top to its Vt swap, the revision
and the revision's sign-off. Its stage times, in minutes:

| step | `runs/026` | `runs/027` | `runs/028` |
|---|---|---|---|
| partition, synthesis to views | 35 | 52 | 58 |
| top, synthesis to Vt swap | 93 | 151 | 156 |
| revision | 41 | 86 | 77 |
| revision's sign-off with the release bars | not run to its end (about 60 at six jobs, scaled from the top's) | 80 at nine jobs (about 110 at six) | 90 at eight jobs, once resumed |
| critical path | about 230 | about 400 | 381 |

Beside the path, the partition's sign-off took 19 and 29 minutes and the
top's 63 and 112 (six jobs), and each revision's own checks about an hour.
So a release takes about four hours on the faster machine and six and a
half on the slower one, and has to start early in a working day. The
release run `runs/028` took 7.2 hours of machine time, since the revision's
sign-off had run for 50 minutes when the session ended and started again
from its beginning once resumed. The job counts are part of the sign-off
stages' keys: the revision's sign-off of `runs/028` ran at eight, so on
that build `make stages` lists it as changed unless `ECO_SIGNOFF_JOBS=8`
is given.

On the machine of `runs/031` and `runs/032` the stages took, in minutes:
the partition 31 from synthesis to its views, the top about 45 from
synthesis to routing, 5 for its final stage, 41 for the ECO and 6 for the
swap, the revision 75 and its sign-off 62 (six jobs); beside them the
partition's sign-off took 18 and the top's 72 (five jobs), DRC ending
last, and the own checks 34 and 32.
