Crowfoot-RMC chip integration
=============================

Crowfoot-RMC goes into the chip as one hard block, ``rmc_top``, an ASAP7 die
that holds its eight partitions (``rmc_bank``). The chip sees the top's ports (``doc/interface.rst``), two clocks, two reset
pins, ten scan chains and a bump array for power, and no partition port is
visible from outside.

Measured figures are collected in the table under "Figures", each with the
run that made it. Every figure that rests on the SRAMs' typical-only timing views is marked there as
an estimate (see "SRAM views").

Clocks
------

============  ==========  ==========  ==========  ================================================
clock         pin         ``func``    ``shift``   notes
============  ==========  ==========  ==========  ================================================
``clk``       west edge   1.0 ns      10 ns       main clock, feeds nine ICGs beside the root
``ring_clk``  south edge  10 ns       10 ns       register ring clock, asynchronous to ``clk``
============  ==========  ==========  ==========  ================================================

Both clocks are timed with 30 ps of setup and 8 ps of hold uncertainty and
5% on-chip variation (early 0.95, late 1.05). The crossings between them go
through two-flop synchronizers and are bounded to one ``clk`` period with
``set_max_delay -ignore_clock_latency`` and no hold check, so the chip must
not relate the two clocks. ``clk`` must keep running while ``rst_n`` is low,
because every flip-flop resets synchronously. The same holds for
``ring_clk`` and ``ring_rst_n``.

Every input, the clocks included, is timed with a ``BUFx4_ASAP7_75t_R``
driving it, and every output with a 5 fF load. A weaker driver or a heavier
load than that is outside what sign-off has judged.

Port timing
-----------

Every port delay counts from the mean clock arrival at the unit's own port
registers, not from the edge at the ``clk`` pin. Chip integration must
balance its own launch and capture registers for these ports to that
arrival, so that the insertion delay inside the unit is absorbed by the
chip's tree. At SS that arrival is 488.3 ps after the edge at the ``clk``
pin (``runs/032``, see "Figures"), so a chip register that drives
``s_axis_tdata`` must be clocked that much later than the edge the chip
delivers to ``clk``. The data may then reach the pin up to 450 ps after that
arrival, which leaves 520 ps (after the 30 ps of uncertainty) to the west
register slice.

The written SDC (``rmc_top_func.sdc``) states this with ``-reference_pin``
on one port register, the one nearest the mean at all three corners. It is
picked with the extracted parasitics in place, as sign-off picks it, since
a pick made before them can differ by several ps (``runs/016``). The
Liberty views count from the edge at the ``clk`` pin instead, with the
unit's clock tree inside their arcs, and give its delay as
``min_clock_tree_path`` and ``max_clock_tree_path``.

.. list-table::
   :header-rows: 1
   :widths: 50 12 19 19

   * - ports
     - clock
     - input delay
     - output delay
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tuser``,
       ``s_axis_tlast``, ``m_axis_tready``
     - clk
     - 450 / 0 ps
     - none
   * - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tdata``,
       ``m_axis_tuser``, ``m_axis_tlast``
     - clk
     - none
     - 400 / 0 ps
   * - ``ring_in_*`` but ``ring_in_ready``, and ``ring_out_ready``
     - ring_clk
     - 4.0 / 0 ns
     - none
   * - ``ring_out_*`` but ``ring_out_ready``, and ``ring_in_ready``
     - ring_clk
     - none
     - 4.0 / 0 ns
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - clk
     - hold only
     - hold only
   * - ``scan_in[9]``, ``scan_out[9]``
     - ring_clk
     - hold only
     - hold only
   * - ``scan_en``
     - none
     - held at 0
     - none
   * - ``rst_n``, ``ring_rst_n``
     - none
     - 1.0 ns at most, no hold
     - none

The table gives ``func`` (maximum / minimum). In ``shift`` ``scan_en`` is
held at 1 and every other port has 4.0 ns / 0 on its clock. The reset pins
are asynchronous, so their paths to the synchronizers are only bounded.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring side. Both
are active low and asynchronous, and each enters its domain through a
two-flop synchronizer. Each must be held low for at least four cycles of its
running clock. The ``clk`` reset reaches each partition through one more
register at the top, and the top's own clock gate is held open during reset
and for 16 cycles after it.

