rmc_top: room in the base for the output-bus revision (trial to global route)
=============================================================================

The output-bus revision (``rmc_top_eco``, DR6) moves the ``m_axis_*`` pins
to M7 on the east half of the north edge and gives the outputs 550 ps of
output delay. It may only size the cell that drives each output port and
route the port nets again, so whatever the outputs need must already be in
the base. Its trial in ``runs/014`` missed 550 ps by an estimated 162.8 ps,
and the base itself must keep meeting its 400 ps on the east edge. This
record tries two of the base changes that ``runs/014`` proposed, port
buffers beside the output registers and the output slices gathered under
the pin band, at placement and global route, estimates what they leave the
revision, and looks at the third, the routing corridor.

Cause
-----

Today's base shows the same path as ``runs/014``. On the main build's
global route (today's configuration, unchanged) the output registers stand
from x = 320 to 465 um, some of them in the east margin north of the spine.
Every register drives its port through the slice's x1 inverter (x2 on a
few), and the cell that drives the port stands a median 38.6 um from the
register (up to 147 um). With the pins moved north, the port nets
estimated as a straight line on M6 and the drivers sized as the revision
sizes them, the worst output reads::

    u_out_edge_4/u_slice/m_data[0]$_DFFE_PP_/QN (SDFHx1)  cap 16.1  slew 207.2  delay 145.9
    u_out_edge_4/u_slice/_375_/Y (INVx1)                 cap 12.3  slew 174.2  delay 152.2
    place6014/Y (BUFx2)                                  cap  2.6              delay  77.0
    wire1469/Y (BUFx16f)                                 cap 50.1              delay  29.6
    m_axis_tdata[128] (out)                                                     delay  67.1
    slack                                                                       -40.6

The register and the inverter take 298 ps before the first buffer, and no
size of the last cell gets that back.

Changes
-------

``flow/rmc_top/port_buffers.tcl`` runs before global placement. It follows
each of the 336 output ports back to its inverter and register (and stops
with an error if the slice looks different), sizes the inverter to x3,
inserts a BUFx12f that drives the port alone, and marks both cells and both
nets dont-touch, so that port buffering, ``remove_buffers`` and repair leave
them as they are. It then gathers the output slices (``u_out_edge_*/u_slice``,
3,664 cells with the port buffers) in a region over the spine's east 64 um,
x = 401.6 to 465.6 um, which lies under the revision's pin band (x = 408.2
to 466.0 um) and next to the base's east pins::

    [INFO FLW-0986] 336 m_axis_* outputs: BUFx12f_ASAP7_75t_R inserted, 336 inverters sized to x3.
    [INFO FLW-0987] 3664 cells of the output slices in x 401.6 to 465.6 um of the spine.
    [INFO RSZ-0026] Removed 1977 buffers.
    [INFO RSZ-0028] Inserted 77 BUFx2_ASAP7_75t_L output buffers.

The 77 port buffers that the flow inserts are those of the other outputs.

The first run kept the region to the end of placement, and detailed
placement failed on 12 cells in or near the region that are not in its
group: buffers that repair had added inside the slices, cells of
``u_out_near_*`` and of the lanes' counters, and two input buffers::

    [INFO DPL-0034] Detailed placement failed on the following 12 instances:
    [ERROR DPL-0036] Detailed placement failed.

Detailed placement moves every cell outside the group out of the region,
and repair keeps adding such cells there. So
``flow/rmc_top/port_buffers_place.tcl``, run before the placement repair,
drops the region once global placement has used it and puts each inverter
and port buffer on its register's spot, which legalization then resolves::

    [INFO FLW-0989] 336 port buffers and inverters moved to their registers.

The trial then ran from the global placement of the first run through
resize, detailed placement, clock tree and global route.

How it was judged
-----------------

