021: the top's bench build and its mutants
==========================================

The directed checks of runs records 018 and 020 made the top's bench
build far slower. The simulator turns every task into code inline in the
process that calls it, and the bench had one process that called every
run, so one generated C++ function grew to 158,000 lines. Its build took
over 30 minutes, and the mutant check's build of the bench stopped at its
60-minute time-out::

    mutants error: make had not finished after 60 minutes (patience = 3 triples every time-out)

Each run now has a process of its own (commit ``95a95d6``). The largest
function fell to 48,000 lines, and the build of the three largest files
to 6.6 minutes on three cores. Every run of the bench passed in both
simulators afterwards.

Mutants
-------

``signoff run signoff/bf_ring.toml --only bench,mutants -j 4`` on a clean
clone of commit ``6ecbbbb`` (the bench with the second round of record
018's checks), in ``/var/cache/bellflower/mutrun_ring``, 03:56 to 04:28
UTC::

    PASS  bench        16 of 16 items passed, 427 s
    PASS  mutants      2 of 2 items passed, 1611 s
    all      96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
    control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    note: survivor 25 (all): rtl/stop_route.sv:42: bit 1 of a constant inverted in 'local_id - 3'(i)', in the logic of u_stop5.u_route.wrap
    note: survivor 107 (control): u_stop4.u_inject.flow_ccw[9] stuck at 1, in the logic of u_stop4.u_message.g_lane[0].ask_want
    note: survivor 108 (control): u_bank3.tile_wait[1] stuck at 1, in the logic of u_bank3.out_data

.. list-table::
   :header-rows: 1

   * - Draw
     - Record 015
     - Now
   * - all (30)
     - 29 caught, 3 equivalent
     - 29 caught, 3 equivalent
   * - control (20)
     - 16 caught
     - 18 caught: 96 and 103 in ``+test=reorder``

Mutant 25 still survives. Record 018's probes catch a wrap-around link
counted once too often or too rarely, put into a copy of the RTL by hand,
but sign-off's mutant inverts bit 1 of the constant in stop 5's
``local_id - 3'(i)`` for one ``i`` only, which record 018 shows to be
equivalent after the first edge. Mutants 107 and 108
stay equivalent by the written argument of record 015.

The tile's bench is the same file. Its mutants were not run again on this
commit.
