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

The design is **not signed off**. The RTL is frozen at commit `03a49f3`
(`doc/plan.rst`, "RTL freeze").

- `rmc_bank` **signs off**: `signoff run signoff/rmc_bank.toml` ends in
  SIGNOFF PASS on its run D (`runs/010`, the flow of commit `7e05bce`).
- `rmc_top` was rebuilt on that partition and closed by an ECO stage on its
  routed layout (`runs/011`). After that stage its sign-off passes every
  check but `electrical`, with 24 pins over the slew limit, and `drc`, whose
  run on the final GDS had not finished when this was written. The deck was
  last passed by the top of `runs/009`, before the new M8 and M9 straps and
  the ECO stage's wiring.

What each level still misses is listed in `signoff/pending` with its figure
and cause, and summarized under "Open items" below.

## Targets and results

Figures come from the runs named. The partition's come from its run D
(`runs/010`, flow of commit `7e05bce`, sign-off in `build/signoff/rmc_bank`).
The top's come from `runs/011`: flow of commit `7e05bce`, its scan-input
constraint and ECO stage of commit `c5030e0`, routed against run D's views.
The flat checks read both final layouts. Layout figures rest on the SRAMs'
typical-only timing views with a 10% derate, so they are estimates, as is
power, in which each SRAM counts at its stated 6 or 1 mW.

| target | limit | measured | run |
|---|---|---|---|
| main clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 ns | rmc_bank +32.6 ps; rmc_top +51.0 ps (after the ECO stage); flat +26.0 ps | `runs/010`, `runs/011` |
| hold at FF, and in shift at every corner | 0 ps | rmc_bank +4.4 ps; rmc_top +1.6 ps at FF, shift +21.6 ps at SS and +8.6 ps at TT; flat +1.6 ps at FF in func, +10.2 ps in shift | `runs/010`, `runs/011` |
| throughput, eight lanes | at least 7.95 samples per cycle | 7.995 | bench `test=workload` |
| partition size | about 26,000 cells (limit 52,000) | 39,524 synthesized, 43,753 routed | `runs/001`, `runs/010` |
| top size | about 14,000 cells (limit 28,000) | 21,120 synthesized, 24,797 routed | `runs/011` |
| die area | -- | rmc_bank 105.624 x 210.6 um (22,244 um2), rmc_top 474.336 x 468.72 um (222,331 um2) | `runs/010`, `runs/011` |
| read address to rotated output | at most 13 cycles | 10 stages to the FIFO, 11 to the port | `make check-depth` |
| unit pin to partition port | at most 5 cycles | streams 2 each way, ring to cfg_in 4, cfg_out to ring 5 | `make check-depth`, `runs/004` |
| partition utilization | 54% on the final layout | 52% routed | `runs/010` |
| channels between partitions | at most 12 um | 12 um | floorplan check |
| SLVT share | at most 32% | rmc_bank 24.0%, rmc_top 0.6%, whole unit 22.5% (routed) | `make check-vt-bank`, `check-vt-top` |
| line and branch coverage | 90% | rmc_top 99.1% and 98.6%; rmc_bank 99.3% and 98.4% | sign-off `coverage`, `runs/007` |
| mutants (all, control) | 26 of 30, 14 of 20 | rmc_top 27 and 20; rmc_bank 28 and 19 | sign-off `mutants`, `runs/007` |
| skew, insertion delay over all registers | 100 ps, 595 ps | flat, over all registers: SS 74.5 ps skew and 559.8 ps insertion, FF 68.5 and 389.3 ps | `make check-clock-tree`, `runs/011` |
| flat timing across the hierarchy | met | passes in all six sessions (func and shift at SS and FF, shift also with `scan_en` free); setup +26.0 ps, hold +1.6 ps at FF | `make check-flat-timing`, `runs/011` |
| ECO output delay 550 ps on the base layout | met | met by 43.2 ps on `m_axis_*` (-28.1 ps in `runs/009`, on an earlier layout and with the port reference taken over all registers) | `make check-eco-budget`, `runs/011` |
| scan shift through every chain | every bit | every bit of all 10 top chains (after the ECO stage) and all 4 partition chains | `make check-scan-bank`, `check-scan-top` |
| control outputs known after reset (four-state) | none unknown | none unknown | `make check-xreset` |
| static IR drop | 1.0% partition, 2.0% top | rmc_bank 0.757% VDD, 0.863% VSS; rmc_top 1.566% VDD, 1.360% VSS | sign-off `ir`, `runs/010`, `runs/011` |
| idle power between frames | at most 15% of full load | 1.13% at TT (after the ECO stage) | `make check-idle-power` |
| routing, DRC, LVS | clean | no router marker at either level; routing and LVS pass at both; DRC passes on rmc_bank (49 of 242 windows) and has not finished on the final rmc_top | sign-off `routing`, `drc`, `lvs` |

## Open items

- Top slews: 24 pins over the 320 ps limit at SS, 10 at FF (worst 349.9 ps),
  most on one tie-low net of 24 loads across the input lanes that the
  flow's tie repair did not split; the next ECO round splits tie nets and
  repairs with more slew margin (`signoff/pending`, `runs/011`).
- Top DRC: the run on the final GDS had not finished when this was
  written (`build/signoff/top_drc`); the new M8 and M9 straps and the ECO
  stage's wiring have not been through the deck yet.
- The top's functional checks (`lock`, `design`, `bench`, `coverage`,
  `mutants`) ran on the same RTL before the ECO stage (`top_main`), the
  layout checks after it (`top_eco`); no single run of every check has been
  made on the final top yet.
- The ECO stage's make target stopped after writing its database (its script
  was edited while it ran, `runs/011`); the final stages were run by hand,
  and the committed script has not yet been run end to end.
- Hold margins are thin: +1.6 ps at FF at the top and flat, +4.4 ps in the
  partition alone.
- The output-bus ECO revision (`rmc_top_eco`, DR6) has not started.
- The partition is about 50% over the planned 26,000 cells at three taps,
  the least the tap count allows (`runs/001`).

Every miss that sign-off reports stands in `signoff/pending` with its figure
and cause. A check this project writes was seen to fail on a bad input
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
| `make ci` | the test command (what `.ci/run` calls): model tests, `signoff --only lock,design,bench,coverage,mutants` at both levels, both levels through global placement with their floorplan checks, `signoff --early` at both levels, the partition's views, the four-state reset check, every own check on its bad input (`make check-selftest`) and the SLVT share |
| `make place-bank`, `make place-top` | synthesis, floorplan and global placement of one level |
| `make final-bank`, `make final-top` | one level to GDS |
| `make eco-top`, `make eco-bank` | the ECO stage on a routed level (`flow/lib/eco.tcl`): registers far from their clock leaf moved to a near one, slew, setup and hold repaired against the extracted parasitics, the changed nets rerouted, then the final stages again |
| `make abstract-bank BANK_ABSTRACT_SOURCE=6_final` | the partition's LEF and one Liberty view a corner, each corner in its own session, from its extracted layout |
| `make signoff` | every level from a clean checkout to GDS with the top's ECO stage, `signoff run` at both levels, then `make own-checks` |
| `make own-checks` | the project's own scripts on the final layouts: four-state reset, pipeline depths, SLVT share, scan shift at both levels, flat timing, skew and insertion, the ECO's output budget and idle power |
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

`build/` is where every run writes. It is best made a link to a cache folder
outside the checkout.
