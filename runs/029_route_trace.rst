Trace of the revision's rerouted clock wires
============================================

The revision's detailed routing changed the wires of nets that its ECO had
not listed, most of them clock nets in the middle of the spine, although
the specification freezes the clock tree in the ECO. This run traces which
step of the revision's script ripped them up and why, measures what it did
to each clock net's latency, and tries the change to the script that keeps
every clock wire as routed in the base.

Everything ran on copies of the layouts of the release run ``runs/028``
(commit ``e1adf1c``), in folders of their own outside the release's build,
at four threads, while the release run was resumed beside it. The
released layout was not changed. The tools are in ``diag/`` and
``diag.mk``, which are in no stage's key:

- ``diag/route_dump.tcl`` writes a database as text (cells, connections,
  wires and guides); ``diag/route_diff.py`` compares dumps (``outside``:
  nets rerouted outside the ECO's list; ``iterations``: after which
  iteration of the router a net first changed; ``markers``: the router's
  markers on named nets);
- ``make trace-revision-route`` runs the revision's script on a copy up to
  its detailed routing, writes that database (``pre_route.odb``), and runs
  the router from it alone (``diag/route_trace.tcl``), with a database
  after each iteration (``TRACE_SNAPSHOTS=1``) or with the proposed change
  (``TRACE_HOLD_CLOCKS=1``);
- ``diag/clock_latency.tcl`` writes the clock arrivals at the loads of
  named nets and at every register and partition clock pin, one corner a
  session, and ``diag/clock_latency_diff.py`` sets a revision's against
  its base's.

Two of these repeat a procedure of the own checks (the clock arrivals of
``scripts/flat_timing.tcl``, the wire walk of ``scripts/eco_changes.tcl``):
the own checks' files are part of their stages' keys, so they were left as
released.

Which nets
----------

``route_diff.py outside`` on the base's final top and the revision's routed
database: the ECO's list (port nets, tready buffer outputs and every net of
an added, resized or moved cell) holds 700 nets; 674 nets were rerouted,
and 30 of them are not on the list.

- 22 clock nets: 21 of the 30 nets to which the clock tree gave its
  non-default rule (``CTS_NDR_0`` to ``4``: the LEF's widths, twice its
  spacing, 36 nm on M1 to M3), that is the root and trunk nets
  ``clknet_0_clk``, ``clknet_0_ring_clk``, ``clk_regs``,
  ``clknet_0_clk_regs``, ``top_clk``, ``clknet_1_0_1_top_clk``,
  ``net7033``, ``net7034`` and 13 of the 16 nets of the delay chain
  ``delaynet_13_clk`` to ``delaynet_28_clk``; and the leaf net
  ``clknet_1_0__leaf_clk_regs``, which has no rule;
- 8 signal nets: ``in_mid_data[206]``, ``u_frame_seq/_0116_``,
  ``u_frame_seq/_0983_`` and ``u_ring_node/net6160`` beside those clock
  nets, and four nets of ``u_out_edge_5/u_slice`` whose wires touch the
  ECO's own wires.

The 26 nets in the spine lie 67 to 205 um from the nearest wire of a
listed net; their changes are small (3 to 17 shapes, on M2 to M6, mostly at
the cells' pins). The earlier count of 26 clock nets, 75 to 200 um from a
change (from ``scripts/eco_changes.tcl``), counted the same 30 nets by
another rule; these figures replace it.

Global routing
--------------

The guides of all 30 nets are the same in the base and in the revision, so
neither incremental global route of the script routed them again.

Detailed routing, iteration by iteration
----------------------------------------

``make trace-revision-route`` ran the revision's script up to its detailed
routing on a copy. Its log repeats the revision's (the same estimates, and
in the router's first iteration the same counts at each tenth: 413, 443,
735, ..., 1,040 markers). The router was then run alone from that database
with a snapshot after each iteration; its final database has the same
wires as the revision's for every one of the 28,461 nets, so the trace
repeats the revision exactly. After each iteration:

=========  ==============  ===================  ==========================================
iteration  kind            router markers       the 30 nets
=========  ==============  ===================  ==========================================
0          optimization    1,040                as in the base; exactly the 700 listed nets routed
1          optimization    60                   as in the base
2          optimization    41                   as in the base
3          guides tiles    1                    29 rerouted
4          guides tiles    1                    no change
5          stubborn tiles  0                    ``u_frame_seq/_0983_`` rerouted
=========  ==============  ===================  ==========================================

