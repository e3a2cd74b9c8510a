Idle power judged at SS
=======================

Idle power between frames is nearly all leakage, and leakage is highest at
SS, 0.63 V and 100 C, where the unit's other targets stand. The
idle-power check (``scripts/idle_power.sh``) now judges idle against full
load with the SS Liberty of the cells and gives the TT figure beside it,
which is reported but not judged. The workload, the two VCD windows and the
15% limit are as before.

The check
---------

The gate-level run of the workload is made once, with zero-delay models
from the SS Liberty (the cells' functions are the same at every corner).
Both windows are then read by two sta sessions, one per corner, with one
thread each. Before anything runs, the script reads the default operating
conditions of every cell Liberty and stops unless the SS files say
``PVT_0P63V_100C`` and the TT files ``PVT_0P7V_25C``. A TT ratio over 15%
is no failure, but anything else that stops the TT figure is. The output
ends with both corners side by side and the SS verdict as its last line::

    corner              busy mW    idle mW   idle leak mW  idle/busy
    TT 0.7 V 25 C       180.563      2.041          1.549      1.13%  reported only
    SS 0.63 V 100 C     156.758     10.828         10.415      6.91%  judged, limit 15%
    SRAM macros, not in the ratio: busy 225.563 mW, idle 10.312 mW (typical views at either corner, so estimates)
    PASS idle-power at SS: 6.91% of full load (limit 15%)

The SRAM macros have typical views only, so their figures are the same at
both corners and are estimates. They are not part of the ratio, which
counts standard cells only.

The selftest (``make selftest-idle-power``) now runs two bad cases. The
committed clock case keeps its clock running between frames and misses
with about 61% at both corners. It cannot tell which corner is judged, so a
second case was added (``tests/cases/idle-power/leakage``, written by
``make_leakage_case.py`` there): eight partitions with 40 SLVT inverters
each on a tied net, 7.99% at TT and 39.55% at SS. Both must end in the
ratio miss at SS, and the leakage case must be within the limit at TT.
``IDLE_POWER_OUT`` sets the output folder of both targets.

Inputs
------

========================  ==============================================================
input                     file
========================  ==============================================================
top netlist and SPEF      ``snap012/rmc_top/results/asap7/rmc_top/base/6_final.v``,
                          ``6_final.spef``, the routed top of ``runs/012`` after the
                          second ECO round and the Vt swap
partition netlist, SPEF   ``snap012/6_final.v``, ``6_final.spef``, the partition of
                          ``runs/010`` run D
constraints               ``constraints/rmc_top.sdc``, mode func
windows                   busy 27,337.0 to 29,337.0 ns (2,000 cycles, 15,976 output
                          beats), idle 42,328.7 to 44,328.7 ns (2,000 cycles, none)
========================  ==============================================================

``snap012`` stands for ``build/snap012``. The partition's netlist and SPEF
there are byte for byte those in ``build/rmc_bank`` when they were read.
The top's and partition's gate-level netlists, and both VCDs, are byte for
byte those of the 1.13% figure in ``runs/012``. The run used 2 threads
throughout and took 20 minutes, 9 of them for the Verilator build. The
workload passed at gate level (``BENCH PASS``, 7.995 samples per cycle).

Results
-------

=====================  ==============  ==============
figure                 TT 0.7 V 25 C   SS 0.63 V 100 C
=====================  ==============  ==============
busy, standard cells   180.563 mW      156.758 mW
of which leakage       1.018 mW        6.878 mW
idle, standard cells   2.041 mW        10.828 mW
of which leakage       1.549 mW        10.415 mW
idle top               0.532 mW        0.775 mW
idle ``u_bank_0``      0.189 mW        1.257 mW
idle over busy         1.13%           **6.91%**
=====================  ==============  ==============

The check passes at SS with 6.91% against 15%. Idle leakage grows 6.7 times
from TT to SS, while busy power falls by 13% with the lower supply, so the
ratio grows about six times. Idle leakage is a little higher than busy
leakage at either corner, because the cells' leakage depends on their input
states, and the states held between frames differ from those under load.

Almost all of the idle power is in the partitions, and most of that is
SLVT leakage. A breakdown at SS of the same VCD (an sta session outside the
check, one thread) gives for ``u_bank_0`` alone:

=========  ======  =============  ==============
flavour    cells   leakage, mW    internal, mW
=========  ======  =============  ==============
LVT        8,458   0.219          0.000
RVT        24,784  0.043          0.000
SLVT       10,511  0.995          0.000
=========  ======  =============  ==============

so the partitions' SLVT cells (24% of the partition's cells) leak 7.96 mW
of the unit's 10.4 mW. The same session's timing puts most of those cells
on paths with room to spare:

=====================  ======  ==================
worst setup slack      cells   idle leakage, mW
=====================  ======  ==================
under 50 ps            75      0.007
50 to 100 ps           600     0.058
100 to 200 ps          3,461   0.356
200 ps and more        6,291   0.565
unconstrained          84      0.009
=====================  ======  ==================

That timing is a plain session on the check's inputs, not sign-off's or
the flat timing check's, and it shows 4 SLVT cells of the top under zero
slack where the flat timing check of ``runs/012`` finds none. The split is
therefore a pointer only. If idle power ever needs a margin, SLVT
cells of the partition with 100 ps or more are where it is, since they
leak 0.92 mW of the 1.26 mW of ``u_bank_0`` between frames.

Internal power between frames is 0.345 mW at SS, all of it in the top.
The partition's clock is gated off and its cells show none. In the top,
195 register clock pins still toggle: the 13 of ``u_clock_ctrl`` on
``clk`` (the clock-enable registers and the two synchronizers, which the
plan puts on the free clock) and the 182 of ``u_ring_node`` on ``ring_clk``
at 100 MHz. The clock tree ahead of the nine ICGs runs as well, and its
share of the 0.345 mW was not split out.

Not covered
-----------

- SRAM power at SS is not known. The macros' typical views give the same
  figure at both corners, so it is an estimate, and is outside the ratio.
- Seven of the eight partitions are simulated in RTL and counted as copies
  of ``u_bank_0``, as before.
- 64 connected drivers have no parasitics, under the check's 1% limit, as
  in ``runs/012``.
- FF is not reported. Its Liberty leaks less than TT's at 0 C (INVx1 SLVT
  2.8 nW, against 5.1 nW at TT and 38.8 nW at SS), so SS is the bound.
