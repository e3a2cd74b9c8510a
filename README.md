# Crowfoot-RMC

Crowfoot-RMC is the range-migration and wideband-steering correction unit of
a 192-channel imaging radar. Each channel record of 512 complex samples is
delayed by a fractional number of samples with a three-tap Lagrange
interpolator and then rotated by a carrier phase. The unit is eight identical
hardened partitions (`rmc_bank`, 24 channels each, one sample per cycle) and a
top (`rmc_top`) with the stream pipelines, the frame sequencer, clock gating
and the register ring node, in ASAP7 at 1.0 GHz.

![rmc_top routed](doc/images/rmc_top_routed.png)

The specification is in `doc/`: `plan.rst` (structure, arithmetic,
floorplan, clocking, power, budgets), `interface.rst` (ports, registers,
behaviour) and `design_review.rst` (the review's findings and what covers
each). Run records are in `runs/`, with `runs/runs.rst` as their index.

## Status

The design is **not signed off** at the locked targets. The outline goals
(21,450 um2 for `rmc_bank`, 216,000 um2 for `rmc_top`) joined the locked
limits after both levels had passed sign-off on their first outlines
(`runs/010`, `runs/012`). Both levels have since been rebuilt on their new
outlines and routed to GDS, the top through its ECO stage, but no full
sign-off run has read the final top, and the clean `make signoff` that
decides the verdict has not been run. The RTL is frozen at commit
`03a49f3` (`doc/plan.rst`, "RTL freeze").

- `rmc_bank` run E (`runs/017`, flow of commit `c750b68`) is on its 54%
  outline: a 103.464 x 206.28 um die (21,343 um2) at 54.3% utilization.
  Its full sign-off run passed 28 checks, the die-area goal among them, and
  failed only `record`, which still held run D's areas; the record was
  renewed with `--record`.
- `rmc_top` was rebuilt around run E on a 466.128 x 460.08 um die
  (214,456 um2), on partition views whose inputs carry a 300 ps slew limit,
  and closed by `make eco-top` in one make call (`runs/019`). A sign-off
  run on the final layout without DRC, LVS, equivalence and the functional
  checks passed slack (setup +39.0 ps, hold +10.4 ps at FF), electrical,
  clocks, IR and the die-area goal.
- The output-bus revision `rmc_top_eco` exists as a script
  (`make eco-revision`, `runs/014`). Its trial on the top of `runs/012`
  missed the 550 ps budget by an estimated 162.8 ps. The base flow has since
  been given port buffers that leave it room, tried to global route only
  (`runs/018`, open items).
- Hand-off views are built by `make handoff` and pin orders by
  `make pin-orders` (`doc/integration.rst`). Release 1.0 has not been made.

`signoff/pending` lists every miss that is still open, each with its figure
and cause.

## Targets and results

Figures come from the runs named. The partition's come from its run E
(`runs/017`, flow of commit `c750b68`, sign-off in `build/signoff/rmc_bank13`).
The top's come from `runs/019` (flow of commit `c750b68`), from the final
layout after the ECO stage (sign-off without DRC, LVS, equivalence and the
functional checks in `build/signoff/top_post_eco13`) unless they are marked
as before it (`build/signoff/top_pre_eco13`). Figures
that only `runs/012` measured are from the top of the earlier outline.
Layout figures rest on the SRAMs' typical-only timing views with a 10%
derate, so they are estimates, as is power, in which each SRAM counts at
its stated 6 or 1 mW.

