005: tile timing met in every mode
==================================

Two changes came together in this run. The ring and pass-through ports of
the tile now have a least input delay of 40 ps (and -40 ps on the outputs) in
the constraints, since every ring input comes from a register of the
upstream tile or a wrap register of the top. That removes the case of run
002, where a ring input could arrive at the mean clock arrival itself. The
flow also keeps 10 ps of hold in hand instead of 2, for the top: it reads the
tile's port holds from the views and times the tile's clock pin with its own
tree's derates, and missed hold into the agent pins by up to 7 ps with the
old views.

The repair after the tree added 1,298 hold buffers and no setup miss::

    [INFO RSZ-0032] Inserted 1298 hold buffers.
    repair_timing -setup_margin 5 -hold_margin 10 ...
    [INFO RSZ-0098] No setup violations found

A ring input now reaches its register 16 ps after the hold check at the fast
corner through its port buffer alone.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 002
     - This run
   * - Setup WNS, all corners and modes (ps)
     - +4.0
     - +7.9
   * - Hold WNS, all corners and modes (ps)
     - -26.5
     - +6.8
   * - Hold endpoints that miss, FF
     - 370
     - 0
   * - Ports without a buffer
     - 0
     - 0
   * - Cell area (um2), utilization
     - 3,658, 52%
     - 3,753, 54%
   * - Router violations, overflow
     - 0, 0
     - 0, 0
   * - Mean clock arrival, SS / FF (ps)
     - 165 / 98
     - 172 / 102
   * - Clock skew, port skew, slew at TT (ps)
     - 10.4, 5.7, 31.0
     - 10.1, 5.2, 32.6

Electrical and clocks pass. Slack fails only on its pending row, which the
pending list still holds. Drc, lvs, routing, equivalence and the rest were
not rerun on this layout here; a whole sign-off of the layout of run 002
found them clean.
