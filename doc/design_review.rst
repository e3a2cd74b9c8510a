Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it and recomputing its budgets. Each row
below is a fault that was shown with a failing case, the change made to the
plan, and the test or run that covers it. Bench runs are named by their
plusargs in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A ring_clk reset drops the request of a read that the clk side is
       still running. The next access raises the request again, the clk side
       never saw it fall, and it acknowledges with the old read's data. The
       new access is returned as done and never carried out.
     - serious
     - The clk side returns a busy level from taking a request until it sees
       the request fall after its acknowledge. The ring side requests only
       while synchronized busy and acknowledge both read low, and the busy
       synchronizer resets high.
     - bench run ``test=ring_reset``: ring_clk reset during a partition
       read, a write in the first ring cycle after it, then a read back
       (sign-off ``bench`` of ``rmc_top``, ``runs/032``)
   * - DR2
     - A record without TLAST at beat 512 was closed there and the beats up
       to the next TLAST were dropped. Every later record took the wrong
       chirp index, the top's record count fell one short and the frame
       never finished.
     - serious
     - A record ends at TLAST or at its 512th beat, and the next beat starts
       a new record. The top and the partition count records by the same
       rule, and ``frame_start`` clears the counters.
     - bench run ``test=records``: missing TLAST, early TLAST and a foreign
       channel in one frame, then a clean frame checked exactly (sign-off
       ``bench``, ``runs/032``)
   * - DR3
     - A start written while records of the last frame were still stored
       gave those records the new frame's walk and phase terms and counted
       them toward the new frame, which then reported done early.
     - serious
     - A start is taken only when the previous frame is done, and otherwise
       sets ``REFUSED``. Each record's walk and phase terms are stored in its
       descriptor when it arrives.
     - bench run ``test=start_busy``: start written while output is held
       back, stored records checked against the old frame's terms (sign-off
       ``bench``, ``runs/032``)
   * - DR4
     - A register ring threaded through the eight partitions put a
       partition's ``cfg_in`` ten or more cycles from the ring pins, and a
       combinational ring cannot cross about 970 um in 1 ns.
     - serious
     - The controller at the spine's centre drives all eight ``cfg_in_*``
       in parallel from one register and ORs the eight ``cfg_out_*`` replies
       into one register.
     - the pipeline-depth script on the top's netlist (ring and stream paths
       from the top's pins to partition ports), ``make own-checks`` in
       ``runs/032``
   * - DR5
     - A partition's IR run fed over its whole M6 pins sees no drop along
       M6, and with M7 straps placed without regard to the partition's grid
       the sideways run to the nearest strap uses the whole 1.0% partition
       share.
     - serious
     - The top's M7 straps have a fixed pitch and offset from each
       partition's origin, with a VDD and a VSS strap over each macro
       column, and the partition's IR run is fed only where those straps
       cross its M6 pins.
     - sign-off ``ir`` on ``rmc_bank`` with those feed points, and on
       ``rmc_top`` (``runs/032``)
   * - DR6
     - Moving about 350 port buffers into a north-east corridor for the ECO
       left each output register driving about 250 um, and the path came to
       at least 480 ps against the 420 ps left by the 550 ps budget.
     - serious
     - Each output port keeps its own buffer beside its output register.
       The ECO moves the pins, upsizes those buffers in place and reroutes
       on M7, which the base keeps free. Only ``m_axis_tready``, whose wires
       now cross about 245 um, gets new cells: a strong buffer at each of
       its 8 pins and one repeater each (16 added, 27 of the base's
       buffers on those nets removed); sized cells that no longer fit move
       to the nearest legal site (68 moved in release 1.1).
     - the revision's sign-off with the release bars: its ``[frozen]``
       table, ``eco_changed_pct`` at most 5 and timing at 550 ps and 450 ps
       (``runs/032``: SIGNOFF PASS, 0.31% added or moved)
   * - DR7
     - Nothing balanced the eight gated partition branches, each with about
       230 ps of partition latency, against the top's own flip-flops. The
       stock tree builder gives 133 to 330 ps of skew with gated branches,
       and insertion was estimated at 470 to 600 ps against 595.
     - serious
     - A ninth ICG of the same cell clocks the top's own flip-flops beside
       the other eight. Partition branches are routed to equal length with
       strong clock buffers on M5 to M7, and the top's tree is built against
       the partitions' latency from their timing models.
     - the skew and insertion script on every top with a clock tree, and
       flat timing (``make own-checks`` and ``own-checks-eco``,
       ``runs/032``)
   * - DR8
     - OpenSTA passes no clock through an ASAP7 ICG whose test enable is
       held at 1, so a flow that holds ``scan_en`` at 1 in ``shift`` leaves
       every partition flip-flop unclocked and repairs no shift hold.
     - minor
     - The flow's constraints leave ``scan_en`` free. Only sign-off's modes
       hold it by case analysis.
     - sign-off slack in ``shift`` at the fast corner, and the scan shift
       simulation (``runs/032``)
   * - DR9
     - "Between the two middle taps" has no meaning for 3 or 5 taps, while
       the window offset TAPS/2 - 1 puts the point between taps 0 and 1 for
       3 taps.
     - minor
     - The phase interpolates from window tap TAPS/2 - 1 to tap TAPS/2
       (integer division) for every tap count.
     - model tests of the coefficient table at 3, 4, 5 and 6 taps
       (``make model-test`` in CI on the commit of ``runs/032``)
   * - DR10
     - A full-scale sample 32767 + j32767 rotated by 45 degrees gives
       Q = 46340, which wraps to -19195 in 16 bits.
     - minor
     - The rotator rounds and saturates to 16 bits.
     - bench run ``test=fullscale`` (sign-off ``bench``, ``runs/032``) and
       the model's rotator test (CI)
   * - DR11
     - Measured from the first input to the last output, a frame of K chirps
       gives 8N / (N + 2,063) samples per cycle with N = 12,288·K, so K = 4
       gives 7.68, and 7.95 needs at least 27 chirps.
     - minor
     - The figure is taken from the first output beat to the last, with
       inputs always valid and outputs always ready, and a set swap may cost
       at most 12 idle cycles per 2,048 samples.
     - bench run ``test=workload`` and its ``FIGURE samples_per_cycle``
       (7.995, sign-off ``bench``, ``runs/032``)
   * - DR12
     - The kit's fakeram_256x64 model ORs new data into old, so a simulation
       with it corrupts the second fill of each set.
     - minor
     - The project's simulations use an overwriting model, and the project
       writes its own model of fakeram7_64x28.
     - every bench run (the second fill of each set is read back in
       ``test=workload``), and the four-state Icarus run (``runs/032``)
   * - DR13
     - A core sized from synthesis area at 54% lands near 59% once scan,
       taps, the clock tree and repair are added.
     - minor
     - The core is sized as (5,794 + 1.25 × synthesized area) / 0.54, and
       utilization is measured on the final layout as cells, taps and macros
       over the core.
     - the floorplan check in CI and on the final layout (54.3%,
       ``runs/032``)
   * - DR14
     - The stream budgets were read from the edge at the ``clk`` pin. With
       about 500 ps of insertion delay, the east register is clocked 70 ps
       before the 570 ps deadline, and in the ECO 80 ps after its 420 ps
       deadline.
     - serious
     - Port delays count from the mean clock arrival at the port registers,
       which chip integration balances to. The constraints say so with
       ``rmc_port_reference``: ``at_mean_arrival`` in the flow and sign-off,
       and the same mean over the top's own registers in a flat session,
       which also reads the partitions' registers.
     - sign-off's port budgets, and the flat timing script with the ECO's
       550 ps output delay on the base layout (``runs/032``)
   * - DR15
     - With the top's own clock stopped between frames, a stopped request
       or reset synchronizer would never see a ring access or a reset, and
       the ring would hang.
     - serious
     - The reset and request synchronizers and the enable registers run on
       the ungated clock, and the top's gate opens on the synchronized
       request and during reset.
     - bench run ``test=registers``: accesses and a reset after a long idle
       (sign-off ``bench``, ``runs/032``)
   * - DR16
     - Scan shift paths behind an ICG whose test enable is held at 1 have no
       clock in OpenSTA, so a hold miss on a chain could pass unseen.
     - serious
     - Shift timing is run flat with ``scan_en`` free as well, and the run
       fails if any scan flip-flop has no clock.
     - the flat timing script in ``shift`` (``runs/032``)
   * - DR17
     - After a clk reset in mid-record with a source that keeps going, every
       later record of every frame lands one position off and takes the
       wrong chirp's terms, with a status bit only for the first record.
     - serious
     - Software flushes each lane by a record count before the next start,
       or restarts the source at a frame's first record.
     - bench run ``test=clk_reset``: reset in mid-record, flush, then an
       exact frame (sign-off ``bench``, ``runs/032``)
   * - DR18
     - If a partition's reply were still on ``cfg_out`` when its clock
       stops, the next access would see the old ``done`` and return the
       wrong data.
     - serious
     - The access stays in progress until the ring side has lowered its
       request, several cycles after the one-cycle reply, so the partition
       is clocked when its reply returns to 0. An assertion in the top
       checks it.
     - bench run ``test=registers``: reads of two partitions in a row
       between frames, with the assertion on (sign-off ``bench``,
       ``runs/032``)
   * - DR19
     - An access offered in the first ring cycle after a ring reset met a
       node still held in reset by its synchronizer and was lost, and the
       ring master waited for ever.
     - serious
     - The ring link has a valid and ready handshake, with ready low until
       the node has left its synchronized reset.
     - bench run ``test=ring_reset``: accesses in the first ring cycle after
       the reset (sign-off ``bench``, ``runs/032``)

