# Crowfoot-RMC

Crowfoot-RMC is the range-migration and wideband-steering correction unit of
a 192-channel imaging radar. Each channel record of 512 complex samples is
delayed by a fractional number of samples with a three-tap Lagrange
interpolator and then rotated by a carrier phase. The unit is eight identical
hardened partitions (`rmc_bank`, 24 channels each, one sample per cycle) and a
top (`rmc_top`) with the stream pipelines, the frame sequencer, clock gating
and the register ring node, in ASAP7 at 1.0 GHz.

![rmc_top routed](doc/images/rmc_top_routed.png)

The top's final layout of `runs/024` (flow of commit `e709f05`, its ECO
stage included): eight partitions in two rows, the spine between them with
the stream slices and control, the output slices at its east end
(`make image-top STAGE=6_final`).

The specification is in `doc/`: `plan.rst` (structure, arithmetic,
floorplan, clocking, power, budgets), `interface.rst` (ports, registers,
behaviour) and `design_review.rst` (the review's findings and what covers
each). Run records are in `runs/`, with `runs/runs.rst` as their index.

## Status

Both levels of the base design have **SIGNOFF PASS**: the partition in
`runs/022` and the top in `runs/024`. The output-bus revision
`rmc_top_eco` has no verdict yet, so the design is not released and
release 1.0 has not been made.

The RTL is frozen at commit `03a49f3` (`doc/plan.rst`, "RTL freeze").

The last run is `runs/024`. The top was built again from its floorplan with
the M8 strap offset of commit `aae7c43`, then its ECO stage, at eight
threads in this checkout (`make final-top` and `make eco-top`, flow of
commit `e709f05`). The partition of `runs/022` stands.

- `rmc_bank`: **SIGNOFF PASS** (28 passed, `runs/022`, flow of commit
  `89e0b6f`): setup +47.2 ps, hold +11.4 ps, die 103.464 x 206.28 um
  (21,343 um2), 54.3% utilization. Every own check passes (`runs/024`).
- `rmc_top`: **SIGNOFF PASS** (29 passed, DRC among them, `runs/024`):
  setup +39.3 ps at SS, hold +14.9 ps at FF, static drop 1.787% on VDD and
  1.665% on VSS, power 718.8 mW (estimates). Die 466.128 x 460.08 um
  (214,456 um2). Every own check passes.
- `rmc_top_eco`: not signed off. Built on the top of `runs/022` with its
  tready buffers in SLVT and double spacing on their wires, it meets 550 ps
  on its outputs by 154.7 ps and 450 ps on `m_axis_tready` by 17.8 ps
  (`runs/024`); these are now the script's defaults. Built so on this
  run's signed-off top (`make eco-revision`), it routed with no marker and
  meets the outputs by 151.4 ps and tready by 5.1 ps in the project's own
  timing of its extraction, with 0.46% of the base's cells added or moved
  (limit 5%). Sign-off's timing alone (`--only slack`) passes all 30 items,
  with tready at +0.4 ps, outputs at +156.1 ps and hold at +14.0 ps. Its
  full sign-off, own checks and views have not run.
- Hand-off views of the base top and the partition, with the pin orders,
  were built from this layout (`make handoff`); the revision's have not
  been.
- A single `make signoff` of both levels and the revision from a clean
  checkout has not been run: it takes longer than one working session at
  eight threads (below).

`signoff/pending` lists every miss that is still open, each with its figure
and cause.

## Targets and results

Figures come from `runs/024` (the top's flow of commit `e709f05` with its
ECO stage, its sign-off in `build/signoff/rmc_top` and its own checks on
that layout) unless another run is named. The partition's come from
`runs/022` (flow of commit `89e0b6f`), whose layout `runs/024` kept.
Layout figures rest on the SRAMs' typical-only timing views with a 10%
derate, so they are estimates, as is power, in which each SRAM counts at
its stated 6 or 1 mW.

