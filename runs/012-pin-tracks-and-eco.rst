012: ring pins on common tracks, scan budget, hold ECO
=======================================================

Run 011 left the top with 479 LVS shorts and 3,204 DRC markers at the
tiles' west and east ring pins, where a ``cw_in`` pin on M4 and a
``ccw_out`` pin on M6 share a height. The tile's router reached one pin of
the pair from M5 inside its pin hole, and the top's router, which cannot
see the tile's wires, reached the other from M5 in the open band. The pins
also stood up to 10 nm off the top's tracks, because a tile turned by 180
degrees mirrors its tracks, and row 1 sat 24 nm off the site grid to put
its M5 pins on track.

Cause and fix
-------------

- Tracks. The tile's M5 tracks moved to half a pitch (24 nm) from its
  origin and its M6 tracks to 12 nm, so that a mirrored copy falls on the
  same tracks with the top's 11.88 um channel between the rows. The top
  lays its M4, M5 and M6 tracks through the tiles' pins (offsets 6, 24 and
  22 nm; ``flow/bf_ring/tracks.tcl`` stops the floorplan if one offset
  cannot serve every pin), and row 1 sits on the site grid again.
- Band. The tile's router enters the 0.3 um edge band only on each pin's
  own layer and track. A first try with holes 35 nm to either side left
  1,582 pins without an access point (DRT-0073), because M4 to M6 ask
  72 nm from a wide shape; 75 nm gave every pin access. The abstract then
  closed the band but for the same holes, and the top's router could not
  reach the north and south M5 pins that lie under the strips' M5 straps
  (204 router violations, 43 nets touching another net in extraction).
  The abstract now closes only the stubs of the tile's wires, from each
  pin's inner end to the band's inner edge, and leaves the rest of the band
  to the top's router: it finished with no violation.
- The floorplan check has a new rule, ``tile_pin_tracks``. It fails on run
  011's layout (9,728 of 12,816 pins off track, the first ``u_stop0/
  ccw_in_flit[0]`` 10 nm off M6) and on a new case that moves one tile a
  site east, and passes on this layout.

The rebuilt tile missed hold at FF on its chain inputs (-15.8 ps,
``scan_in[4]`` to ``u_config.arb_reg[11]``) with +11 ps of setup left on
the same path at SS: the chain inputs hold from the tile's clock pin, and
that hold delay costs about three times as much at SS. The functional
budget of the idle chain inputs fell from 530 to 433 ps in the tile and
from 377 to 283 ps at the top's pins, and the tile passed.

The top's register port then missed hold in shift and capture (-17.6 ps at
FF, ``rp_wdata[2]`` to ``u_regport.hold_wdata[2]``): its tree comes from the
test clock controller over a long wire of four repair buffers (180 ps at FF)
to its clock mux at the east end. A layout with that mux moved beside the
phase 0 mux (``build_b``) missed by 39.5 ps, since the placer and repair
put the mux back at the east end, and was not kept. A hold ECO on the
routed top (``make eco-ring``, ``flow/bf_ring/eco.tcl``) now repairs each
test mode in a session of its own at the fast corner:

- Reading all four modes in one session gave up to 150 ps of hold misses
  that sign-off does not see, and 2,932 buffers; one mode a session agrees
  with sign-off within a few ps.
- The first single-mode ECO used the kit's hold cells (HB1xp67), and 198
  pass-through pins at SS then broke the slew limit (0.367 ns against
  0.285); with the flow's cell list the electrical check passes.

Tile balance
------------

The top's first whole run on the ECO's layout missed functional setup at
SS by 1.0 ps at the agent inputs of stops 1, 2, 5 and 6
(``ag_inj_dest[8]`` to ``u_stop2``), where the tile alone met the same path
with +23 ps. The tile's ports count from its registers' mean clock arrival,
but the top balanced each tile's clock pin to the middle of the views'
clock tree paths. The tile's flow now writes its mean arrival beside each
view (94.7, 116.2 and 154.5 ps from the pin at FF, TT and SS), and a tile
that is still more than 3 ps early gets one BUFx2 ahead of its pin; stops
1, 2, 5 and 6 each got one. The agent inputs leave the top 25 ps for the
port buffer, while the tiles' outputs had 46 ps or more to spare. The
kit's finish step also merged the tile's GDS again on every call, with a
new time stamp, so that the top's level check found no run of the tile's
own on it and counted the tiles without power (10.2 mW in all, against
96.8); the finish now runs only on a newer routed layout.

Sign-off
--------

Whole runs, the tile's on the layout built at ``addbfb7`` and the top's on
the layout built at ``d7b9725`` (after the hold ECO)::

    SIGNOFF PASS bf_tile-func: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL bf_ring-func (not signed off): 28 passed; failed: record; open: slack; ...
    fail hold/shift/SS: -0.085958 ns (at least 0), ag_ej_ready[2] to u_stop2/ag_ej_ready; 6 of 10761 endpoints miss [open: tool: ...]
    drop/VDD 0.96 % (at most 1.8), 6.72 mV at clkbuf_leaf_54__06841_ (362.664, 71.01)
    drop/VSS 1.0637 % (at most 1.8), 7.45 mV at hold2651 (10.395, 134.46)
    slew/func/TT 32.174 ps (at most 60), u_wrap_cw_7_0.out_flit[6]$_DFF_P_/CLK; 0 of 2256 pins over

The top's record item failed only because its pending row was still
listed; the figures were written to ``runs/signoff.csv`` and the row went.
A last whole run at ``f42899e``, on the same layout, gives::

    SIGNOFF OPEN bf_ring-func (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults

The open item is the ``tool:`` rows' hold at six agent ports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (011)
     - After
   * - Tile setup, hold at SS to FF
     - +5.6, +7.5 ps
     - +7.5, +5.7 ps
   * - Top setup at SS
     - +10.8 ps
     - +3.5 ps
   * - Top hold, outside the tool rows
     - met
     - met (register port -17.6 ps before the ECO)
   * - Top LVS shorts, DRC markers
     - 479, 3,204
     - 0, 0
   * - Top IR, functional workload
     - VDD 1.61%, VSS 1.90%
     - VDD 0.96%, VSS 1.06%; sum with the tile 1.45% (``make ir-sum``)
   * - Top clock slew at typical
     - 64 ps
     - 32 ps
   * - Flat setup at SS
     - -3.6 ps
     - -11.0 ps, stop 3's agent inputs (``make flat-timing``)
   * - Flat hold in shift and capture at FF
     - +5 ps
     - +8 ps

The grid and bank changes (an M3 bar from each strip strap's rail to the
edge rail, M9 straps between the bump columns, bank regions short of the
channel's center line) are L14 and L15 of the review table.

Flat timing still misses functional setup, now by 11.0 ps at stop 3's
agent inputs: it counts their budget from the mean arrival over every
register, tiles included, where the levels count from the top's registers
and from the tile's own. The scan shift simulation, the chain description,
the floorplan and Vt checks and the reset simulation pass on these layouts.
