027: release 2.0
================

One ``make signoff`` from a clean clone of commit ``618e865``, with
``build/`` a link to an empty folder, ``SIGNOFF_JOBS=12`` and
``SIGNOFF_RECORD=1``, on 2026-12-25 from 01:19 to 03:15 UTC::

    PASS layout_tile (200 s)
    PASS layout_ring (311 s)
    PASS signoff_tile_shift (1941 s)
    PASS signoff_tile (3060 s)
    PASS signoff_ring_shift (888 s)
    FAIL signoff_ring (2894 s)
    PASS targets (2 s)
    PASS footprint (3 s)
    PASS scan_sim (243 s)
    PASS chains (3 s)
    PASS flat_timing (154 s)
    FAIL ir_sum (5 s)
    PASS reset_sim (0 s)
    PASS controller_test (4 s)
    PASS phase_arrival (82 s)
    missed: signoff_ring ir_sum 
    signoff: 13 passed, 2 failed

    SIGNOFF PASS bf_tile-func: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL bf_ring-func (not signed off): 27 passed; failed: exceptions; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

The top's run failed one item of ``exceptions``::

    FAIL  exceptions   2 of 3 items passed
            fail paths: 1 of 23 exceptions match no path in any mode: set_false_path at constraints/bf_ring_test.tcl:93

That false path, from ``scan_tcc_in`` in shift and capture, was written for release 1.2's netlist, where the timer could not see
``scan_tcc_en``'s masking through the select. In release 2.0's netlist it can, so the exception matches nothing and goes (``648f6d9``).
The IR sum failed because the top's shift configuration counted each tile at release 1.2's shift power::

    shift: the top counts each of its 8 tiles with 2.192 mW, the tile's own run gives 2.163 mW
    IR SUM FAIL: 1 of the workloads and rails

