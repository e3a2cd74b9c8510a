Revision with the clock wires held
==================================

The change proposed in ``runs/029`` was made in
``flow/rmc_top_eco/eco.tcl``: the clock nets that reach the revision's
detailed routing with their wires (30, every one with the clock tree's
non-default rule) route without the rule, and get it back as soon as each
``detailed_route`` returns. It is the first change after release 1.0; the
layout released as 1.0 (commit ``e1adf1c``, ``runs/028``) is not changed.

``make release ECO_SIGNOFF_JOBS=10`` ran from 08:28 on a clone of this
change, with ``build/`` a copy of the release run's. ``make stages``
listed the revision as changed and, since ``scripts/`` has changed since
``e1adf1c``, the base's own checks; every stage of both levels and both
base sign-offs stayed current and were not run.

================  =========  ==========  ==========================================
stage             start      minutes     result
================  =========  ==========  ==========================================
revision          08:28:05   57.4        16 added, 112 moved, 103 resized, 24 removed (as before)
own-checks        08:28:05   56.7        all 13 pass, with the figures of ``runs/028``
own-checks-eco    09:25:26   45.6        all 8 pass
signoff-revision  09:25:26   55.3        SIGNOFF PASS with the release bars
handoff           10:11:03   8.2         25 files, every view read back
================  =========  ==========  ==========================================

The router logged ``FLW-1033`` twice (30 routed clock nets without their
rule), 1,004 markers after its first iteration in place of 1,040, and none
after its fourth (24, 5, 0), as in the trace of ``runs/029``, whose wires
the routed database equals net for net. Against the base
(``diag/route_diff.py outside``), 648 nets were rerouted and 4 of them are
not on the ECO's list: the four ``u_out_edge_5/u_slice`` nets whose wires
touch the ECO's. Every clock wire is as routed in the base.

Sign-off with the release bars (ten jobs)::

    SIGNOFF PASS rmc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    setup_slack_ns=0.000532 hold_slack_ns=0.014021 power_mw=719.43 eco_changed_pct=0.46468
    PASS goals 3 of 3; PASS record 22 of 22

``m_axis_tready`` meets 450 ps by 0.5 ps (0.4 ps in ``runs/028``), and the
other figures are those of ``runs/028``; ``record`` accepts the setup
figure within its tolerance, so ``runs/signoff.csv`` was left as it is.
The revision's own checks::

    PASS flat-timing: slow/func: setup 0.5 ps, hold 26.7 ps; fast/func: hold 11.3 ps; slow/shift: setup 702.1 ps,
         hold 48.6 ps; fast/shift: hold 19.3 ps; slow/shift-free: setup 341.0 ps, hold 26.7 ps; fast/shift-free: hold 11.3 ps
    PASS clock-tree: slow/func: insertion 570.3 ps, skew 71.2 ps; fast/func: insertion 409.0 ps, skew 76.8 ps
    PASS flat-slew: slow/func: worst slew 274.3 ps; fast/func: worst slew 221.0 ps
    PASS scan-top 10 chains shift exactly, longest 4355 flops
    PASS idle-power at SS: 6.95% of full load (limit 15%)

with ``xcheck``, both ``depth`` checks and ``vt`` passing too. Insertion is
570.3 ps at SS against the base's 570.5 ps (569.9 ps in ``runs/028``):
with every clock wire the same, the 0.2 ps left comes from the
extraction of the wires around them, which was not traced.

This run was not made from a clean checkout: it resumed the release run's
databases. A release of this revision from a clean checkout is still to
be made.
