006: top on the closed tile's views
===================================

The top was rebuilt from synthesis on the views of run 005, with the tree's
sink slew bounded (75 ps at the slow corner, for 60 ps at the typical one)
after the clocks check found 66 ps at 73 bank registers::

    fail slew/func/TT: 66.029 ps (at most 60), u_bank2.g_counter[3].value[14]$_SDFFE_PP0P_/CLK; 73 of 2256 pins over

The new views hold the pass-through pins to 40 ps, and the first build missed
hold there by 12 ps at the fast corner, because those nets were kept from the
repairs like the agent nets. Only the nets on the north and south edges are
kept now. The pass-through nets cross the end channels, where the repair
buffers them.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 004
     - New views
     - Pass-through nets repaired
   * - Setup WNS, all corners (ps)
     - +26.0
     - -12.2
     - -11.6
   * - Hold WNS in function, SS / TT / FF (ps)
     - -3.4 / -3.1 / -7.3
     - -18.3 / -11.6 / -12.0
     - -12.2 / -13.6 / -12.1
   * - Hold endpoints that miss in function, FF
     - 285
     - 509
     - 401
   * - Ports without a buffer
     - 2,409
     - 2,409
     - 2,409
   * - Overflow, router violations
     - 0, 0
     - 0, 0
     - 0, 0

Open: setup from the tiles' event outputs to their banks' counters misses by
up to 11.6 ps at the slow corner on two endpoints (u_stop6/ev_bounce_cw to
u_bank6), where the router's own estimate had 8 ps in hand. Hold into the
agent pins misses by up to 13.6 ps, as no buffer may go on those nets; the
tile's views now ask more hold there than before. The shift-mode holds
(-463 ps) are unchanged, and the top's clocks check was not run on this
layout, so the slew bound is unproven.
