rmc_top: second ECO round (tie nets, slews) and the full sign-off run
======================================================================

The ECO stage of ``runs/011`` left ``electrical`` open on the top with 24
pins over the 320 ps slew limit at SS and 10 at FF (worst 349.9 ps at FF).
This round changed the stage (``flow/lib/eco.tcl``, ``Makefile``) and ran
it again from the same routed layout before any ECO
(``5_route_pre_eco.odb``) and that layout's extracted parasitics.

Causes
------

Tie nets
    ``net14``, ``net15`` and ``net16`` are each driven by one TIELOx1 in
    ``u_frame_seq`` and tie 24 gate inputs across the eight input lanes.
    The floorplan stage's tie repair did run (``RSZ-0042 Inserted 25 tie
    TIELOx1_ASAP7_75t_L instances``) but runs before the synthesis buffers
    are removed, so a tie that drove one buffer came to drive that buffer's
    24 loads. No repair of slew touches a constant net.

Gate outputs
    The repair in the ECO read the extracted parasitics and nothing else.
    A net that the repair changes loses its extracted values, and OpenROAD
    then estimated it with no wire at all (``EST-0027 no estimated
    parasitics. Using wire load models.``). Buffered and resized nets such
    as ``u_frame_seq/_2118_/Y`` looked repaired and came out of routing at
    335 ps. A trial on the same layout (both settings, margin 20%) showed
    the difference on that pin after repair: 279.6 ps with no wire estimate,
    251.8 ps with placement estimates for the changed nets, against 330.1
    ps before.

Changes
-------

- Each tie cell that drives more than one load is split with
  ``repair_tie_fanout``, one tie beside each load; ties with one load are
  held as they are.
- ``estimate_parasitics -placement`` comes first and the extracted
  parasitics are read over it, so every net keeps its extracted values
  until the repair changes it, and a changed net is then estimated from its
  placement.
- Slew repair in the ECO aims 20% inside the limit (``ECO_SLEW_MARGIN``),
  against 10% in the flow.

The first run of the changed stage stopped at the repair::

    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 218 EST-0104

The clock-outlier moves and the tie split had changed nets after the
estimate, and the estimator refuses to start an incremental repair with
changes pending. The moves and the split now come first, and the estimate
and the extracted parasitics are read after them.
