026: spare cells at both levels
===============================

Release 1.2's fix of the test clock controller changed every layer of the
top, because the design had no spare cells (runs record 023). Release 2.0
places groups of spare flops and gates in both levels after global
placement, ahead of the scan stitch. The groups and their sizes are in the
specification, section Spare cells.

We built the tile (``make place-tile final-tile abstract-tile``) and the
top on the tile's new views (``make eco-ring``) from ``811f673``, which is
``907f457`` with the spare flow, in a build of its own. The build without
spares is the shared build of ``907f457``, from the same RTL, constraints
and settings.

The spares
----------

Every planned spare reached the routed databases, unresized, with its
inputs on its group's ties and its outputs open (``make spares``)::

  SPARE CHECK PASS: 282 spares in 6 groups of bf_tile, list in .../handoff/bf_tile/spares.tsv
  SPARE CHECK PASS: 311 spares in 12 groups of bf_ring, list in .../handoff/bf_ring/spares.tsv

The 36 spare flops of the tile and the 39 of the top are on the ordinary
chains and on leaves of the level's clock tree (the tile's ``clk``, the
top's phase 0 mux output). The scan shift simulation of the routed tile
passes through all 16 chains (``make scan-sim-tile``). The spare check
failed on each of its 10 broken databases and on a missing file
(``make spares-cases``).

The placed tile was first compared with the spares in. The check gave no
answer, as no relation between the two designs' registers was found, also
with the ring reset named, after 1,141 s. Its netlist now leaves the
spares out and bridges each spare flop on its chain, and refuses a spare
that drives anything but a scan input. The placed tile is then
equivalent to the RTL (``make -o place-tile equiv-tile-placed``).

Figures
-------

Timing is the router's on the final database with its extraction, in
function mode, setup at the slow corner and hold at the worst corner. The
top is read after its hold ECO. Cells are the level's own, fill and taps
aside.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile without spares
     - Tile with spares
     - Top without spares
     - Top with spares
   * - setup WNS (ps)
     - +8.8
     - +7.2
     - -452.3
     - -442.5
   * - setup TNS (ps)
     - 0
     - 0
     - -2,643.3
     - -2,651.5
   * - hold WNS (ps)
     - +6.7
     - +2.6
     - +11.9
     - +10.6
   * - cells, final
     - 24,042
     - 23,969
     - 17,651
     - 19,084
   * - cell area, final (um2)
     - 3,758.5
     - 3,762.9
     - 2,259.6
     - 2,374.7
   * - placed utilization
     - 50.5%
     - 51.0%
     - 
     - 
   * - flops per chain
     - 311 to 312
     - 313 to 314
     - 376
     - 382 to 383
   * - global route overflow (tracks)
     - 1
     - 3
     - 1
     - 5
   * - router DRC
     - 0
     - 0
     - 0
     - 0

The top's setup misses in both builds end at the controller's phase
enables and at scan inputs beside them on the stitched chains, where
``clk_test`` meets the ring clock. They come from ``907f457`` and not from
the spares. The hold ECO's shift session started from 1,421
misses at -27.4 ps with spares, against 1,051 at -18.0 ps without, and
added 1,536 cells against 1,150. Both ended with only the 810 agent inputs
that the pending list already holds. The top's repairs before the ECO
added 398 more buffers and 296 more inverters than without spares, and
its cell area grew by 115 um2, of which the spares are 35 um2. We did not
trace that difference, and the tile's views changed at the same time.

What was not checked
--------------------

- ``make chains-ring`` and the top's floorplan check fail in both builds
  on the phase enables of ``907f457`` (``clock root clk_test is not a
  shift phase``, rules ``chain_coverage`` and ``scan_clocks``), so the
  top's chain description was not written. The stitch's own report shows
  all 39 spare flops on the top's six chains.
- Sign-off was not run on either level, nor the top's scan shift
  simulation, static IR or the flat timing.
- The spares of the top were not tried in a metal-only fix.
