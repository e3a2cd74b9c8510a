rmc_top on run E's outline and slew-limited views
==================================================

The top was rebuilt from synthesis around the partition of run E
(``runs/017``), for two reasons. The die had to shrink with the partition
to meet its outline goal (216,000 um2), and the flat slew check had found
136 pins inside the partitions over the 320 ps limit at SS on the top of
``runs/012``, all at the first cells behind partition inputs that long top
nets drove. The partition's views gave those inputs no slew limit, so
neither the top's repair nor sign-off held those nets.

Views and outline
-----------------

The views now carry a ``max_transition`` on every input pin
(``BANK_VIEW_INPUT_SLEW``, 300 ps). The cells behind the inputs have the
kit's 320 ps, and the wire from a partition pin to its first cell adds at
most 2.4 ps (``make report-input-slew-bank`` on run D, every data input
driven at 320 ps, extracted, SS)::

    173 first cells behind the data inputs, driven at 320 ps
      322.4 ps at hold5646/A from cfg_in_wdata[23] (+2.4 ps)

The die is 466.128 x 460.08 um (214,456 um2): two rows of four partitions
of 103.464 x 206.28 um with 12 um channels, a 30 um spine and 8 um margins,
snapped as ``flow/rmc_top/plan.tcl`` snaps them (``doc/plan.rst``). The
floorplan check passes, with channels of 11.93 um and the M7 corridor kept.

Synthesis, floorplan and placement ran at four threads on views written
from run E's placed layout, whose LEF equals the final one byte for byte;
the clock tree stage onwards ran at eight threads on the views of run E's
routed layout (flow of commit ``c750b68``). With the limit in the views,
placement repair fixed 127 slew violations (279 buffers) and global-route
repair 88 more (161 buffers). Global routing had no overflow, and detailed
routing ended with no marker after 82 minutes.

Before the ECO stage
--------------------

A sign-off run without DRC and the functional checks
(``build/signoff/top_pre_eco13``) and the flat slew check
(``build/flat_pre_eco13``) read the routed layout before the ECO stage::

    PASS  slack        30 of 30 items passed
    FAIL  electrical   13 of 19 items passed
            fail slew/func/SS: 19 pins over; worst u_out_near_1/_530_/C 0.3678 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 111.99 ps (at most 60), u_out_near_1/skid_data[27]$_DFFE_PP_/CLK; 5 of 3809 pins over
    PASS  ir           2 of 2 items passed

    FAIL flat-slew: slow/func: 19 pins over the slew limit (1 inside the partitions) up to 367.8 ps;
                    fast/func: 12 pins over the slew limit (0 inside the partitions) up to 371.0 ps

The other flat checks on the same layout (``build/flat_pre_eco13``)::

    PASS flat-timing: slow/func: setup 5.4 ps, hold 16.9 ps; fast/func: hold 3.5 ps; slow/shift: setup 745.5 ps,
         hold 33.5 ps; fast/shift: hold 9.8 ps; slow/shift-free: setup 320.4 ps, hold 16.9 ps; fast/shift-free: hold 3.5 ps
    PASS clock-tree: slow/func: insertion 532.8 ps, skew 85.5 ps; fast/func: insertion 375.1 ps, skew 92.4 ps
    FAIL eco-budget: slow/func: m_axis_* slack -7.3 ps at 550 ps output delay

The ECO budget on the east edge failed because this top was built before
the port buffers of ``runs/018`` joined the flow. Skew rose from 71.6 ps to
85.5 ps at SS and 92.4 ps at FF, against 100 ps.

The slew limit in the views did what it was for: one pin inside a partition
is over at SS, by 0.7 ps (``u_bank_1/hold9381/A``, 320.7 ps), against 136
on the top of ``runs/012``. The other misses are top nets of the kind that
the ECO stage repairs against the extracted layout (``runs/011``,
``runs/012``), and registers far from their clock leaf, which it moves to a
nearer leaf. ``levels`` failed because the partition's report still said
FAIL on its stale record, and ``goals`` could not read the throughput
figure, which only the bench measures.

=====================  ==============  =========================
figure                 ``runs/012``    this run, before the ECO
=====================  ==============  =========================
die                    222,331 um2     214,456 um2
cells (placed)         24,914          24,725
cell area              3,459 um2       3,544 um2
setup at SS            +51.2 ps        +5.4 ps
hold at FF             +1.3 ps         +3.5 ps
pins over slew (SS)    0               19
partition pins over    136 (flat)      1 (flat)
IR drop VDD, VSS       1.566%, 1.360%  1.785%, 1.671%
router markers         0               0
=====================  ==============  =========================

