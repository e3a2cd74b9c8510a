Release run: every level from a clean checkout, repeated
=========================================================

The machine of ``runs/026`` was replaced before the revision's verdict,
and a repeat started from a clean clone of ``50fdb59`` in the next working
session was lost the same way before it gave a verdict. ``make release``
(``make signoff`` with ``SIGNOFF_FLAGS=--release``) therefore ran once more
from a clean clone of commit ``1d60410`` (the flow of ``5d721d4``; only run
records differ) in a folder of its own, with ``build/`` an empty folder on
``/var/cache``, at the flow's pinned thread counts: eight for both levels
and the top's ECO stage, six for the revision. It started at 15:25 on a
machine whose detailed routing ran about 1.7 times slower than that of
``runs/026``.

The partition
-------------

Synthesis to the final report took until 16:13 (detailed routing 27
minutes, against 16 in ``runs/026``). The flow prints the SHA-1 of each
stage's database; every one equals that of ``runs/026``::

    3_3_place_gp   4973645e39c0344b4777    4_1_cts    72d539a203cad91b3115
    5_1_grt        054fa3647d767715964b    5_2_route  6742060241860a915f42

Its sign-off with the release bars ran beside the top's flow at six jobs
(``build/signoff/rmc_bank``, 16:18 to 16:47)::

    SIGNOFF PASS rmc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup_slack_ns=0.047242 hold_slack_ns=0.011411 die_area_um2=21343 power_mw=88.359
    cell_area_um2=5541.7 core_area_um2=21009 synth_cells=39524 bench_samples_per_cycle=7.995
    PASS lock 2 of 2; PASS goals 1 of 1; PASS record 20 of 20

These are the figures of ``runs/022``, ``runs/025`` and ``runs/026``. The
two mutants that survive are the ones argued equivalent in ``runs/013``
(survivor 20 of all, survivor 97 of the control mutants).

Four more draws of the partition's DRC windows
----------------------------------------------

Sign-off's DRC runs the deck on 47 of the partition's 231 windows of 10 um,
drawn by a seed. While the top was built, ``signoff run
signoff/rmc_bank.toml --only drc --seed N -j 4`` ran for seeds 1 to 4 on
this run's partition, each in a folder of its own outside the build folder
(these runs are no sign-off)::

    seed 1   PASS  drc  3 of 3 items passed, 801 s
    seed 2   PASS  drc  3 of 3 items passed, 900 s
    seed 3   PASS  drc  3 of 3 items passed, 743 s
    seed 4   PASS  drc  3 of 3 items passed, 659 s

How far the five draws overlap was not counted, so the windows that none
of them drew are not known; at most 235 window runs of 231 windows were
made.

The top
-------

Synthesis started at 16:18, placement ended at 16:33, the clock tree at
16:38 and global routing at 16:47. Detailed routing took 52 minutes (to
17:39), with 9,017 markers after its first pass, then 1,004, 585 and 7,
and none after its fifth, as in ``runs/026``. The
final stages ended at 17:48. The ECO stage (17:48 to 18:36) repeated
``runs/026`` and ``runs/024``: 117 cells added, 63 resized or moved and 3
removed on 163 nets, router markers 618, 112, 85 and 0. The Vt swap and
its final stages ended at 18:49, when the top's sign-off with the release
bars (six jobs, ``build/signoff/rmc_top``) and the revision's flow (six
threads) started side by side.

The top's sign-off ended at about 20:50, its DRC alone taking 112
minutes (442 of 2,209 windows at six jobs)::

    SIGNOFF PASS rmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    setup_slack_ns=0.039301 hold_slack_ns=0.014851 die_area_um2=2.1446e+05 power_mw=718.78
    cell_area_um2=3692.3 synth_cells=21120 wire_length_um=3.7302e+05
    ir: drop/VDD 1.787 % (at most 2), drop/VSS 1.6651 % (at most 2)
    clocks: slew/func/TT 27.432 ps (at most 60); port skew at SS 19.6 ps (at most 50), mean 552 ps
    PASS lock; PASS goals 2 of 2; PASS record 21 of 21

These are the figures of ``runs/024``. ``make own-checks`` then began on
the top.

The revision
------------