| target | limit | measured | run |
|---|---|---|---|
| main clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 ns | rmc_bank +47.2 ps; rmc_top +39.3 ps | `runs/022`, `runs/024` |
| hold at FF, and in shift at every corner | 0 ps | rmc_bank +11.4 ps; rmc_top +14.9 ps at FF, +25.3 ps at TT, +26.7 ps at SS | `runs/022`, `runs/024` |
| throughput, eight lanes | at least 7.95 samples per cycle | 7.995 | bench `test=workload`, `runs/024` |
| partition size | about 26,000 cells (limit 52,000) | 39,524 synthesized, 46,255 routed | `runs/001`, `runs/017` |
| top size | about 14,000 cells (limit 28,000) | 21,120 synthesized, 27,546 placed cells | `runs/024` |
| die area | rmc_bank 21,450 um2, rmc_top 216,000 um2 | rmc_bank 103.464 x 206.28 um (21,343 um2), rmc_top 466.128 x 460.08 um (214,456 um2) | `runs/022`, `runs/024` |
| partition utilization | 54% on the final layout | 54.3% routed (floorplan check, band 53.2 to 54.8%) | `runs/024` |
| read address to rotated output | at most 13 cycles | 10 stages to the FIFO, 11 to the port | `make check-depth`, `runs/024` |
| unit pin to partition port | at most 5 cycles | streams 2 each way, ring to cfg_in 4, cfg_out to ring 5 | `make check-depth`, `runs/004` |
| channels between partitions | at most 12 um | 11.93 um | floorplan check, `runs/024` |
| SLVT share | at most 32% | rmc_bank 23.9%, rmc_top 0.5% | `make check-vt-bank`, `check-vt-top`, `runs/024` |
| line and branch coverage | 90% | rmc_top 99.1% and 98.6%; rmc_bank 99.3% and 98.4% | sign-off `coverage`, `runs/013`, `runs/017` |
| mutants (all, control) | 26 of 30, 14 of 20 | rmc_top 27 and 20; rmc_bank 29 and 19, every survivor argued equivalent | sign-off `mutants`, `runs/013`, `runs/017` |
| skew, insertion delay over all registers | 100 ps, 595 ps | 71.2 ps and 570.5 ps at SS, 76.8 and 409.2 ps at FF | `make check-clock-tree`, `runs/024` |
| flat timing across the hierarchy | met | all six sessions pass: setup +18.9 ps, hold +11.3 ps at FF in func and +19.3 ps in shift | `make check-flat-timing`, `runs/024` |
| the revision's 550 ps on the base's east edge | met | met by 249.8 ps | `make check-eco-budget`, `runs/024` |
| slew over the flat design, partitions' cells included | 320 ps (the cells' Liberty limit) | met: worst 274.3 ps at SS and 221.0 ps at FF | `make check-flat-slew`, `runs/024` |
| output-bus ECO at 550 ps on the north edge | met | on the final base: outputs met by 151.4 ps, `m_axis_tready` (450 ps) met by 5.1 ps, 0.46% of cells added or moved; not yet signed off | extracted, `runs/024` |
| scan shift through every chain | every bit | every bit of all 4 partition chains and all 10 top chains (longest 4,355 flip-flops) | `make check-scan-bank`, `check-scan-top`, `runs/024` |
| control outputs known after reset (four-state) | none unknown | none unknown | `make check-xreset`, `runs/024` |
| static IR drop | 1.0% partition, 2.0% top | rmc_bank 0.934% VDD, 0.850% VSS; rmc_top 1.787% VDD, 1.665% VSS | sign-off `ir`, `runs/017`, `runs/024` |
| slew, capacitance and fanout (sign-off `electrical`) | Liberty limits, fanout 32 | met at both levels | sign-off `electrical`, `runs/022`, `runs/024` |
| clock slew | 60 ps at TT | rmc_bank 22.8 ps; rmc_top 27.4 ps | sign-off `clocks`, `runs/017`, `runs/024` |
| idle power between frames | at most 15% of full load, at SS | 6.94% at SS (1.19% at TT) | `make check-idle-power`, `runs/024` |
| routing, DRC, LVS | clean | no router marker at either level; routing, DRC and LVS pass at both levels | sign-off `routing`, `drc`, `lvs`, `runs/022`, `runs/024` |

