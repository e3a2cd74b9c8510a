rmc_top: where the hold margin at FF went
=========================================

The top of ``runs/012`` signs off with +1.3 ps of hold at FF in func, on
``s_axis_tlast[1]`` to ``u_in_edge_1/u_slice/skid_data[40]$_DFFE_PP_/D``,
although every hold repair in its flow aimed 10 ps past zero (the clock tree
and global route stages through ``HOLD_SLACK_MARGIN = 10``, the ECO stage
with the same margin). A later metal ECO that keeps the clock tree must
keep hold met, so about 10 ps more is wanted. This record traces the loss
stage by stage on a snapshot of that build and proposes the change.

How it was measured
-------------------

Every stage's database was timed at FF in OpenROAD (two threads, one corner
a session) with the kit's FF NLDM Liberty for RVT, LVT and SLVT, the
partition's ``rmc_bank_fast.lib`` of that build, and
``constraints/rmc_top.sdc`` read as sign-off reads it: mode func,
``SIGNOFF_CORNER`` set, ``::clock_tree_built`` set, clocks propagated and
OCV on. Each stage had the parasitics it had in the flow:

==================  =================================  ==========================
stage               database                           parasitics
==================  =================================  ==========================
clock tree          ``4_cts.odb``                      placement estimate
global route        ``5_1_grt.odb``                    global-route estimate
routed              ``5_route_pre_eco.odb``            ``6_final_pre_eco.spef``
final               ``6_final.odb`` (ECO and swap)     ``6_final.spef``
sign-off            sign-off's ``final.odb``           sign-off's ``FF.spef``
==================  =================================  ==========================

Because the SDC picks its port reference when it is read, each session took
the register that ``at_mean_arrival`` picks in it. Two further sessions
forced the reference that the ECO stage had used, and one undid the 115
SLVT swaps of ``eco_swap.log`` with ``replace_cell`` before timing. The
scripts and reports stay in ``build/h_hold`` and are not part of the
project.

Loss by stage
-------------

The path that signs off worst is followed through every stage. Its slack
goes from +10.2 ps at the clock tree stage to +14.8 ps at global route
(+4.6), to +1.7 ps on the routed layout (-13.1), and to +1.3 ps through
the ECO stage (-0.4), and sign-off's extraction changes it by 0.0 ps.
Clock arrivals are at FF in ps. The reference is the early arrival at the
port reference register that each session picked, the capture the late
arrival at ``skid_data[40]``. The flow's global route stage used the clock
tree stage's pick (``u_in_edge_3/beat[4]``), 2.5 ps later there than the
one in the table.

==============  ===================================  =========  =======  ==========  ========  =====
stage           reference register                   reference  capture  data delay  hold lib  slack
==============  ===================================  =========  =======  ==========  ========  =====
clock tree      ``u_in_edge_0/beat[3]``              326.0      377.8    75.9        5.8       +10.2
global route    ``u_out_edge_6/remaining[2]``        351.2      407.9    75.4        -4.1      +14.8
routed          ``u_out_edge_3/u_slice/m_data[19]``  335.4      391.5    71.8        6.0       +1.7
final           ``u_out_edge_3/u_slice/m_data[7]``   335.4      391.9    71.9        6.0       +1.3
final, no swap  same                                 335.4      391.9    71.9        6.0       +1.3
sign-off SPEF   same                                 335.4      391.9    71.9        6.0       +1.3
==============  ===================================  =========  =======  ==========  ========  =====

From the placement estimate to the extracted layout the path lost 8.5 ps:
the capture register's clock moved 4.3 ps later than the reference's, and
the data path came out 4.1 ps faster. The global-route estimate was the
most hopeful of the three (+14.8 ps), so its repair did not touch the path.
The swap to SLVT and the extraction that sign-off makes changed nothing on
any of the worst ten endpoints.

Worst ten hold endpoints at FF on each stage (the first row of the first
three stages is ``scan_in[9]``, see below):

============  ==============================================  ============
stage         worst ten, slack in ps                          input ends
                                                              under 10 ps
============  ==============================================  ============
clock tree    -17.6 (``scan_in[9]``), then nine SI paths      1
              at +10.0
global route  -16.1 (``scan_in[9]``), then nine ``s_axis_*``  32
              paths from +7.7 to +8.5
