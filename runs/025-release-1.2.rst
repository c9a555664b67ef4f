025: release 1.2
================

One ``make signoff`` from a clean clone of commit ``5a15dad``, with
``build/`` a link to an empty folder, ``SIGNOFF_JOBS=12``, on 2026-12-24
from 15:50 to 18:40 UTC::

    PASS layout_tile (186 s)
    PASS layout_ring (281 s)
    PASS fix_ring (112 s)
    PASS unchanged (1 s)
    PASS signoff_tile (2998 s)
    PASS signoff_tile_shift (1788 s)
    PASS eco_design (1 s)
    PASS signoff_fix (3315 s)
    PASS signoff_fix_shift (752 s)
    PASS controller_test (4 s)
    PASS targets (3 s)
    PASS scan_sim (246 s)
    PASS chains (3 s)
    PASS flat_timing (187 s)
    PASS ir_sum (6 s)
    PASS phase_arrival (283 s)
    PASS reset_sim (2 s)
    missed: none
    signoff: 17 passed, 0 failed

    SIGNOFF PASS bf_tile-func: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN bf_ring_fix-func (not signed off): 30 passed; open: slack; not applicable: antenna, rebuilt, faults

The run rebuilt release 1.1 to the hashes of ``eco/release-1.1.sha256``
(the tile's DEF, netlist, LEF and three Liberty views, and the top's start
DEF ``7647c25``), and the ECO gave the fixed DEF ``526411a``, the same as
in runs records 023 and 024. The sign-off command was version 1.6d.

The fixed top's whole run
-------------------------

Every check passed but ``slack``, whose six failed items are the two
``tool:`` rows of ``signoff/pending`` (hold in shift and capture at SS, TT
and FF)::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    OPEN  slack        63 of 69 items passed
            fail hold/shift/SS: -0.099452 ns (at least 0), ag_inj_payload[439] to u_stop3/ag_inj_payload[55]; 810 of 10765 endpoints miss
            fail hold/shift/FF: -0.070052 ns (at least 0), ag_inj_payload[505] to u_stop3/ag_inj_payload[121]; 810 of 10765 endpoints miss
            fail hold/capture/SS: -0.099452 ns ...; 810 of 13025 endpoints miss
            fail hold/capture/FF: -0.070052 ns ...; 810 of 13025 endpoints miss
    PASS  goals        7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Release 1.1 (record 022)
     - Release 1.2 (this run)
   * - setup at SS, function
     - +12.0 ps
     - +12.0 ps
   * - setup, shift and capture
     - +0.82 ns
     - +0.82 ns
   * - hold at FF, function
     - +10.7 ps
     - +10.7 ps
   * - hold in shift and capture
     - 810 agent inputs, -99.3 ps SS, -70.0 ps FF (``tool:``)
     - the same 810, same figures, of 10,765 and 13,025 endpoints
   * - hold in ``tcc_shift`` at FF
     - +18.7 ps
     - +18.6 ps
   * - mean clock arrival, phase 0 at SS
     - 673.4 ps
     - 688.4 ps
   * - clock skew; skew at port registers
     - 18.5 ps; 9.4 ps
     - 21.6 ps; 10.8 ps
   * - power, function; shift
     - 94.621 mW; 19.405 mW
     - 94.624 mW; 19.408 mW
   * - top's own static drop, function; shift (worst rail)
     - 1.142%; 0.302%
     - 1.142%; 0.302%
   * - IR sum at 1.25 x, function (VDD, VSS)
     - 1.661%, 1.838%
     - 1.661%, 1.838%
   * - IR sum at 1.25 x, shift (VDD, VSS)
     - 0.399%, 0.457%
     - 0.399%, 0.458%
   * - mutants, all and control
     - 29 of 30, 18 of 20 (record 021)
     - 29 of 30, 18 of 20
   * - coverage, lines and branches
     - 100%, 99.7%
     - 100%, 99.7%
   * - ECO: cells added, removed, moved, resized; nets rerouted
     - 
     - 16, 1, 0, 0; 22 (each within its goal)
   * - placed cells of the top
     - 17,616
     - 17,631

Worst paths of the run's reports (``timing/MODE/CORNER``)::

    func SS setup   +0.0120  ag_ej_ready[0] (input port clocked by clk_ring) -> u_stop0 (clk_ring)
    func SS setup   +0.0137  ag_ej_ready[4] -> u_stop4
    func FF hold    +0.0107  u_reset.u_reg_sync.stage1 -> u_reset.u_reg_sync.stage2
    tcc_shift FF hold +0.0186  scan_tcc_in (input port clocked by clk_test) -> u_tcc.u_divider_reset.stage1
    shift FF hold   -0.0701  ag_inj_payload[505] (input port clocked by clk_sh3) -> u_stop3 (tool: row)
    shift FF hold   -0.0698  ag_inj_payload[1017] -> u_stop7 (tool: row)

The ``tool:`` rows were tried again at version 1.6d on both releases. On
release 1.2 they are the items above. On release 1.1's top, a run limited
to parasitics and slack (``build/eco/bf_ring-1.1-timing``, made by ``make
eco-phase-arrival``) gave the same 810 ports, -99.3 ps at SS and -70.0 ps
at FF, 810 of 13,021 endpoints in capture. The command still counts port
budgets from the top's own registers, so the rows stay open.

