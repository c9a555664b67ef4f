008: agent hold in the tile, test ports on their own tile
=========================================================

Three changes went into this run, two of them in the constraints.

The top may not buffer an agent net, so hold into the tiles' agent pins in
function mode (up to 13.6 ps short in run 006) has to be taken by the tile.
The tile now has a least input delay of -20 ps on its agent inputs, and its
repair after the tree added 1,221 hold buffers (1,298 in run 005). Setup at
the top missed by 11.6 ps from ``u_stop6/ev_bounce_cw`` into the bank 6
counters, where the router's own estimate had 8 ps in hand. The top's setup
margin after the tree is now 25 ps instead of 5.

In shift and capture, the phases 1 to 3 reach no register of the top, so
their mean arrival fell back to the phase gate's output, and the tester's
agent, scan and scan enable ports of stops 1 to 3 and 5 to 7 were timed from
there. That is the whole tree ahead of the tiles, 205 ps at the fast corner
and 375 ps at the slow one, which gave the -463 ps of run 006::

    fail hold/shift/SS: -0.46314 ns (at least 0), ag_inj_payload[493] to u_stop3/ag_inj_payload[109]; 1003 of 10761 endpoints miss

These ports now count from their own tile's clock pin. Phase 0 keeps the
top register nearest its mean arrival. The tile's clock pin is still earlier
than its registers by the tile's own tree (102 ps at the fast corner in run
005), and the tile's view puts that tree into the pin's hold time, so the
check stays pessimistic by that much. The worst path now::

    u_stop6/clk (bf_tile)               5.2379
    library hold time                   0.0530    5.2844
    u_stop6/ag_inj_payload[49]                    5.2034
    slack (VIOLATED)                             -0.0810

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 006
     - This run
   * - Setup WNS in function, SS / TT / FF (ps)
     - -11.6 / +161.8 / +233.1
     - +1.2 / +166.4 / +238.9
   * - Hold WNS in function, SS / TT / FF (ps)
     - -12.2 / -13.6 / -12.1
     - +8.2 / +6.6 / +3.7
   * - Hold endpoints that miss in function, FF
     - 401
     - 0
   * - Hold WNS in shift and capture, SS / TT / FF (ps)
     - -463 / -337 / -270
     - -122 / -93 / -81
   * - Hold endpoints that miss in shift, SS / FF
     - 1,003 / 1,195
     - 938 / 940
   * - Ports without a buffer
     - 2,409
     - 2,409
   * - Top clock slew at TT, most (ps)
     - 55.9
     - 68.2
   * - Top cell area without tiles and fill (um2)
     - 2,180
     - 2,147
   * - Tile setup / hold WNS, all modes and corners (ps)
     - +7.9 / +6.8
     - +3.4 / +4.1

Slack, electrical and clocks pass on the new tile. At the top, the clocks
check passed on the layout of run 006 (55.9 ps of slew at the typical
corner), but fails on this one at 36 leaves in bank 5::

    fail slew/func/TT: 68.169 ps (at most 60), u_bank5.g_counter[3].value[26]$_SDFFE_PP0P_/CLK; 36 of 2256 pins over

Open:

- The top's clock slew in bank 5 is over the 60 ps limit. The top changed
  only in its setup margin and in the tile's views, and which of the two
  moved the bank 5 leaves was not found. A tighter sink slew bound for the
  tree builder was not tried.
- The shift and capture holds into the tiles of phases 1 to 3 still fail by
  up to 122 ps. Counted from the tile's mean register arrival they would
  pass by about 20 ps at the fast corner, but sign-off cannot see inside the
  views, so this was not checked.
- The 2,409 agent and scan ports on the north and south edges still have no
  buffer of the top's own. A strip of rows between the die edge and each row
  of tiles was not tried.
- Only slack, electrical and clocks were run. The tile's layout changed
  since its last whole sign-off, so drc, lvs, equivalence and the rest must
  be run again on both levels.