Setup at SS fell to +5.4 ps, on ``u_cfg_ctrl/cfg_addr[3]`` to
``u_cfg_ctrl/result_rdata[15]``, a path through a partition's register
port. The flow's clock tree stage had +51.6 ps. These figures rest on the
SRAMs' typical-only views, so they are estimates.

ECO stage
---------

``make eco-top`` ran on this layout with the ECO of commit ``c750b68``,
which reads the SDC after the extracted parasitics and repairs hold to
15 ps (``runs/016``)::

    [INFO FLW-0958] 3 tie cells split by load.
    before the repair: setup 5.4 ps, hold -12.9 ps
    [INFO RSZ-0038] Inserted 137 buffers in 84 nets.
    [INFO RSZ-0032] Inserted 125 hold buffers.
    [INFO FLW-0951] ECO: 818 cells added, 217 resized or moved, 3 removed; 1116 nets lost their wires.

The ECO session read hold at -12.9 ps where sign-off had read +3.5 ps on
the same layout, because it times after its own first step, which moved
10 registers to a nearer clock leaf. One of them is
``u_out_edge_0/u_slice/skid_data[14]``, the end of the worst hold path at
FF before the ECO.

The stage ran end to end in one make call (97 min at eight threads): the
ECO session, detailed routing of the changed nets to no marker, the final
stages, the Vt swap (one driver took SLVT) and the final stages again::

    before the swap: setup 39.5 ps, hold 10.4 ps
    [INFO FLW-0968] 1 drivers took the SLVT flavour of their cell.

A sign-off run without DRC, LVS, equivalence and the functional checks
(``build/signoff/top_post_eco13``) then read the final layout::

    PASS  slack        30 of 30 items passed
    FAIL  electrical   19 of 20 items passed
            fail pending/slew/*: nothing fails under the pending row rmc_top:electrical:slew/*: remove the row
    FAIL  clocks       16 of 17 items passed
            fail pending/slew/*: nothing fails under the pending row rmc_top:clocks:slew/*: remove the row
    PASS  ir           2 of 2 items passed

Both failures are the pending rows for what the stage has now repaired,
and the rows were removed.

=====================  =========================  ========================
figure                 before the ECO stage       after it
=====================  =========================  ========================
cells (placed)         24,725                     25,540
cell area              3,544 um2                  3,613 um2
setup at SS            +5.4 ps                    +39.0 ps
hold at FF, TT, SS     +3.5, +13.0, +16.9 ps      +10.4, +19.2, +17.5 ps
pins over slew (SS)    19                         0 (worst 309.9 ps)
clock slew at TT       112.0 ps, 5 pins over      26.7 ps
IR drop VDD, VSS       1.785%, 1.671%             1.785%, 1.671%
router markers         0                          0
=====================  =========================  ========================

Hold at FF now signs off at +10.4 ps, against +1.3 ps in ``runs/012``,
with the ECO reading its constraints after the extracted parasitics and
repairing to 15 ps (``runs/016``). DRC, LVS, equivalence, the bench,
coverage, mutants and power were not run on this layout. The clean run of
``make signoff`` will rebuild it with the port buffers of ``runs/018``.

The flat checks on the final layout (``build/flat_post_eco13``)::

    PASS flat-slew: slow/func: worst slew 309.9 ps; fast/func: worst slew 304.4 ps
    PASS eco-budget: slow/func: m_axis slack 16.6 ps
    PASS clock-tree: slow/func: insertion 532.4 ps, skew 85.6 ps; fast/func: insertion 374.8 ps, skew 92.3 ps
    PASS flat-timing: slow/func: setup 39.0 ps, hold 17.5 ps; fast/func: hold 10.4 ps; slow/shift: setup 745.2 ps,
         hold 40.2 ps; fast/shift: hold 15.0 ps; slow/shift-free: setup 314.5 ps, hold 17.5 ps; fast/shift-free: hold 10.4 ps

No pin inside a partition is over its limit any more. The first run of the
flat slew check on this layout failed with ``no slew limit report``: its
pattern for a report row took only rows that end in ``(VIOLATED)``, and with
no pin over the limit every row ends in ``(MET)``. The pattern now takes
both, the check passed on the same layout, and its selftest still fails on
its bad case as it must. Scan shift, the SLVT share and idle power were not
run on the final layout.