The value is now the tile's (``deb3e94``). With both mended, the clone was moved to ``648f6d9`` and, in the same build, ``make eco-ring`` ran the
top's hold ECO again with the mended constraints (the DEF came out the same, ``2b67090``), and the top's two sign-off runs, flat timing, IR sum and
phase arrival were run again::

    PASS signoff_ring_shift (1013 s)
    PASS signoff_ring (3057 s)
    PASS flat_timing (161 s)
    PASS ir_sum (5 s)
    PASS phase_arrival (87 s)

    SIGNOFF OPEN bf_ring-func (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Release 2.0 lays out both levels again from the RTL frozen at
``c921143``, with the spare cells of runs record 026, the gate-only strip
groups of ``6fb88d3``, the tile's agent inputs held 30 ps past the mean
arrival (``c0f3ac1``) and the tile's clock buffers kept inside its
outermost VDD straps (``a82f9d7``). The sign-off command was version 1.6d.
The run wrote its figures to ``runs/signoff.csv``, so its ``record`` items
are not applicable; the next commit holds that file.

Two runs before it did not finish
---------------------------------

The first, of ``4fa1769``, failed the tile's static drop: VDD 0.64%
against 0.6%, at ``clkbuf_leaf_29_clk`` (2.32, 57.51), a leaf buffer of
the tree 3.3 um west of the tile's first VDD strap on M5. West of that
strap and east of the last one, the M1 and M2 rails are fed from one side
only. Release 1.2's tile had tree buffers there too, none west of 2.3 um,
and its worst drop was 0.396%. After the tree
the tile now moves every tree buffer inside the outermost VDD straps (five
moved), and the drop is 0.468%. The top was not judged.

The second, of ``a82f9d7``, passed the tile (SIGNOFF PASS, 27 passed), but
its top run refused to start: a sign-off process of the first run, which
had not been stopped with it, had written into the top's run folder of the
new build. That run was stopped whole and this one started from an empty
folder.

The top's whole run
-------------------

Every check of the top's run again passed but ``slack``, whose six failed
items are the two ``tool:`` rows of ``signoff/pending`` (hold in shift and
capture at SS, TT and FF), on the same 810 agent inputs as in release 1.2::

    OPEN  slack        63 of 69 items passed
            fail hold/shift/SS: -0.078089 ns (at least 0), ag_inj_payload[900] to u_stop7/ag_inj_payload[4]; 810 of 10799 endpoints miss
            fail hold/shift/FF: -0.062744 ns (at least 0), ag_inj_payload[900] to u_stop7/ag_inj_payload[4]; 810 of 10799 endpoints miss
            fail hold/capture/SS: -0.078089 ns ...; 810 of 13092 endpoints miss
            fail hold/capture/FF: -0.062744 ns ...; 810 of 13092 endpoints miss
    PASS  exceptions   3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    11 of 11 items passed
    PASS  drc, lvs, mutants, gatesim, coverage, power, ir, levels, goals

Release 1.2's worst were -99.5 ps at SS and -70.0 ps at FF. The worst
other hold path of the shift report holds +9.9 ps at FF
(``u_bank4.out_data[8]``, a scan input). Top mutants: 29 of 30 and 18 of
20 in control logic, survivors 26, 107 and 108 (26 is release 1.2's 25,
renumbered by the controller change).

Against release 1.2
-------------------

Made by ``scripts/release_compare.py`` from release 1.2's build (runs
record 025) and this run's (the top's run again at ``648f6d9``); the spare
rows are from ``make spares``, since the hand-off folder was being written
again when the table was made. Slack is the worst over the corners named.
The top's chains include the tiles' 128.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - Tile verdict
     - PASS
     - PASS
   * - Tile placed cells
     - 24,084
     - 24,276
   * - Tile cell area
     - 3,758.5 um2
     - 3,774.2 um2
   * - Tile utilization
     - 54.3%
     - 54.6%
   * - Tile setup, function
     - +6.2 ps (SS)
     - +7.3 ps (SS)
   * - Tile hold, function
     - +5.0 ps (FF)
     - +2.2 ps (FF)
   * - Tile setup, test modes
     - +1563.2 ps (SS)
     - +1564.3 ps (SS)
   * - Tile hold, test modes
     - +5.0 ps (FF)
     - +6.9 ps (FF)
   * - Tile clock latency, skew, port skew
     - 172.6 ps, 7.6 ps, 4.2 ps
     - 170.1 ps, 8.3 ps, 4.3 ps
   * - Tile power, function
     - 10.57 mW
     - 10.25 mW
   * - Tile power, shift
     - 2.19 mW
     - 2.16 mW
   * - Tile static drop, function
     - 0.396%
     - 0.468%
   * - Tile static drop, shift
     - 0.073%
     - 0.065%
   * - Tile spares
     - none
     - 282 in 6 groups
   * - Tile chains
     - 16 x 311 to 312
     - 16 x 313 to 314
   * - Top verdict
     - OPEN
     - OPEN
   * - Top placed cells
     - 17,631
     - 18,201
   * - Top cell area
     - 2,256.4 um2
     - 2,302.0 um2
   * - Top utilization
     - 80.2%
     - 80.3%
   * - Top setup, function
     - +12.0 ps (SS)
     - +31.1 ps (SS)
   * - Top hold, function
     - +10.7 ps (FF)
     - +9.9 ps (FF)
   * - Top setup, test modes
     - +816.2 ps (SS)
     - +837.8 ps (SS)
   * - Top hold, test modes
     - -99.5 ps (SS)
     - -78.1 ps (SS)
   * - Top clock latency, skew, port skew
     - 688.4 ps, 21.6 ps, 10.8 ps
     - 636.4 ps, 17.6 ps, 9.3 ps
   * - Top power, function
     - 94.62 mW
     - 92.46 mW
   * - Top power, shift
     - 19.41 mW
     - 19.23 mW
   * - Top static drop, function
     - 1.142%
     - 1.137%
   * - Top static drop, shift
     - 0.302%
     - 0.300%
   * - Top spares
     - none
     - 305 in 12 groups
   * - Top chains
     - 134 x 311 to 376, controller 4
     - 134 x 313 to 381, controller 8
   * - Flat setup at SS, func
     - +5.0 ps
     - +21.0 ps
   * - Flat hold at FF, func
     - +8.0 ps
     - +7.0 ps
   * - Flat setup at SS, shift
     - +811.0 ps
     - +832.0 ps
   * - Flat hold at FF, shift
     - +2.0 ps
     - +6.0 ps
   * - Flat setup at SS, capture
     - +811.0 ps
     - +832.0 ps
   * - Flat hold at FF, capture
     - +2.0 ps
     - +6.0 ps
   * - Flat setup at SS, tcc_shift
     - +810.0 ps
     - +834.0 ps
   * - Flat hold at FF, tcc_shift
     - +10.0 ps
     - +26.0 ps
   * - IR sum at 1.25 x, func (VDD, VSS)
     - 1.661%, 1.838%
     - 1.558%, 2.007%
   * - IR sum at 1.25 x, shift (VDD, VSS)
     - 0.399%, 0.458%
     - 0.368%, 0.456%