At power-up both resets are asserted together, and ``rst_n`` should be
released first. A ring access for the unit that arrives while the ring side
still sees the ``clk`` domain in reset is returned at once with ``error``
set. An access within about three ``ring_clk`` cycles of ``rst_n`` rising is
either carried out or returned with ``error``, never both. Software should
therefore wait four ``ring_clk`` cycles after ``rst_n`` rises before its
first access to the unit. ``ring_in_ready`` stays 0 until the ring side has
left its own reset, so a ring master that follows the handshake needs no
further rule. A reset of ``clk`` alone in the middle of a frame needs a flush
before the next start (``doc/interface.rst``, "Flush").

Scan
----

==========  ==========  ============  ===========  ======================
mode        ``clk``     ``ring_clk``  ``scan_en``  constraints
==========  ==========  ============  ===========  ======================
``func``    1.0 GHz     100 MHz       0            ``rmc_top_func.sdc``
``shift``   100 MHz     100 MHz       1            ``rmc_top_shift.sdc``
==========  ==========  ============  ===========  ======================

Each SDC holds ``scan_en`` at its mode's value by case analysis. There is no
mode of its own for capture. A capture cycle has ``scan_en`` at 0, as in
``func``, whose period is a tenth of the shift period.

=========  ============  ===================================================  ========  =========
chain      clock         path                                                 flops     inverted
=========  ============  ===================================================  ========  =========
p, 0 to 7  ``clk``       chains 0 to 3 of partition p, in that order          4,355     yes
8          ``clk``       the top's own ``clk`` flip-flops                     3,627     yes
9          ``ring_clk``  the top's ``ring_clk`` flip-flops                    182       no
=========  ============  ===================================================  ========  =========

The kit's scan flip-flop has only an inverted output, so a bit shifted
through a chain with an odd number of flip-flops comes out inverted. The
column "inverted" gives the result for each chain (``make check-scan-top``
on the layouts of ``runs/032``, which shifted every bit of every chain). The
chains are stitched after placement, so the RTL has no scan connection.

Power
-----

The top has no supply port in its netlist. ``VDD`` and ``VSS`` reach the
block through a bump array over its M9 straps: 16 um pads on a 40 um grid,
the first centred 27.5 um in from the die's south-west corner in both
directions, which gives 11 rows of 11 pads. VDD and VSS alternate like a checkerboard, with VDD at the
south-west corner. The LEF gives both nets as pins, with the whole grid as
their shapes. The feed points that sign-off uses under each pad are
generated into ``signoff/rmc_top.bumps.toml`` by ``scripts/bump_points.tcl``.

The unit's share of the static drop is 3% of VDD at SS, counted from the
bumps: 1.0% inside a partition and 2.0% at the top. The chip's own drop in
the package and up to the bumps is not part of it. The unit draws an
estimated 701.8 mW at SS (``runs/032``), about 1.1 A at 0.63 V, nearly all
of it in the SRAMs.

The output-bus revision
-----------------------

The revision ``rmc_top_eco`` moves the whole ``m_axis_*`` interface, with
``m_axis_tready``, from the east edge to the east half of the north edge,
on M7. Its outputs then get 550 ps of output delay, since the next block
takes 550 ps of the cycle, and its input ``m_axis_tready`` keeps 450 ps.
Every other port stays as it is.

With 550 ps, 1000 - 550 - 30 = 420 ps are left from the output register's
clock to the pin. That covers the register's clock to output (about 110 ps
at SS), its x3 inverter, its BUFx12f port buffer and the wire. The base
places that buffer beside each output register and gathers the output
slices at the spine's east end, under the revision's pin band
(``runs/018``). The revision moves the pins, may size each port buffer in
place, and routes the port nets again. The tready pins take the eight
eastmost tracks, over the east margin.

Left to itself, the global router takes most port nets round the margins
on M2 to M5, which is about 450 um of thin metal for 230 um of distance.
The revision's script therefore writes the output nets' route guides
itself: a via stack at the port buffer, an M6 jog along the spine to the
pin's column, and M7 up to the pin. Built that way on the top of
``runs/022``, each output net came out as some 246 um of M7 and the outputs
met 550 ps by 155.1 ps (``runs/023``, an estimate).

