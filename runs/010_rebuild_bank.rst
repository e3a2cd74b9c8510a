rmc_bank run D: SRAM clock buffers and denser feed points
=========================================================

Run D took the partition from synthesis to GDS again with the flow of
commit ``3fc05bf`` and the clock fix of ``7e05bce``, on the frozen RTL. Two
misses of ``runs/008`` run C were the reason: 1.10% of drop on VSS against
the partition's 1.0% share, and one clock pin at 61.7 ps of slew at TT
against 60 ps.

Clock slew
----------

The first try made the driver of every leaf that takes an SRAM a BUFx16f.
It changed nothing, because the tree builder had made every leaf driver a
BUFx24 already, and the run was stopped at global route. The clock pins'
slews after the tree, at the slow corner with placement parasitics, showed
the cause: the highest flip-flop slews were all on the leaves that had an
SRAM hung on them (``clknet_leaf_53``, ``56``, ``6`` and ``77``)::

    SLEW 42.453457 {u_store/address_q[0][1]$_DFFE_PP_/CLK} clknet_leaf_56_clk
    SLEW 39.497650 {u_store/enable_q[0][2]$_DFF_P_/CLK} clknet_leaf_53_clk

An SRAM's clock pin loads 25 fF, as much as fifty flip-flops. Each SRAM now
has a buffer of its own, of the leaf driver's type, beside that driver and
fed from the same net (``flow/lib/clock.tcl``). After the tree the worst
flip-flop slew fell to under 25 ps at the slow corner, and sign-off's clock
check found no pin over the limit. The two SRAMs at the top of the columns
still have about 53 um of wire from their buffer, and 95 to 97 ps of
estimated slew at their clock pins at the slow corner; sign-off does not
judge the SRAMs' pins there.

IR drop
-------

The top's M7 straps over a partition now stand 5.625 um apart instead of
11.25, which doubles the feed points on each M6 strap. The first sign-off
run stopped on one of them::

    error drop/VSS: power.sources: ['M6', 105.341, 1.053] lies on no wire of VSS

The last column of VSS straps stands past the end of the partition's M6
straps, where the top can place no via. ``scripts/feed_points.tcl`` now
keeps a point only where the whole M7 strap lies over the M6 strap (702
points on VDD, 663 on VSS). The drop is then 0.757% on VDD and 0.863% on
VSS, both at the lower coefficient SRAM (``build/signoff/bank_ir``)::

    drop/VDD: 0.757 % (at most 1), 5.3 mV at u_coef_table/g_macro[0].u_sram/u_macro (52.837, 102.192)
    drop/VSS: 0.86286 % (at most 1), 6.04 mV at u_coef_table/g_macro[0].u_sram/u_macro (52.837, 101.808)

Routing and sign-off
--------------------

Detailed routing went from 7,484 markers to 0 in five iterations (36 min at
8 threads, 15 GB). The first full sign-off run (``build/signoff/rmc_bank``)
passed 25 checks; ``clocks`` failed only because its pending row no longer
had anything under it, and ``ir`` stopped on the feed point above. Both rows
were removed and the run repeated.

=====================  ==============  ==============
figure                 run C           run D
=====================  ==============  ==============
cells                  43,761          43,753
cell area              5,527 um2       5,530 um2
utilization            52%             52%
setup at SS            +32.2 ps        +32.6 ps
hold at FF             +8.3 ps         +4.4 ps
clock pins over slew   1               none
IR drop VDD, VSS       0.92%, 1.10%    0.757%, 0.863%
power                  88.2 mW         88.3 mW
router markers         0               0
=====================  ==============  ==============

These figures rest on the SRAMs' typical-only timing views with a 10%
derate, so they are estimates, and so is the power, in which each SRAM
counts at 6 or 1 mW.