Own checks on release 1.2
-------------------------

- Controller bench: release 1.1's RTL ``BENCH FAIL (2515 failures)``,
  release 1.2's ``BENCH PASS``.
- Scan shift simulation: ``SCAN SHIFT PASS: 135 chains of up to 376 flops,
  440 shift cycles`` at the top, with 16 of 16 controller states shifted
  between load and unload (0 wrong, 0 unknown bits); the tile's 16 chains
  pass.
- Chains, floorplan, scan and Vt checks: pass (``FLOORPLAN CHECK PASS`` at
  both levels).
- Flat timing: pass; setup +5 ps at SS, hold +2 ps at FF in shift and
  capture on ``ag_inj_payload[505]`` into stop 3, +8 ps outside the
  ``tool:`` rows' ports, at least 2.455 ns between phases, +19 and +21 ps
  from the top's phase-0 registers to stops 0 and 4.
- IR sum at 1.25 times the workload's power: function VDD 1.661%, VSS
  1.838%; shift VDD 0.399%, VSS 0.458%, against 3%.
- Reset simulation: pass.

Phase arrival before and after
------------------------------

``make eco-phase-arrival`` reads each layout flat with the tile, in shift
mode at SS and FF, and gives each stop's phase arrival at its clock pin
and the mean over its 4,978 registers (ps, midway between early and late,
including the phase's edge time)::

    corner stop clock     mean before  mean after  moved
    FF        0 clk_sh0        368.86      376.61  +7.75
    FF        1 clk_sh1       2797.20     2805.95  +8.75
    FF        2 clk_sh2       5314.58     5322.46  +7.88
    FF        3 clk_sh3       7835.98     7846.23 +10.25
    SS        0 clk_sh0        686.36      701.10 +14.74
    SS        1 clk_sh1       3045.56     3062.67 +17.11
    SS        2 clk_sh2       5589.46     5606.31 +16.85
    SS        3 clk_sh3       8105.14     8127.20 +22.06
    (stops 4 to 7 moved as 0 to 3, within 0.01 ps)

    corner clock     stops  difference before  after  moved
    FF     clk_sh0   0,4              -7.27  -7.27  +0.00
    SS     clk_sh3   3,7              -1.36  -1.36  +0.00
    PHASE ARRIVAL PASS: 16 stop rows; balance within 2.0 ps, no stop moved over 30.0 ps

The two stops of each phase keep their difference to 0.01 ps, and each
tile's own spread (6.9 ps at SS, 7.6 at FF) is unchanged, so the trees
below the phase gates keep their balance. Every phase arrives later,
though: 7.8 to 10.3 ps at FF and 14.7 to 22.1 ps at SS. A hold path into
stop 3 at SS shows where (the clock path of ``u_stop3/local_id[0]``)::

                                   release 1.1   release 1.2
    clkbuf_0_clk_test/Y            fanout 4, 19.50 ps   fanout 5, 19.90 ps
    u_tcc.divider[1]$_DFF_P_/QN    fanout 2, 1.72 fF, 84.14 ps   fanout 4, 3.37 fF, 98.66 ps
    _13990_/Y (INVx1)              35.01 ps             43.21 ps
    u_tcc.g_phase[3].u_gate.u_phase_nor/Y  70.99 ps     72.54 ps

The enables' logic hangs on the divider flops' outputs, which start the
phase clocks, and doubles their load; the enables' clock inverter adds a
load on the root net of ``clk_test``. Below the phase gate the path is the
same cell for cell. The shift modes' ports count from the tiles' clock
pins or the phase's mean register arrival, which move with the phase, and
the sign-off slack equals release 1.1's to 0.1 ps. Flat timing's hold on
the ``tool:`` rows' ports fell from +5 to +2 ps at FF; that 3 ps was not
traced path by path. A buffer between each divider output and the
enable logic would have kept the phase arrival; the ECO has none.

The comparison is seen to fail on ten bad inputs (``make
eco-phase-arrival-cases``: a phase's two stops 3 ps apart, a move of 34
ps, a changed spread, a lost register, a missing stop, an unparsed line, a
non-number, a NaN and a missing file).

Hand-off
--------

``make eco-handoff`` on this build (18:44 UTC)::

    HANDOFF PASS: 119 files in build/eco/handoff, listed in MANIFEST.tsv
    same: 60 changed: 59 new: 0 dropped: 0

Against release 1.1's manifest (``eco/handoff-1.1.tsv``), 43 files of the
top changed: its GDS, netlists, parasitics, Liberty views and latencies,
chain-description log, timing and IR reports. The top's LEF, pin order,
chain description and constraints are the same. Of the tile, the LEF,
netlists, Liberty views, latencies, chain description, constraints, timing
and IR reports are the same; its GDS, three SPEF files and chain-description
log are marked changed because they carry the time or folder of the build.
Compared with release 1.1's own hand-off (the build of record 022), the
tile's SPEF files differ only in their ``*DATE`` line, its GDS holds the
same content by klayout's LayoutDiff (158 cells), and its log only in its
paths. The remaining 13 changed files are the hand-off's own logs and the
flat timing and IR sum logs.
