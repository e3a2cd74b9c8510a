Release run on the stage graph
==============================

``make release`` ran from a clean clone of commit ``e1adf1c``, the first
commit with the stage graph of ``flow.mk``, with ``build/`` an empty folder
on ``/var/cache``. It started at 22:42:50 on a machine that placed and
routed at the speed of the machine of ``runs/027``. The graph ran at
``make -j4`` with the thread counts of ``runs/027`` (eight for both levels
and the top's ECO, six for the revision).

Every stage prints the SHA-1 of what it made when it ends, and its stamp
keeps them. Those of the databases were compared with the build of
``runs/027``, which was still on the machine.

The partition
-------------

================  =========  ==========  ==========================================
stage             start      minutes     database (SHA-1), against ``runs/027``
================  =========  ==========  ==========================================
bank-synth        22:42:50   3.0         ``1_synth.odb`` 5770526a, equal
bank-floorplan    22:45:49   1.6         ``2_floorplan.odb`` ea05b79f, equal
bank-place        22:47:22   8.7         ``3_place.odb`` 290b905b, equal
bank-cts          22:56:02   3.3         ``4_cts.odb`` 72d539a2, equal
bank-route        22:59:19   35.5        ``5_route.odb`` 03c6cdb1, equal
bank-final        23:34:47   4.4         ``6_final.odb`` 4a27c9d6, equal
bank-views        23:39:08   2.2         the four views, equal
================  =========  ==========  ==========================================

The synthesized netlist (``1_2_yosys.v``) differs from that of ``runs/027``
only in the checkout's path, which synthesis writes into each ``src``
attribute, and the final SPEF only in its ``*DATE`` line. ``strmcmp`` finds
the two GDS files equal.

The partition's sign-off with the release bars started as soon as its final
layout existed (23:39, six jobs) and took 34 minutes beside the top's
flow::

    SIGNOFF PASS rmc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup_slack_ns=0.047242 hold_slack_ns=0.011411 die_area_um2=21343 power_mw=88.359
    cell_area_um2=5541.7 synth_cells=39524 bench_samples_per_cycle=7.995
    PASS goals 1 of 1; PASS record 20 of 20

These are the figures of ``runs/022`` to ``runs/027``.

The top
-------

================  =========  ==========  ==========================================
stage             start      minutes     database (SHA-1), against ``runs/027``
================  =========  ==========  ==========================================
top-synth         23:41:17   1.7         ``1_synth.odb`` 58bd5d14, equal
top-floorplan     23:43:01   2.0         ``2_floorplan.odb`` 08059957, equal
top-place         23:45:01   12.0        ``3_place.odb`` 24fc8000, equal
top-cts           23:56:58   5.6         ``4_cts.odb`` 0a1452cb, equal
top-route         00:02:35   60.7        ``5_route_pre_eco.odb`` ad8b2a47, equal
top-final         01:03:15   9.3         ``6_final_pre_eco.spef`` equal
top-eco           01:12:33   52.6        ``5_route_eco.odb`` fc2ab056, equal
top-swap          02:05:09   12.4        ``6_final.odb`` 9d67d8c0, equal
================  =========  ==========  ==========================================

``runs/027`` kept no copy of the top's extracted layout before its ECO, so
``6_final_pre_eco.odb`` has nothing to be compared with. Its SPEF equals
the copy that ``runs/027`` kept for the ECO, and the ECO's database after
its fill equals the one whose SHA-1 the flow printed in ``runs/027``. The
ECO's log repeats that of ``runs/024`` to ``runs/027``::

    [INFO FLW-0951] ECO: 117 cells added, 63 resized or moved, 3 removed; 163 nets lost their wires.

The final SPEF differs from that of ``runs/027`` only in its ``*DATE``
line, and the netlist is equal. The top took 156 minutes from synthesis to
its Vt swap, five more than in ``runs/027``, where it also wrote a GDS
before its ECO that nothing reads; the graph writes the top's GDS once,
after the swap.

At 02:17:31 the revision's flow (six threads), the top's sign-off with the
release bars (five jobs) and the top's own checks started side by side.

Content keys in a new checkout
------------------------------

Once the top's Vt swap had ended, a second clone of ``e1adf1c`` in another
folder was given the same ``build/`` (a link to the run's folder) while the
run went on. ``make -n release`` there redid no flow stage of either level,
and listed only the stages that had not ended::

    stage revision: would run (missing; key e303ef222785bc131697a369612495a6a9a2875b)
    stage signoff-revision: would run (an upstream stage runs first)
    stage own-checks: would run (missing; key 40f4cb20bdae01afe4ef5a199c557c3003bad38e)
    stage own-checks-eco: would run (an upstream stage runs first)
    stage signoff-top: would run (missing; key 7dd1c71319db18739407f7db4a10373a6851f199)
    stage handoff: would run (an upstream stage runs first)

The keys are those that the run printed, so the new checkout's dates and
folder play no part. With one blank line added to
``flow/rmc_top/cts_post.tcl``, the same command gave the top's clock tree
stage and every stage after it, and nothing of the partition::

    stage top-cts: would run (changed; key 861b62e850539ae24ad354c63471db038275a177)
    stage top-route: would run (an upstream stage runs first)
    ...
    stage handoff: would run (an upstream stage runs first)

An earlier trial, with a blank line added to ``flow/rmc_bank/grt_pre.tcl``
while the top was placed, gave the partition's routing stage and
everything after it. ``make stages`` without the release bars lists the
partition's sign-off as changed, since ``SIGNOFF_FLAGS`` is part of a
sign-off stage's key. ``scripts/stage.sh selftest`` (in ``make
check-selftest``) checks the same logic on a scratch folder, a failing and
an unfinished stage among its cases.

Own checks of the base
----------------------

``make own-checks`` ran from 02:17 to 03:16 beside the revision's flow and
the top's sign-off, and all 13 targets passed with the figures of
``runs/027``::

    PASS utilization: 54.3% of 21009 um2 from routed cells (target 54%, allowed 53.2 to 54.8%)
    PASS channel widths: 11.93, 11.93, 11.93, 11.93, 11.93, 11.93 um (at most 12)
    PASS xcheck: control outputs known from 10 cycles after each reset
    PASS scan-bank 4 chains shift exactly, longest 1089 flops
    PASS scan-top 10 chains shift exactly, longest 4355 flops
    PASS flat-timing: slow/func: setup 18.9 ps, hold 26.7 ps; fast/func: hold 11.3 ps; ...
    PASS clock-tree: slow/func: insertion 570.5 ps, skew 71.2 ps; fast/func: insertion 409.2 ps, skew 76.8 ps
    PASS eco-budget: slow/func: m_axis slack 249.8 ps
    PASS flat-slew: slow/func: worst slew 274.3 ps; fast/func: worst slew 221.0 ps
    PASS idle-power at SS: 6.94% of full load (limit 15%)

The revision
------------

The revision's script logged what it logged in ``runs/024`` to
``runs/027``::

    [INFO FLW-0996] ECO: 16 cells added, 112 moved, 103 resized in place, 24 removed;
                    0.46% of the base's 27546 cells added or moved; 360 port nets and 340 others to route.

The revision's stage ran from 02:17:31 to 03:34:59 (77 minutes) beside
the top's sign-off and own checks. Its ``6_final.odb`` (b885df2a) and
netlist equal those of ``runs/027``, its SPEF differs only in ``*DATE``,
and ``strmcmp`` finds its GDS equal, as it does the top's. At 03:34:59 the
revision's sign-off with the release bars (six jobs) and its own checks
started beside the top's sign-off.

The top's sign-off
------------------

The top's sign-off with the release bars ran from 02:17:31 to 04:19 (122
minutes at five jobs, DRC alone about 100 of them on 442 of 2,209
windows)::

    SIGNOFF PASS rmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    setup_slack_ns=0.039301 hold_slack_ns=0.014851 power_mw=718.78 cell_area_um2=3692.3
    PASS goals 2 of 2; PASS record 21 of 21

