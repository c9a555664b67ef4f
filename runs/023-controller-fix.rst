023: the controller fix as an ECO on the routed top
==================================================

Release 1.1's integration notes made the tester reload every main chain
after a shift of the test clock controller's own chain. When
``scan_tcc_en`` fell, the two phases that the divider held high rose at
once, out of step with ``clk_test``, and every chain on them took an edge.
A 0 left in the divider's synchronizer reset the divider, and its jump from
11 to 00 raised phases 2 and 3 on one edge. Review row L25 gives the
reason for changing the RTL after its freeze.

The change
----------

Each phase gets an enable flop on the falling edge of ``clk_test``. The
enables are cleared on the falling edges while ``scan_tcc_en`` is high or
the divider's reset is asserted, and each is set on a falling edge at which
its phase is low. The phase gate's stop input becomes ``scan_tcc_en`` or the
inverted enable. A phase therefore resumes only at the rising edge of
``clk_test`` at which the divider raises it, with its full high and low
times, and the divider's reset edges find every enable clear. The divider,
the phase gates, the clock muxes, the generated clocks, the trees below
the gates and the controller's chain are as they were, so the chain
description and pin order are unchanged (compared line by line with
release 1.1's).

A first version stepped the divider on to 00 in reset instead of clearing
the enables. It left the divider unknown through reset in four-state
simulation and failed ``make reset-sim``, so it was dropped before any
layout was made of it.

The RTL and bench change stands as patches in ``eco/``, applied by make to
a copy of the sources (``build/eco/src``), so that ``rtl/`` and the scripts
still build release 1.1.

The ECO
-------

``make fix-ring`` starts from release 1.1's routed top, whose DEF must
equal release 1.1's (``eco/release-1.1.sha256``, ``make eco-unchanged``).
The patched RTL is synthesized, and ``flow/scripts/eco_cones.py`` compares
each input cone of a register or named cell of the controller in the two
synthesis netlists by its leaves and truth table. Four cones changed (the
stop inputs of the phase gates) and four registers are new, and their
cells are copied into the database by ``flow/bf_ring/fix.tcl``. Cells that
drive nothing afterwards are removed, the new cells are placed next to the
controller with every other instance locked, and only the touched nets are
routed again.

::

    FIX cells added: 16
    FIX cells removed: 1
    FIX   removed rebuffer40 BUFx2_ASAP7_75t_R
    FIX cells moved: 0
    FIX nets routed again: 21
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
     - Cells or layers
   * - cells added
     - 16
     - four ``DFFHQNx1`` (the enables), five ``OR2x2``, four ``AOI21x1``,
       three ``INVx1`` (one of them the enables' clock inverter on
       ``clknet_0_clk_test``)
   * - cells removed
     - 1
     - ``rebuffer40``, which took ``scan_tcc_en`` to the four phase gates
   * - cells moved or resized
     - 0
     - no instance outside the controller moved
   * - nets rerouted
     - 22 (sign-off's count)
     - 21 with new or moved pins, and the removed buffer's net
   * - masks changed
     - all base layers, M1 to M4, V1 to V3
     - the new cells' base layers and M1, and wires of the rerouted nets
       on M1 to M4; M5 to M9 and the supply straps are unchanged

The top has no spare cells, so this is an all-layer change. A metal-only
version of the same fix would need, next to the controller, at least four
flops with a clock inverter (or four falling-edge flops), five OR2, four
AOI21 and three inverters, placed with their inputs tied and kept from
optimization. A bank of about 8 flops, 8 NAND2, 8 NOR2, 8 AOI21, 8 OAI21,
8 inverters and 4 buffers beside the controller and in each end channel
would have served this fix and most like it.

The tile's DEF, netlist, LEF and three Liberty views equal release 1.1's by
their SHA-256 (``make eco-unchanged``, checked also against the separate
release 1.1 build of runs record 022).

Tests
-----

``make eco-controller-test`` runs the controller bench
(``tb/bf_ring_tcc_tb.sv``, 80 controller shifts over all 16 chain states
from four divider alignments, and 24 ring resets) on both copies::

    release 1.1: BENCH FAIL (2515 failures)
    tcc          pass     942 ms
    release 1.2: BENCH PASS

On release 1.1's RTL it fails with align 486, single 540, order 592,
width 735 and first 162. Each check was seen to fail on a broken copy of
the controller. The first-edge table of the integration notes is the
bench's expectation and was printed by it.

The scan shift simulation of the top now loads every main chain, shifts
the controller's chain 16 times in the tester's sequence between segments
of the pattern, and compares the unload. On the ECO's layout netlist::

    controller shift 16: stage1 0 stage2 0 divider 10, phase 0 first at clk_test edge 3; 0 wrong and 0 unknown bits in the 440 cycles after it
    pass scan_tcc_in to scan_tcc_out in 16 of 16 controller shifts with the chains loaded, 16 of 16 states: 99 bits checked, 0 wrong, 0 unknown
    SCAN SHIFT PASS: 135 chains of up to 376 flops, 440 shift cycles

On release 1.1's layout netlist the same run fails on every main chain::

    FAIL scan_in[19] to scan_out[19] across controller shifts on clk_sh1, length 311, inversion 1: 930 bits checked, 213 wrong, 170 unknown
    SCAN SHIFT FAIL: 134 errors

Sign-off
--------

A whole run of ``signoff/bf_ring_fix.toml`` at ``ead4e87`` (08:46 to 09:36
UTC, ``-j 8``, with ``--record``) passed every check but the two ``tool:``
rows and the rerouted-net target, which was first set at 21 from the
script's own count; sign-off counts the removed buffer's net too, and the
target is now 22::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  goals        6 of 7 items passed
            fail nets_rerouted: 22 (at most 21)
    SIGNOFF FAIL bf_ring_fix-func (not signed off): 28 passed; failed: goals; open: slack

A first run stopped on nine nets without parasitics: the enables had been
created with unescaped bus brackets in their names, so the DEF and the
netlist named different instances. The script escapes them now.

.. list-table::
   :header-rows: 1

   * - Figure (top, functional run)
     - Release 1.1 (record 022)
     - ECO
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
     - the same 810, same figures, of 10,765 and 13,025 endpoints (4 more)
   * - hold in ``tcc_shift`` at FF
     - (not recorded)
     - +18.6 ps
   * - power
     - 94.621 mW
     - 94.624 mW
   * - mutants, all and control
     - 29 of 30, 18 of 20 (record 021)
     - 29 of 30, 18 of 20, the same survivors 25, 107 and 108
   * - placed cells of the top
     - 17,616
     - 17,631 (16 added, 1 removed)

Neither the phase gates nor the clock roots changed, so the generated
clocks, the chain description and the shift simulation's setup stayed as
they were. The only new load on a clock net is the enables' inverter on
``clknet_0_clk_test``, ahead of the divider. The phase arrivals at the
tiles were not compared one by one; the clock check passed with the same
bounds, and setup and hold in every mode equal release 1.1's to 0.1 ps. Runs
record 025 compares them: each phase keeps its balance between its two
tiles, and arrives up to 22 ps later at SS.
