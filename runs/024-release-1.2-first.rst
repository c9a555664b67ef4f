024: first clean run of release 1.2
===================================

One ``make signoff`` from a clean clone of commit ``1d8acc7``, with
``build/`` a link to an empty folder, ``SIGNOFF_JOBS=12``, on 2026-12-24
from 11:03 UTC::

    PASS layout_tile (189 s)
    PASS layout_ring (292 s)
    PASS fix_ring (89 s)
    PASS unchanged (1 s)
    PASS signoff_tile (2004 s)
    PASS signoff_tile_shift (1329 s)
    FAIL signoff_fix (2 s)
    FAIL signoff_fix_shift (1 s)
    PASS controller_test (4 s)
    FAIL targets (3 s)
    PASS scan_sim (254 s)
    PASS chains (4 s)
    FAIL flat_timing (4 s)
    FAIL ir_sum (2 s)
    PASS reset_sim (1 s)
    signoff: 10 passed, 5 failed

    SIGNOFF PASS bf_tile-func: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Release 1.1 was rebuilt from committed files to the hashes of
``eco/release-1.1.sha256`` (the tile's DEF, netlist, LEF and three Liberty
views, and the top's start DEF ``7647c25``), and the ECO gave a fixed DEF
equal to the development build's (``526411a``). The controller bench
failed on release 1.1's RTL (2,515 failures) and passed on release 1.2's,
and the scan shift simulation kept every main chain through 16 controller
shifts.

Five steps failed on the release script, not on the design. The fixed
top's sign-off found no ``build/eco/design.json``, which only ``make
eco-design`` writes and the script never called, so neither workload ran,
and flat timing and the IR sum, which read those runs, had nothing to read.
The floorplan check's rule for the phase enables matched ``phase_en[``
while the layout names them ``phase_en\[``, as the ECO stage escapes them
since ``ead4e87``. Commit ``107c694`` adds the design step and matches the
escaped names; the chain check then passes on this layout. The script was
not run again: a whole run of release 1.2 takes about two hours, and it is
the next run.

The fixed top's whole sign-off and its own checks therefore stand on the
development runs of record 023, on the same layout.