These are the figures of ``runs/024`` and ``runs/027``.

Stopped at the end of the session
---------------------------------

The working session ended at about 04:25, while the revision's sign-off
(started 03:34:59) and its own checks were running, so the make was
stopped there and gives no verdict on the revision yet. The revision's own
checks had passed flat timing before the stop (setup +0.4 ps at SS,
``m_axis_tready`` at 450 ps, hold +11.3 ps at FF, every session met), as
in ``runs/027``. Nothing that ended was lost: the stamps of the 16 flow
stages, the two sign-off runs and the base's own checks stand, so
``make release`` at ``e1adf1c`` on the kept ``build/`` redoes only
``signoff-revision``, ``own-checks-eco`` and ``handoff``. That resumption,
the revision's verdict and the release are still to come.

The critical path so far: the partition 58 minutes, the top to its Vt swap
156, the revision 77; the revision's sign-off at six jobs is expected to
take about 110 on this machine (80 at nine jobs in ``runs/027``).

Resumed on the kept build
-------------------------

The next working session found the run's ``build/`` in place under
``/var/cache``, with the stamps of the 16 flow stages, both base sign-offs
and the base's own checks. A fresh clone of ``e1adf1c`` was given that
folder as its ``build/``, and ``make -n release`` there listed three
stages and nothing else::

    stage own-checks-eco: would run (missing; key 6f51ce867e4361e120c1587116991d4d93d3f232)
    stage signoff-revision: would run (missing; key a040a9b62c2ccf078c0b3df675c19a4dd3165a93)
    stage handoff: would run (missing; key d85f3e0c84a4025013f56cd53749336af2a7df90)