So the step that ripped up those nets is the repair of the router's own
markers in iterations 3 and 5 (counted from 0, as the router counts).
When the database holds routed nets, the router runs its first three
iterations in an incremental mode (``FlexDR::main`` turns their rip-up-all
mode into it), which routes the nets without wires and leaves the nets that
came in with wires alone: the 36 markers on nets with the rule (below)
stood through iterations 1 and 2, while the others fell from 1,004 to 24
and 5. From iteration 3 on, a worker rips up the nets that its markers name.

Why the router marked them
--------------------------

After iteration 0, 33 of the 1,040 markers name the 30 nets
(``route_diff.py markers``), and 3 more name ``delaynet_27_clk`` and
``delaynet_28_clk``, two more nets with the rule:

- 29 ``Metal Spacing`` on M2 and 4 on M1, all at the pins of the rule's
  nets: 28 between such a pin wire and a VDD or VSS rail, 4 between it and
  one of the four signal nets above, and 1 between ``clk_regs`` and
  ``clknet_1_0__leaf_clk_regs``;
- of the 36, 26 mark a gap of 27 nm and 10 a gap of 18 nm, both of which
  the LEF's 18 nm allows and the rule's 36 nm does not.

Those markers stood on the base's wires, unchanged since the base's route:
no listed net comes near. The router's standalone check
(``drt::check_drc_cmd``) over x 100 to 260 um, y 60 to 240 um gave the same
165 markers on the base and on the revision, none on these nets, and
sign-off's ``routing`` check holds nets with a rule to the LEF's spacing
and passed. The wires are legal; only the router, holding them to the
rule, marks them.

The router draws a rule's net tapered at its pins, at the LEF's width and
spacing, and marks no miss there when it routes the net. Read back from the
database in a later run, the same wires are held to the rule: 36 markers
appear where the net was drawn clean, and the repair iterations rip up and
reroute the pin wires and the nets beside them. ``delaynet_27_clk`` and
``delaynet_28_clk`` were rerouted in iteration 3 into the same wires, after
which their markers were gone. The base's own ECO stage shows the same: set
against the top before that stage, 75 nets outside the nets of its changed
cells were rerouted, 21 of these clock nets among them in the same boxes,
and 10 of the revision's 22 clock nets came back exactly to their wires
from before that stage. That the reader drops the taper is inferred from
this behaviour; the router's source was read only as far as its iteration
modes.

Latency of each clock net
-------------------------

``diag/clock_latency.tcl`` on the top's netlist and extracted parasitics
with the partition's timing views, func mode, the base (``rmc_top.sdc``)
against the revision (``rmc_top_eco.sdc``, whose clocks are the same).
Change in ps of the clock arrival at the net's loads, early and late, and
the net's own share, which is that change less its driver's:

===============================  =====  ===========  =============  ===========  =============
net                              loads  SS at loads  SS own         FF at loads  FF own
===============================  =====  ===========  =============  ===========  =============
``clk_regs``                     1      -0.57 -0.66  -0.09 -0.11    -0.53 -0.61  -0.09 -0.13
``clknet_0_clk``                 2      -0.58 -0.65  -0.02 -0.02    -0.53 -0.60  -0.01 -0.01
``clknet_0_clk_regs``            2      -0.88 -1.06  -0.29 -0.37    -0.86 -1.02  -0.32 -0.41
``clknet_0_ring_clk``            2      -0.34 -0.40  -0.42 -0.51    -0.29 -0.36  -0.36 -0.44
``clknet_1_0_1_top_clk``         2      -0.56 -0.63  -0.03 -0.02    -0.53 -0.60  -0.02 -0.02
``clknet_1_0__leaf_clk_regs``    7      -0.97 -1.24  -0.25 -0.34    -1.09 -1.34  -0.27 -0.36
``delaynet_13_clk``              1      -0.63 -0.74  +0.00 -0.01    -0.60 -0.70  +0.00 -0.00
``delaynet_14_clk``              1      -0.63 -0.75  +0.00 -0.01    -0.60 -0.71  +0.00 -0.00
``delaynet_15_clk``              1      -0.64 -0.77  +0.00 -0.02    -0.62 -0.72  -0.01 -0.01
``delaynet_16_clk``              1      -0.66 -0.78  +0.00 -0.01    -0.63 -0.73  -0.01 -0.01
``delaynet_17_clk``              1      -0.68 -0.81  -0.01 -0.02    -0.65 -0.76  -0.02 -0.02
``delaynet_18_clk``              1      -0.70 -0.84  -0.01 -0.01    -0.67 -0.78  -0.01 -0.01
``delaynet_20_clk``              1      -0.71 -0.84  +0.00 +0.00    -0.68 -0.80  -0.01 +0.00
``delaynet_21_clk``              1      -0.71 -0.85  +0.00 +0.00    -0.67 -0.80  +0.00 +0.00
``delaynet_22_clk``              1      -0.72 -0.86  -0.01 -0.01    -0.68 -0.82  +0.00 -0.02
``delaynet_23_clk``              1      -0.73 -0.88  +0.00 -0.01    -0.70 -0.82  -0.00 +0.00
``delaynet_24_clk``              1      -0.74 -0.88  -0.01 +0.00    -0.70 -0.83  -0.01 +0.00
``delaynet_25_clk``              1      -0.73 -0.88  +0.01 +0.01    -0.71 -0.84  -0.01 -0.01
``delaynet_26_clk``              1      -0.50 -0.58  +0.19 +0.26    -0.46 -0.51  +0.22 +0.30
``net7033``                      2      -0.60 -0.70  +0.01 -0.01    -0.58 -0.67  -0.01 -0.03
``net7034``                      1      -0.44 -0.50  -0.51 -0.58    -0.48 -0.54  -0.52 -0.58
``top_clk``                      1      -0.56 -0.63  -0.01 -0.01    -0.52 -0.59  +0.00 -0.01
===============================  =====  ===========  =============  ===========  =============