routed        -16.3 (``scan_in[9]``), eight SI paths from     48
              -4.8 to 0.0, ``s_axis_tdata[61]`` at -0.4
final         ten ``s_axis_*`` paths from +1.3 to +4.4        52
============  ==============================================  ============

On the final layout the ten are all input ports to input slice registers,
against the reference ``u_out_edge_3/u_slice/m_data[7]$_DFFE_PP_/CLK``
at 335.4 ps:

=====================  ============================================  ========  =====
start                  end                                           capture   slack
=====================  ============================================  ========  =====
``s_axis_tlast[1]``    ``u_in_edge_1/u_slice/skid_data[40]``          391.9     +1.3
``s_axis_tvalid[4]``   ``u_in_edge_4/u_slice/skid_data[40]``          411.7     +2.5
``s_axis_tvalid[0]``   ``u_in_edge_0/u_slice/m_data[40]``             414.7     +3.0
``s_axis_tdata[116]``  ``u_in_edge_3/u_slice/skid_data[20]``          392.7     +3.0
``s_axis_tdata[21]``   ``u_in_edge_0/u_slice/skid_data[21]``          415.4     +3.4
``s_axis_tlast[0]``    ``u_in_edge_0/u_slice/skid_data[40]``          414.8     +3.8
``s_axis_tdata[171]``  ``u_in_edge_5/u_slice/skid_data[11]``          385.6     +4.0
``s_axis_tdata[31]``   ``u_in_edge_0/u_slice/skid_data[31]``          416.0     +4.2
``s_axis_tdata[160]``  ``u_in_edge_5/u_slice/skid_data[0]``           385.4     +4.2
``s_axis_tdata[40]``   ``u_in_edge_1/u_slice/skid_data[8]``           393.2     +4.4
=====================  ============================================  ========  =====

This session gives sign-off's own figure and path (its ``hold.rpt``: the
same reference register at 0.3354 ns, capture 0.3919 ns, slack 0.0013 ns).

Cause
-----

The ECO stage works on the extracted layout and should have caught the
paths that routing had made faster. It did not, because it timed the input
ports against another register. ``flow/lib/eco.tcl`` reads the SDC (line
14) before any parasitics are in place and before the clock-outlier moves,
and the SDC picks its reference at that moment. With no wires on the tree
the register nearest the mean at SS and FF is
``u_in_edge_1/remaining[10]$_SDFFE_PN0P_/CLK``, whose early arrival at FF
on the extracted layout is 344.2 ps against 335.4 ps for sign-off's. Every
input path therefore looked 8.8 ps safer to the repair. The same sessions
with that reference forced reproduce the stage's own lines:

==========================  ==============  ==============
figure at FF                ECO reference   sign-off's
==========================  ==============  ==============
named path, before the ECO  +10.3           +1.7
named path, final           +10.1           +1.3
worst, final                +8.1            +1.3
input endpoints under 10    0               52
==========================  ==============  ==============

``eco_swap.log`` prints exactly that +8.1 ps, because ``eco_swap.tcl``
also reads the SDC (line 22) before its parasitics::

    before the swap: setup 38.3 ps, hold 8.1 ps
    [INFO FLW-0968] 115 drivers took the SLVT flavour of their cell.
    after the swap: setup 38.3 ps, hold 8.1 ps

and the ECO's repair ended at its margin on a scan path, with the input
path above it in its own view::

    [INFO RSZ-0046] Found 250 endpoints with hold violations.
        final |       0 |     259 |            0 |    +0.0% |  10.002 |   0.000 | u_frame_seq/frame_walk_base[5]$_SDFFE_PN0P_/SI
    [INFO RSZ-0032] Inserted 259 hold buffers.

The clock tree stage's choice (``u_in_edge_3/beat[4]``, written into
``4_cts.sdc`` and read by global route, routing and the final stages) is
not at fault: on the final layout it arrives at 335.4 ps, the same as
sign-off's. With the extracted parasitics at both corners the register
that ``at_mean_arrival`` picks lies within 0.1 ps of the FF mean
(``u_out_edge_3/u_slice/m_data[13]``, ``[26]`` and ``[7]`` tie), so an ECO
that reads the SDC after its parasitics times the ports as sign-off does.
Read that late, the SDC's clocks are not yet known to the placement
estimate, which then gives the tree's nets signal wires, but the extracted
file read over it covers every net of the tree.

