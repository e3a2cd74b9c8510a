Crowfoot-RMC plan
=================

Crowfoot-RMC corrects range migration and wideband steering for the 192
virtual channels (12 transmitters by 16 receivers) of an imaging radar. Each
channel record of 512 complex samples is delayed by a fractional number of
samples with a Lagrange interpolator and then rotated by a carrier phase. The
unit is eight identical hardened partitions (``rmc_bank``), each serving 24
channels at one sample per cycle, and a top (``rmc_top``) that holds the
stream pipelines, the frame sequencer, clock gating and the register ring
controller. It is built in ASAP7 at 1.0 GHz.

Ports, registers and the behaviour seen at them are in ``doc/interface.rst``.

Partition
---------

A partition takes one 32-bit AXI4-Stream lane and gives one. It stores whole
records in SRAM, so that a record can be read back with any delay, and it
plays out each stored record one sample per cycle through the interpolator
and the rotator.

Bank writer
~~~~~~~~~~~

The writer pairs samples into 64-bit words (even sample in bits [31:0]) and
writes them into the write set. A set is four word-interleaved
fakeram_256x64 macros and holds four records: word w of the record in slot s
(0 to 3) goes to bank w mod 4, row 64·s + w/4. Once four records are in, the
sets swap. The reader then owns that set, and the writer takes the other one
as soon as the reader has drained it. The macros are single ported, so a set
is either written or read, never both.

When a record arrives the writer also fills its descriptor: channel, foreign
flag, length, and the walk and phase terms of its chirp. The chirp terms are
accumulated once every 24 records from the values that ``frame_start``
brought, so a record that is already stored keeps the terms of its own frame.

Delay generator and coefficient table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While a record plays out, the next record's delay D, its phase, its
coefficient set and its sine and cosine are prepared, so records follow each
other without a gap. The aperture and phase tables are 24-entry register
files. The coefficient table is ceil(TAPS/2) fakeram7_64x28 macros with one
row for each of the 64 phases, read once per record. Sine and cosine come
from an iterative CORDIC, which needs about 20 cycles against the 512 of a
record.

Read pipeline
~~~~~~~~~~~~~

For output sample n the reader reads all four banks of the read set in one
cycle, which gives four consecutive words (eight consecutive samples)
starting at word floor(s/2) with s = n + d_int - (TAPS/2 - 1). Any window of
up to six taps lies inside them. The window stage picks the TAPS samples and
zeroes those outside the record.

=====  ===========================================================
cycle  stage
=====  ===========================================================
0      read address register, a row for each bank
1      SRAM access (218 ps clock to output in the typical view)
2      read data register, after the set select
3      window register (TAPS aligned samples)
4, 5   products
6, 7   tap sums, then rounding and saturation
8, 9   rotator products
10     rotated, rounded and saturated sample into the output FIFO
=====  ===========================================================

Read address to rotated output is 10 cycles against the limit of 13. The
input lane reaches the SRAM write register in 3 cycles and the FIFO reaches
the output lane in 2, and every partition port is driven by or lands on a
flip-flop.

Output FIFO
~~~~~~~~~~~

Results enter a 16-entry FIFO. The reader issues a sample only when the FIFO
has room for every sample in flight, so the pipeline never stalls and no
enable fans out across it. Per-record values travel with the samples, so a
record boundary never mixes two records.

Top
---

Each input lane has a register slice at the west edge and a skid slice beside
its partition, and each output lane has a skid slice beside its partition and
a register slice at the east end of the spine. Every slice registers TREADY
as well, so no combinational path crosses the spine, and a pin of the unit is
two cycles from a partition port each way.

The frame sequencer holds the frame registers, takes a start only when the
previous frame is done, and pulses ``frame_start`` two cycles after it has
turned on the partitions' clocks. Each input lane counts records by the
partition's closing rule and stops accepting after 24·K of them.

The register ring node sits on the south edge. An access for the unit crosses
to ``clk`` by a four-phase handshake, and the controller at the spine's
centre drives the eight partitions' ``cfg_in_*`` ports in parallel from one
register and ORs their replies into one register. Ring pin to partition port
is therefore at most five cycles each way.

