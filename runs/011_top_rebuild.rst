rmc_top rebuilt on partition run D, and its ECO stage
=====================================================

The top was synthesized, placed and routed again with the flow of commit
``7e05bce``, against the views of partition run D (``runs/010``), each
corner's view written in a session of its own from the partition's SPEF.
Three misses of ``runs/009`` were the reason.

IR drop
-------

``runs/009`` gave 5.11% on VDD and 5.48% on VSS against the top's 2.0%
share. The unit draws about 1 A over 0.22 mm2, some 4 W/mm2, nearly all of it
in the partitions' SRAMs, and the bumps of each net stand about 57 um apart.
The M8 and M9 straps were 1.6 um wide every 20 um, 8% of each layer for each
net; at M9's 0.4 ohm a square that is a sheet of about 5 ohm a square, and a
current of some 18 mA a bump spreading through it drops about 4% on its way,
which is what the run measured. The top routes no signal above M7, so M8 and
M9 are power only: the straps are now 1.8 um wide (the deck's width limit is
2 um, and from 1.805 um M8 wants two cuts) at a 5.6 um pitch, a third of each
layer for each net. The bump array is unchanged; each pad now covers two or
three straps of its net, and ``scripts/bump_points.tcl`` gives 945 feed
points on VDD and 955 on VSS. Over the partitions the M7 straps stand 5.625
um apart, which also closed the partition's own drop (``runs/010``).

Sign-off on the routed top (``build/signoff/top_main``)::

    drop/VDD: 1.566 % (at most 2), 11 mV at u_bank_2 (295.884, 352.677)
    drop/VSS: 1.3603 % (at most 2), 9.52 mV at u_bank_7 (413.388, 115.011)

Register read and slews
-----------------------

The top has a fanout limit of 32, repair aims 10% inside the slew limit, and
setup repair aims 50 ps past zero. The top register read that missed by
50.4 ps now meets: sign-off's worst setup at SS is +52.4 ps.

Flat port reference
-------------------

The port delays count from the mean clock arrival at the top's own
registers. In a flat session the signoff helper takes the mean over every
register, the partitions' too, about 40 ps away, which gave the flat hold
misses on the stream inputs of ``runs/009``. The top's SDC now finds its
reference with ``rmc_port_reference``, which in the flow and in sign-off is
``at_mean_arrival`` itself, and in a flat session (``::rmc_flat_partitions``
set by ``scripts/flat_timing.tcl``) the same computation over the registers
outside the partitions. The flat run on the layout before the ECO had no
hold miss on a stream input.

Clock tree and routing
----------------------

The tree builder inserted 20 delay buffers to balance the gated branches. At
global route setup met with the 50 ps margin (+50.2 ps) and hold with its 10
ps margin, with no overflow (M7 at 0.18%). Detailed routing went from 8,737
markers to 0 in seven iterations (72 min at 8 threads, 11 GB).

A trial tree built against the partition views of the placed partition
(``BANK_ABSTRACT_SOURCE = 3_place``) was stopped: with no tree inside the
partition its views gave the top's tree nothing to balance against, the
builder inserted 488 delay buffers, and repair started at -5.2 ns on a
clock gate's enable.

First sign-off of the routed top
--------------------------------

Every check but ``drc`` and ``levels`` ran in ``build/signoff/top_main``;
``levels`` passed on its own run once the partition's run D had signed off
(``build/signoff/top_levels``), and ``drc`` ran apart. ``ir`` and the setup
side of ``slack`` had nothing left under their pending rows, which were
removed. Three checks failed:

``slack``
    Hold: -4.8 ps at FF in func on eight SI pins of scan paths, and -11.8
    ps at SS and -15.6 ps at TT in shift from ``scan_in[9]`` to the first
    flip-flop of chain 9. The scan inputs were false paths in func also in
    the flow, which times func only, so their hold was never repaired. In
    func they are now false for setup only.

``electrical``
    62 pins over the 320 ps slew limit at SS (worst 423 ps, at
    ``u_in_near_3/place5294/A``), and 10 at TT and FF (up to 349 ps): fewer
    than the 109 of ``runs/009``, but the routed wires are slower than the
    estimates that repair saw.

``clocks``
    Five clock pins over the 60 ps slew limit at TT, the worst 88.8 ps at
    ``u_cfg_ctrl/result_rdata[27]``. That register and ``result_rdata[21]``
    sat 98 and 94 um from the driver of their leaf, and four input and
    output slice registers 80 to 99 um from buffers that repair had put
    behind their leaves.

The ECO stage
-------------

``make eco-top`` (``flow/lib/eco.tcl``) starts from the routed database and
that layout's extracted parasitics at both corners. It moves each register
more than 40 um from its clock driver to the leaf of the same tree whose
driver is nearest (six registers; two repair buffers left driving nothing
were removed), then repairs slew, setup (10 ps margin) and hold (10 ps
margin), legalizes, and reroutes only the nets whose cells were added,
resized or moved::

    [INFO FLW-0954] u_cfg_ctrl/result_rdata\[27\]$_SDFFCE_PN0P_ moved from clknet_leaf_108_top_clk (98.3 um) to clknet_leaf_159_top_clk (5.8 um)
    [INFO RSZ-0034] Found 94 slew violations.
    [INFO RSZ-0038] Inserted 31 buffers in 85 nets.
    [INFO RSZ-0046] Found 247 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 255 hold buffers.