The revision (``make eco-revision`` at six threads) was built from 18:49
to 20:15, beside the top's sign-off. Its script's log repeats that of
``runs/024``::

    [INFO FLW-0998] 24 buffers removed from 8 m_axis_tready inputs.
    [INFO FLW-0991] 344 m_axis_* pins on M7 from x = 408.208 to 466.000 um on the north edge
    [INFO FLW-0996] ECO: 16 cells added, 112 moved, 103 resized in place, 24 removed;
                    0.46% of the base's 27546 cells added or moved; 360 port nets and 340 others to route.

Detailed routing went from 1,040 markers after its first pass to none
after its sixth.

With the top's sign-off still at its DRC windows, which made its end
about 20:50 and the make's own sign-off of the revision due only after the
top's own checks, the revision's sign-off with the release bars was started
at 20:17 by hand in the same clean clone, with the command that ``make
signoff`` gives it, nine jobs and a folder of its own
(``build/signoff/rmc_top_eco_early``), so that its verdict came within the
working session.

The make stopped by mistake
---------------------------

To keep the make from starting a second sign-off of the revision beside
the one already running, a shell loop was started at 20:55 to stop any
process whose command line held the make's ``signoff run`` of the
revision at twelve jobs. The make's recipe is one shell command that holds
that text too, so the loop stopped the recipe's shell instead
(``make[1]: *** [Makefile:297: signoff] Terminated``). ``make own-checks``,
its child, went on to its end and wrote into the same log. The make started
nothing after it, so ``make own-checks-eco`` was started by hand at 20:57
in the same clone, as the recipe starts it, with its log and status in
``build/signoff/own_checks_eco.log`` and ``.status``. This run is therefore
the commands of ``make release`` from a clean checkout, not one
uninterrupted ``make release``; ``runs/026`` ran the same recipe
uninterrupted up to the machine change.

``make handoff`` of both revisions was started at 20:57 beside these, at a
lower priority.

Hand-off views
--------------

``make handoff HANDOFF_REVISIONS="rmc_top rmc_top_eco"`` (both revisions,
now the default) ran from 20:57 to 21:12 on this run's layouts. Every
view was read back in a fresh session::

    PASS handoff-check rmc_bank LEF and Liberty
    PASS handoff-check rmc_top LEF and Liberty                                 (base, then revision)
    PASS handoff-check rmc_top func constraints, netlist and parasitics       (base, then revision)
    PASS handoff-check rmc_top shift constraints, netlist and parasitics      (base, then revision)
    PASS handoff: 25 files in build/handoff/MANIFEST

The 25 files are, for each revision, the GDS (112.7 MB), LEF, Liberty at
SS, TT and FF, netlist, SPEF and the SDC of ``func`` and ``shift``; the
partition's LEF and Liberty at the three corners; and the pin orders of
both revisions (835 pins each) and of the partition (264 pins). The
revision's order starts with ``m_axis_tvalid[0]`` on M7 at x = 408.208 um
on the north edge. None of these files is committed.

The own checks
--------------