No flow stage and no base sign-off was on the list, so nothing of the
base's verdict was redone. ``make release ECO_SIGNOFF_JOBS=8`` started at
05:03:32. The top's sign-off had ended, so the revision's sign-off took
eight jobs in place of six; the job count is part of that stage's key
(``a040a9b6`` at six, ``8be051ba`` at eight), and it changes no layout and
no figure: every figure below equals that of ``runs/027``, which ran at
nine jobs.

================  =========  ==========  ==========================================
stage             start      minutes     result
================  =========  ==========  ==========================================
own-checks-eco    05:03:36   57.0        all eight targets pass (below)
signoff-revision  05:03:36   90.1        SIGNOFF PASS with the release bars
handoff           06:00:37   11.0        25 files, every view read back
================  =========  ==========  ==========================================

The revision's sign-off
-----------------------

Sign-off with the release bars, eight jobs, ``build/signoff/rmc_top_eco``
(DRC 5,385 s of it, on 442 of 2,209 windows)::

    SIGNOFF PASS rmc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    setup_slack_ns=0.000446 hold_slack_ns=0.014021 power_mw=719.43 cell_area_um2=3702.1
    eco_changed_pct=0.46468 cells_added=16 cells_moved=112 cells_resized=142 cells_removed=24
    PASS goals 3 of 3; PASS record 22 of 22

The checks that the release asks to see by name, as sign-off printed them:

- setup at SS in func: +0.446 ps, ``m_axis_tready[5]`` to
  ``u_out_edge_5/u_slice/skid_data[5]`` (``m_axis_tready`` at 450 ps);
  ``m_axis_*`` outputs at 550 ps: +156.05 ps at SS,
  ``m_data[29]`` of ``u_out_edge_7`` to ``m_axis_tdata[253]``;
- hold in func: +14.021 ps at FF, +25.5 ps at TT, +26.8 ps at SS; in shift
  the same at each corner; shift setup +340.97 ps at SS;
- the ECO's share: ``eco_changed_pct`` 0.46468 (at most 5): 16 cells added
  and 112 moved of the base's 27,546;
- frozen: ports, logic, clock tree and outline, 0 changes each;
- ``record``: 22 of 22 figures equal the rows of ``runs/signoff.csv``;
- clocks: port skew 19.7 ps of 50 at SS, clock slew 27.4 ps of 60 at TT;
  static drop 1.787% on VDD and 1.666% on VSS (at most 2%).

The revision's own checks
-------------------------

