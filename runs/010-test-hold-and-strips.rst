010: test-mode hold, port buffers, tree balance and pin holes
=============================================================

This run took both levels through a series of layouts, each judged by
sign-off's slack, electrical and clocks checks (``--only``) before the
next change. The router reaches GDS in a few minutes at either level, so
every step below is a full layout from the stage that changed.

Test-mode hold at the tiles' agent pins
---------------------------------------

No register of the top runs on phases 1 to 3, so sign-off's port budgets
for the tester's ports of stops 1 to 3 and 5 to 7 count from the tile's
clock pin, which is the tile's own tree ahead of its registers (99 ps at
FF, 166 ps at SS). The tile now holds its agent and chain inputs from its
clock pin, less the 8 ps that the top's port buffer gives at FF. The hold
repair then padded every input, and two control inputs ran out of setup
room:

- ``ag_inj_valid`` reached ``ag_inj_ready`` through nine levels. The RTL now
  works out the next ready flag for both outcomes of the request, and the
  valid bit drives only the last select.
- ``ag_ej_ready`` reaches the reorder buffer's read select and the credit
  messages. It keeps a hold budget of 20 ps past the mean, and the top
  misses hold on it at six stops in shift and capture (pending list).

An agent input's queue registers also get a buffer of their own before the
tree, so that the repair can pad them without touching the injection
logic.

Port buffers and the strips
---------------------------

A strip of rows at the north and south edges now holds a buffer for every
agent and scan port over the tiles. A first strip of eight rows (2.16 um)
put the tiles' M6 pins 24 to 32 nm off the top's tracks and left 6,199
router violations; eleven rows (2.97 um) keep every M4 and M6 pin within
10 nm, and the router closed to 0. Row 1 also moves east by an odd number
of half M5 tracks, which puts the rotated tiles' M5 pins on the top's tracks
(24 nm, which leaves row 1 off the site grid; runs record 011). Taking the M5 supply straps out of the strips, where they
stand on some agent pins' tracks, left the strips' port buffers 4.1% (VDD)
and 4.7% (VSS) below the supply, so they stay.

Tree balance
------------

After the tree, the top's registers came 12 to 24 ps after the tiles' own
and the ``clk_reg`` tree 100 ps (FF) to 160 ps (SS) ahead of the ring tree.
The first cost the agent inputs their setup (-30 ps at SS), the second the
register port's hold in shift and capture (-45 ps), where both trees carry
phase 0. A step after the tree now adds one buffer ahead of each tile's
clock pin and seven at the root of the ``clk_reg`` tree::

    u_stop0: 1 clock buffers, 4.6 ps early
    clk_reg tree: 7 clock buffers, -4.3 ps early

The layout also keeps hold across the register port's crossings, which only
the functional mode of sign-off drops, and the top's hold margin is 10 ps.

LVS shorts at the tiles' edges
------------------------------

The tile's abstract left a 0.3 um band open along its edges for pin access,
and the top's router ran along the tile's own wires there: 436 shorts, for
example ``_05189_`` to ``_05192_`` on ``u_stop4/cfg_rdata[0:3]``. Closing the
band but for holes at the pins made it worse (608 shorts, and up to 1,336
router violations at the ring pins). The tile's own router now keeps out of
the band but for those holes, and the abstract leaves the band open to the
top, which routed with no violation.

Power grid
----------

The grid's M5 to M8 stacks space their V6 cuts 45 nm apart with at most
eight rows, and each bump column sits over three VSS and VDD pairs of
1.6 um M9 straps. On the layout of run 008 this took the deck's markers
from 43,126 to 5,140, all of them then at the tiles' pin edges.

Tried and taken back: a run-time copy of the technology LEF with the deck's
45 nm V6 spacing left 4,338 router violations, and a keep-out on M7 along the
tiles' west and east edges 8,597.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 008
     - This run
   * - Tile setup / hold WNS, every mode and corner (ps)
     - +3.4 / +4.1
     - +6.1 / +7.2
   * - Tile hold buffers
     - 1,221
     - 3,094
   * - Top setup WNS in function, SS (ps)
     - +1.2
     - +0.7
   * - Top hold WNS in shift and capture, SS (ps)
     - -122 (938 endpoints)
     - -83 (6 endpoints, ``ag_ej_ready``)
   * - Ports without a buffer
     - 2,409
     - 0
   * - Top clock slew at TT, most (ps)
     - 68.2
     - within 60
   * - Router violations after detailed route, top
     - 0
     - 30
   * - Die
     - 371.088 x 200.88 um
     - 371.088 x 205.74 um

Figures of the last two columns come from ``signoff run --only`` on the
layouts of the top at commit ``cb6bf9d`` (slack) and of the tile at commit
``3bf979c``; the die and the router count from the layout at commit
``372cdce``. The scan shift simulation passed on the final netlists of both
levels (135 chains at the top, 16 in the tile).
