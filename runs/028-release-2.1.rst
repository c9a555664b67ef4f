028: release 2.1
================

One ``make signoff`` from a clean clone of commit ``bf5745d``, with
``build/`` a link to an empty folder, ``SIGNOFF_JOBS=12`` and
``SIGNOFF_RECORD=1``, on 2026-12-25 from 09:59 to 11:33 UTC::

    PASS layout_tile (152 s)
    PASS layout_ring (257 s)
    PASS signoff_tile_shift (1273 s)
    PASS signoff_tile (1866 s)
    PASS signoff_ring_shift (625 s)
    PASS signoff_ring (2576 s)
    PASS targets (2 s)
    PASS footprint (4 s)
    PASS scan_sim (287 s)
    PASS chains (3 s)
    PASS flat_timing (239 s)
    PASS ir_sum (5 s)
    PASS reset_sim (1 s)
    PASS controller_test (3 s)
    PASS phase_arrival (101 s)
    missed:
    signoff: 15 passed, 0 failed

    SIGNOFF PASS bf_tile-func: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN bf_ring-func (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

``make handoff`` and ``make handoff-changes`` then ran in the same build::

    HANDOFF PASS: 124 files in build/handoff, listed in MANIFEST.tsv
    HANDOFF CHANGES: 21 same, 98 changed, 5 new, 0 dropped against release 1.2 (commit 5a15dad)

Release 2.1 is release 2.0's design and layouts with three changes that
move no layout:

- The tile's shift and capture constraints held the agent inputs
  (``ag_inj_*``, ``ag_ej_ready``) 20 ps past the mean clock arrival, where
  the specification and the functional constraints give 30 ps. When the
  functional mode went to 30 ps for release 2.0, the test-mode file was
  left behind, so the tile's test-mode sign-off and the hand-off's test
  constraints checked a weaker hold than specified (``753748c``). The layout
  flow reads only the functional constraints, so both layouts are built
  from the same inputs as release 2.0's.
- CI ran lock, bench and mutants on both levels but no coverage, so a
  landing under the line or branch bar would have passed it. Both bench
  steps now run coverage too (``61e8297``).
- The top's test-mode crossing entry for ``rst_ring_n`` and ``rst_reg_n``
  gave "the tester holds both resets steady" as its reason, which the
  interface contradicts, since the ring reset restarts the divider in test
  mode. It now gives the synchronizers, the divider's restart and the
  capture-mode case (``bf5745d``).

At 30 ps the tile's test-mode hold is met. The worst path in shift and
capture is now the same agent input as in function::

    hold/shift/FF:   0.002233 ns (at least 0), ag_inj_payload[4] to u_inject.g_entry[2].payload_q[4]$_DFF_P_/D
    hold/capture/FF: 0.002233 ns (at least 0), ag_inj_payload[4] to u_inject.g_entry[2].payload_q[4]$_DFF_P_/D
    hold/shift/SS:   0.010039 ns (at least 0), cw_in_flit[57] to u_ring_cw.slot_flit[57]$_DFF_P_/D

The tile's timing views are written from the functional constraints, so
the top's views of the tile did not change. The top's run gave release
2.0's figures, with the same two ``tool:`` rows in ``slack``::

    fail hold/shift/SS: -0.078089 ns (at least 0), ag_inj_payload[900] to u_stop7/ag_inj_payload[4]; 810 of 10799 endpoints miss
    fail hold/shift/FF: -0.062744 ns (at least 0), ag_inj_payload[900] to u_stop7/ag_inj_payload[4]; 810 of 10799 endpoints miss

The sign-off command was version 1.6d, as in runs records 017, 025 and 027.
Every figure written to ``runs/signoff.csv`` came out equal to release
2.0's, so that file is unchanged, and flat timing, the IR sum, phase
arrival, chains, footprint and scan simulation gave release 2.0's figures
too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (runs record 027)
     - Release 2.1
   * - Tile verdict
     - PASS
     - PASS
   * - Tile agent inputs' hold reference, test modes
     - 20 ps past the mean arrival
     - 30 ps past the mean arrival
   * - Tile hold, function
     - +2.2 ps (FF)
     - +2.2 ps (FF)
   * - Tile hold, test modes
     - +6.9 ps (FF)
     - +2.2 ps (FF)
   * - Tile setup, function and test modes
     - +7.3 ps, +1564.3 ps (SS)
     - +7.3 ps, +1564.3 ps (SS)
   * - Top verdict
     - OPEN, two ``tool:`` rows
     - OPEN, two ``tool:`` rows
   * - Top hold, test modes
     - -78.1 ps (SS), -62.7 ps (FF)
     - -78.1 ps (SS), -62.7 ps (FF)
   * - Flat hold at FF, shift and capture
     - +6 ps
     - +6 ps
   * - Hand-off against release 1.2
     - 22 same, 97 changed, 5 new
     - 21 same, 98 changed, 5 new

The one hand-off file that moved from same to changed is
``bf_tile/sdc/constraints/bf_tile_test.tcl``. Nothing failed, and nothing
was left unchecked beyond what the verdicts name. CI passed whole on
``359d12a``, which holds these sources with the documents' changes.