The trial took the top's synthesized netlist (``1_synth.odb`` of the main
build) through floorplan, placement, clock tree and global route at four
threads, with a copy of ``flow/rmc_top/config.mk`` that adds the two hooks:
floorplan 2.5 min, global placement 12.3 min, resize and detailed
placement 1.3 min, clock tree 2.4 min and global route 15.6 min. The
baseline is the main build's own ``5_1_grt.odb``. Both were timed in
the same kind of OpenROAD session at one thread: the kit's SS and FF
Liberty with the partition's views, global-route parasitics, clocks
propagated, the SDC read after the database.

- Base: ``constraints/rmc_top.sdc``, east-edge outputs at 400 ps.
- Revision: ``constraints/rmc_top_eco.sdc``, the M7 keep-outs removed and
  the pins moved with ``flow/rmc_top_eco/pins.tcl``. Every other net keeps
  its global-route parasitics. The port nets are a straight-line (Steiner)
  estimate from placement with M7's wire values, and again with M6's, which
  are a little worse. This assumes the router keeps them on M6 and M7, which
  ``runs/014`` found it did not; see the corridor below.
- The revision's sizing: every cell but the port drivers held, then
  ``repair_timing -setup`` as ``flow/rmc_top_eco/eco.tcl`` does it.

Setup is at SS and hold the worst of both corners.

Results
-------

==============================================  ==================  ==================
figure                                          baseline            trial
==============================================  ==================  ==================
east edge at 400 ps, m_axis_* outputs, setup    +152.1 ps           +393.8 ps
east edge, m_axis_* outputs, hold               +50.8 ps            +33.7 ps
east edge, m_axis_tready, setup and hold        +47.2, +12.6 ps     +38.0, +22.5 ps
whole top, setup and hold                       +47.2, +10.0 ps     +35.2, +9.6 ps
north edge at 550 ps, outputs, M7 line          -51.9 ps (23 fail)  +173.4 ps (0 fail)
north edge at 550 ps, outputs, M6 line          -59.3 ps (28 fail)  +165.3 ps (0 fail)
north edge, outputs after driver sizing (M6)    -40.6 ps (17 fail)  +165.3 ps (none sized)
north edge, outputs, hold                       +101.2 ps           +77.5 ps
north edge, m_axis_tready, setup (M7, M6)       -91.2, -113.0 ps    -93.2, -111.9 ps
output registers, x                             320 to 465 um       423 to 464 um
register to port driver, median and max         38.6, 147.1 um      1.1, 3.0 um
cells from register to port                     3 to 6              3
register to north pin, median and max           255.1, 354.5 um     245.7, 261.2 um
cells in east margin north of spine             270                 342
standard cells (buffers among them)             24,725 (5,340)      24,453 (5,148)
global-route wire, overflow                     472,922 um, 0       411,942 um, 0
hold buffers at global route                    344                 146
==============================================  ==================  ==================

Wire and overflow are the first global route of each build (``GRT-0018``
and the final congestion report).

In the trial the worst revision output reads::

    u_out_edge_3/u_slice/m_data[23]$_DFFE_PP_/QN (SDFHx1)    cap  9.2  slew 122.2  delay 113.5
    u_out_edge_3/u_slice/_398_/Y (INVx3)                     cap  2.4              delay  30.6
    port_buffer_m_axis_tdata_11994/Y (BUFx12f)               cap 50.2              delay  46.1
    m_axis_tdata[119] (out)                                                        delay  69.9
    slack                                                                          165.3

The register still drives three pins and 9.2 fF and takes 113.5 ps. The
strong buffer drives about 245 um of wire in 116 ps. The revision's sizing
had nothing to do, since every output met, so the BUFx12f stays.

The base's east edge gains 242 ps, and the whole top loses 12 ps of setup
on a west-edge input (``s_axis_tvalid[4]`` to ``u_in_edge_4``, +35.2 ps), a
path these changes do not touch. The flow's own repair report at the end
of global route reads +50.1 ps for the trial and +50.6 ps for the main
build. Output hold falls from +50.8 to +33.7 ps, because the path is now
short.

