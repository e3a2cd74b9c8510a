Closing at SS, and release 1.1
==============================

This run finishes what ``runs/031`` left open: the top with the fix of
``d330fe4`` (the 95 registers of ``u_cfg_ctrl`` held above the south
channel during global placement) to its final layout, the revision on it,
every sign-off run and the own checks, and then the release from a clean
checkout. Static drop and power are judged at SS (0.63 V, 100 C), as the
locked limits say.

Record run
----------

``make -j 4 signoff-graph SIGNOFF_FLAGS=--record`` ran from 02:53 in the
clone of ``runs/031``, brought to ``961b219`` (documents only since
``d330fe4``) with ``runs/signoff.csv`` as committed. Its build held every
stage of both levels up to the top's final stage before the ECO, made at
``ec009de`` (the partition) and ``d330fe4`` (the top) as ``runs/031``
tells. Thread counts were those of ``flow.mk``: eight for the top's ECO,
six for the revision, six, five and six jobs for the three sign-off runs,
three for the own checks.

================  =========  ==========  ==========================================
stage             start      minutes     result (SHA-1)
================  =========  ==========  ==========================================
signoff-bank      02:53      18.0        SIGNOFF PASS, 28 passed
top-eco           02:53      41.4        ``5_route_eco.odb`` 487aca17
top-swap          03:34      6.2         ``6_final.odb`` 3528a9a5
own-checks        03:41      34.1        every check passes
signoff-top       03:41      71.7        SIGNOFF PASS, 29 passed
revision          03:41      75.2        ``6_final.odb`` 2c91d4b2
signoff-revision  04:56      61.7        SIGNOFF PASS, 30 passed
own-checks-eco    04:56      31.7        every check passes
handoff           05:28      6.1         25 files in its MANIFEST, read back
================  =========  ==========  ==========================================

The partition
~~~~~~~~~~~~~

The partition's layout is that of ``runs/031`` (``6_final.odb``
295fa5e8), and so are its figures::

    PASS  ir           drop/VDD 0.81968 % (at most 1), 5.16 mV at u_store/g_set[0].g_bank[3].u_sram/u_macro (8.9, 180.24)
                       drop/VSS 0.79825 % (at most 1), 5.03 mV at u_store/g_set[0].g_bank[3].u_sram/u_macro (8.9, 179.856)
    PASS  power        86.51 mW on the run test=workload, mode func, corner SS
    SIGNOFF PASS rmc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup_slack_ns=0.036584 hold_slack_ns=0.014594 cell_area_um2=5530.6 die_area_um2=21343

The top
~~~~~~~

The ECO stage timed the extracted layout at setup +48.4 ps and hold
+3.4 ps, moved 8 registers to a nearer clock leaf, split 3 tie cells by
load and added 7 hold buffers::

    [INFO FLW-0951] ECO: 94 cells added, 8 resized or moved, 3 removed; 47 nets lost their wires.
    [WARNING FLW-0959] No access point at a pin of u_frame_seq/frame_walk_base\[2\]$_SDFFE_PN0P_: 4 of its nets lost their wires, routing again.
    before the swap: setup 49.9 ps, hold 14.1 ps
    [INFO FLW-0968] 0 drivers took the SLVT flavour of their cell.

