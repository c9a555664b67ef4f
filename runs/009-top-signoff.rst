009: first whole sign-off of the top
====================================

The top of run 006 (tile views and top built at commit 5094dc7) went
through a whole run of the sign-off command on the functional workload,
from a copy of its layout and of the tile's views, so that the later
rebuilds of run 008 could go on beside it::

    signoff run signoff/bf_ring.toml -j 5

Equivalence, the RTL check, structure, placement, macros, grid, routing,
antennas, power, IR, corners, parasitics and every constraint check passed.
The failures, each now a row of the pending list::

    fail drc       V6.S.1-2-3: 38959 markers in the power grid's via arrays; M4, M5, M6 markers at the end-channel port buffers; M9.W.5 on 14 strap pieces
    fail lvs       403 shorts: ... ag_ej_payload[529] to ag_ej_payload[530] ...
    fail crossings scan_out[131] takes u_regport.hold_addr with no select ... out of clk_reg
    fail gatesim   final/test=shift fails from seed1, seed2, ones: scan_phase_mark did not toggle at a phase-0 edge
    fail slack     hold/shift/SS -0.463 ns, ag_inj_payload[493] to u_stop3/ag_inj_payload[109]
    fail electrical port_buffers: 2409 ports meet logic with no buffer or pad between
    open mutants   83.3 % (at least 85), 25 of 30 caught
    fail levels    the tile's report says FAIL (an older tile run; run 007 and its rerun are open only on mutants)

Run 008 has since closed function-mode timing and cut the test-mode hold to
-122 ps, but its layout was not run through the whole sign-off.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, run 006 layout)
     - Value
   * - Die
     - 371.088 x 200.88 um
   * - Cells of the top, placed; all levels
     - 15,006; 157,770
   * - Utilization with the tiles
     - 81.8%
   * - Power, functional workload
     - 89.9 mW
   * - Static IR drop, functional workload
     - 1.17% (limit 1.8%)
   * - Clock skew at the top's registers
     - 87 ps
   * - DRC markers, router markers
     - 43,094, 0

Not run: the shift workload's IR at the top, flat timing with the tiles and
the IR sum of the two levels.