Sample arithmetic
-----------------

This section defines every output bit. All quantities are two's complement
integers, ``>>>`` is an arithmetic shift right (rounding toward minus
infinity) and sat16(v) limits v to [-32768, 32767].

Delay
~~~~~

``APERTURE``, ``WALK_BASE`` and ``WALK_RATE`` are signed 24-bit values in
units of 2^-12 sample, so one sample is 4096 and the range is ±2048 samples.
For a record of local channel c in chirp k of its frame

    W_k = W_base + k·W_rate   (modulo 2^32)

    D = A[c] + W_k            (modulo 2^32, read as signed 32-bit)

with A[c], W_base and W_rate sign-extended to 32 bits. In hardware W_k is
accumulated once per chirp, which gives the same result modulo 2^32. The
integer part is ``d_int = D >>> 12`` and the phase is ``p = D[11:6]`` (0 to
63), so the fraction is truncated to 1/64 sample.

Interpolator
~~~~~~~~~~~~

Let T be ``TAPS`` and h = T/2 - 1 (integer division), so h is 0 for 3 taps, 1
for 4 and 5 taps and 2 for 6 taps. Output sample n (0 to 511) of a record
uses the window

    x_t = sample (n + d_int - h + t),   t = 0 .. T-1

where sample j is the record's input sample j if 0 ≤ j < L, and zero
otherwise. L is the number of beats of the record (1 to 512). For a foreign
record every sample is zero. With the coefficients c_t(p) of phase p (signed
12-bit),

    I_f = sat16((Σ c_t(p)·I(x_t) + 512) >>> 10)

    Q_f = sat16((Σ c_t(p)·Q(x_t) + 512) >>> 10)

The sums are exact (at most 31 bits for six taps).

Coefficients
~~~~~~~~~~~~

The coefficient table is loaded by software over the ring. The set that the
project generates and tests with is the Lagrange fractional-delay filter of
Zou et al., "Timing Mismatch Compensation in Time-Interleaved ADCs Based on
Multichannel Lagrange Polynomial Interpolation" (IEEE Transactions on
Instrumentation and Measurement, 2011), Section III, equations (1) and (2).
With the window's taps at positions 0 to T-1 and the point of interpolation
at x = h + p/64, between taps h and h + 1,

    c_t(p) = clamp(floor(1024·L_t(x) + 1/2), -2048, 2047)

    L_t(x) = Π over m ≠ t of (x - m) / (t - m)

evaluated in exact rational arithmetic. At p = 0 the set is 1024 at tap h and
0 elsewhere, so a delay with a zero fraction passes samples unchanged.

Carrier phase and CORDIC
~~~~~~~~~~~~~~~~~~~~~~~~

``PHASE`` and ``PHASE_RATE`` are unsigned 16-bit angles in units of
2π/65536. A record of local channel c in chirp k is rotated by

    θ = (P[c] + k·Θ_rate) mod 2^16

Cosine and sine are made once per record by a 16-step CORDIC in rotation mode:

1. Fold to ±90 degrees. If ``θ[15] ^ θ[14]`` is 1, set ``u = θ ^ 0x8000``
   and ``neg = 1``, else ``u = θ`` and ``neg = 0``. Then
   ``z = signed16(u) · 16`` (a 20-bit value in units of 2^-20 of a turn).
