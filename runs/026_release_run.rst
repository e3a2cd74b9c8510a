Release run: every level from a clean checkout with the release bars
====================================================================

The machine that held the build folder of ``runs/024`` and ``runs/025``
was replaced, so nothing was left to reuse. ``make release`` (``make
signoff`` with ``SIGNOFF_FLAGS=--release``) ran from a clean clone of commit
``5d721d4`` in a folder of its own beside the project's checkout, with
``build/`` an empty folder on ``/var/cache``, at the flow's pinned thread
counts: eight for both levels and the top's ECO stage, six for the
revision. It started at 04:49.

The partition
-------------

Synthesis to GDS took 34 minutes (04:49 to 05:23) and the views one more.
Detailed routing went from 7,225 markers after its first pass to none
after its sixth, as in ``runs/022``. Its sign-off ran beside the top's flow
at six jobs (``build/signoff/rmc_bank``, 05:24 to 05:43)::

    SIGNOFF PASS rmc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup_slack_ns=0.047242 hold_slack_ns=0.011411 die_area_um2=21343 power_mw=88.359
    PASS lock 2 of 2; PASS record 20 of 20
    drc: the deck ran on 47 of the die's 231 windows

These are the figures of ``runs/022`` and ``runs/025``, so the partition
repeats exactly from a clean checkout at this thread count.

Thread counts
-------------

While the top routed, the partition's placement, clock tree and global
route ran again at six threads from the same floorplan, in a folder of
their own, and its detailed routing at six threads from the clean run's
global route. The flow prints the SHA-1 of each stage's database::

    stage                   eight threads          six threads
    3_1_place_gp_skip_io    ea05b79f73a3908abed6   ea05b79f73a3908abed6
    3_3_place_gp            4973645e39c0344b4777   4973645e39c0344b4777
    3_4_place_resized       0d2ba4a3beca430ebd29   0d2ba4a3beca430ebd29
    3_5_place_dp            290b905bedd1986909ee   290b905bedd1986909ee
    4_1_cts                 72d539a203cad91b3115   72d539a203cad91b3115
    5_1_grt                 054fa3647d767715964b   535830f870209d485a75
    5_2_route               6742060241860a915f42   6742060241860a915f42  (from the same global route)

Placement, the clock tree and detailed routing give the same database at
either count; the global route stage, with its repair, does not. So the
layouts repeat only at the pinned count, as ``make signoff`` keeps it, and
detailed routing alone could be given more threads without changing a
layout. Detailed routing at six threads took 20 minutes beside the clean
run, and 16 minutes at eight.

The top
-------

Synthesis started at 05:24 and placement ended at 05:36. The clock tree
came out as in ``runs/024``: 648.4 ps of insertion with 17 root buffers,
623.2 ps after the trim removed one. Global routing added two hold
buffers. Detailed routing ran from 05:44 to 06:17, with 9,017 markers after
its first pass, then 1,004, 585 and 7, and none after its fifth
(``runs/024`` counted its 585 from the third pass). The ECO stage repeated
``runs/024`` line for line: setup +43.9 ps and hold +9.2 ps before it, 37
endpoints and 15 hold buffers, 117 cells added, 63 resized or moved and 3
removed on 163 nets, router markers 618, 112, 85 and 0, setup +39.3 ps and
hold +14.9 ps before the Vt swap, no SLVT swap, and one pin still over
304 ps (FLW-0969, the flow's own margin below the 320 ps limit). It ended
at about 06:57.

Sign-off with the release bars ran at six jobs while the revision was
built (``build/signoff/rmc_top``), and ended at about 08:00::

    SIGNOFF PASS rmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The revision
------------

The revision (``make eco-revision`` at six threads) was built from 06:57
to 07:38. The top's own checks began after the top's sign-off, and the
floorplan and four-state reset checks were seen to pass; the revision's
sign-off with the release bars (twelve jobs, ``build/signoff/rmc_top_eco``)
started at about 08:09 beside its own checks. The machine was replaced at
about 08:25, before either ended, so this run gives no verdict on the
revision and no figure from the top's or the revision's own checks. The
build folder was lost with the machine, and ``runs/027`` repeats the whole
run from a clean checkout.