The ECO's router did not end clean. Its first attempt stopped with
DRT-1231 at a pin of ``frame_walk_base[2]``; the second ran its 64
iterations and ended with 101 markers of its own
(``5_route_drc_eco.rpt``): 70 of metal spacing, 66 of them at clock nets
that carry the tree's double-spacing rule (49 of those against a supply
rail), 18 shorts on M2 and M3 (16 of them at nets of cells the ECO added: split tie
cells, a hold buffer and a slew buffer), 9 end-of-line keep-outs, 2 end-of-line spacings and 2
cut spacings. Sign-off's ``routing`` (the router's rule check over the
final database in strips, at two grids), its ``lvs`` (no short, no open,
from the GDS) and its ``drc`` (the kit's deck on 442 of 2,209 windows) all
passed on the final layout. A probe, not a check: OpenROAD's
``check_drc`` on the final database over x = 130 to 250 um and y = 205 to
245 um, which holds all but one of the 18 shorts, at its default grid,
found no short, and 106 markers of spacing, corner, end-of-line and width
kinds, which were not examined further. The router's markers of the top
before its ECO were 0 (``5_2_route.log``), as in ``runs/031``.

Sign-off with ``--record``::

    PASS  clocks       16 of 16: port_skew/func/SS/clk 0.023289 ns (at most 0.05), mean 0.4883; 0 of 1608 port registers over
    PASS  ir           drop/VDD 1.2624 % (at most 2), 7.95 mV at u_bank_2 (290.58, 345.561)
                       drop/VSS 1.6029 % (at most 2), 10.1 mV at u_bank_3 (405.972, 345.177)
    PASS  power        701.8 mW on the run test=workload, mode func, corner SS
    PASS  drc          3 of 3, 4293 s
    SIGNOFF PASS rmc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup_slack_ns=0.049834 hold_slack_ns=0.014069 cell_area_um2=3635.2 power_mw=701.76

The mean ``clk`` arrival at the port registers is 488.3 ps at SS, 380.7 ps
at TT and 320.3 ps at FF (552.0, 434.5 and 369.4 ps in release 1.0). The
own checks on the same layouts all pass::

    PASS flat-timing: slow/func: setup 36.6 ps, hold 31.7 ps; fast/func: hold 14.1 ps; slow/shift: setup 718.1 ps, hold 48.3 ps; fast/shift: hold 19.3 ps; slow/shift-free: setup 307.3 ps, hold 31.7 ps; fast/shift-free: hold 14.1 ps
    PASS clock-tree: slow/func: insertion 511.8 ps, skew 55.2 ps; fast/func: insertion 354.7 ps, skew 66.2 ps
    PASS eco-budget: slow/func: m_axis slack 238.3 ps
    PASS flat-slew: slow/func: worst slew 267.4 ps; fast/func: worst slew 225.0 ps
    PASS idle-power at SS: 6.86% of full load (limit 15%)
    PASS scan-top 10 chains shift exactly, longest 4355 flops
    SLVT share: rmc_bank 24.0%, rmc_top 0.4% (limit 32%)

===================  ==================  ==================
rmc_top              ``runs/031``        this run
===================  ==================  ==================
port skew at SS      82.7 ps             23.3 ps
insertion, skew SS   635.6, 146.6 ps     511.8, 55.2 ps
flat setup at SS     -7.6 ps             +36.6 ps
setup, hold          +7.7, +14.2 ps      +49.8, +14.1 ps
drop VDD, VSS (SS)   1.263%, 1.603%      1.262%, 1.603%
power (SS)           702.8 mW            701.8 mW
===================  ==================  ==================

The flat setup figure is the partition's own worst path
(``u_delay_gen`` to ``u_cordic``, +36.6 ps alone).

The revision
~~~~~~~~~~~~

The revision's script on the new top::

    [INFO FLW-0998] 27 buffers removed from 8 m_axis_tready inputs.
    [INFO FLW-0991] 344 m_axis_* pins on M7 from x = 381.904 to 466.000 um on the north edge
    [INFO FLW-0996] ECO: 16 cells added, 68 moved, 69 resized in place, 27 removed; 0.31% of the base's 26908 cells added or moved; 360 port nets and 227 others to route.
    [INFO FLW-1033] 24 routed clock nets route without their non-default rule.
    [WARNING FLW-0959] No access point at a pin of u_out_edge_0/u_slice/skid_data\[28\]$_DFFE_PP_: 4 of its nets lost their wires, routing again.

Its router, too, ended with markers of its own: 68 (24 shorts, 21
end-of-line keep-outs, 10 cut spacings, 9 metal spacings, 4 end-of-line
spacings), all but one at the spine's east end (x = 389 to 461 um,
y = 227 to 243 um), 33 of them at ``m_axis_*`` port nets; the last is a
cut spacing on ``m_axis_tdata[232]`` beside its pin at the north edge. A ``check_drc`` probe on the final
database over x = 390 to 440 um and y = 230 to 245 um found no short, and
11 markers of end-of-line, spacing and width kinds. Sign-off with
``--record``::

    PASS  slack        setup/func/SS 0.025411 ns, m_axis_tready[6] to u_out_edge_6/u_slice/skid_data[0]$_DFFE_PP_/D
                       output_setup/func/SS 0.15357 ns, u_out_edge_0/u_slice/m_data[35]$_DFFE_PP_/QN to m_axis_tuser[3]
                       hold/func/FF 0.014069 ns
    PASS  frozen       ports, logic, clock_tree, outline: 0 changes
    PASS  goals        eco_changed_pct 0.31217 (at most 5)
    PASS  ir           drop/VDD 1.2624 % (at most 2), drop/VSS 1.6033 % (at most 2)
    PASS  power        702.4 mW on the run test=workload, mode func, corner SS
    PASS  routing      rules 0 violations; note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    SIGNOFF PASS rmc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``m_axis_tready`` meets 450 ps by 25.4 ps, against 0.4 ps in release 1.0.
