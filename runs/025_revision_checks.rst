The partition's release run, and the revision's own checks
==========================================================

These runs read the layouts of ``runs/022`` (the partition) and
``runs/024`` (the top and the output-bus revision) in the project's
checkout, with ``build/`` on ``/var/cache``. The machine was replaced before
the revision's full sign-off ended, and its build folder went with it, so
the runs that had not ended are listed below as cut off. The layouts they
read are built again from a clean checkout in ``runs/026``.

The partition with the release bars
-----------------------------------

``signoff run signoff/rmc_bank.toml --release -j 4`` on the final partition
(``build/signoff/rmc_bank_release``)::

    SIGNOFF PASS rmc_bank: 29 passed
    setup +47.2 ps, hold +11.4 ps, die 21,343 um2, power 88.359 mW
    drc: the deck ran on 47 of the die's 231 windows
    record: 20 of 20 figures within 2% of runs/signoff.csv

Every group passed, the mutants among them.

The revision's own checks
-------------------------

``make own-checks-eco`` on the revision of ``runs/024`` (built at six
threads on that run's final top), each check from the project's checkout::

    PASS xcheck; depth rmc_top and rmc_bank
    PASS vt rmc_top (the revision's netlist)
    PASS scan-top: 10 chains shift exactly, longest 4355 flops
    PASS flat-timing-eco: slow/func: setup 0.4 ps, hold 26.8 ps; fast/func: hold 11.3 ps;
         slow/shift: setup 702.1 ps, hold 48.6 ps; fast/shift: hold 19.3 ps;
         slow/shift-free: setup 341.0 ps, hold 26.8 ps; fast/shift-free: hold 11.3 ps
    PASS clock-tree-eco: slow/func: insertion 569.9 ps, skew 71.2 ps; fast/func: insertion 408.6 ps, skew 76.8 ps
    PASS flat-slew-eco: worst slew 274.3 ps at SS, 221.0 ps at FF

The flat timing check holds the revision's own SDC, with 550 ps of output
delay on ``m_axis_*`` and 450 ps of input delay on ``m_axis_tready``. Its
worst setup path is the tready path that sign-off's timing read at +0.4 ps
in ``runs/024``; the two agree to 0.1 ps. The check's pending row
(``flat-timing-eco`` in ``signoff/pending``) was taken out on this result.
``check-idle-power-eco`` had not ended when the machine was replaced; its
figure is not known for this layout.

``make image-eco`` (new in ``eco.mk``) drew the revision's final layout,
``doc/images/rmc_top_eco_routed.png``: the ``m_axis_*`` pins stand on the
east half of the north edge.

The revision's full sign-off, cut off
-------------------------------------

``signoff run signoff/rmc_top_eco.toml -j 10`` (without the release bars)
ran on the revision. Every group that ended passed: lock, placement (4 of
4), size, structure (6 of 6), parasitics, electrical (19 of 19), slack (30
of 30), design (14 of 14), corners (11 of 11), bench (16 of 16), equiv (6 of
6), crossings (9 of 9), grid (7 of 7), coverage (3 of 3), frozen (4 of 4)
and macros (7 of 7). DRC, LVS, IR and the rest had not ended when the
machine was replaced, so the run has no verdict. ``make handoff`` of both
revisions was cut off the same way, before its first view was read back.

These figures rest on the SRAMs' typical-only views, so they are
estimates.