The own shares of ``net7034`` (-0.5 ps), ``clknet_0_ring_clk`` (-0.4),
``clknet_0_clk_regs`` and ``clknet_1_0__leaf_clk_regs`` (-0.3 each) and
``delaynet_26_clk`` (+0.2 to +0.3) carry most of it. Over all clock pins:

====================================  ==============================  ==============================
pins                                  SS early, late                  FF early, late
====================================  ==============================  ==============================
3,637 register pins of ``clk``        -2.25 to -0.48, -2.51 to -0.55  -1.84 to -0.47, -2.04 to -0.53
182 register pins of ``ring_clk``     -0.59 to -0.54, -0.71 to -0.65  -0.53 to -0.50, -0.58 to -0.57
8 partition clock pins                -0.69 to -0.57, -0.77 to -0.64  -0.58 to -0.52, -0.66 to -0.59
====================================  ==============================  ==============================

Every clock arrival came earlier by 0.5 to 2.5 ps, which agrees with the
own checks' insertion over all registers (570.5 ps in the base, 569.9 ps
in the revision at SS; 409.2 and 408.6 ps at FF) and their unchanged skew
(71.2 ps, 76.8 ps). The partitions' internal trees are the same in both, so
their registers move with their clock pin.

The change that keeps the clock wires
-------------------------------------

The clock nets that reach the detailed router with their wires lose their
non-default rule for the routing and get it back right after, so the
router holds their wires to the LEF's spacing, as sign-off does, and has
nothing to repair on them. In the revision's script
(``flow/rmc_top_eco/eco.tcl``, once ``flow/lib/eco_route.tcl`` is read),
``detailed_route`` is wrapped so that both of its calls in
``eco_detailed_route`` do this::

    rename detailed_route eco_route_cmd
    proc detailed_route {args} {
      set held {}
      foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && $rule ne "NULL"} {
          $net setNonDefaultRule NULL
          lappend held $net $rule
        }
      }
      set status [catch {eco_route_cmd {*}$args} result options]
      foreach {net rule} $held {
        $net setNonDefaultRule $rule
      }
      return -options $options $result
    }

The base's ECO stage and its shared file are left alone, so the base's
stages and verdict stand. ``TRACE_HOLD_CLOCKS=1`` does the same in the
trace (30 routed clock nets, every one with the rule, lost it for the
routing). From the same ``pre_route.odb``:

- iteration 0 left 1,004 markers in place of 1,040, the 36 on the rule's
  nets gone; the router ended with none after iteration 3 (24, 5, 0), in
  68 minutes against 95 for the unchanged trace beside it;
- against the base, 4 nets outside the ECO's list were rerouted: the four
  ``u_out_edge_5/u_slice`` nets whose wires touch the ECO's. Every clock
  wire is as routed in the base;
- no wire of a listed net comes within 3.3 um of a wire of the 30 nets
  with the rule, so no new wire took the LEF's spacing where the rule
  would have asked for more. A revision that routes a new net beside such
  a clock wire would hold it to the LEF's spacing only.

This database was not extracted, timed or signed off: it only shows what
the change does to the wires. The change was then made in the revision's
script and that revision signed off in ``runs/030``; the layout released
as 1.0 stays as it is.
