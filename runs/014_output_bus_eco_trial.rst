rmc_top_eco: trial of the output-bus revision on the routed top of run 012
=========================================================================

The output-bus revision (``rmc_top_eco``, DR6) moves the whole ``m_axis_*``
interface to the east half of the north edge, where the downstream block
takes 550 ps of the cycle. It is built by ``make eco-revision`` from a copy
of the base's routed top (``flow/rmc_top_eco/eco.tcl``): the pins move to M7
on the north edge, the cell that drives each output port is sized up where
it stands, and the port nets are routed again. The clock tree, the
partitions and every other cell keep their places. This trial asks whether
today's base top leaves the revision enough room.

The trial ran on a copy of the routed and signed-off top of ``runs/012``
and the partition views it was built on, in a work folder of its own
under ``build/``. The partition's layout (``6_final.gds``, ``.v`` and ``.spef``)
was copied from the partition's work folder at the start, before the
partition's rebuild reached its final stage; its views equal the ones the
top was built on, byte for byte.

Commands
--------

Four threads for OpenROAD (a few short inspection sessions used one)::

    make eco-revision NUM_CORES=4 ECO_WORK=<trial>/rmc_top_eco \
        ECO_BASE_ODB=<snapshot>/rmc_top/results/asap7/rmc_top/base/6_final.odb \
        BANK_ABSTRACT=<snapshot>/bank_views ADDITIONAL_GDS=<trial>/bank_layout/6_final.gds

The pins
--------

``flow/rmc_top_eco/pins.tcl`` puts the 344 ports on every other M7 track
from the north-east corner westwards, skipping the tracks within 1.5
pitches of an M7 strap anywhere north of the spine, so that each pin sits on
a track that is free all the way down to the spine::

    [INFO FLW-0994] 3 M7 keep-outs removed.
    [INFO FLW-0991] 344 m_axis_* pins on M7 from x = 407.120 to 474.192 um on the north edge

The band covers the east margin and the east third of partition 3.

Base timing at 550 ps
---------------------

The ECO session first times the base as it stands with the revision's
constraints and the base's extraction. In the flow's session (not flat) the
east-edge pins meet 550 ps by 53.7 ps; ``make check-eco-budget`` had found
40.8 ps flat in ``runs/012``. At 400 ps the same paths have 150 ps more.
The worst path shows where the time goes::

    u_out_edge_0/u_slice/m_data[33]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)  584.8
    .../QN (SDFHx1_ASAP7_75t_L)          cap 11.9  slew 159.0  delay 123.5
    u_out_edge_0/u_slice/_408_/Y (INVx1) cap 11.4  slew 153.8  delay 131.9
    place5227/Y (BUFx2_ASAP7_75t_L)      cap  2.4              delay  68.6
    wire1199/Y (BUFx16f_ASAP7_75t_R)     cap 10.5              delay  36.4
    m_axis_tuser[1] (out)                                      950.5
    slack                                                       53.7

Of the 420 ps that the 550 ps budget leaves, 255 ps go to the slice's
register and its x1 inverter, each driving 11 to 12 fF of wire, before the
first buffer. The port driver (``wire1199``) stands 18 um from the east
pin. The slices do not keep a buffer of their own beside the output
register, which DR6 asks of the base.

The ECO
-------

Parasitics for the moved nets come from their global routes, and every
other net keeps the base's extraction (one merged SPEF a corner). The
output drivers are then sized with ``repair_timing``, every other cell
held, and a driver that no longer fits is legalized with every other cell
locked.

Two runs were made. In the first the global router was left free, and it
put most port nets partly on M2 to M5 in the east and north margins: the
ratio of wire resistance to capacitance lies above 100 Ohm/fF for 299 of
the 344 nets, against 67 on M6 and 85 on M7, and the estimate gave
-217.6 ps before sizing and -202.7 ps after. Detailed routing of that
run stood at 1,529 markers half way through its first pass after 20
minutes and was stopped. The second run routes the port nets as clock
nets, whose layers are set to M6 and M7 for the session::

    north edge, drivers as in the base (port nets from global route):
      m_axis_* outputs: setup -178.1 ps, hold 109.9 ps
      m_axis_tready:    setup -220.8 ps, hold 98.3 ps
    north edge, drivers sized:
      m_axis_* outputs: setup -162.8 ps, hold 109.9 ps
    [INFO FLW-0996] ECO: 0 cells added, 27 moved, 177 resized in place, 0 removed; 0.11% of the base's 24914 cells added or moved; 344 port nets and 204 others to route.

Even so, 111 port nets still show a resistance to capacitance ratio of
M2 or M3 (170 to 240 Ohm/fF) in their global routes, and the median port
net reads 5.7 kOhm and 49.8 fF. On M7 alone, 230 um of wire would be about
2.9 kOhm and 34 fF.

