rmc_top: second ECO round (tie nets, slews) and the full sign-off run
======================================================================

The ECO stage of ``runs/011`` left ``electrical`` open on the top with 24
pins over the 320 ps slew limit at SS and 10 at FF (worst 349.9 ps at FF).
This round changed the stage (``flow/lib/eco.tcl``, ``Makefile``) and ran
it again from the same routed layout before any ECO
(``5_route_pre_eco.odb``) and that layout's extracted parasitics.

Causes
------

Tie nets
    ``net14``, ``net15`` and ``net16`` are each driven by one TIELOx1 in
    ``u_frame_seq`` and tie 24 gate inputs across the eight input lanes.
    The floorplan stage's tie repair did run (``RSZ-0042 Inserted 25 tie
    TIELOx1_ASAP7_75t_L instances``) but runs before the synthesis buffers
    are removed, so a tie that drove one buffer came to drive that buffer's
    24 loads. No repair of slew touches a constant net.

Gate outputs
    The repair in the ECO read the extracted parasitics and nothing else.
    A net that the repair changes loses its extracted values, and OpenROAD
    then estimated it with no wire at all (``EST-0027 no estimated
    parasitics. Using wire load models.``). Buffered and resized nets such
    as ``u_frame_seq/_2118_/Y`` looked repaired and came out of routing at
    335 ps. A trial on the same layout (both settings, margin 20%) showed
    the difference on that pin after repair: 279.6 ps with no wire estimate,
    251.8 ps with placement estimates for the changed nets, against 330.1
    ps before.

Changes
-------

- Each tie cell that drives more than one load is split with
  ``repair_tie_fanout``, one tie beside each load; ties with one load are
  held as they are.
- ``estimate_parasitics -placement`` comes first and the extracted
  parasitics are read over it, so every net keeps its extracted values
  until the repair changes it, and a changed net is then estimated from its
  placement.
- Slew repair in the ECO aims 20% inside the limit (``ECO_SLEW_MARGIN``),
  against 10% in the flow.

The first run of the changed stage stopped at the repair::

    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 218 EST-0104

The clock-outlier moves and the tie split had changed nets after the
estimate, and the estimator refuses to start an incremental repair with
changes pending. The moves and the split now come first, and the estimate
and the extracted parasitics are read after them.

The ECO round
-------------

``make eco-top NUM_CORES=8`` with the committed stage, from the same
``5_route_pre_eco.odb`` as ``runs/011``::

    [INFO FLW-0956] 6 registers moved to a nearer clock leaf.
    [INFO RSZ-0042] Inserted 72 tie TIELOx1_ASAP7_75t_L instances.
    [INFO FLW-0958] 3 tie cells split by load.
    before the repair: setup 39.1 ps, hold -18.6 ps
    [INFO RSZ-0034] Found 138 slew violations.
    [INFO RSZ-0039] Resized 79 instances.
    [INFO RSZ-0038] Inserted 75 buffers in 68 nets.
    [INFO RSZ-0032] Inserted 259 hold buffers.
    [INFO FLW-0951] ECO: 406 cells added, 192 resized or moved, 3 removed; 694 nets lost their wires.

Detailed routing of the 694 nets went from 3,760 markers to 0 in four
iterations (54 min at 8 threads, 12.3 GB at its peak), with no antenna
violation. The slew repair now found 138 pins against 94 before, since it
aimed 20% inside the limit.

The final stages' extraction then still showed one pin over the limit at
SS, ``u_frame_seq/_2151_/Y`` at 326.3 ps: an INVx6 in RVT that drives
``frame_phase_rate[6]`` to a partition. The stage now ends with a second
step, ``flow/lib/eco_swap.tcl`` (``make eco-swap-top``), on the extracted
layout: every driver of a pin over 95% of the 320 ps limit takes the SLVT
flavour of its own cell. The flavours of an ASAP7 cell differ only in the
threshold-voltage layer (the LEF macros of ``INVx6_ASAP7_75t_R`` and
``_SL`` differ in that layer alone), so no cell moves and no wire changes;
the final stages then run again::

    before the swap: setup 38.3 ps, hold 8.1 ps
    [INFO FLW-0967] u_bank_3/frame_phase_rate[6] (456.0 ps): u_frame_seq/_2151_ from INVx6_ASAP7_75t_R to INVx6_ASAP7_75t_SL
    [INFO FLW-0968] 115 drivers took the SLVT flavour of their cell.
    [INFO FLW-0969] 252 pins still over 304.0 ps.
    after the swap: setup 38.3 ps, hold 8.1 ps

The limit in that step is set on the whole design, so it also covers the
partitions' input pins, whose timing views carry no limit of their own. All
115 swaps were made for such pins, ``u_frame_seq/_2151_`` among them, and
252 pins stayed over 304 ps, nearly all of them partition inputs that a
faster driver alone does not bring down (the worst ``u_bank_7/scan_in[0]``
at 738.5 ps). ``make eco-top`` runs both steps; this round ran the first,
the final stages, then ``make eco-swap-top``, which is the same sequence.

Slew into the partitions
------------------------

That step showed what sign-off does not judge: a partition's Liberty view,
written by ``write_timing_model``, puts no ``max_transition`` on its input
pins, so neither the top's repair nor sign-off's ``electrical`` holds the
slew of a top net at a partition's pin. A new own check,
``make check-flat-slew`` (``scripts/flat_timing.tcl``), judges every pin of
the flat design, the partitions' cells included, against its Liberty limit.
It fails on the final layouts::

    FAIL flat-slew: slow/func: 136 pins over the slew limit (136 inside the partitions) up to 738.6 ps; fast/func: 42 pins over the slew limit (42 inside the partitions) up to 728.7 ps