``make own-checks-eco`` (three threads) on the same layout::

    PASS xcheck: control outputs known from 10 cycles after each reset
    PASS depth rmc_top
    PASS depth rmc_bank
    PASS vt rmc_top
    PASS scan-top 10 chains shift exactly, longest 4355 flops
    PASS flat-timing: slow/func: setup 0.4 ps, hold 26.8 ps; fast/func: hold 11.3 ps; slow/shift: setup 702.1 ps,
         hold 48.6 ps; fast/shift: hold 19.3 ps; slow/shift-free: setup 341.0 ps, hold 26.8 ps; fast/shift-free: hold 11.3 ps
    PASS clock-tree: slow/func: insertion 569.9 ps, skew 71.2 ps; fast/func: insertion 408.6 ps, skew 76.8 ps
    PASS flat-slew: slow/func: worst slew 274.3 ps; fast/func: worst slew 221.0 ps
    PASS idle-power at SS: 6.95% of full load (limit 15%)

The flat timing session ``slow/func`` holds the revision's own constraints,
``m_axis_tready`` at 450 ps and the outputs at 550 ps, so its setup figure
(+0.4 ps) is also the ECO's output budget; the SLVT share is the ``vt``
line. These are the figures of ``runs/027``.

The hand-off
------------

``make handoff`` wrote the views of both revisions of the top and of the
partition, 25 files with their SHA-256 in ``build/handoff/MANIFEST``, and
read each back::

    PASS handoff-check rmc_bank LEF and Liberty
    PASS handoff-check rmc_top LEF and Liberty
    PASS handoff-check rmc_top func constraints, netlist and parasitics
    PASS handoff-check rmc_top shift constraints, netlist and parasitics
    PASS handoff-check rmc_top LEF and Liberty
    PASS handoff-check rmc_top func constraints, netlist and parasitics
    PASS handoff-check rmc_top shift constraints, netlist and parasitics
    PASS handoff: 25 files in build/handoff/MANIFEST

(the second group of three is the revision's, whose cell is also named
``rmc_top``). Each top's Liberty views were written one corner a session.

After the run, ``make stages SIGNOFF_FLAGS=--release ECO_SIGNOFF_JOBS=8``
in the clone listed all 22 stages as current. Without
``ECO_SIGNOFF_JOBS=8`` it lists ``signoff-revision`` as changed, since the
committed count is six: a later ``make release`` on this build at the
committed settings would run the revision's sign-off again.

Worst paths
-----------

Sign-off's worst setup path at SS and hold path at FF, func mode, at each
level of this run:

- ``rmc_bank``: setup +47.2 ps, ``u_delay_gen/descriptor_index[0]`` to
  ``u_cfg_node/table_value_q[3]``; hold +11.4 ps, ``u_store/write_word_q[51]``
  to the write data of an SRAM (``g_set[1].g_bank[1]``, ``wd_in[51]``);
- ``rmc_top``: setup +39.3 ps, ``u_cfg_ctrl/cfg_addr[0]`` to
  ``u_cfg_ctrl/result_rdata[14]``; hold +14.9 ps, ``u_bank_2/m_axis_tuser[0]``
  to ``u_out_near_2/skid_data[32]``;
- ``rmc_top_eco``: setup +0.4 ps, ``m_axis_tready[5]`` to
  ``u_out_edge_5/u_slice/skid_data[5]``; hold +14.0 ps,
  ``u_out_near_7/m_data[34]`` to the scan input of
  ``u_out_near_3/skid_data[19]``.

Critical path and wall time
---------------------------

================================  ==========
on the critical path              minutes
================================  ==========
partition, synthesis to views     58
top, synthesis to Vt swap         156
revision                          77
revision's sign-off, eight jobs   90
total                             381
================================  ==========

That is 6.4 hours. The run itself took 7.2 hours of machine time: 22:42:50
to the stop at about 04:25, in which the revision's sign-off ran for 50
minutes and was lost at the stop, and 05:03:32 to 06:33:39 once resumed.
The resumed part redid the revision's sign-off and own checks from their
start, since a stage is stamped only when it ends.