The covering runs stand as follows. In the release run of release 1.1,
``runs/032``, the partition's sign-off passes with the release bars, its
bench among its checks, and the base's own checks all pass. DR4 passes with
four register stages from the ring pins to ``cfg_in_*`` and five back, DR7
with 55.2 ps of skew and 511.8 ps of insertion over all registers at SS,
DR14 and DR16 with every flat session met and the ECO's 550 ps output delay
met by 238.3 ps on the base, DR13 at 54.2%, and DR8 in the scan shift
simulation of all 14 chains. The top's sign-off, whose bench runs cover DR1
to DR3, DR10 to DR12, DR15 and DR17 to DR19 and whose ``ir`` and shift
timing cover DR5 and DR8, passed with the release bars in ``runs/032``
(drop at SS 1.262% on VDD and 1.603% on VSS against 2.0%, the partition's
0.820% and 0.798% against 1.0%). DR9 passes in the model tests of CI.

DR6 is closed by the revision's sign-off with the release bars in
``runs/032`` (SIGNOFF PASS): the outputs meet 550 ps by 153.6 ps and
``m_axis_tready`` meets 450 ps by 25.4 ps at SS, hold is met by 14.1 ps at
FF, the frozen ports, logic, clock tree and outline show no change, and
0.31% of the base's cells were added or moved against the goal of 5%.

Cases that were worked through and found sound: the read window across the
four banks for odd starts, row wraps and both record edges; throughput
across set swaps with single-ported SRAMs; the 16-entry output FIFO against
11 samples in flight; clock-gate enable latency against ``frame_start``; a
clk reset alone; negative delays; the pin counts of both levels; routing
tracks along the spine; the SRAM read path; spine wires of about 360 um; the
450 ps and 400 ps port budgets; the 13-cycle cap; idle power; and the
partition's cell count before repair.