The top's cells by part (``make cell-parts``), against release 1.2's
fixed top:

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.2
     - Release 2.0
   * - port buffers
     - 3,534
     - 3,534
   * - counter banks
     - 8,240
     - 8,235
   * - wrap-around registers
     - 1,504
     - 1,486
   * - register port
     - 359
     - 350
   * - test clock controller
     - 35
     - 49
   * - reset synchronizers
     - 7
     - 9
   * - stop number ties
     - 24
     - 24
   * - chain end buffers
     - 6
     - 6
   * - spare cells
     - 0
     - 305
   * - clock tree buffers
     - 122
     - 127
   * - clock balance buffers
     - 5
     - 5
   * - hold buffers (flow)
     - 1,442
     - 1,548
   * - hold buffers (ECO)
     - 1,308
     - 778
   * - repair buffers (setup)
     - 1,001
     - 1,689
   * - repair buffers (slew and load)
     - 31
     - 52
   * - fan-out of port scan_en[0] to several parts
     - 1
     - 0
   * - placed cells
     - 17,631
     - 18,201

Cells the table cannot name (release 1.2's 16 ECO cells of the controller fix, release 2.0's repair clones) are counted in the placed cells only.

Setup repair at the top added 688 buffers more than in release 1.2, and
its hold ECO after routing 530 fewer, mostly in shift, since the tile's
agent inputs now hold 30 ps past the mean arrival.

Phase arrival against release 1.1
---------------------------------

``make phase-arrival`` reads each shift phase's arrival at every tile's
clock pin and registers, flat at SS and FF, and compares it with release
1.1's (``tests/ref``)::

    corner stop clock     registers  pin before  pin after  mean before  mean after  moved  spread before/after
    FF        0 clk_sh0   4978/5014      270.70     264.69       368.86      361.22  -7.64  7.62/8.26
    FF        1 clk_sh1   4978/5014     2695.46    2706.30      2797.20     2805.48  +8.28  7.61/8.24
    FF        2 clk_sh2   4978/5014     5212.90    5228.25      5314.58     5327.03 +12.45  7.62/8.24
    FF        3 clk_sh3   4978/5014     7734.62    7737.97      7835.98     7836.48  +0.50  7.61/8.24
    FF        4 clk_sh0   4978/5014      262.04     258.26       361.59      356.50  -5.09  7.62/8.25
    FF        5 clk_sh1   4978/5014     2694.91    2706.07      2796.74     2805.08  +8.34  7.62/8.24
    FF        6 clk_sh2   4978/5014     5213.91    5228.70      5315.54     5327.57 +12.03  7.61/8.24
    FF        7 clk_sh3   4978/5014     7733.73    7738.15      7834.80     7837.08  +2.28  7.62/8.24
    SS        0 clk_sh0   4978/5014      526.36     489.45       686.36      645.92 -40.44  6.91/8.25
    SS        1 clk_sh1   4978/5014     2881.26    2901.16      3045.56     3061.07 +15.51  6.91/8.26
    SS        2 clk_sh2   4978/5014     5425.22    5446.83      5589.46     5606.15 +16.69  6.90/8.26
    SS        3 clk_sh3   4978/5014     7941.15    7947.49      8105.14     8106.62  +1.48  6.90/8.26
    SS        4 clk_sh0   4978/5014      514.83     481.69       676.35      640.36 -35.99  6.91/8.25
    SS        5 clk_sh1   4978/5014     2880.80    2900.80      3045.23     3060.43 +15.20  6.90/8.26
    SS        6 clk_sh2   4978/5014     5426.32    5447.42      5590.51     5606.93 +16.42  6.91/8.26
    SS        7 clk_sh3   4978/5014     7940.15    7948.09      8103.78     8107.74  +3.96  6.91/8.26
    
    corner clock     stops  difference before  after  moved
    FF     clk_sh0   0,4              -7.27  -4.72  +2.55
    FF     clk_sh1   1,5              -0.46  -0.40  +0.06
    FF     clk_sh2   2,6               0.96   0.54  -0.42
    FF     clk_sh3   3,7              -1.18   0.60  +1.78
    SS     clk_sh0   0,4             -10.01  -5.56  +4.45
    SS     clk_sh1   1,5              -0.33  -0.64  -0.31
    SS     clk_sh2   2,6               1.05   0.78  -0.27
    SS     clk_sh3   3,7              -1.36   1.12  +2.48
    PHASE ARRIVAL PASS: 16 stop rows; each phase's stops no further apart than before or 2.0 ps; new layouts, 34 register count, spread or arrival change(s) reported

Each phase's two stops lie closer together than in release 1.1, phase 0's
by 5.6 ps at SS where release 1.1's lay 10.0 ps apart. The phases
themselves moved: phase 0 arrives 36 to 40 ps earlier at SS, phases 1 and 2
up to 17 ps later, phase 3 within 4 ps. The move was not traced path by
path on this layout. On an earlier layout of release 2.0 (``c0f3ac1``), the
path from ``divider[1]`` to stop 1 at SS showed where such moves come
from: the clock tree of ``clk_test`` had a level more than in release 1.2
(20 ps), because ``clk_test`` now drives the four rising-edge flops and the
tap buffer, and the repair had put two buffers (73 and 88 ps) between the
phase gate and its clock mux where release 1.2 had one (99 ps). The phase
gates' nets carry no enable logic now (review row L27). The move is
reported, not judged, since both levels are new; flat timing below holds
every path that it could break.