2. Start with ``x = 79594`` (the CORDIC gain's inverse times 2^17) and
   ``y = 0``.
3. For i = 0 to 15: if z ≥ 0 then ``x, y, z = x - (y >>> i), y + (x >>> i),
   z - a_i``, else ``x, y, z = x + (y >>> i), y - (x >>> i), z + a_i``, all
   updated together from the old values. The angles a_i =
   round(atan(2^-i) / 2π · 2^20) are 131072, 77376, 40884, 20753, 10417,
   5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5.
4. ``cos = clamp((x + 2) >>> 2, -32767, 32767)`` and
   ``sin = clamp((y + 2) >>> 2, -32767, 32767)``. If ``neg`` is 1, both are
   negated.

Rotator
~~~~~~~

The interpolated sample is multiplied by cos θ + j sin θ:

    I_o = sat16((I_f·cos - Q_f·sin + 16384) >>> 15)

    Q_o = sat16((I_f·sin + Q_f·cos + 16384) >>> 15)

A full-scale sample 32767 + j32767 at θ = 8192 (45 degrees) is an example.
The CORDIC gives cos = 23170 and sin = 23171 there, so I_o = -1 and
Q_o = sat16(46340) = 32767, where 16 bits without saturation would wrap.

Coefficient words
~~~~~~~~~~~~~~~~~

Coefficient word m of phase p holds tap 2m in bits [11:0] and tap 2m + 1 in
bits [23:12]. There are ceil(T/2) words a phase, one in each
fakeram7_64x28 macro, which is ceil(12·T/28) macros for T from 3 to 6.

Clocks, resets and modes
------------------------

======  ==========  =========  ==============================================
mode    clock       period     notes
======  ==========  =========  ==============================================
func    clk         1.0 ns     ``scan_en`` held at 0 by case analysis
func    ring_clk    10 ns      asynchronous to clk
shift   clk         10 ns      ``scan_en`` held at 1; every port 4 ns
shift   ring_clk    10 ns      asynchronous to clk
======  ==========  =========  ==============================================

All flip-flops are rising-edge and reset synchronously, so every one can
become an ASAP7 SDFH scan flip-flop, which has no asynchronous reset. Each
reset pin enters its domain through a two-flop synchronizer, and the clk
reset reaches each partition through one more register at the top. The
flow's own constraints leave ``scan_en`` free, because OpenSTA passes no
clock through an ASAP7 ICG whose test enable is held at 1, and the shift
paths would then get no hold repair.

One ICG for each partition sits beside the clock root, and a ninth of the
same cell clocks the top's own flip-flops, so all nine branches start alike.
Only the reset synchronizers, the ring request synchronizer and the
clock-enable registers run on the free clock.

Size
----

The plan sized the partition at about 26,000 cells and the top at about
14,000, which gives the specification's figure of about 222,000 for the unit
of eight partitions and the top. ``TAPS`` was set to 3, the least it may be,
because that comes nearest the plan (``runs/001``). The layouts of
release 1.1 (``runs/032``) hold 1.7 times as many cells:

===========================  ========  ============  ========  =================
level                        planned   synthesized   routed    routed cell area
===========================  ========  ============  ========  =================
rmc_bank                     26,000    39,524        43,711    5,530.6 um2
rmc_top                      14,000    21,120        26,908    3,635.2 um2
unit (8 × rmc_bank and top)  222,000   337,312       376,596   47,880.0 um2
===========================  ========  ============  ========  =================

Cells are counted as sign-off counts placed cells, that is, standard cells
with a signal pin. Ties, buffers and clock-tree cells are therefore counted,
while fill, taps and macros are not. Synthesized counts come from the flow's
hierarchical synthesis report (``synth_stat.txt``, macros aside), and routed
counts and areas from the final database (``6_final.odb``, for the top after
its ECO stage). With its 2,452 taps the partition holds 46,163 cells, the
top with its 17,195 holds 44,103, and the unit 413,407.

The plan gave a figure for each level only, so the tables below compare
synthesis with the routed layout for each unit. They were counted on the
layouts of release 1.0 (``runs/027``: 43,821 cells in the partition, 27,546
in the top), whose synthesis is that of release 1.1; the units of release
1.1 were not counted again. A unit is the instance below
the level, and its cells are those whose hierarchical name starts with it.
The synthesized count of a unit includes the buffers that synthesis made,
which placement removes (2,811 in the partition and 1,977 in the top), and
the routed count includes the repair buffers that carry the unit's name. Ties
have a row of their own wherever they stand, and so do the cells that the
layout flow added outside any unit. Areas are rounded in each row.

Partition
~~~~~~~~~

===================  ========================  ===========  ======  ==========
unit                 module                    synthesized  routed  area (um2)
===================  ========================  ===========  ======  ==========
u_interp             rmc_interp, 3 taps        9,752        9,492   1,175.3
u_rotator            rmc_rotator, 4 terms      8,588        8,382   1,004.2
u_channel_table      rmc_channel_table         4,739        4,448   676.5
u_writer             rmc_bank_writer           4,497        4,279   617.5
u_out_fifo           rmc_out_fifo              3,885        3,642   529.6
u_store              rmc_sample_store          2,187        2,821   343.7
u_cordic             rmc_cordic                1,815        1,655   196.7
u_window             rmc_read_window           1,428        1,323   151.8
u_delay_gen          rmc_delay_gen             839          809     110.2
u_reader             rmc_reader                712          676     88.7
u_coef_table         rmc_coef_table            496          566     74.5
u_cfg_node           rmc_cfg_node              566          526     72.2
rmc_bank itself      rmc_bank                  20           15      2.2
hold buffers                                                4,127   300.9
clock tree                                                  496     153.7
repair buffers                                              301     25.4
port buffers                                                247     18.0
ties                                                        16      0.7
total                                          39,524       43,821  5,541.7
===================  ========================  ===========  ======  ==========

The interpolator and the rotator hold the ten multipliers of a sample (two
16 × 12 products for each of the three taps, and four 16 × 16 products), and
their 17,874 routed cells are about as many as the partition has over the
plan. Hold repair to 20 ps added 4,578 buffers, 451 of them named in the
units, so a tenth of the partition's cells are hold buffers.

Top
~~~

===================  =======================  ===========  ======  ==========
unit                 module                   synthesized  routed  area (um2)
===================  =======================  ===========  ======  ==========
u_in_edge_0 to 7     rmc_lane_in with slice   5,744        5,842   788.6
u_out_edge_0 to 7    rmc_lane_out with slice  4,696        4,710   676.6
u_out_near_0 to 7    rmc_axis_slice           3,320        3,404   491.2
u_in_near_0 to 7     rmc_axis_slice           3,320        3,246   476.0
u_frame_seq          rmc_frame_seq            2,427        1,956   279.7
u_ring_node          rmc_ring_node            1,029        962     136.0
u_cfg_ctrl           rmc_cfg_ctrl             500          662     86.9
u_clock_ctrl         rmc_clock_ctrl           71           70      11.7
u_icg_bank_0 to 7    rmc_icg                  8            8       2.4
u_icg_top            rmc_icg                  1            3       1.2
rmc_top itself       rmc_top                  4            0       0
hold buffers                                               4,185   305.1
repair buffers                                             1,386   198.3
clock tree                                                 393     126.7
output port buffers                                        336     88.2
other port buffers                                         244     17.8
ties                                                       139     6.1
total                                         21,120       27,546  3,692.3
===================  =======================  ===========  ======  ==========

The stream lanes and their 32 register and skid slices hold 17,202 routed
cells and 3,152 of the top's 3,809 flip-flops, more than the 14,000 cells
planned for the whole top. Hold repair (to 20 ps in the flow and 15 ps in
the ECO stage) added 4,741 buffers, 556 of them named in the units, which is
17% of the top's cells.

Floorplan
---------

Partition
~~~~~~~~~

The partition's macro area is 8 × 702.2 + 2 × 87.8 = 5,794 um2.
Utilization is counted on the final layout as cells, taps and macros over the
core, and its target is 54%. Scan, taps, the clock tree and repair grow the
synthesized cell area by a factor g, so the core is sized as

    core area = (5,794 + g × synthesized cell area) / 0.54

with a width to height ratio of 1:2. At the planning estimate of 3,400 um2 of
synthesized cells this was 18,600 um2, about 96 × 193 um. The first synthesis
at three taps gave 4,802 um2 of cells (39,408 cells). The first outlines took
g = 1.25 and gave a core of 104.544 × 209.52 um, but the routed partition
(run D in ``runs/010``) holds 5,530 um2 of cells, so g is 1.15 and that core
was only 52% full. The core is now

    (5,794 + 1.15 × 4,802) / 0.54 = 20,956 um2

which is 102.384 × 205.2 um (21,009 um2) once snapped up to the 0.432 um
site and M5 track grid across and the 2.16 um row and M4 track grid up. Two
rows of margin keep the outer rails inside the die, which is
103.464 × 206.28 um (21,343 um2, against the 21,450 um2 allowed). Snapping
moves utilization by at most one step each way, 54 × (0.432 / 102.384 +
2.16 / 205.2) = 0.8 points, so the floorplan check holds it to 53.2 to 54.8%.
Before routing it judges the planned figure, and on a routed layout the
measured one.

The synthesis of release 1.1 (``runs/032``) gives 4,812 um2 of cells
(39,524 cells), for which the same sizing gives 20,977 um2, still inside
that core. Its routed partition holds 5,530.6 um2 of cells, 1.15 times the
synthesized area as planned, with its taps and 5,793.5 um2 of macros. That
is 54.2% of the core.

The eight 256x64 macros (16.72 × 42 um) stand in two columns flush with the
west and east core edges. Set A is in the west column, mirrored so that its
pins face east, and set B is in the east column with its pins facing west.
Bank b of both sets stands at the same height, so the set select for bank b
sits between its two macros. The logic runs up the middle, about 55 um wide,
with the interpolator at mid height and the two 64x28 coefficient macros
beside it, 4.8 um apart, each centred on a VDD and VSS pair of the M6
straps. All signal pins are on the south edge, which faces the spine, and
the clock pin is at its centre. The partition routes on M1 to M6, and signals
cross the macros on M5 and M6, since the macros block M1 to M4 only.

Top
~~~

Two rows of four partitions with a 30 um spine between them, 12 um channels
between neighbours and 8 um margins give a die of

    width  = 8 + 4 × 103.464 + 3 × 12 + 8 = 465.9 um

    height = 8 + 2 × 206.28 + 30 + 8 = 458.6 um

with the partition's real size. Partition origins snap down to the 0.192 um
track grid and the die up to the 0.432 um grid across and the 2.16 um row
grid up, which gives 466.128 × 460.08 um (214,456 um2, against the
216,000 um2 allowed), against about 436 × 432 um at the planning estimate.
The core is 465.048 × 459.0 um (213,457 um2), and the partitions take
170,740 um2 of it. Of the 42,717 um2 left, the top's routed cells take
3,635.2 um2 and its taps 501.4 um2 (``runs/032``), about a tenth, so the
top's outline follows from the partitions and not from its own cell count.

The north row (partitions 0 to 3, west to east) is placed R0 and the south
row (4 to 7) MX, so every partition's pins face the spine. The top routes to
M7, whose tracks are vertical, so the buses run along the spine on M6 and
the partitions tap them from above and below. The sample inputs and the
clock are on the west edge within the spine's span, the outputs on the east
edge likewise, and the ring and scan pins on the south edge at the channel
between partitions 5 and 6.

The M7 tracks over partitions 2 and 3 and in the east margin are kept free of
top signal wires, because the output-bus revision reroutes ``m_axis_*`` there
to the north-east edge.

Each ``m_axis_*`` output has a BUFx12f of its own beside its output register,
after the slice's inverter at x3, and both are held through the flow. The
output slices are placed at the east end of the spine, within 64 um of the
core's east edge. The base then meets 400 ps on the east edge with room to
spare, and the revision only resizes those buffers for the longer wires to
the north edge.

Power
-----

Partitions have M1 and M2 rails, M5 straps that cross the macros' M4 supply
pins, and M6 straps, with their supply pins on M6. The top adds M7 straps
over everything and an M8 and M9 mesh fed at a bump array, which the top's
sign-off configuration gives as its power sources.

The 3% static drop is shared as 1.0% inside a partition and 2.0% at the top,
since the two add. The top's M7 straps have a fixed pitch and offset from each
partition's origin, with a VDD and a VSS strap over each macro column, and
the partition's own drop is computed with feed points only where those straps
cross its M6 pins, so the sideways drop along M6 is counted at the partition
level. Every 256x64 macro is counted at 6 mW and every 64x28 at 1 mW.

Static drop and power are judged at SS (0.63 V, 100 C), like every other
target, with each SRAM at its stated power. The unit draws 701.8 mW there,
about 1.1 A at some 3.3 W/mm2, most of it in the partitions' SRAMs
(``runs/032``, an estimate). The partition drops 0.820% on VDD and 0.798% on
VSS at SS, and the top 1.262% and 1.603% (``runs/032``, estimates). The top routes no signal above M7, so its M8 and M9 straps are 1.8 um
wide (under the deck's 2 um limit) at a 5.6 um pitch, a third of each layer
for each net; at 1.6 um every 20 um the mesh alone gave 5% of drop. Over the
partitions the top's M7 straps stand 2.8125 um apart, four times as close as
the 11.25 um of the spine and channels. A partition's current enters the
top's grid along its M6 pins, between the points where the M7 straps cross
them, so the spacing of those points sets most of the drop at both levels.

The bump array has 16 um pads on a 40 um grid, starting 27.5 um in from the
die's corner, with VDD and VSS alternating like a checkerboard. Every pad
covers two or three M9 straps of each net, and the top's IR run is fed on its
own net's straps under each pad
(``scripts/bump_points.tcl``). The partition's feed points come from its
grid and the top's M7 pitch (``scripts/feed_points.tcl``). The coefficient
SRAMs have M4 rails only 96 nm wide, so they get their own M5 straps at a
quarter of the core's pitch. Each coefficient macro stands with an M6 pair
through its middle, so its M5 straps carry the current at most 3 um. An M6
strap across a macro's edge gets no vias to the macro's straps.

Idle power between frames is judged at SS (0.63 V, 100 C), like every other
target, on a gate-level run of the workload: the top and one partition from
their final netlists and extracted wires, the other seven partitions counted
alike. Nearly all idle power is leakage, which is highest there, so the
check also reports the typical corner for comparison only. The SRAMs' power
is reported apart and is not part of the 15% share, which is standard-cell
power only.

Timing budgets
--------------

All timing is at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup and 8 ps hold
uncertainty, and hold is also checked at FF. The SRAMs have typical views
only, so they carry a 10% derate, and figures that rest on them are
estimates.

================================  ========  ==================================
path                              budget    what is left inside
================================  ========  ==================================
top ``s_axis_*`` input            450 ps    520 ps to the west register slice
top ``m_axis_*`` output           400 ps    570 ps from the east register slice
top ring ports                    4 ns      a register at each ring pin
partition input ports             200 ps    770 ps to the first flip-flop
partition output ports            200 ps    770 ps from the last flip-flop
================================  ========  ==================================

Every port delay counts from the mean clock arrival at the unit's own port
registers, not from the edge at the ``clk`` pin. Chip integration balances
its launch and capture registers to that arrival, so the 500 ps or so of
insertion delay inside the unit is absorbed by the chip's tree and is no
part of a port's path. The constraints state this with ``at_mean_arrival``,
and sign-off holds the port registers close to that mean. At the
east edge 570 ps then covers the output register's clock to output (about
50 ps at SS), the port buffer and the wire to the pin, and with the ECO's
550 ps output delay 420 ps are left for the same path. The flat timing
script checks that figure on the base layout with the ECO's delay.

A partition's inputs come from a top flip-flop beside it and its outputs go
to one. On an input, 200 ps covers that flip-flop's clock to output (about
95 ps at SS), 45 ps of buffer and wire and 60 ps of skew between the two
trees. On an output it covers 45 ps of wire, 35 ps of setup and the same
skew.

The top's clock tree drives nine ICGs beside the root and is built against
the partitions' internal latency, which their timing models state. The
insertion delay is estimated at about 500 ps against the limit of 595 ps, and
the skew target is 100 ps over all registers of the whole design.

RTL freeze
----------

The RTL was frozen at commit ``03a49f3``, after the first full pass of both
levels to GDS and sign-off (``runs/007`` to ``runs/009``). From there on an
RTL change needs a reason from a report, a review finding or a failing test,
and a record in ``runs/`` that names it. The timing misses left at the freeze
are repaired in the layout, by sizing and buffering, and not in the RTL.
