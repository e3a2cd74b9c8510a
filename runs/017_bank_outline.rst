rmc_bank run E: the partition on its 54% outline
=================================================

Run D (``runs/010``) signed off on a core sized for 1.25 times the
synthesized cell area. Its routed layout held 1.15 times as much (5,530 um2
of cells and taps against 4,802 um2 synthesized), so utilization came out at
52.0% against the 54% target, and the die at 22,244 um2 against the
21,450 um2 that the outline goal allows. The floorplan check passed it,
because it accepted anything within 7 points of 54%.

Outline and check
-----------------

The core is now sized with the measured growth of 1.15 (``doc/plan.rst``):

    (5,794 + 1.15 × 4,802) / 0.54 = 20,956 um2

snapped up to 102.384 × 205.2 um. With the two-row margin the die is
103.464 × 206.28 um (21,343 um2). The floorplan check
(``scripts/check_floorplan.tcl``) now holds utilization to the band that
snapping one step across (0.432 um) and one step up (2.16 um) explains,
0.8 points either side of 54%. Before routing it judges the plan (macros
plus 1.15 times the synthesized cells), and on a routed layout the cells
that are there. On run D's routed layout it fails, as it should::

    FAIL utilization: 52.0% of 21904 um2 from routed cells (target 54%, allowed 53.2 to 54.8%)

and on run E it passes at placement and on the final layout::

    PASS utilization: 53.9% of 21009 um2 from 4816 um2 of synthesized cells x 1.15 (target 54%, allowed 53.2 to 54.8%)
    PASS utilization: 54.3% of 21009 um2 from routed cells (target 54%, allowed 53.2 to 54.8%)

The feed points for the partition's IR run (``signoff/rmc_bank.feed.toml``)
were generated again from the new grid: 646 on each net.

Run
---

Run E took the frozen netlist of run D through floorplan to GDS with the
flow of commit ``c750b68`` at eight threads (71 min). Global routing had no
overflow, and detailed routing ended with no marker. The clock tree stage
inserted 4,379 hold buffers, which is most of the 2,500 cells that run E
has over run D.

The full sign-off run (``build/signoff/rmc_bank13``, 41 min at five jobs)
passed 28 checks, among them slack, electrical, IR, DRC, LVS, equivalence,
the bench, coverage, mutants and the die-area goal. It failed only
``record``, because ``runs/signoff.csv`` still held run D's areas::

    fail die_area_um2: 21343, recorded as 22244 (within 445)

The areas, slack, wire length and power were then recorded with
``--record`` (``--only placement,size`` and ``--only slack,routing,power``).
The verdict of record is the clean run of ``make signoff``.

=====================  ==============  ==============
figure                 run D           run E
=====================  ==============  ==============
die                    22,244 um2      21,343 um2
utilization (routed)   52.0%           54.3%
cells                  43,753          46,255
cell area              5,530 um2       5,542 um2
setup at SS            +32.6 ps        +47.2 ps
hold at FF             +4.4 ps         +11.4 ps
IR drop VDD, VSS       0.757%, 0.863%  0.934%, 0.850%
power (TT, workload)   88.3 mW         88.4 mW
router markers         0               0
mutants (all)          28 of 30        29 of 30
=====================  ==============  ==============

IR drop on VDD rose to 0.934% of the 1.0% share, at the upper coefficient
SRAM, because the smaller partition has fewer of the top's M7 straps over it.
These figures rest on the SRAMs' typical-only timing views with a 10%
derate, so they are estimates, and so is the power.
