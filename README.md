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

Both levels end in **SIGNOFF PASS**, but the design is **not ready for
hand-off**: one of the project's own checks fails (below). The RTL is frozen
at commit `03a49f3` (`doc/plan.rst`, "RTL freeze").

- `rmc_bank` **signs off**: `signoff run signoff/rmc_bank.toml` ends in
  SIGNOFF PASS on its run D (`runs/010`, the flow of commit `7e05bce`).
- `rmc_top` was rebuilt on that partition (`runs/011`) and closed by the ECO
  stage on its routed layout (`runs/012`): one full run of
  `signoff run signoff/rmc_top.toml` on the final layout ends in
  SIGNOFF PASS (29 checks, DRC on 452 windows among them; flow of commit
  `795407d`, sign-off in `build/signoff/rmc_top`).
- The project's own checks pass on the final layouts but one: the new flat
  slew check (`make check-flat-slew`) finds 136 pins inside the partitions
  over the 320 ps slew limit at SS, up to 738.6 ps, at the first cells
  behind partition inputs that long top nets drive. The partitions' timing
  views carry no slew limit on their inputs, so neither the top's repair
  nor sign-off holds those nets (`runs/012`). Until that is closed the
  design is not ready for hand-off.

`signoff/pending` holds no row: sign-off finds no miss at either level.
What is still open is summarized under "Open items" below.

## Targets and results

Figures come from the runs named. The partition's come from its run D
(`runs/010`, flow of commit `7e05bce`, sign-off in `build/signoff/rmc_bank`).
The top's come from `runs/012`: routed with the flow of commit `7e05bce`
against run D's views (`runs/011`), then the ECO stage of commit `795407d`.
The flat checks read both final layouts. Layout figures rest on the SRAMs'
typical-only timing views with a 10% derate, so they are estimates, as is
power, in which each SRAM counts at its stated 6 or 1 mW.

| target | limit | measured | run |
|---|---|---|---|
| main clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 ns | rmc_bank +32.6 ps; rmc_top +51.2 ps; flat +28.4 ps | `runs/010`, `runs/012` |
| hold at FF, and in shift at every corner | 0 ps | rmc_bank +4.4 ps; rmc_top +1.3 ps at FF, +8.4 ps at TT and +21.8 ps at SS, the same in shift; flat +1.3 ps at FF in func, +10.2 ps in shift | `runs/010`, `runs/012` |
| throughput, eight lanes | at least 7.95 samples per cycle | 7.995 | bench `test=workload` |
| partition size | about 26,000 cells (limit 52,000) | 39,524 synthesized, 43,753 routed | `runs/001`, `runs/010` |
| top size | about 14,000 cells (limit 28,000) | 21,120 synthesized, 24,914 routed (19,130 without buffers and ties, as sign-off counts them) | `runs/011`, `runs/012` |
| die area | -- | rmc_bank 105.624 x 210.6 um (22,244 um2), rmc_top 474.336 x 468.72 um (222,331 um2) | `runs/010`, `runs/012` |
| read address to rotated output | at most 13 cycles | 10 stages to the FIFO, 11 to the port | `make check-depth` |
| unit pin to partition port | at most 5 cycles | streams 2 each way, ring to cfg_in 4, cfg_out to ring 5 | `make check-depth`, `runs/004` |
| partition utilization | 54% on the final layout | 52% routed | `runs/010` |
| channels between partitions | at most 12 um | 12 um | floorplan check |
| SLVT share | at most 32% | rmc_bank 24.0%, rmc_top 1.1%, whole unit 22.5% (routed) | `make check-vt-bank`, `check-vt-top`, `runs/012` |
| line and branch coverage | 90% | rmc_top 99.1% and 98.6%; rmc_bank 99.3% and 98.4% | sign-off `coverage`, `runs/007`, `runs/012` |
| mutants (all, control) | 26 of 30, 14 of 20 | rmc_top 27 and 20; rmc_bank 28 and 19 | sign-off `mutants`, `runs/007`, `runs/012` |
| skew, insertion delay over all registers | 100 ps, 595 ps | flat, over all registers: SS 71.6 ps skew and 559.9 ps insertion, FF 69.5 and 389.3 ps | `make check-clock-tree`, `runs/012` |
| flat timing across the hierarchy | met | passes in all six sessions (func and shift at SS and FF, shift also with `scan_en` free); setup +28.4 ps, hold +1.3 ps at FF | `make check-flat-timing`, `runs/012` |
| slew over the flat design, partitions' cells included | 320 ps (the cells' Liberty limit) | **missed**: 136 pins over at SS, up to 738.6 ps, and 42 at FF, all at the first cells behind partition inputs | `make check-flat-slew`, `runs/012` |
| ECO output delay 550 ps on the base layout | met | met by 40.8 ps on `m_axis_*` (-28.1 ps in `runs/009`, on an earlier layout and with the port reference taken over all registers) | `make check-eco-budget`, `runs/012` |
| scan shift through every chain | every bit | every bit of all 10 top chains (after the ECO stage) and all 4 partition chains | `make check-scan-bank`, `check-scan-top` |
| control outputs known after reset (four-state) | none unknown | none unknown | `make check-xreset` |
| static IR drop | 1.0% partition, 2.0% top | rmc_bank 0.757% VDD, 0.863% VSS; rmc_top 1.566% VDD, 1.360% VSS | sign-off `ir`, `runs/010`, `runs/012` |
| slew, capacitance and fanout (sign-off `electrical`) | Liberty limits, fanout 32 | met at both levels; rmc_top worst slew 291.0 ps at SS | sign-off `electrical`, `runs/010`, `runs/012` |
| idle power between frames | at most 15% of full load | 1.13% at TT | `make check-idle-power`, `runs/012` |
| routing, DRC, LVS | clean | no router marker at either level; routing, DRC and LVS pass at both (DRC on the windows sign-off draws: 49 of 242 in rmc_bank, 452 of 2,256 in rmc_top) | sign-off `routing`, `drc`, `lvs`, `runs/010`, `runs/012` |