The clock tree stage left one hold miss (-28.7 ps, scan input of
``u_out_near_1/skid_data[35]``, whose clock arrives 124 ps after its
launching register's) that global route's repair closed::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack min -28.65
    ...
    final |       0 |     146 |            0 |    +0.0% |  10.008 |   0.000 | u_out_near_5/skid_data[40]$_DFFE_PP_/SI

The revision's ``m_axis_tready`` inputs still miss by about 93 ps on M7
(112 ps on M6), in both layouts. The outside BUFx4 drives some 245 um of
port net to the input buffer in the spine. The revision touches output
drivers only, so either those inputs get a looser budget or the base must
place their input buffers where the revision can use them. Neither was
tried here.

The corridor
------------

The M7 keep-out of ``flow/rmc_top/keepout.tcl`` covers partitions 2 and 3
and the east margin. In the baseline's global route no guide north of the
spine lies on M6 or M7 in the east margin, but that margin holds 270 cells
(198 of them from ``u_out_edge_3``) and their wires on M1 to M5. In the
trial the output slices stay in the spine, and the margin holds 342 cells
instead, 315 of them from ``u_out_near_3`` (the stage that takes partition
3's outputs), which the region pushed out of the spine's east end. With
the registers under the pin band, every port net can go straight up on its
own M7 track over partition 3, and the cells in the margin do not use M7,
so the keep-out as it stands is what the straight line needs.

Whether the global router takes that M7 path is not settled. ``runs/014``
found it took M2 to M5 in the margins even with the port nets held to M6 and
M7 as clock nets. Three fresh global routes with the pins moved were
started in sessions of their own: the trial free, the trial with M2 to M6
blocked north of the spine in the east margin and in the channel west of
partition 3, and the baseline free. None had finished its first global
route after 32 to 36 minutes, and all three were stopped without a result.
So we do not propose a lower-layer blockage in the base. The base has cells
in that margin whose pins need M1 to M5, and a blockage that the revision
adds for its own routing would leave them alone. Whether the revision needs
one stays open.

Proposal
--------

For ``flow/rmc_top/config.mk``, in the placement section::

    # Output stream ports: own buffer and sized inverter beside each register,
    # the output slices at the spine's east end
    export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_buffers.tcl
    export PRE_RESIZE_TCL = $(FLOW_DIR)/port_buffers_place.tcl
    export RMC_PORT_BUFFER_CELL = BUFx12f_ASAP7_75t_R
    export RMC_PORT_INVERTER_SIZE = 3
    export RMC_OUTPUT_REGION_WIDTH = 64

The top's placement rule in the Makefile should then also depend on the two
new scripts.

``flow/rmc_top_eco/eco.tcl`` needs one change to use the port buffers. The
base stores the dont-touch marks in the database, and the script only holds
the cells that are not drivers, so the port buffers stay dont-touch and
``repair_timing`` cannot size them. It must clear the mark on the port
drivers and the port nets before the repair and set it again afterwards.
The drivers it finds are the BUFx12f port buffers, and the rest of the
script can stay as it is. The scratch sessions cleared both marks this way,
but in the trial no output needed sizing, so the sizing of a held port
buffer was not exercised.

What was not run
----------------

- Detailed routing, extraction and the final stages of the trial, and with
  them sign-off and the project's checks on it.
- ``make eco-revision`` on the trial. The revision figures are session
  estimates with straight-line port nets, not global routes of the port
  nets.
- A global route of the revision's port nets on either layout (three
  attempts stopped, above).
- Each change alone. The trial has the port buffers and the region
  together, and an attempt to apply the port buffers alone to the
  baseline's layout in a session crashed in ``remove_buffers`` and was
  given up.
- A larger register (SDFHx2 or more) for the output slices, and any change
  for the ``m_axis_tready`` inputs.

The work folders (``build/h_dr6``) are not part of the project. These
figures rest on the SRAMs' typical-only timing views through the
partition's views, so they are estimates.