Flat timing
-----------

``make flat-timing`` on the first run's views, in ns::

    mode       corner check   flat WNS   flat TNS      tile       top flat-hier
    func       SS     setup      0.021      0.000     0.007     0.031     0.013
    func       SS     hold       0.026      0.000     0.010     0.031     0.016
    func       FF     setup      0.237      0.000     0.051     0.237     0.186
    func       FF     hold       0.007      0.000     0.002     0.010     0.005
    shift      SS     setup      0.832      0.000     1.564     0.838    -0.006
    shift      SS     hold       0.026      0.000     0.010    -0.078     0.104
    shift      FF     setup      0.887      0.000     1.608     0.890    -0.003
    shift      FF     hold       0.006      0.000     0.007    -0.063     0.069
    capture    SS     setup      0.832      0.000     1.564     0.838    -0.006
    capture    SS     hold       0.026      0.000     0.010    -0.078     0.104
    capture    FF     setup      0.887      0.000     1.608     0.890    -0.003
    capture    FF     hold       0.006      0.000     0.007    -0.063     0.069
    tcc_shift  SS     setup      0.834      0.000         -     0.840    -0.007
    tcc_shift  SS     hold       0.064      0.000         -     0.064     0.000
    tcc_shift  FF     setup      0.888      0.000         -     0.891    -0.003
    tcc_shift  FF     hold       0.026      0.000         -     0.026     0.000
    
    Shift hold at FF by launching and capturing phase, in ns (all paths / between registers across a tile's edge):
    from                    to 0                to 1                to 2                to 3
    phase 0        0.007 / 0.018       7.575 / 7.575       5.070 / 5.070       2.522 / 2.522
    phase 1        2.474 / 2.474           0.007 / -       7.502 / 7.502               - / -
    phase 2        5.008 / 5.008       2.552 / 2.552           0.007 / -       7.512 / 7.512
    phase 3        7.515 / 7.515               - / -       2.537 / 2.537           0.006 / -
    
    Shift hold at FF from the top's phase-0 registers to stop 0: 0.023 ns
    Shift hold at FF from the top's phase-0 registers to stop 4: 0.018 ns
    Hold at FF in shift outside the tool rows' ports: 0.007 ns
    Hold at FF in capture outside the tool rows' ports: 0.007 ns
    FLAT TIMING PASS

Flat shift hold on the 810 agent inputs of the ``tool:`` rows is
+6 ps at FF, against +5 ps in release 1.1 and +2 ps in release 1.2.

Hand-off
--------

``make handoff`` on this build, with the clone at ``f73d7b0`` (a clean
tree; the first try failed because the spare check's logs were not in the
manifest, mended in that commit), wrote 124 files, and
``make handoff-changes`` marked them against release 1.2's manifest::

    HANDOFF INPUTS: the layouts and 4 sign-off runs are in place
    HANDOFF PASS: 124 files in .../build/handoff, listed in MANIFEST.tsv
    HANDOFF CHANGES: 22 same, 97 changed, 5 new, 0 dropped against release 1.2 (commit 5a15dad)

The new files are both levels' spare lists and logs. Among the files that
stay the same are both levels' LEF views, pin order and pin lists, so the
chip sees the same block.

Review
------

The review of release 2.0's changed plan gave rows P1 to P12 of the design
review table; row P7 changed the flow (gate-only strip groups) and the
others the documents. Rows L25 to L27 give the reasons for the RTL
changes. This run covers the rows that name the release run: the chain
check with the 8-flop controller chain and the spare flops on the chains,
the spare check, the scan shift simulation with 16 controller shifts,
sign-off's equivalence on the routed netlists, and the footprint.

What failed or was not checked
------------------------------

- No single ``make signoff`` of the release commit ran clean; the top's
  steps were run again by hand on the first run's build after the two
  mends.
- A check that the top's shift configuration gives the tile's own shift
  power, run before the top's sign-off, would have caught the stale value
  an hour earlier; the IR sum catches it only at the end.
- The top's two ``tool:`` rows stay open, as listed in ``signoff/pending``.
- No metal-only fix was tried on the spare cells.
- The scan shift simulation and the controller bench drive
  ``scan_tcc_en`` only with ``clk_test`` stopped low; no static timing
  covers its transitions.