Every pin over the limit is the input of a partition's hold buffer right
behind one of its input pins (``u_bank_7/hold9458/A`` behind ``scan_in[0]``
at 738.6 ps, the others behind ``cfg_in_*`` and the ``frame_*``
broadcasts). The partition was signed off with its inputs driven by a
BUFx4 (its SDC), so these slews lie outside what its own run judged. The
fix is in the partition's views: their input pins are to carry the kit's
320 ps limit, so that the top's repair buffers those nets from the clock
tree stage on, and the top is then rebuilt from that stage. That rebuild
has not run; the miss stays open. ``make selftest-flat-slew`` shows the
check failing on the flat-timing bad case (16 pins inside the partitions,
up to 3,905.4 ps at SS).

Sign-off of the final top
-------------------------

One full run, ``signoff run signoff/rmc_top.toml -j 11 --record`` on the
final layout (``build/signoff/rmc_top``), every check included::

    PASS  electrical   19 of 19 items passed
    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed, 4714 s
            note: the deck ran on 452 of the die's 2256 windows; --seed draws others
    SIGNOFF PASS rmc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first full run had been started with the ``electrical`` row of
``runs/011`` still in ``signoff/pending``; sign-off failed that row because
nothing failed under it any more (``nothing fails under the pending row
rmc_top:electrical:slew/*: remove the row``). The row was removed and the
run started again from an empty folder. An earlier run on the layout
between the ECO and the swap showed the single slew pin
(``u_frame_seq/_2151_/Y 0.3263 ns``) and was stopped once the swap step
was written.

Figures: setup +51.2 ps at SS (``s_axis_tvalid[7]`` to an input slice
register), hold +1.3 ps at FF, +8.4 ps at TT and +21.8 ps at SS, the same
in shift; worst slew 291.0 ps at SS; clock-pin slew 50.6 ps at TT; IR drop
1.566% on VDD and 1.360% on VSS; no DRC marker outside the rules that stock
blocks break too; routing, LVS, gatesim, equivalence, coverage (99.1% of
lines, 98.6% of branches), mutants (27 of 30 and 20 of 20) and the bench
(7.995 samples per cycle) pass.

The project's own checks on the final layouts (``make own-checks``):

- flat timing passes in all six sessions: setup +28.4 ps at SS, hold +1.3
  ps at FF in func; shift hold +34.2 ps at SS and +10.2 ps at FF, and +1.3
  ps at FF with ``scan_en`` free.
- skew and insertion over all registers: 71.6 ps and 559.9 ps at SS, 69.5
  ps and 389.3 ps at FF.
- the 550 ps output delay on ``m_axis_*`` is met by 40.8 ps.
- scan shift passes through all ten top chains and the four partition
  chains; the four-state reset check and the pipeline depths pass.
- SLVT share: 1.1% at the top (281 of 24,914 cells), 24.0% in the
  partition, 22.5% for the unit.
- idle power between frames: 1.13% of full load at TT.
- flat slew fails, as above: 136 pins at SS and 42 at FF.

=====================  ==============  ==================
figure                 runs/011 ECO    this round
=====================  ==============  ==================
cells                  24,797          24,914
cell area              3,446 um2       3,459 um2
setup at SS            +51.0 ps        +51.2 ps
hold at FF             +1.6 ps         +1.3 ps
slew pins over at SS   24              0
flat slew pins at SS   not measured    136
IR drop VDD, VSS       1.566%, 1.360%  1.566%, 1.360%
power                  718.2 mW        718.2 mW
router markers         0               0
DRC                    not finished    pass, 452 windows
=====================  ==============  ==================

These figures rest on the SRAMs' typical-only timing views through the
partition's views, so they are estimates, and so is the power.

Trial: partition views with an input slew limit
-----------------------------------------------

``flow/rmc_bank/abstract.tcl`` can now give every input pin of the
partition's views a ``max_transition`` (``BANK_VIEW_INPUT_SLEW``, in ps;
empty by default, which leaves the views as written, so the layouts above
rebuild unchanged; ``make abstract-bank`` left the three views byte for byte
as they were). Views with 320 ps (``FLW-0972 195 input pins and buses ...
limited to 320 ps of slew`` at each corner) were written to
``build/trial/views``, and the top's global-route stage (``do-5_1_grt``,
8 threads) ran on them from a copy of the clock-tree database of
``runs/011``. The clock tree stage itself was not run again: it repairs
timing only, and the views differ in the limit alone. Against the stage of
``runs/011``:

====================================  ============  ============
global route stage                    runs/011      with limits
====================================  ============  ============
slew violations that repair found     92            129
buffers inserted by that repair       33 in 91 nets 279 in 128 nets
setup WNS after repair                +50.24 ps     +50.24 ps
hold buffers                          70            71
overflow                              none          none
====================================  ============  ============

Repair left no slew violation by its global-route estimate, and the 246
extra buffers cost no overflow and no setup slack. Detailed routing, the
ECO stage and sign-off have not run on it: the next step is the top rebuilt
from its clock tree stage with ``BANK_VIEW_INPUT_SLEW = 320``, then
``make check-flat-slew`` on the result.