``m_axis_tready`` needs more. In the base the tready inputs reach their
logic a few um from the east pins, and hold repair padded them with
buffers. From the north edge some 245 um of wire lie ahead of that logic.
The revision removes the padding, puts an SLVT BUFx16f beside each tready
pin and one more halfway down the east margin, routes the wires between
them with twice the M6 and M7 spacing, and sizes the logic they feed up to
four cells deep (``runs/020``, ``runs/024``). Built so on the top of
``runs/022``, the tready inputs met 450 ps by 17.8 ps; with RVT buffers and
the layers' own spacing they had missed by 10.7 ps, because the M7 wires
beside the packed output tracks carry more coupling than the estimate
ahead of routing sees (``runs/023``). Built on the final base, the
revision of release 1.1 meets the outputs by 153.6 ps and tready by
25.4 ps in sign-off with the release bars, and tready by 25.4 ps in the
project's flat timing (``runs/032``). It adds no register and touches no clock
cell, and the cells it adds and moves are counted against 5% of the base's
routed cells (``signoff/rmc_top_eco.toml``).

SRAM views
----------

Each partition holds eight ``fakeram_256x64`` and two ``fakeram7_64x28``
macros, which have typical timing views only. They are read at every corner
with a derate of 0.90 early and 1.10 late. Everything that passes through an
SRAM is therefore an estimate: every slack of the partition and of the top,
the partition's Liberty views at the slow and fast corners and the top's
views built on them, and the power and IR drop, in which each
``fakeram_256x64`` counts at 6 mW and each ``fakeram7_64x28`` at 1 mW.

Hand-off views
--------------

``make handoff`` writes the views from the final databases into
``build/handoff``. For each revision it writes a folder of that name:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``rmc_top.gds``
     - the flow's final GDS, with the partition's layout merged in
   * - ``rmc_top.lef``
     - abstract (``write_abstract_lef -bloat_occupied_layers``), so every
       layer up to M9 is blocked over the whole die
   * - ``rmc_top_slow.lib``, ``rmc_top_typical.lib``, ``rmc_top_fast.lib``
     - timing model (``write_timing_model``) at SS, TT and FF, each corner
       in an OpenROAD session of its own
   * - ``rmc_top.v``
     - final netlist, with the partitions as ``rmc_bank`` instances
   * - ``rmc_top.spef``
     - the flow's extracted parasitics
   * - ``rmc_top_func.sdc``, ``rmc_top_shift.sdc``
     - each mode's constraints as sign-off reads them, written by
       ``write_sdc`` (ps and fF, with no ``set_units``)

The partition's views go into ``rmc_bank``: ``rmc_bank.lef`` and
``rmc_bank_slow.lib``, ``_typical.lib`` and ``_fast.lib``. They are copied
from ``build/rmc_bank/views`` and are the views the top was built and signed
off on. ``make pin-orders`` writes the pin order of each revision and of the
partition (``pin_order_rmc_top.csv``, ``pin_order_rmc_bank.csv``) with
``scripts/pin_order.tcl``, and ``make handoff`` runs it too. Each row gives a
pin's direction, edge, layer, its order along the edge (west to east on the
north and south edges, south to north on the east and west edges) and the
centre of its shape in um. Supply pins are straps over the whole grid and
are left out. The script fails on a pin that is not on exactly one die edge
and on a block without signal pins (``make selftest-pin-order``).

The Liberty views are written without the outside driver of the SDC, which
``write_timing_model`` would otherwise count into every arc. They are of
``func`` as the flow reads the constraints, with ``scan_en`` free, so the
scan inputs have hold arcs and no setup arcs. The kit's extraction rules
have one corner, so one SPEF serves every timing corner.

After the views are written, ``make handoff`` reads each back in a fresh
session (``scripts/handoff_check.tcl``): every LEF with the kit's technology
LEF, every Liberty view, whose pins must match the LEF's signal pins, and
each mode's SDC with the SPEF on the linked netlist, with any warning counted
as a failure. It then writes ``MANIFEST`` with each file's size and sha256.
The target fails when a database, a view or a read-back is missing, empty or
wrong. It builds both revisions by default; ``HANDOFF_REVISIONS`` chooses
among them, as in this example, which builds the base alone:

.. code-block:: sh

   make handoff HANDOFF_REVISIONS=rmc_top