## Open items

- The output-bus revision: it has to be built on this run's top, signed
  off (`signoff/rmc_top_eco.toml`) and put through its own checks
  (`make own-checks-eco`) and hand-off views, and then release 1.0 made.
  The tready inputs, which missed 450 ps by 10.7 ps in `runs/023`, meet it
  by 5.1 ps on the revision built on the final base with SLVT buffers and
  twice the spacing on their wires (`runs/024`), and by 0.4 ps in
  sign-off's timing, so nothing is left to spare.
- Sign-off's DRC runs on 442 of the top's 2,209 windows, so the other
  windows have not been checked.
- A clean `make signoff` of both levels and the revision takes longer than
  one working session at eight threads: the partition takes 64 minutes and
  its views 8, the top about two hours and its ECO stage one to one and a
  half, the top's sign-off some 90 minutes with DRC at ten jobs, and the
  revision about two hours before its own sign-off. Since make works from
  file dates, a stopped `make signoff` goes on from the last stage it
  finished. The figures above come from runs made in steps over several
  sessions.
- `make check-idle-power` first failed on this run's layout with 'Error:
  stoll' in sta: its VCD reader takes any word that starts with '#' for a
  time stamp, and the simulator had given a bench variable the identifier
  `#K&`. The check now renames such identifiers (`scripts/vcd_ids.py`,
  tested in `tests/test_vcd_ids.py`) and passes (`runs/024`).
- Mutants: 3 of 30 survive at the top and 1 of 30 and 1 of 20 in the
  partition. Each is argued equivalent at the ports in `runs/013`, backed by
  36 hashed bench runs; none is proved, and sign-off has no way to list one.
- The partition is about 50% over the planned 26,000 cells at three taps,
  the least the tap count allows (`runs/001`).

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
| `make place-bank`, `make place-top` | synthesis, floorplan and global placement of one level |
| `make final-bank`, `make final-top` | one level to GDS |
| `make eco-top`, `make eco-bank` | the ECO stage on a routed level (`flow/lib/eco.tcl`): registers far from their clock leaf moved to a near one, tie cells split by load, slew, setup and hold repaired against the extracted parasitics, the changed nets rerouted and the final stages run; then `make eco-swap-*` |
| `make eco-swap-top`, `make eco-swap-bank` | the stage's last step (`flow/lib/eco_swap.tcl`): on the extracted layout, drivers of pins over 95% of the slew limit take the SLVT flavour of their cell (no wire changes), then the final stages again |
| `make abstract-bank BANK_ABSTRACT_SOURCE=6_final` | the partition's LEF and one Liberty view a corner, each corner in its own session, from its extracted layout |
| `make signoff` | every level from a clean checkout to GDS with the top's ECO stage, at eight threads; the partition's `signoff run` beside the top's flow, then the top's beside the revision's flow, `make own-checks`, and the revision's sign-off and `make own-checks-eco` |
| `make eco-revision` | the output-bus revision `rmc_top_eco` on a copy of the base's final routed top (`flow/rmc_top_eco`, `eco.mk`); `make check-flat-timing-eco` times it at 550 ps |
| `make eco-revision-trial ECO_BASE_ODB=... ECO_BASE_SPEF=...` | the revision's script up to its timing estimates on a copy of any routed top, in a folder of its own; it writes no database (`RMC_ECO_PORT_LAYERS` holds the port nets' first global route to a layer range) |
| `make handoff`, `make pin-orders` | the hand-off views of each revision and the partition, with a MANIFEST, and the pin orders written from the layouts (`handoff.mk`, `doc/integration.rst`) |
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
bench checks and the selftests beside the flow. A trial on a clean clone of
commit `1f2ecad` with an empty HOME passed all 12 steps in 21 minutes, on a
machine that was routing and checking the top at the same time.

`build/` is where every run writes. It is best made a link to a cache folder
outside the checkout.
