026: spare cells at both levels
===============================

Release 1.2's fix of the test clock controller changed every layer of the
top, because the design had no spare cells (runs record 023). Release 2.0
places groups of spare flops and gates in both levels after global
placement, ahead of the scan stitch. The groups and their sizes are in the
specification, section Spare cells.

Each build ran the tile (``make place-tile final-tile abstract-tile``) and
then the top on the tile's views (``make eco-ring``) in a build folder of
its own. The build without spares is ``c20d175``, the last commit before
the spares, with the same RTL, constraints and settings.

- ``811f673`` added the spares to ``907f457``. Its top failed the chain
  checks on the controller's phase enables with and without spares, since
  the controller's own chain came later.
- ``8d4403e`` had every check passing, but the six flops of the two strip
  groups drew the phase-0 tree out to the die's edges. The top's
  ``clk_ring`` tree reached 238.7 to 413.2 ps with 5,534 um of wire,
  against 221.1 to 397.1 ps and 4,910 um without spares, and the functional
  hold ECO added 945 cells, against 245.
- ``61fc27b`` holds the strip groups to gates (``6fb88d3``). Its figures
  are those below.

The spares
----------

Every planned spare reached the final databases, unresized, with its
inputs on its group's ties and its outputs open (``make spares``)::

  SPARE CHECK PASS: 282 spares in 6 groups of bf_tile, list in .../handoff/bf_tile/spares.tsv
  SPARE CHECK PASS: 305 spares in 12 groups of bf_ring, list in .../handoff/bf_ring/spares.tsv

The floorplan checks pass on both levels and find the 36 spare flops of
the tile and the 33 of the top on the ordinary chains::

  PASS chain_coverage     0 flops off chains (0 spare), 0 on two, 36 spare flops on chains
  PASS chain_coverage     0 scan flops off chains (0 spare), 0 on two, 33 spare flops on chains, 0 other flops off the controller chain

Every spare flop is clocked from a leaf of its level's tree. The spare
check failed on each of its 10 broken databases and on a missing file
(``make spares-cases``).

The placed tile was first compared with the spares in. The equivalence
check gave no answer, as no relation between the two designs' registers
was found, and again with the ring reset named, after 1,141 s. Its netlist
now leaves the spares out and bridges each spare flop on its chain, and
refuses a spare that drives anything but a scan input. The placed tile is
then equivalent to the RTL (``make -o place-tile equiv-tile-placed``).

Figures
-------

Timing is the router's on the final database with its extraction, in
function mode, setup at the slow corner and hold at the worst corner. The
top is read after its hold ECO. Cells and area are the level's own, fill
and taps aside.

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
     - +16.5
     - +19.1
   * - setup TNS (ps)
     - 0
     - 0
     - 0
     - 0
   * - hold WNS (ps)
     - +6.7
     - +2.6
     - +13.4
     - +12.0
   * - cells
     - 24,042
     - 23,969
     - 17,890
     - 18,546
   * - cell area (um2)
     - 3,758.5
     - 3,762.9
     - 2,269.6
     - 2,338.9
   * - flops per chain
     - 311 to 312
     - 313 to 314
     - 375 to 376
     - 380 to 381
   * - cells added by the hold ECO (function, shift, capture)
     - 
     - 
     - 245, 1,056, 27
     - 64, 1,064, 51
   * - global route overflow (tracks)
     - 1
     - 3
     - 1
     - 1
   * - router DRC
     - 0
     - 0
     - 0
     - 0

The tile's setup and hold stay met, but its worst hold path, an injection
queue register, lost 4.1 ps. Both tops end the ECO with only the 810 agent
inputs of the test modes that the pending list already holds. The top's
cell area grew by 69 um2, of which the spares are 32 um2.

What failed or was not checked
------------------------------

- The scan shift simulation passes through all 16 chains of the routed
  tile. At the top all 134 main chains pass, but the controller's chain
  failed with and without spares (31 and 36 of 64 bits wrong,
  ``scan_tcc_in`` to ``scan_tcc_out``), so that failure is not the spares'.
  The simulation read the chain one bit late, since the first phase enable
  takes ``scan_tcc_in`` on the falling edge; with that mended (``cac5800``)
  the chain passes, 65 of 65 bits, on the layout of ``6fb88d3``.
- Sign-off was not run on either level, nor the static IR drop or the flat
  timing.
- No metal-only fix was tried on the spares.