With the denser M7 straps the pin band starts 26 um further west, and the
revision removed 27 padding buffers (24 in release 1.0). Its own checks::

    PASS flat-timing: slow/func: setup 25.4 ps, hold 31.7 ps; fast/func: hold 14.1 ps; slow/shift: setup 718.1 ps, hold 48.3 ps; fast/shift: hold 19.3 ps; slow/shift-free: setup 307.3 ps, hold 31.7 ps; fast/shift-free: hold 14.1 ps
    PASS clock-tree: slow/func: insertion 511.7 ps, skew 55.2 ps; fast/func: insertion 354.6 ps, skew 66.1 ps
    PASS flat-slew: slow/func: worst slew 280.8 ps; fast/func: worst slew 225.0 ps
    PASS idle-power at SS: 6.86% of full load (limit 15%)

``runs/signoff.csv`` took the figures of all three runs and was committed
(``1aae96f``).

Cells
~~~~~

Counted as sign-off counts placed cells (standard cells with a signal pin,
so fill, taps and macros aside) on the final databases of this run:

===========================  ============  ========  ======  =================
level                        synthesized   routed    taps    routed cell area
===========================  ============  ========  ======  =================
rmc_bank                     39,524        43,711    2,452   5,530.6 um2
rmc_top                      21,120        26,908    17,195  3,635.2 um2
unit (8 × rmc_bank and top)  337,312       376,596   36,811  47,880.0 um2
===========================  ============  ========  ======  =================

Release run
-----------

``make release`` ran from 06:02 on a clean clone of ``1aae96f`` (the
recorded figures committed), with ``build/`` the kept build of the record
run. ``make stages`` with the release's flags listed every stage of layout,
both own checks and the hand-off as current by their keys, so only the
three sign-off runs ran, side by side, with ``--release``:

- ``rmc_bank``: SIGNOFF PASS, 29 passed, ``record`` 20 of 20, in 22 minutes.
- ``rmc_top`` and ``rmc_top_eco``: SIGNOFF FAIL on ``levels`` and
  ``record``. ``levels`` found no passing run of the partition on its GDS,
  and ``power`` counted the top at 9.67 mW (the revision at 10.28 mW)
  against the 701.76 mW recorded. Both read the partition's own sign-off
  report, and the partition's run, started at the same moment, had emptied
  its folder. In the record run, and in the release run of ``runs/028``,
  the partition's sign-off had ended before the top's began, since the
  top's flow ran between them.

``0a7c9e1`` makes the top's and the revision's sign-off wait for the
partition's (``flow.mk``, ``_AFTER``, not part of any key). ``make release``
then ran from 07:29 on a clean clone of ``0a7c9e1`` on the same build: the
partition's sign-off was current, and the top's and the revision's ran
with the release bars:

- ``rmc_top``: SIGNOFF PASS, 30 passed (``levels`` and ``record`` 21 of 21
  among them), in 68 minutes.
- ``rmc_top_eco``: SIGNOFF PASS, 31 passed (``record`` 22 of 22), in 58
  minutes.

Every figure equals the record run's. Release 1.1 is ``0a7c9e1``, tagged
``v1.1``.