Proposed fix
------------

No flow file was edited here. The changes, with line numbers of the files
as they stand in the working tree:

``flow/lib/eco.tcl``
    Delete lines 13 and 14 (``set ::clock_tree_built 1`` and
    ``read_sdc $::env(RMC_SDC_FILE)``) and line 17
    (``set_propagated_clock [all_clocks]``). After line 219 (the end of the
    ``read_spef`` loop), insert::

        # Port reference
        # The SDC picks its port reference when it is read, so it comes after
        # the register moves and the extracted parasitics. Read on a tree
        # without wires it took a register 8.8 ps late at FF, and the hold
        # repair passed input paths that sign-off finds at +1.3 ps (runs/016).
        set ::clock_tree_built 1
        read_sdc $::env(RMC_SDC_FILE)
        set_propagated_clock [all_clocks]

``flow/lib/eco_swap.tcl``
    Delete lines 21, 22 and 24 (the same three commands) and insert them
    after line 30, the end of its ``read_spef`` loop, so that its slack
    lines report what sign-off will find.

``Makefile``
    Beside ``ECO_SETUP_MARGIN ?= 10`` (line 174 in the working tree, 166
    at ``HEAD``), add::

        # Hold repair in the ECO aims 15 ps past zero, so that a later metal
        # ECO that keeps the clock tree has about 10 ps at FF to spend.
        ECO_HOLD_MARGIN ?= 15

    and append ``HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN)`` to the ``run``
    command of ``eco_stage`` (line 184, 176 at ``HEAD``), after
    ``SLEW_MARGIN=$(ECO_SLEW_MARGIN)``.

``flow/rmc_top/config.mk`` keeps ``HOLD_SLACK_MARGIN = 10``. Raising it
would act on placement and global-route estimates, which were 8.5 and 13.1
ps hopeful on the worst path, and would add buffers on paths the ECO then
judges on extracted wires anyway.

The reference fix alone lets the ECO lift the 52 input endpoints under 10 ps
to its margin. Its own buffers are routed after the repair, which cost
1.9 ps in ``runs/012`` (10.0 ps at the end of the repair, 8.1 ps after
routing in the same view), so a margin of 10 would leave about +8 ps at
sign-off, and 15 is proposed to leave about +13 ps. On the final layout, in
sign-off's view, the endpoints under each margin are:

==========  =====================  ========================
margin      input port endpoints   register endpoints
==========  =====================  ========================
10 ps       52 of 668              7 of 8,721
15 ps       132                    816
20 ps       249                    2,195
==========  =====================  ========================

The 816 register endpoints are those that the earlier repairs left
between their 10 ps target and 15 ps. The worst setup path at SS (+51.2 ps,
from ``s_axis_tvalid[7]`` to an input slice register) is an input path of
the kind that would take buffers. Hold repair does not take setup below the
ECO's 10 ps setup margin, but the setup figure at SS can fall.

Not checked
-----------

- The proposed changes have not run. The ECO stage, routing and sign-off
  with them are the next step, and the margin of 15 ps rests on the 1.9 ps
  routing loss of one earlier round.
- The reference that the ECO used was found from two single-corner
  sessions (FF and SS, no parasitics, on ``5_route_pre_eco.odb``), by the
  same rule ``at_mean_arrival`` applies across corners, not from a
  two-corner session. Forced into the FF sessions it reproduces the ECO's
  +8.1 ps exactly.
- The rows for the first three stages use the SDC as it stands, which
  times the scan inputs' hold in func. The flow of that build (commit
  ``7e05bce``) had them false in func, so ``scan_in[9]`` at -16 to -18 ps
  there was never a target of those repairs. The ECO stage repaired it.
- Hold was judged at FF in func only. The SS sessions served to find the
  reference, and TT and shift were not timed.
- These figures rest on the SRAMs' typical-only views through the
  partition's views, so they are estimates.

Result
------

The changes went in with commit ``c750b68``. The ECO stage on the rebuilt
top of ``runs/019`` took sign-off's reference and repaired to 15 ps, and
sign-off then read +10.4 ps of hold at FF on the final layout, where the
same stage had left +1.3 ps in ``runs/012``. That top was built on
another outline, so the two layouts are not the same.