## Open items

- Slew into the partitions: `make check-flat-slew` fails with 136 pins over
  the 320 ps limit at SS (up to 738.6 ps at `u_bank_7/hold9458/A`, behind
  `scan_in[0]`) and 42 at FF, all at the hold buffers right behind
  partition inputs driven by long top nets (`scan_in`, `cfg_in_*` and the
  `frame_*` broadcasts). The partition's views, written by
  `write_timing_model`, carry no slew limit on their inputs, so neither the
  top's repair nor sign-off's `electrical` holds those nets, and the
  partition's own run assumed a BUFx4 on each input. The views can now
  carry the kit's 320 ps limit on their inputs (`BANK_VIEW_INPUT_SLEW`,
  off by default). In a trial of the top's global-route stage on such
  views, repair put 279 buffers on 128 nets with no overflow and no loss of
  setup slack (`runs/012`). Next step: set that limit and rebuild the top
  from its clock tree stage.
- Hold margins are thin: +1.3 ps at FF at the top and flat, +4.4 ps in the
  partition alone.
- `make eco-top` as committed runs the ECO, the final stages, the Vt swap
  and the final stages again. The final layout came from exactly those
  steps, run as `make eco-top` before the swap step was added to it and
  `make eco-swap-top` after (`runs/012`).
- The output-bus ECO revision (`rmc_top_eco`, DR6) has not started.
- The partition is about 50% over the planned 26,000 cells at three taps,
  the least the tap count allows (`runs/001`).

Every miss that sign-off reports stands in `signoff/pending` with its figure
and cause; today it holds none. A check this project writes was seen to fail on a bad input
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
| `make eco-top`, `make eco-bank` | the ECO stage on a routed level (`flow/lib/eco.tcl`): registers far from their clock leaf moved to a near one, tie cells split by load, slew, setup and hold repaired against the extracted parasitics, the changed nets rerouted and the final stages run; then `make eco-swap-*` |
| `make eco-swap-top`, `make eco-swap-bank` | the stage's last step (`flow/lib/eco_swap.tcl`): on the extracted layout, drivers of pins over 95% of the slew limit take the SLVT flavour of their cell (no wire changes), then the final stages again |
| `make abstract-bank BANK_ABSTRACT_SOURCE=6_final` | the partition's LEF and one Liberty view a corner, each corner in its own session, from its extracted layout |
| `make signoff` | every level from a clean checkout to GDS with the top's ECO stage, `signoff run` at both levels, then `make own-checks` |
| `make own-checks` | the project's own scripts on the final layouts: four-state reset, pipeline depths, SLVT share, scan shift at both levels, flat timing, skew and insertion, the ECO's output budget, flat slew and idle power |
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
