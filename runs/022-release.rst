022: release run at 95a95d6
===========================

One ``make signoff`` from a clean clone of commit ``95a95d6``, with
``build/`` a link to an empty folder, on 2026-12-24 (02:21 to 05:04 UTC,
``SIGNOFF_JOBS=8``), with bench and mutant runs of other commits beside it
for part of the time. It holds the derived reset lengths and their bench
runs, the message lane rule and the first round of record 018's checks,
and the bench's build fix of record 021. The layouts and every physical
figure equal those of records 016 and 017. ``make handoff`` then built
119 files from this run, with the manifest on ``95a95d6`` and a clean
tree, and its read-back of the top's views passed.

::

    PASS layout_tile (210 s)
    PASS layout_ring (330 s)
    PASS signoff_tile (3266 s)
    PASS signoff_tile_shift (1388 s)
    PASS signoff_ring (3586 s)
    PASS signoff_ring_shift (733 s)
    PASS targets (1 s)
    PASS scan_sim (82 s)
    PASS chains (3 s)
    PASS flat_timing (189 s)
    PASS ir_sum (4 s)
    PASS reset_sim (1 s)
    signoff: 12 passed, 0 failed

    SIGNOFF PASS bf_tile-func: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN bf_ring-func (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults

The top is open on the two ``tool:`` rows alone, the same 810 ports by
the same figures as in record 017.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 016
     - This run
   * - Tile setup, hold
     - +6.2 ps, +5.0 ps
     - +6.2 ps, +5.0 ps
   * - Top setup, functional hold at FF
     - +12.0 ps, +10.7 ps
     - +12.0 ps, +10.7 ps
   * - IR sum at 1.25 x, function (VDD, VSS)
     - 1.661%, 1.838%
     - 1.661%, 1.838%
   * - IR sum at 1.25 x, shift (VDD, VSS)
     - 0.399%, 0.457%
     - 0.399%, 0.457%
   * - Tile mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Top mutants, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20

The top's control draw is still 16 of 20 here, because the checks that
catch mutants 96 and 103 came in the second round of record 018, after
this commit. Sign-off's bench and mutants at ``6ecbbbb``, which holds
them, gave 18 of 20 (record 021). The tile's mutants were not run on that
commit.
