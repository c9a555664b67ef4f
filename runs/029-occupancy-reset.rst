029: the occupancy history's reset in the ring reset run
=========================================================

A one-line fault in ``rtl/stop_estimate.sv`` passed every CI run at
``000b1d5``: line 43, ``history[d] <= '0;`` in the reset branch of the
occupancy count, replaced by an empty statement. The count itself still
resets to 0, but the 15-cycle history of full outgoing slots keeps what it
held when the reset came. If a ring reset meets full slots, those bits
shift out in the first 15 cycles after it, each counts the occupancy down
by one, and the count wraps from 0 to as much as 15. It then stays off by
that amount for as long as the stop runs. The fault shows at the ports of
``bf_ring`` through each stop's own estimate entries (register words
``0x10 + 2*stop + dir``) and through the ``occ`` field of every flit the
stop drives, which the other stops' tables and direction choice take up.

No bench run read an estimate after a ring reset in traffic, so the fault
escaped. The design is unchanged.

Test
----

``+test=reset_ring`` (``e1dd86e``). Before its first ring reset in
mid-traffic, the agents stop offering new flits. The reset falls as soon
as every offer already made has been taken (1 cycle later in this run,
with 82 flits in the block), so the stops' outgoing slots were full in the
cycles before it. No flit is offered again until the checks after the
reset are done. Then, with no flit in the ring since the reset, all 16
estimate entries of each of the eight stops must read 0 (the interface's
reset table: a ring reset clears the estimates). Traffic then resumes as
before, and the rest of the run is unchanged.

The fault, applied to a copy of ``rtl/`` and run through the same bench
build::

    M=build/dev/mut28; mkdir -p $M; cp -r rtl $M/rtl
    sed -i '43s/.*/        ;/' $M/rtl/stop_estimate.sv
    make bench-verilator BUILD=$M BENCH_TESTS=reset_ring \
      BENCH_RTL="$M/rtl/bf_pkg.sv $(ls $M/rtl/*.sv | grep -v bf_pkg | sort | tr '\n' ' ')"

fails::

    NOTE 2903.997 ns cycle 3079: agents idle 1 cycles before the ring reset, 82 flits in the block
    ERROR 5972.300 ns cycle 6333: stop 0 EST word 00000010 read 2 after a ring reset with no flit since
    ERROR 6012.300 ns cycle 6375: stop 0 EST word 00000011 read 2 after a ring reset with no flit since
    ERROR 6692.300 ns cycle 7097: stop 1 EST word 00000012 read 7 after a ring reset with no flit since
    ...
    BENCH FAIL (16 errors)

All 16 own-occupancy entries (two per stop) read 1 to 7, and every other
entry reads 0, since no flit carried the wrong counts. On the RTL the run
passes in Verilator (``make bench-verilator``, all eleven runs) and in the
simulator (``make bench BENCH_TESTS=reset_ring``).

Sign-off's bench steps
----------------------

``signoff run signoff/bf_ring.toml --only lock,design,bench,coverage,mutants``
on ``e1dd86e`` (version 1.6d) passed with the figures of runs record 028:
sustained throughput 0.7708 flits per cycle at the least stop, lines 100%
(753 of 753), branches 99.70% (335 of 336), mutants 29 of 30 and control
mutants 18 of 20, with the same survivors 26, 107 and 108. Sign-off's
mutant draw does not hold this fault.

CI
--

``.ci/run`` with an empty HOME in a fresh clone of ``e1dd86e`` passed 18 of
18 steps on 2026-12-26, 05:57 to 06:25 UTC, coverage and mutants passing
in both levels' bench steps.

Whole sign-off
--------------

One ``make signoff`` from a clean clone of ``e1dd86e``, with ``build/`` a
link to an empty folder, ``SIGNOFF_JOBS=12`` and ``SIGNOFF_RECORD=1``, on
2026-12-26 from 06:26 to 07:47 UTC::

    PASS layout_tile (136 s)
    PASS layout_ring (213 s)
    PASS signoff_tile_shift (1359 s)
    PASS signoff_tile (1812 s)
    PASS signoff_ring_shift (618 s)
    PASS signoff_ring (2214 s)
    PASS targets (1 s)
    PASS footprint (3 s)
    PASS scan_sim (229 s)
    PASS chains (2 s)
    PASS flat_timing (147 s)
    PASS ir_sum (3 s)
    PASS reset_sim (1 s)
    PASS controller_test (2 s)
    PASS phase_arrival (65 s)
    signoff: 15 passed, 0 failed

    SIGNOFF PASS bf_tile-func: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN bf_ring-func (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

The sign-off command was version 1.6d, as in runs record 028. Its two
``tool:`` rows came out as before, and nothing else in ``slack`` failed::

    fail hold/shift/SS: -0.078089 ns (at least 0), ag_inj_payload[900] to u_stop7/ag_inj_payload[4]; 810 of 10799 endpoints miss
    fail hold/shift/FF: -0.062744 ns (at least 0), ag_inj_payload[900] to u_stop7/ag_inj_payload[4]; 810 of 10799 endpoints miss
    fail hold/capture/FF: -0.062744 ns (at least 0), ag_inj_payload[900] to u_stop7/ag_inj_payload[4]; 810 of 13092 endpoints miss

Every figure written to ``runs/signoff.csv`` came out equal to release
2.1's, so that file is unchanged.
