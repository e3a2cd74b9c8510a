Runs
====

One row for each run that reached a stage. WNS and TNS are setup at the slow
corner, hold is the worst hold slack at the fast corner, both in ps, as the
flow reported them at the stage reached, and from run 008 on as sign-off
measured them on the final layout. Area is the standard-cell area in um2
without macros. DRC is the router's marker count.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - 001
     - rmc_bank
     - synthesis, TAPS = 4 and 3
     - --
     - --
     - --
     - --
     - --
     - 4,900 (3 taps)
     - ``001_bank_synth_taps.rst``
   * - 002 C
     - rmc_bank
     - global placement
     - +34.1
     - 0
     - -10.4
     - --
     - --
     - 5,020
     - ``002_bank_place.rst``
   * - 002 C
     - rmc_bank
     - clock tree, global route
     - +4.0
     - 0
     - +10.0
     - 0
     - --
     - 5,245
     - ``002_bank_place.rst``
   * - 003
     - rmc_top
     - global placement
     - -5.8
     - -6.3
     - +3.2
     - --
     - --
     - --
     - ``003_top_place.rst``
   * - 004
     - both
     - RTL change, bench and depth checks
     - --
     - --
     - --
     - --
     - --
     - --
     - ``004_rtl_depth_and_paths.rst``
   * - 005
     - rmc_bank
     - detailed route, GDS
     - +45.7
     - 0
     - -8.4
     - 0
     - 1
     - 5,259
     - ``005_bank_route.rst``
   * - 006
     - rmc_bank
     - global placement (commit ff21d58)
     - +35.6
     - 0
     - -10.8
     - --
     - --
     - 5,034
     - ``006_ci_place.rst``
   * - 006
     - rmc_top
     - global placement (commit ff21d58)
     - +18.7
     - 0
     - +2.8
     - --
     - --
     - 2,756
     - ``006_ci_place.rst``
   * - 007
     - rmc_top
     - bench, six review cases
     - --
     - --
     - --
     - --
     - --
     - --
     - ``007_review_cases.rst``
   * - 008 A
     - rmc_bank
     - GDS, full sign-off
     - +38.6
     - 0
     - +9.7
     - 0
     - 0
     - 5,505
     - ``008_bank_signoff.rst``
   * - 008 B
     - rmc_bank
     - final report, stopped on an open SRAM supply
     - --
     - --
     - --
     - 0
     - 0
     - --
     - ``008_bank_signoff.rst``
   * - 008 C
     - rmc_bank
     - GDS, full sign-off
     - +32.2
     - 0
     - +8.3
     - 0
     - 0
     - 5,527
     - ``008_bank_signoff.rst``
   * - 009
     - rmc_top
     - GDS, full sign-off
     - -50.4
     - -277
     - +0.6
     - 0
     - 0
     - 3,411
     - ``009_top_signoff.rst``
   * - 010 D
     - rmc_bank
     - GDS, full sign-off (SIGNOFF PASS)
     - +32.6
     - 0
     - +4.4
     - 0
     - 0
     - 5,530
     - ``010_rebuild_bank.rst``
   * - 011
     - rmc_top
     - GDS, sign-off before the ECO stage
     - +52.4
     - 0
     - -4.8
     - 0
     - 0
     - 3,425
     - ``011_top_rebuild.rst``
   * - 011 ECO
     - rmc_top
     - ECO stage, GDS, sign-off
     - +51.0
     - 0
     - +1.6
     - 0
     - 0
     - 3,446
     - ``011_top_rebuild.rst``
   * - 012
     - rmc_top
     - second ECO round, Vt swap, GDS, full sign-off (SIGNOFF PASS)
     - +51.2
     - 0
     - +1.3
     - 0
     - 0
     - 3,459
     - ``012_top_eco_ties.rst``
   * - 013
     - both
     - bench, surviving mutants
     - --
     - --
     - --
     - --
     - --
     - --
     - ``013_mutants.rst``
   * - 017 E
     - rmc_bank
     - GDS on the 54% outline, full sign-off (all but ``record`` passed)
     - +47.2
     - 0
     - +11.4
     - 0
     - 0
     - 5,542
     - ``017_bank_outline.rst``
   * - 014
     - rmc_top_eco
     - output-bus ECO trial on run 012's top, global route (detailed route stopped)
     - -162.8 (550 ps budget, estimate)
     - --
     - +98.3
     - 0
     - --
     - --
     - ``014_output_bus_eco_trial.rst``
   * - 019
     - rmc_top
     - GDS on run E's outline and views, sign-off before the ECO stage (no DRC)
     - +5.4
     - 0
     - +3.5
     - 0
     - 0
     - 3,544
     - ``019_top_outline.rst``
   * - 018
     - rmc_top
     - trial to global route: port buffers beside the output registers, output slices at the east end
     - +35.2
     - --
     - +9.6
     - 0
     - --
     - --
     - ``018_output_bus_room.rst``
   * - 019 ECO
     - rmc_top
     - ECO stage in one make call, GDS, sign-off without DRC, LVS and the functional checks
     - +39.0
     - 0
     - +10.4
     - 0
     - 0
     - 3,613
     - ``019_top_outline.rst``
   * - 020
     - rmc_top_eco
     - m_axis_tready trials in ECO sessions on the top of run 019 (estimates, no routing)
     - +11.1 (tready at 450 ps, estimate)
     - --
     - +47.3
     - --
     - --
     - --
     - ``020_eco_tready.rst``
   * - 021
     - rmc_top
     - make signoff at eight threads: partition signed off, top rebuilt with port buffers; ECO stage cut off with the machine
     - -5.1 (before the ECO)
     - --
     - -4.4
     - 0
     - 0
     - --
     - ``021_closing_run.rst``
   * - 022 bank
     - rmc_bank
     - make signoff from a clean clone of 89e0b6f, SIGNOFF PASS
     - +47.2
     - 0
     - +11.4
     - 0
     - 0
     - 5,542
     - ``022_clean_run.rst``
   * - 022 top
     - rmc_top
     - the same run: GDS and ECO stage; sign-off fails grid and ir (loose supply pins), DRC not finished
     - +17.5
     - 0
     - +14.6
     - 0
     - 0
     - 3,675
     - ``022_clean_run.rst``
   * - 022 trial
     - rmc_top_eco
     - revision script to its estimates on the pre-ECO top (whole stack; M6 and M7 did not end)
     - -257.0 (outputs at 550 ps, estimate)
     - --
     - +63.6
     - --
     - --
     - --
     - ``022_clean_run.rst``
   * - 023
     - rmc_top
     - rebuilt from placement (tied port buffers) and from CTS (clk_regs trim), ECO stage, sign-off with DRC
     - +29.7
     - 0
     - +9.7
     - 0
     - 0
     - 3,673
     - ``023_clock_trim_rebuild.rst``
   * - 023 trial
     - rmc_top_eco
     - revision built on the top of runs/022 with its output nets' guides written by script
     - +155.1 (outputs at 550 ps), -10.7 (tready at 450 ps)
     - --
     - +14.9
     - --
     - 0
     - --
     - ``023_clock_trim_rebuild.rst``
   * - 024
     - rmc_top
     - rebuilt from the floorplan (M8 offset 1.7 um), ECO stage, SIGNOFF PASS with DRC
     - +39.3
     - 0
     - +14.9
     - 0
     - 0
     - 3,692
     - ``024_m8_offset_rebuild.rst``
   * - 024 trial A
     - rmc_top_eco
     - revision on the top of runs/022, tready buffers in SLVT
     - +152.0 (outputs at 550 ps), -4.0 (tready at 450 ps)
     - --
     - +14.9
     - --
     - 0
     - --
     - ``024_m8_offset_rebuild.rst``
   * - 024 trial B
     - rmc_top_eco
     - revision on the top of runs/022, tready buffers in SLVT, 0.064 um spacing on their wires
     - +154.7 (outputs at 550 ps), +17.8 (tready at 450 ps)
     - --
     - +14.9
     - --
     - 0
     - --
     - ``024_m8_offset_rebuild.rst``
   * - 024 revision
     - rmc_top_eco
     - revision on the final top of runs/024 (SLVT tready buffers, 0.064 um spacing); not signed off
     - +151.4 (outputs at 550 ps), +5.1 (tready at 450 ps)
     - --
     - +10.9
     - --
     - 0
     - --
     - ``024_m8_offset_rebuild.rst``
   * - 025 bank release
     - rmc_bank
     - sign-off with the release bars on the partition of runs/022: SIGNOFF PASS
     - +47.2
     - 0
     - +11.4
     - --
     - 0
     - --
     - ``025_revision_checks.rst``
   * - 025 revision checks
     - rmc_top_eco
     - own checks on the revision of runs/024 (flat timing +0.4 ps at 550 ps and 450 ps); its full sign-off cut off by a machine change
     - +0.4 (tready at 450 ps)
     - --
     - +11.3
     - --
     - 0
     - --
     - ``025_revision_checks.rst``
   * - 026 release
     - rmc_bank
     - ``make release`` from a clean clone of ``5d721d4``: SIGNOFF PASS with the release bars
     - +47.2
     - 0
     - +11.4
     - --
     - 0
     - --
     - ``026_release_run.rst``
   * - 026 release
     - rmc_top
     - ``make release`` from the same clone: ECO stage as in runs/024 line for line, SIGNOFF PASS with the release bars (its report's figures lost with the machine)
     - --
     - --
     - --
     - --
     - 0
     - --
     - ``026_release_run.rst``
   * - 026 release
     - rmc_top_eco
     - revision built at six threads; its sign-off and own checks cut off by a machine change
     - --
     - --
     - --
     - --
     - --
     - --
     - ``026_release_run.rst``
   * - 027 release
     - rmc_bank
     - ``make release`` from a clean clone of ``1d60410`` (flow of ``5d721d4``): SIGNOFF PASS with the release bars, every stage's database as in 026
     - +47.2
     - 0
     - +11.4
     - --
     - 0
     - 5,541.7
     - ``027_release_run.rst``
   * - 027 drc draws
     - rmc_bank
     - sign-off's DRC alone with seeds 1 to 4 (four more draws of 47 of 231 windows): each passes
     - --
     - --
     - --
     - --
     - --
     - --
     - ``027_release_run.rst``
   * - 027 release
     - rmc_top
     - the same clean run: ECO stage as in 024 and 026, SIGNOFF PASS with the release bars, every own check passes
     - +39.3
     - 0
     - +14.9
     - 0
     - 0
     - 3,692.3
     - ``027_release_run.rst``
   * - 027 release
     - rmc_top_eco
     - revision at six threads, sign-off with the release bars: SIGNOFF FAIL on ``record`` alone (no row in ``runs/signoff.csv``), 30 passed; rows then recorded by ``--record --only``
     - +0.4 (tready at 450 ps), +156.1 (outputs at 550 ps)
     - 0
     - +14.0
     - --
     - 0
     - 3,702.1
     - ``027_release_run.rst``
   * - 028 release
     - rmc_bank
     - ``make release`` on the stage graph from a clean clone of ``e1adf1c``: every database equal to 027, SIGNOFF PASS with the release bars
     - +47.2
     - 0
     - +11.4
     - 0
     - 0
     - 5,541.7
     - ``028_release_graph.rst``
   * - 028 release
     - rmc_top
     - the same run: every database equal to 027 up to the Vt swap; every own check passes with the figures of 027; SIGNOFF PASS with the release bars
     - +39.3
     - 0
     - +14.9
     - 0
     - 0
     - 3,692.3
     - ``028_release_graph.rst``
   * - 028 release
     - rmc_top_eco
     - the same run, resumed on the kept build at ``e1adf1c`` (only ``signoff-revision``, ``own-checks-eco`` and ``handoff`` redone): database equal to 027; every own check passes; SIGNOFF PASS with the release bars, 31 passed, ``record`` 22 of 22; hand-off of both revisions and the partition
     - +0.4 (tready at 450 ps), +156.1 (outputs at 550 ps)
     - 0
     - +14.0
     - 0
     - 0
     - 3,702.1
     - ``028_release_graph.rst``
   * - 029 trace
     - rmc_top_eco
     - the revision's detailed routing repeated on copies of the layouts of 028 with a database after each iteration: its repair iterations 3 and 5 rerouted 22 clock nets and 8 signal nets outside the ECO's list, for markers that hold the clock tree's rule at those nets' pin wires; with the rule held off for routed clock nets, every clock wire stays as in the base (not extracted or signed off)
     - --
     - --
     - --
     - --
     - 0
     - --
     - ``029_route_trace.rst``
   * - 030 revision
     - rmc_top_eco
     - the revision with its routed clock nets routed without the rule, on a copy of the build of 028: every clock wire as in the base, every own check passes, SIGNOFF PASS with the release bars (31 passed, ``record`` 22 of 22); not from a clean checkout
     - +0.5 (tready at 450 ps), +156.1 (outputs at 550 ps)
     - 0
     - +14.0
     - 0
     - 0
     - 3,702.1
     - ``030_clock_hold_revision.rst``
   * - 031 SS
     - rmc_bank
     - drop and power judged at SS: release 1.0's partition at SS (1.153% on VDD), then the new grid (M7 over partitions at 2.8125 um, coefficient SRAMs on M6 pairs) and the final stage's Vt swap from a clean clone: SIGNOFF PASS, 28 passed, drop 0.820% and 0.798% at SS, 86.5 mW
     - +36.6
     - 0
     - +14.6
     - 0
     - 0
     - 5,530.6
     - ``031_ir_at_ss.rst``
   * - 031 SS
     - rmc_top
     - the same run: drop 1.263% and 1.603% at SS, 702.8 mW; SIGNOFF FAIL on ``clocks`` (port skew 82.7 ps at SS), own clock-tree and flat-timing checks fail; registers of ``u_cfg_ctrl`` in the south channel stretch the tree's region
     - +7.7
     - 0
     - +14.2
     - 0
     - 0
     - 3,913.9
     - ``031_ir_at_ss.rst``
   * - 031 SS
     - rmc_top_eco
     - the same run: the revision built on that top (0.55% of the base's cells added or moved), not judged
     - --
     - --
     - --
     - --
     - --
     - --
     - ``031_ir_at_ss.rst``
   * - 032 release 1.1
     - rmc_bank
     - the partition of ``runs/031``; SIGNOFF PASS with ``--record`` and then with the release bars on a clean clone of ``1aae96f``: drop 0.820% and 0.798% at SS, 86.5 mW
     - +36.6
     - 0
     - +14.6
     - 0
     - 0
     - 5,530.6
     - ``032_release_1_1.rst``
   * - 032 release 1.1
     - rmc_top
     - the top with ``u_cfg_ctrl`` held above the south channel (``d330fe4``), ECO and swap: port skew 23.3 ps, drop 1.262% and 1.603% at SS, 701.8 mW; every own check passes; SIGNOFF PASS with ``--record`` and with the release bars; the ECO's router left 101 markers of its own
     - +49.8
     - 0
     - +14.1
     - 0
     - 101 (ECO), 0 before
     - 3,635.2
     - ``032_release_1_1.rst``
   * - 032 release 1.1
     - rmc_top_eco
     - the revision on that top: tready +25.4 ps at 450 ps, outputs +153.6 ps at 550 ps, 0.31% added or moved, drop 1.262% and 1.603% at SS; every own check passes; SIGNOFF PASS with ``--record`` and with the release bars; its router left 68 markers of its own
     - +25.4 (tready at 450 ps), +153.6 (outputs at 550 ps)
     - 0
     - +14.1
     - 0
     - 68
     - 3,642.6
     - ``032_release_1_1.rst``
