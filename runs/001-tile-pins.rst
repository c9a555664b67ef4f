001: tile pins at their layers' least width
===========================================

The first detailed route of the tile (two corners, BUFx12 tree, repair after
the tree) finished with 3,174 violations, all at the pins on the tile's
edges. The pins were one and a half tracks wide (0.072 um on M4 and M5,
0.096 um on M6), so that a track of the top would cross every pin of a copy
turned by 180 degrees. M4 to M6 allow only the widths of their width tables
(0.024 or 0.12 um on M4 and M5, 0.032 or 0.16 um on M6) and rectangles, so
each pin broke the width table, and the router's wire onto it broke the
rectangle rule::

    Violations left: 608 Width Table on M4, 608 Width Table on M6,
    599 Rect Only on M4, 594 Rect Only on M6, 386 Width Table on M5,
    296 Min Area on M5, 70 Rect Only on M5, 9 Min Area on M4.

The core itself routed clean. The legal wide widths do not fit the 0.192 um
pin step on M6 with the 0.072 um spacing of wide metal, so every pin now has
its layer's least width and sits on a track of the tile. The top reaches the
pins of the turned row from the layer above or below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Router violations
     - 3,174
     - 0
   * - Overflow after global route (tracks)
     - 0
     - 0
   * - Setup WNS at global route, SS (ps)
     - -5.4
     - -5.4

Not checked here: whether the top's router reaches every off-track pin of
the turned row. That is judged by the top's own detailed route.
