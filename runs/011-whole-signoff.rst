011: whole sign-off of both levels
==================================

Both levels went through a whole run of the sign-off command, the tile
first and the top on the tile's passing layout::

    signoff run signoff/bf_tile.toml -j 8 --record
    signoff run signoff/bf_ring.toml -j 10

The tile's layout was built at commit ``0ef776c`` and the top's at
``2c922df``. The tile passes every check::

    SIGNOFF PASS bf_tile-func: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The top passes layout, grid, timing in function, electrical, crossings,
equivalence, the bench and the gate-level bench on the final netlist,
mutants, power and the level check, and misses these::

    fail hold/shift/SS: -0.088329 ns (at least 0), ag_ej_ready[7] to u_stop7/ag_ej_ready; 6 of 10761 endpoints miss
    fail slew/func/TT: 64.23 ps (at most 60), u_bank4.out_data[15]$_DFFE_PP_/CLK; 31 of 2256 pins over
    fail shorts: 479 shorts: _02381_ to _02384_ to _02385_ to _02388_, _02419_ to _06898_ ...
    fail drop/VSS: 1.8977 % (at most 1.8), 13.3 mV at ag_ej_payload_926__port_buffer (40.689, 0)
    fail rule/V6.S.1-2-3: 1485 of 'Min. spacing between V6 : 45nm' at (359.31, 81.20) ...

The hold misses are the six ``ag_ej_ready`` ports of stops on phases 1 to 3,
counted from their tiles' clock pins (runs record 010). The LVS shorts and
the DRC markers lie at the tiles' west and east ring pins. Each shorted group
joins a ``ccw_out`` net and the ``cw_in`` net at the same height, for example
``u_stop0/ccw_out_flit[11]`` and ``u_stop0/cw_in_flit[11]``: the tile's router
reaches one pin of the pair from M5 inside its pin hole, and the top's
router the other from M5 in the band. The VSS drop sits in the south strip,
about 28 um from the nearest bump row.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Tile
     - Top
   * - Setup WNS, SS (ps)
     - +5.6
     - +10.8
   * - Hold WNS, every mode and corner (ps)
     - +7.5
     - -88.3 (six ports in shift and capture)
   * - Placed cells
     - 24,722
     - 18,646 of the top's own, 160,185 at all levels
   * - Utilization
     - 55.5%
     - 80.4% with the tiles
   * - Power, functional workload (mW)
     - 10.6
     - 95.4
   * - Static IR, functional workload
     - 0.41%
     - VDD 1.61%, VSS 1.90%
   * - Static IR, shift workload
     - 0.04%
     - 0.79%
   * - Clock latency and skew (ps)
     - 167, 10
     - 577, 62
   * - DRC markers outside the stock rules, LVS shorts
     - 0, 0
     - 3,204, 479
   * - Mutants caught
     - 26 of 30
     - 29 of 30

Flat timing across both levels (``make flat-timing``, the top's and all
eight tiles' netlists with each copy's parasitics) meets every mode and
corner but functional setup at SS, which misses by 3.6 ps at three
endpoints from ``ag_inj_valid`` into a tile's queue age matrix, where the
hierarchical runs give +10.8 ps at the top and +5.6 ps in the tile. Shift
and capture hold are +5 ps at FF and +21 ps at SS flat, so the six
``ag_ej_ready`` ports meet hold against their tiles' registers::

    func       SS     setup     -0.004     -0.012     0.006     0.011    -0.009
    shift      FF     hold       0.005      0.000     0.008    -0.063     0.069

The project's own sum of the two levels' drops passed: 2.31% on VSS at the
functional workload against 2.4%, and 2.89% at 1.25 times its power against
3% (``make ir-sum``). The scan shift simulation passed through all 16 chains
of the tile and all 135 of the top on these final netlists.

Open:

- LVS and DRC at the ring pins. A trial that staggered the two pins of each
  pair by half their step, let the tile's router use only the pin's layer
  and the one below in its holes, and closed the abstract's band but for
  holes on the pin's layer and the one above, left the top's router with
  1,007 violations at those pins (V6 cut spacing and M6 spacing), and was
  not kept.
- The project's floorplan check fails tile_grid: row 1 sits 24 nm east, off
  the site grid. A second whole run on a layout with row 1 four sites
  (0.216 um) east, which meets both grids, gave setup -9.4 ps at SS from
  ``ag_inj_valid``, VDD drop 2.26%, clock slew 62 ps at 25 bank registers
  and 515 LVS shorts, so the 24 nm layout was kept. The layout at the last
  commit was rebuilt from the same inputs as this run's, but not signed off
  again.
- Clock slew at 31 registers of bank 4, at the crowded east end of the
  middle channel, with the tree's sink slew bounded at 60 ps at SS.
- The VSS drop at the strips; M6 straps along the strips were not tried.