Detailed routing of the second run took 46 minutes for its first pass at
4 threads (``runs/012``'s ECO took 23 minutes at 8)::

    [INFO DRT-0199]   Number of violations = 797.
    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0    112      8      0     86      8     57      4     22      0     11
    eolKeepOut           0    150      0      0     60      0      6      0      6      0      3

Against the base's routing, the first pass added 87,402 um of wire, about
254 um for each port net, and it lies where the global routes put it:

=====  =========  ===========  ========
layer  base       first pass   added
=====  =========  ===========  ========
M3     72,679 um  95,324 um    +22,645
M5     26,828 um  55,544 um    +28,716
M6     63,279 um  73,397 um    +10,118
M7     811 um     29,922 um    +29,111
=====  =========  ===========  ========

Only a third of the added wire is on M7. The vertical runs on M3 and M5
can only lie in the 8 um east margin or in the channel west of partition
3, where the keep-out covered M7 alone, so most port nets went north on the
slower layers rather than over partition 3. The clock layer range did not
hold them.

When this record was written the second pass stood at 422 markers half
way through, after 26 minutes, so no figure
below comes from a routed and extracted layout: the slacks are those of
the ECO session, with the port nets estimated from their global routes.
Since the router follows those routes, we expect the extracted slack to
lie near them. The ``m_axis_tready`` inputs
got no repair, since the revision touches output drivers only; their miss
comes from the outside BUFx4 now driving up to about 46 fF and 9 kOhm of
port net (estimate) to input buffers in the spine, one of them at
x = 359 um.

Before and after
----------------

==============================  ===============  ===================  ===================
figure                          base, east edge  north edge, as base  north edge, sized
==============================  ===============  ===================  ===================
m_axis_* outputs, setup at SS   +53.7 ps         -178.1 ps            -162.8 ps
m_axis_tready, setup at SS      +50.0 ps         -220.8 ps            -220.8 ps
m_axis_* outputs, hold at FF    +33.2 ps         +109.9 ps            +109.9 ps
m_axis_tready, hold at FF       +18.1 ps         +98.3 ps             +98.3 ps
whole top, setup at SS          +38.3 ps         -220.8 ps            -220.8 ps
whole top, hold                 +8.1 ps          +8.1 ps              +8.1 ps
cells added                     --               0                    0
cells moved                     --               0                    27
cells resized in place          --               0                    177
added and moved, of 24,914      --               0%                   0.11% (limit 5%)
router markers                  0                not routed           not finished
==============================  ===============  ===================  ===================

The base column is the base's extraction at 550 ps in the ECO session; the
other two are estimates from global routes, in the same session, with the
clock tree as it is. Hold is the worst over both corners.

What the base would need
------------------------

The 336 output registers stand along the east third of the spine (x from
293 to 470 um), and the cell that drives each port stands a median of 64 um
from its register (up to 152 um): 168 ports are driven by the flow's port
buffer, a BUFx2, and 168 by a BUFx16f that repair put into the wire. Every
register drives its port through the slice's INVx1 (INVx2 on seven), and
on 32 ports through four or five cells. Registers stand up to 115 um west
of the new pin band, so some port nets run well over the 230 um that the
move adds in the north-east.

By the estimate above, the base does not leave room for the revision with
these slices, whatever the drivers are sized to: the register and the
inverter alone take 255 ps of the 420 ps. For the rebuilt base we would
change three things, each of which also shortens the east-edge path, so
the 400 ps there stays met:

- Each output register gets its port buffer right beside it, at least a
  BUFx12f, with the inverter after QN at x2 or more and next to the
  register. Its clock to output then sees a few fF instead of 12 and takes
  about 50 ps, as the plan's budget assumes, and the inverter about 15 ps.
  That frees some 190 ps of the 420.
- The output slices stand together at the spine's east end, under the pin
  band (x from about 405 to 470 um), lanes in the order of the pins, so no
  port net runs more than about 250 um.
- The corridor is M6 in the spine and M7 north of it. Keeping M7 free was
  not enough. Either the revision blocks M2 to M5 in the east margin and
  the channel west of partition 3 north of the spine while it routes, so
  that the base's wires there must be rerouted or kept out from the start,
  or the port nets are held to M6 and M7 by a rule that the global router
  keeps. The trial found no such rule in one session.

With those, a BUFx16f driving 250 um of M7 and M6 (about 3.2 kOhm and
45 fF with the 5 fF load) adds roughly 70 to 90 ps of wire to some 100 ps
of cells, well inside the 420 ps. This is a hand estimate from the wire values
of the platform's ``setRC.tcl``, not a timing run.

What was not run
----------------

- The routed and extracted result of the second run, and with it the
  slack at 550 ps from extraction, the router's marker count and the final
  stages (``do-finish``, ``do-gds``) of ``make eco-revision``.
- ``make report-eco`` and ``make check-flat-timing-eco`` on the result.
- ``signoff run signoff/rmc_top_eco.toml`` on the result. One early run
  (``--early`` on the base's placed database, one thread) passed lock,
  placement (taps), sdc, constrained and exceptions with the revision's
  constraints; it does not show whether the included 400 ps entry or the
  revision's own 550 ps entry binds ``m_axis_*``.
- No repair of the ``m_axis_tready`` inputs, and no run of the ECO with the
  port nets held to M6 and M7 by anything firmer than the clock layer
  range. A trial that set the global router's capacity to zero on M2 to M6
  in the east and north margins was stopped after 27 minutes in the first
  global route, with no result.
- No run on a base with the changes proposed above.

These figures rest on the SRAMs' typical-only timing views through the
partition's views, so they are estimates.
