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

It added 286 cells (31 slew buffers, 255 hold buffers) and resized or moved
93; the count of removed cells in its log also counts the filler cells that
it takes out and puts back, which later runs leave out. Detailed routing of
the 452 changed nets went from 1,553 markers to 0 in four iterations (about
60 min at 6 threads, 11 GB), and no antenna violation was left.

The stage's make target stopped after the database was written: the
script's counting of filler cells was edited while it ran, and the
interpreter, which reads the script as it goes, then met a fragment of the
edited file after its last command. The final stages (``do-finish``,
``do-gds``) were run by hand on the database it had written. The run used
``flow/lib/eco.tcl`` of commit ``c5030e0`` without that counting change.

Sign-off after the ECO stage
----------------------------

``build/signoff/top_eco`` ran every check that the layout or the final
netlist decides. ``slack`` passes at every corner and mode (setup +51.0 ps
at SS, hold +1.6 ps at FF, shift hold +21.6 ps at SS and +8.6 ps at TT), as
do ``clocks`` (worst clock-pin slew 50.6 ps at TT, the top's own skew 59.7
ps), ``ir``, ``routing``, ``lvs``, ``gatesim``, ``rtl``, ``equiv`` and
``levels``. ``goals`` stopped there only because that run left out the
bench, whose throughput figure it judges; it passed in
``build/signoff/top_main`` on the same RTL (7.995 samples per cycle). The
functional checks (``lock``, ``design``, ``bench``, ``coverage``,
``mutants``) passed in ``build/signoff/top_main``, on the same RTL.

``electrical`` is still open, with 24 pins over the slew limit at SS (62
before the stage), the worst 335.5 ps, and 9 at TT and 10 at FF, the worst
349.9 ps at FF on ``u_in_edge_1/_536_/A2``. That pin is one of 24 gate
inputs across the input lanes tied by one TIELOx1 in ``u_frame_seq``
(``net14``), which the flow's tie repair did not split; the rest are a few
gate outputs such as ``u_frame_seq/_2118_/Y``, which repair had judged with
its own estimate of the routed wires. The next ECO round is to split tie
nets by load and to repair with more slew margin.

``drc`` on the final GDS started in ``build/signoff/top_drc`` and had not
finished when these records were written: the deck takes about 2.3 minutes
a window on one core, and the top draws 452 windows. The run of
``runs/009`` passed on the same partitions with the earlier M8 and M9
straps; the new straps and the ECO's wiring have not been through the deck.

The project's own checks on the final layouts (``build/flat_timing``):

- flat timing passes in all six sessions: func setup +26.0 ps at SS, hold
  +1.6 ps at FF; shift hold +34.3 ps at SS and +10.2 ps at FF, and +1.6 ps
  at FF with ``scan_en`` free. Before the ECO stage it failed on the same
  scan hold paths as sign-off (-4.8 ps in func at FF, -16.3 ps in shift).
  Ten SI pins fed only by scan inputs are counted apart in func.
- skew and insertion over all registers: 74.5 ps and 559.8 ps at SS, 68.5
  ps and 389.3 ps at FF (limits 100 ps and 595 ps).
- the output-bus revision's 550 ps output delay on ``m_axis_*`` is met by 43.2 ps; scan
  shift passes through all ten chains; the SLVT share is 0.6% at the top
  and 22.5% for the unit; idle power between frames is 1.13% of full load
  at TT.

=====================  ==============  ==============
figure                 before the ECO  after it
=====================  ==============  ==============
cells                  24,513          24,797
cell area              3,425 um2       3,446 um2
setup at SS            +52.4 ps        +51.0 ps
hold at FF             -4.8 ps         +1.6 ps
hold in shift at TT    -15.6 ps        +8.6 ps
slew pins over at SS   62              24
clock pins over slew   5               none
IR drop VDD, VSS       1.566%, 1.360%  1.566%, 1.360%
power                  718.2 mW        718.2 mW
router markers         0               0
=====================  ==============  ==============

These figures rest on the SRAMs' typical-only timing views through the
partition's views, so they are estimates, and so is the power.