| target | limit | measured | run |
|---|---|---|---|
| main clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 ns | rmc_bank +47.2 ps; rmc_top +39.0 ps | `runs/017`, `runs/019` |
| hold at FF, and in shift at every corner | 0 ps | rmc_bank +11.4 ps; rmc_top +10.4 ps at FF, +19.2 ps at TT, +17.5 ps at SS | `runs/017`, `runs/019` |
| throughput, eight lanes | at least 7.95 samples per cycle | 7.995 | bench `test=workload` |
| partition size | about 26,000 cells (limit 52,000) | 39,524 synthesized, 46,255 routed | `runs/001`, `runs/017` |
| top size | about 14,000 cells (limit 28,000) | 21,120 synthesized, 25,540 routed | `runs/019` |
| die area | rmc_bank 21,450 um2, rmc_top 216,000 um2 | rmc_bank 103.464 x 206.28 um (21,343 um2), rmc_top 466.128 x 460.08 um (214,456 um2) | `runs/017`, `runs/019` |
| partition utilization | 54% on the final layout | 54.3% routed (floorplan check, band 53.2 to 54.8%) | `runs/017` |
| read address to rotated output | at most 13 cycles | 10 stages to the FIFO, 11 to the port | `make check-depth` |
| unit pin to partition port | at most 5 cycles | streams 2 each way, ring to cfg_in 4, cfg_out to ring 5 | `make check-depth`, `runs/004` |
| channels between partitions | at most 12 um | 11.93 um | floorplan check, `runs/019` |
| SLVT share | at most 32% | rmc_bank 24.0%, rmc_top 1.1%, whole unit 22.5% (routed, earlier outline) | `make check-vt-bank`, `check-vt-top`, `runs/012` |
| line and branch coverage | 90% | rmc_top 99.1% and 98.6%; rmc_bank 99.3% and 98.4% | sign-off `coverage`, `runs/013`, `runs/017` |
| mutants (all, control) | 26 of 30, 14 of 20 | rmc_top 27 and 20; rmc_bank 29 and 19, every survivor argued equivalent | sign-off `mutants`, `runs/013`, `runs/017` |
| skew, insertion delay over all registers | 100 ps, 595 ps | flat: SS 85.6 ps skew and 532.4 ps insertion, FF 92.3 and 374.8 ps | `make check-clock-tree`, `runs/019` |
| flat timing across the hierarchy | met | all six sessions pass: setup +39.0 ps, hold +10.4 ps at FF in func and +15.0 ps in shift | `make check-flat-timing`, `runs/019` |
| the revision's 550 ps on the base's east edge | met | met by 16.6 ps (missed by 7.3 ps before the ECO stage) | `make check-eco-budget`, `runs/019` |
| slew over the flat design, partitions' cells included | 320 ps (the cells' Liberty limit) | met: worst 309.9 ps at SS and 304.4 ps at FF, none over inside the partitions (136 on the earlier top) | `make check-flat-slew`, `runs/019` |
| output-bus ECO at 550 ps on the north edge | met | **missed**: -162.8 ps estimated on the earlier top | `make eco-revision`, `runs/014` |
| scan shift through every chain | every bit | earlier outline: every bit of all 10 top chains and all 4 partition chains | `make check-scan-bank`, `check-scan-top`, `runs/012` |
| control outputs known after reset (four-state) | none unknown | none unknown | `make check-xreset` |
| static IR drop | 1.0% partition, 2.0% top | rmc_bank 0.934% VDD, 0.850% VSS; rmc_top 1.785% VDD, 1.671% VSS | sign-off `ir`, `runs/017`, `runs/019` |
| slew, capacitance and fanout (sign-off `electrical`) | Liberty limits, fanout 32 | met at both levels; rmc_top worst slew 309.9 ps at SS (19 pins over before the ECO stage) | sign-off `electrical`, `runs/017`, `runs/019` |
| clock slew | 60 ps at TT | rmc_bank 22.8 ps; rmc_top 26.7 ps (112.0 ps on 5 pins before the ECO stage) | sign-off `clocks`, `runs/017`, `runs/019` |
| idle power between frames | at most 15% of full load, at SS | 6.91% at SS (1.13% at TT), earlier outline | `make check-idle-power`, `runs/015` |
| routing, DRC, LVS | clean | no router marker at either level; rmc_bank routing, DRC and LVS pass (DRC on the windows sign-off draws); rmc_top routing and LVS pass, DRC not run on this layout | sign-off `routing`, `drc`, `lvs`, `runs/017`, `runs/019` |

## Open items

- `make signoff` from a clean checkout has not been run on this flow. It
  rebuilds both levels, runs the top's ECO stage and signs off both levels
  and every own check, at eight threads; that run decides the verdict.
- The final top of `runs/019` has had no DRC, LVS, equivalence or
  functional sign-off. Flat timing, flat slew, skew and insertion and the
  ECO budget pass on it.
- The output-bus revision missed 550 ps by an estimated 162.8 ps on the top
  of `runs/012` (`runs/014`). The base flow now puts a BUFx12f of its own
  and an x3 inverter beside each output register and gathers the output
  slices at the spine's east end. Tried to global route, that met 400 ps on
  the east edge by 393.8 ps and read +165.3 ps at 550 ps on the north edge,
  on a straight-line M6 estimate (`runs/018`). It has not been routed yet:
  the top of `runs/019` was built before it. Whether the revision's router
  keeps the port nets on M6 and M7 is still open, and `m_axis_tready` reads
  about -93 ps at the north edge, which the revision does not touch yet.
- Scan shift, the SLVT share and idle power were last run on the top of
  the earlier outline (`runs/012`, `runs/015`).
- The routing tail of the revision's ECO script repeats 16 lines of
  `flow/lib/eco.tcl`.
- Mutants: 3 of 30 survive at the top and 1 of 30 and 1 of 20 in the
  partition. Each is argued equivalent at the ports in `runs/013`, backed by
  36 hashed bench runs; none is proved, and sign-off has no way to list one.
- The partition is about 50% over the planned 26,000 cells at three taps,
  the least the tap count allows (`runs/001`).
- Release 1.0, the hand-off of both revisions and `rmc_top_eco`'s own
  sign-off have not been made.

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
| `make signoff` | every level from a clean checkout to GDS with the top's ECO stage, at eight threads; the partition's `signoff run` beside the top's flow, then the top's, then `make own-checks` |
| `make eco-revision` | the output-bus revision `rmc_top_eco` on a copy of the base's final routed top (`flow/rmc_top_eco`, `eco.mk`); `make check-flat-timing-eco` times it at 550 ps |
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

CI aims at 20 minutes. It no longer places the top, whose placement took
about 11 of the 41 minutes of the last CI run, and runs the partition's
bench checks and the selftests beside the flow. A trial on a clean clone of
commit `be092f7` passed all 12 steps in 34 minutes while the same machine
also routed the top at eight threads, so that figure is an upper bound.

`build/` is where every run writes. It is best made a link to a cache folder
outside the checkout.