``HANDOFF_DB_rmc_top_eco`` defaults to
``build/rmc_top_eco/results/asap7/rmc_top/base/6_final.odb`` and
``HANDOFF_CONFIG_rmc_top_eco`` to ``flow/rmc_top_eco/config.mk``. The GDS,
netlist and SPEF are read beside each database. ``HANDOFF_BANK_VIEWS``,
``HANDOFF_BANK_DB`` and ``HANDOFF_OUT`` set the partition's views, its
database and the output folder.

Figures
-------

Every figure comes from release 1.1 (``runs/032``): its final layouts and
the sign-off runs and own checks on them.

.. list-table::
   :header-rows: 1
   :widths: 40 34 12 14

   * - figure
     - value
     - estimate
     - run
   * - die of ``rmc_top``
     - 466.128 × 460.08 um
     - no
     - ``runs/032``
   * - die of ``rmc_bank``
     - 103.464 × 206.28 um
     - no
     - ``runs/032``
   * - mean ``clk`` arrival at the port registers
     - 488.3 ps SS, 380.7 TT, 320.3 FF
     - no
     - ``runs/032``
   * - insertion over all registers, flat (limit 595 ps)
     - 511.8 ps SS, 354.7 FF
     - yes
     - ``runs/032``
   * - skew over all registers, flat (limit 100 ps)
     - 55.2 ps SS, 66.2 FF
     - yes
     - ``runs/032``
   * - setup slack at SS in ``func``
     - +49.8 ps
     - yes
     - ``runs/032``
   * - hold slack at FF
     - +14.1 ps
     - yes
     - ``runs/032``
   * - ``m_axis_*`` at 550 ps output delay on the base layout
     - met by 238.3 ps
     - yes
     - ``runs/032``
   * - ``m_axis_*`` at 550 ps on the north edge (revision, sign-off's timing)
     - outputs met by 153.6 ps, ``m_axis_tready`` (450 ps) met by 25.4 ps
     - yes
     - ``runs/032``
   * - cells of the base added or moved by the revision (goal 5%)
     - 0.31% of 26,908
     - no
     - ``runs/032``
   * - static drop at the top at SS, VDD and VSS (share 2.0%)
     - 1.262%, 1.603% (revision: 1.262%, 1.603%)
     - yes
     - ``runs/032``
   * - static drop in a partition at SS, VDD and VSS (share 1.0%)
     - 0.820%, 0.798%
     - yes
     - ``runs/032``
   * - power at SS
     - 701.8 mW (revision: 702.4 mW)
     - yes
     - ``runs/032``
   * - scan chains 0 to 7, 8 and 9
     - 4,355, 3,627 and 182 flip-flops
     - no
     - ``runs/032``

The mean arrivals are sign-off's figures (``clocks``), and the insertion
and skew come from ``make check-clock-tree``. The ``m_axis_*`` margin comes
from ``make check-eco-budget`` on the base layout, the chain lengths from
the floorplan checks.

Limitations and open items
--------------------------

- Both revisions and the partition have SIGNOFF PASS with the release
  bars (release 1.1, ``runs/032``), and ``make handoff`` built and read back
  the views of both revisions from its layouts.
- Sign-off's DRC ran on 442 of the top's 2,209 windows and of the
  revision's, and on 47 of the partition's 231.
- The router kept markers of its own after the top's ECO (101) and after
  the revision's (68), which sign-off's routing, LVS and DRC checks do not
  find (``runs/032``).
- The partition is about 70% over its planned 26,000 cells (43,711 routed,
  ``runs/032``).
- In ``rmc_top_shift.sdc`` ``scan_en`` is held at 1. OpenSTA passes no clock
  through an ASAP7 ICG whose test enable is 1, so a timer that does the same
  sees the gated registers unclocked in ``shift``. Our flat timing check
  also runs ``shift`` with ``scan_en`` free for that reason.
- The partition's Liberty views, as ``write_timing_model`` writes them, list
  ``VDD`` and ``VSS`` as data inputs with no capacitance.
- The written SDC names one port register as its reference pin. It holds only
  for the layout it was written on, so the SDC must be written again after
  any change to the layout, which ``make handoff`` does.
- Only scan shift has been checked, by simulation of every chain. No test
  patterns have been generated and no capture cycle has been simulated.
- The SRAM-based figures are estimates (see "SRAM views").

``signoff/pending`` lists every miss that is still open at sign-off, with its
figure and cause.
