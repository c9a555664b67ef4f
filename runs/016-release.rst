016: release run
================

One ``make signoff`` from a clean checkout of commit ``97dca9d``, with
``build/`` a link to an empty folder, on 2026-12-23 (20:39 to 21:46 UTC,
``SIGNOFF_JOBS=8``). It rebuilt both levels from their sources to GDS, the
top's hold ECO included, ran the sign-off command on each level and
workload, and then the project's own scripts. The layouts came out
identical to those of runs record 013 (DEF ``0122517`` for the tile,
``7647c25`` for the top after the ECO). ``make handoff`` then built every
view from this run (113 files, manifest on commit ``97dca9d``, tree clean).

Summary
-------

::

    PASS layout_tile (88 s)
    PASS layout_ring (145 s)
    PASS signoff_tile (988 s)
    PASS signoff_tile_shift (464 s)
    PASS signoff_ring (1857 s)
    PASS signoff_ring_shift (249 s)
    PASS targets (0 s)
    PASS scan_sim (24 s)
    PASS chains (1 s)
    PASS flat_timing (93 s)
    PASS ir_sum (2 s)
    PASS reset_sim (1 s)
    missed: none
    signoff: 12 passed, 0 failed

Verdicts::

    SIGNOFF PASS bf_tile-func: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN bf_ring-func (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults

The top's open item is the two ``tool:`` rows of the pending list::

    fail hold/shift/SS: -0.099326 ns (at least 0), ag_inj_payload[439] to u_stop3/ag_inj_payload[55]; 810 of 10761 endpoints miss [open: tool: ...]
    fail hold/shift/FF: -0.069991 ns (at least 0), ag_inj_payload[505] to u_stop3/ag_inj_payload[121]; 810 of 10761 endpoints miss [open: tool: ...]

Reports
-------

Slack, from the two reports::

    bf_tile  setup 0.006181 ns, hold 0.005009 ns
    bf_ring  setup/func/SS 0.012016 ns, ag_ej_ready[0] to u_stop0/ag_ej_ready
    bf_ring  hold/func/FF 0.010657 ns, u_reset.u_reg_sync.stage1 to stage2

IR and mutants::

    bf_tile  0.396 % (at most 0.6), 2.77 mV at hold4009 (1.323, 39.15)
    bf_tile  0.32843 % (at most 0.6), 2.3 mV at input353 (76.842, 67.5)
    bf_tile  96.667 % (at least 85), 29 of 30 caught; control 100 %, 20 of 20
    bf_ring  0.93243 % (at most 1.8), 6.53 mV at clkbuf_leaf_57__06842_ (362.61, 71.55)
    bf_ring  1.1421 % (at most 1.8), 8 mV at hold6493 (10.395, 136.08)
    bf_ring  96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent); control 80 %, 16 of 20

The tile's mutant figure counts the tile's own bench. By the top's bench
alone it is 86.7%, the figure that binds at a release of the sign-off
command, and still above the bar.

Exactly the 810 ports of the rows miss. The report's worst other path in
shift and capture at FF holds +10.7 ps (``u_reset.u_reg_sync.stage1`` to
``stage2``); its groups of phases 1 to 3 show only the rows' ports, and
flat timing covers the rest.

Flat timing (``make flat-timing``), with shift hold at FF by launching and
capturing phase (all paths / between registers across a tile's edge)::

    func       SS     setup      0.005      0.000     0.006     0.012    -0.001
    shift      FF     hold       0.005      0.000     0.005    -0.070     0.075
    capture    FF     hold       0.005      0.000     0.005    -0.070     0.075
    from                    to 0                to 1                to 2                to 3
    phase 0        0.008 / 0.019       7.593 / 7.593       5.088 / 5.088       2.526 / 2.526
    phase 1        2.456 / 2.456           0.008 / -       7.511 / 7.511               - / -
    phase 2        4.999 / 4.999       2.548 / 2.548           0.007 / -       7.506 / 7.506
    phase 3        7.507 / 7.507               - / -       2.547 / 2.547           0.005 / -
    Shift hold at FF from the top's phase-0 registers to stop 0: 0.019 ns
    Shift hold at FF from the top's phase-0 registers to stop 4: 0.021 ns
    Hold at FF in shift outside the tool rows' ports: 0.008 ns
    FLAT TIMING PASS

IR sum of the levels at 1.25 times the power (``make ir-sum``)::

    func      VDD   sum              1.328   1.661       3.000
    func      VSS   sum              1.471   1.838       3.000
    shift     VDD   sum              0.319   0.399       3.000
    shift     VSS   sum              0.366   0.457       3.000
    IR SUM PASS

Scan shift simulation (``make scan-sim``)::

    SCAN SHIFT PASS: 135 chains of up to 376 flops, 440 shift cycles

Top cells by part (``make cell-parts``, after the run)::

    hold buffers (flow)                             1442
    hold buffers (ECO)                              1308
    placed cells                                   17616
    CELL PARTS PASS

What was not run
----------------

No chip-level tool read the top's LEF and Liberty views. CI (``.ci/run``)
ran on the README's commit ``8da8f99`` after the release (12 of 12 steps
passed), not on ``97dca9d`` itself.
