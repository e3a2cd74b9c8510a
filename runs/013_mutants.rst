Surviving mutants of the function sign-off
==========================================

Sign-off's ``mutants`` check left three survivors of 30 at the top and, at
the partition, two of 30 and one of the 20 drawn in control logic. Both
levels were within the bars (26 of 30 and 14 of 20). One partition survivor
changes a behaviour that the plan fixes, and the bench now checks that
behaviour. The other five change nothing that can be seen at the ports, and
the reasons are given below. The RTL is unchanged (frozen at ``03a49f3``).

==========  ===================================================================  ===================================================
survivor    change                                                               outcome
==========  ===================================================================  ===================================================
top 11      ``rmc_clock_ctrl.sv:47``, ``~reset_n`` stuck at 1 in ``settling``      equivalent at the ports
top 21      ``rmc_lane_out.sv:43``, ``remaining[12]`` stuck at 1 in                equivalent
            ``remaining != '0`` (``u_out_edge_0``)
top 22      ``rmc_bank.sv:451``, ``~cfg_in_valid`` stuck at 1 in ``idle``          equivalent at the top
            (``u_bank_7``)
bank 18     ``rmc_bank_writer.sv:87``, ``set_full[1]`` stuck at 1 in               caught by a new check in ``test=workload``
            ``room_next``
bank 20     ``rmc_sample_store.sv:54``, reset value of ``enable_q`` of set 0       equivalent
            bank 1 inverted
bank 97     ``rmc_reader.sv:183``, ``full_q != 2'b00`` stuck at 0 in ``busy``      equivalent
==========  ===================================================================  ===================================================

The top's survivors are those of the last CI run
(``build/ci/function_top``). The partition's come from
``signoff run signoff/rmc_bank.toml --only lock,design,bench,coverage,mutants``
on the committed bench.

How they were judged
--------------------

Each mutant was written by hand into a copy of the RTL outside the
repository. Mutants of the top's instances were confined to the instance
named. Mutants of the partition were put in every copy, as the partition's
check does. The bench was built as sign-off builds it (Verilator,
``--x-initial unique``), with one addition in a throwaway copy: a 64-bit
hash of every output port of ``rmc_top``, folded in at every rising edge of
``clk`` and ``ring_clk``. All twelve runs were made with registers starting
at zeros, at ones and at random values (``+verilator+rand+reset+0``, ``1``
and ``2``). For top 11, 21 and 22 and bank 20 and 97, all 36 hashes equal
those of the design. Bank 18 changes the hash of every run and still passes
the committed bench.

A second throwaway copy counted, on the design and over the same 36 runs,
the cycles in which four of these mutants would act:

==========  ======================================================================  =========
survivor    cycles counted                                                           count
==========  ======================================================================  =========
top 21      a TLAST transfer counted by an output lane whose count is 0              0
top 22      a partition's ``idle`` differs (all eight partitions together)           95,442
bank 20     partition reset with the write bit of set 0 set (all eight partitions)  7,812
bank 97     a full set is the only reason for the reader to be busy                  0
==========  ======================================================================  =========

Sign-off proved none of the six equivalent (``0 others proved equivalent``),
and the reasons below are argued from the RTL, not proved.

Bank 18: the writer's room in the other set
-------------------------------------------

When the writer closes the last record of a set it raises ``TREADY`` again
at once if the other set is free. With the mutant it reads set 1 as full
whenever it leaves set 0, so ``TREADY`` drops for one cycle after the beat
that fills set 0 even with set 1 empty. That happens at the start of every
frame, and it costs one cycle, which neither the output gap check nor the
throughput figure could see.

The plan says that the writer takes the other set as soon as the reader
has drained it, and both sets are free when a frame starts. In the frame
that ``test=workload`` measures, the source never pauses and the output is
always ready, so the bench now requires each lane to take the first eight
records (4,096 beats) of that frame one beat a cycle. The design passes it
in all 36 runs. The mutant fails at beat 2,052 as counted at the pins,
since the input lane's slices hold the four beats in between::

    BENCH FAIL lane 0 took no beat for 1 cycles before beat 2052 of the frame, with a set free (16029.5 ns)
    BENCH FAIL lane 1 took no beat for 1 cycles before beat 2052 of the frame, with a set free (16029.5 ns)

Equivalent survivors
--------------------

Top 11
    ``settling`` held at 1 keeps the top's gate and all eight partition
    gates open for ever. Gating is not visible at the ports except as power
    (``doc/interface.rst``, "Clock gating and idle"), because a domain is
    stopped only when its registers would keep their values. The mutant is
    the design without clock gating, and the bench does not measure power.

Top 21
    The guard on the output lane's decrement is never false in a cycle
    that counts a record. The count is loaded with 24·K at ``frame_start``, a lane
    gives out exactly the records it took, which are at most 24·K, and a
    start is taken only after the previous frame has drained. A reset
    clears the count together with every record in flight. A TLAST
    transfer therefore never meets a count of 0, in a long frame or after
    a reset in mid-frame alike, and dropping the guard changes no state.

Top 22
    Bank 7's ``idle`` can stay 1 for one cycle at the start of a register
    access, where the design clears it on ``cfg_in_valid``. From the next
    cycle ``cfg_busy`` holds it at 0 in both. The controller drives
    ``cfg_in_valid`` of all eight partitions from one register, so in that
    cycle the other seven report 0, and the AND that ends a frame and
    closes the top's gate is 0 either way. Bank 7's own
    gate is held open by the access itself. The ``idle`` bits in the top's
    ``STATUS`` are read only by a top access, and no partition sees
    ``cfg_in_valid`` while one is in progress.

Bank 20
    During the partition's reset, bank 1 of set 0 is enabled with its
    write bit, row and write word as they were before the reset, since
    those registers are not reset. The macro may then write one word.
    SRAM contents are not reset, and the reader never uses a word that the
    writer has not written in the same record, because the window masks
    every sample outside the record. After the reset the enable follows the
    reader and writer as in the design.

Bank 97
    A set is full from ``set_filled`` until the last sample of its last
    record is issued. Until the last record of the set has started, that
    record's descriptor is pending, being formed or waiting in
    ``next_valid`` in the delay generator, so ``delay_busy`` is 1. From
    then on ``playing_q`` is 1, and it falls at the same edge that clears
    the full bit. The term never decides ``idle``.

Sign-off has no key for an equivalent mutant. ``[[mutants.keep]]`` takes a
whole module out of the draw, which would hide every other mutant of these
five modules, so it is not used. The draw follows the text of each
expression, so these five will be drawn and reported as survivors again
while the RTL stays frozen.

Results
-------

``signoff run ... -j 4 --only lock,design,bench,coverage,mutants`` at
both levels, before and after the new check. The draw was the same in both
runs of each level:

=========  ===================  ==========  ==========
level      draw                 before      after
=========  ===================  ==========  ==========
rmc_top    all, control         27, 20      27, 20
rmc_bank   all, control         28, 19      29, 19
=========  ===================  ==========  ==========

With the new bench, bank 18 is caught by ``test=workload`` and the other
five survive as before. ``bench`` and ``coverage`` pass at both levels, with
coverage unchanged (rmc_top lines 99.1% and branches 98.6%, rmc_bank 99.3%
and 98.4%) and ``bench_cycles`` still 60,949. The runs are in
``build/h_mutants/top`` and ``build/h_mutants/bank`` (about 11 and 6
minutes). Gate-level runs (``gatesim``) were not made, and the hash
comparison covers only the inputs of the twelve bench runs.