``make own-checks`` on the base (the make's child, which ran to its end
after the recipe's shell was stopped; 20:50 to 21:50) passed every check::

    PASS floorplan rmc_bank: utilization 54.3% of 21009 um2 (allowed 53.2 to 54.8%), aspect 2.004 to 1
    PASS floorplan rmc_top: channels 11.93 um (at most 12), spine 29.88 um, M7 corridor kept free
    PASS xcheck: control outputs known from 10 cycles after each reset
    PASS depth rmc_top; PASS depth rmc_bank
    PASS vt rmc_bank; PASS vt rmc_top
    PASS scan-bank 4 chains shift exactly, longest 1089 flops
    PASS scan-top 10 chains shift exactly, longest 4355 flops
    PASS flat-timing: slow/func: setup 18.9 ps, hold 26.7 ps; fast/func: hold 11.3 ps;
         slow/shift: setup 702.1 ps, hold 48.6 ps; fast/shift: hold 19.3 ps;
         slow/shift-free: setup 341.0 ps, hold 26.7 ps; fast/shift-free: hold 11.3 ps
    PASS clock-tree: slow/func: insertion 570.5 ps, skew 71.2 ps; fast/func: insertion 409.2 ps, skew 76.8 ps
    PASS eco-budget: slow/func: m_axis slack 249.8 ps
    PASS flat-slew: slow/func: worst slew 274.3 ps; fast/func: worst slew 221.0 ps
    PASS idle-power at SS: 6.94% of full load (limit 15%); 1.19% at TT

These are the figures of ``runs/024``.

``make own-checks-eco`` on the revision (started by hand, 20:57)::

    PASS xcheck; PASS depth rmc_top and rmc_bank; PASS vt rmc_top (the revision's netlist)
    PASS scan-top 10 chains shift exactly, longest 4355 flops
    PASS flat-timing: slow/func: setup 0.4 ps, hold 26.8 ps; fast/func: hold 11.3 ps;
         slow/shift: setup 702.1 ps, hold 48.6 ps; fast/shift: hold 19.3 ps;
         slow/shift-free: setup 341.0 ps, hold 26.8 ps; fast/shift-free: hold 11.3 ps
    PASS clock-tree: slow/func: insertion 569.9 ps, skew 71.2 ps; fast/func: insertion 408.6 ps, skew 76.8 ps
    PASS flat-slew: slow/func: worst slew 274.3 ps; fast/func: worst slew 221.0 ps
    PASS idle-power at SS: 6.95% of full load (limit 15%); 1.19% at TT

Its status file reads 0. The flat timing holds the revision's own SDC (550
ps on the ``m_axis_*`` outputs, 450 ps on ``m_axis_tready``); its worst
setup path is the tready path that sign-off read at +0.4 ps. These are the
figures of ``runs/025``, and the idle power, which that run did not reach,
is 6.95% at SS.

The revision's sign-off
-----------------------

The run started by hand at 20:17 (``build/signoff/rmc_top_eco_early``,
nine jobs, the release bars) ended at about 21:40, its DRC taking 80
minutes of it::

    SIGNOFF FAIL rmc_top_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults
    ERROR record  0 of 1 items passed
            error run: runs/signoff.csv has no row for rmc_top_eco: run once with --record, and commit it
    setup_slack_ns=0.000446 hold_slack_ns=0.014021 die_area_um2=2.1446e+05 power_mw=719.43
    cell_area_um2=3702.1 wire_length_um=4.4953e+05 eco_changed_pct=0.46468
    slack: setup/func/SS 0.446 ps, m_axis_tready[5] to u_out_edge_5/u_slice/skid_data[5]
           output_setup/func/SS 156.05 ps, u_out_edge_7/u_slice/m_data[29] to m_axis_tdata[253]
           hold/func/FF 14.0 ps; hold/func/SS 26.8 ps
    frozen: ports, logic, clock_tree, outline: 0 changes each
    goals: bench_samples_per_cycle 7.995; die_area_um2 2.1446e+05; eco_changed_pct 0.46468 (at most 5)
    ir: drop/VDD 1.787 %, drop/VSS 1.6656 % (at most 2)
    routing, drc (442 of 2,209 windows), lvs: pass
    mutants: survivors 11, 21 and 22 of all, as argued in runs/013

Every check that judges the revision passed. ``record`` holds a run's main
figures within 2% of ``runs/signoff.csv``, and the file had no row for
``rmc_top_eco``, since no earlier sign-off of the revision had reached its
end (``runs/025``, ``runs/026``). The rows were then written from the same
layout by ``signoff run signoff/rmc_top_eco.toml --record --only ...``
(eighteen groups, without drc, mutants, rtl, gatesim, coverage and the
rest, ``build/signoff/rmc_top_eco_record``, 21:44 to 21:56): all 18
passed, and 20 figures were written to ``runs/signoff.csv``, equal to the
full run's (setup 0.000446 ns, hold 0.014021 ns, power 719.434 mW,
eco_changed_pct 0.464677). They are committed with this record. A full run with the release bars on those rows has not been made:
at about 80 minutes it would not have ended within the working session.
So the revision is not signed off, and release 1.0 is not made.

Summary
-------

With the release bars, from a clean checkout of the flow of ``5d721d4``:
``rmc_bank`` SIGNOFF PASS (29 passed), ``rmc_top`` SIGNOFF PASS (30
passed), every own check on both passes; ``rmc_top_eco`` SIGNOFF FAIL on
``record`` alone (30 passed), every own check on it passes. Open: a full
sign-off of the revision with the release bars on the recorded rows, and
with it release 1.0.

These figures rest on the SRAMs' typical-only views, so the timing, power
and drop figures are estimates.
