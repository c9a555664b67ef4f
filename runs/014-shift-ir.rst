014: shift-workload IR drop of both levels
==========================================

The shift workload is every chain shifting random patterns on its own
phase, at 100 MHz on four staggered phases. Its IR drop comes from a
variant of each level's sign-off configuration (power mode ``shift``,
workload ``test=shift +period_ns=10``), run with ``--only power,ir``. The
earlier shift runs gave the tile 0.03% against 0.42% in function, a tenth,
and the top 0.70% against 0.96% and 1.06%, three quarters. The top's drop
carries the tiles' current, so the two ratios could not both hold.

Cause
-----

- Window. The tile's shift power was averaged over the whole shift run,
  10.74 us: reset, 40 functional cycles, six releases of the divider, 200
  shift cycles, the shifts of one phase at a time, the controller's own
  chain and the return to function. ``scan_en`` was high for 19.6% of that
  time (its activity in the run's ``activity.tcl``), and 200 shift cycles
  did not fill chains of 311 to 376 flops with random bits. The chain flops
  of stop 0 toggled 0.16 to 0.23 times per 10 ns, averaged over the run.
- Tile power at the top. The top's shift run counted every tile with the
  power of the tile's functional run, 86.7 of the top's 87.8 mW::

      note: each bf_tile counts with the 10.83 mW of its own run

  The sign-off command takes a block's own run from the level check, a
  whole run on the same GDS that says PASS, and that is the functional one
  whatever the top's power mode.

Fix
---

- Bench (commit ``3472e08``). The shift run now shifts 400 cycles on every
  phase before the workload, which fills the longest chain (376 flops) with
  random bits, and then marks 200 more shift cycles of every phase with
  ``FIGURE shift_start_ns`` and ``FIGURE shift_end_ns``. It passes in the
  simulator and on the tile's final netlist.
- Power window. The shift variant counts activity between those figures
  (``from_ns = "shift_start_ns"``, ``to_ns = "shift_end_ns"``).
- Tile power at the top. The top's shift variant gives each tile the
  tile's own shift power (``macro_mw.bf_tile``). A ``[[macro]] report``
  that names the tile's ``--only`` run does not serve: that run is PARTIAL,
  and the tiles then counted with no power at all (``ring-shift-1``, 1.87 mW
  for the whole top).
- ``make ir-sum`` (commit ``a441e72``) now fails when the top counts its
  eight tiles with other than the tile's own power of the same workload,
  names the worst instance of each level, workload and rail with the bump
  or tile supply pin nearest it (``scripts/ir_bump.py``), and fails on a
  missing report, voltage file, DEF ``PINS`` section or bump list.

The configuration keys cannot be switched by ``[vars]``: an empty
``from_ns`` stops the power check (``power.from_ns must be a time within
the run's 8332 ns, or the name of a FIGURE that the run prints``), and
``macro_mw`` takes a number only (``power.macro_mw: bf_tile must be a macro
of the layout, with a power above zero``). The shift variant therefore
needs a file of its own for each level, given at the end. The runs below
used those files from outside the checkout.

Toggles per chain
-----------------

Counted from each run's ``activity/activity.tcl`` over the 2,000 ns window,
which holds 200 shift cycles of every phase. The chains were traced from
``scan_in`` through the ``SI`` pins of each run's own netlist.

.. list-table::
   :header-rows: 1

   * - Chains
     - Phase
     - Flops
     - Toggles per flop and shift cycle, chain means
     - Single flops
   * - stop 0, chains 0 to 15 (``tile-shift-2``)
     - 0
     - 311 to 312
     - 0.459 to 0.560
     - 0.41 to 0.60
   * - top, chains 128 to 133 (``ring-shift-5``)
     - 0
     - 375 to 376
     - 0.466 to 0.520
     - 0.42 to 0.60

The sign-off command writes the activity of the named tile (stop 0) alone.
For the other stops the top's run (``ring-shift-5``) gives the tiles'
pins: every tile's ``clk`` runs 200 cycles in the window with ``scan_en``
high throughout, and its 16 ``scan_in`` bits toggle 0.42 to 0.59 times a
shift cycle, on stops 0 to 7 alike. The flops of stops 1 to 7 were not counted one by one.

The tile's clock power in shift is 0.411 mW against 1.86 mW in function,
more than the ratio of the clocks (0.094) gives, because the clock gates
are held open while ``scan_en`` is high.

Runs
----

Folders are under ``/var/cache/bellflower/shift_ir/``. The final pair of
each level is on one layout: the tile's of 18:56 (DEF ``0122517``) and the
top's eco layout of 19:16 (DEF ``7647c25``), with the bench of ``3472e08``.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, workload
     - Started at commit
     - Layout (DEF)
     - What it shows
   * - ``tile-shift-1``
     - tile, shift
     - ``3f7ada8``
     - ``986d887``
     - the shift window on the new bench
   * - ``ring-shift-1``
     - top, shift
     - ``8b6d083``
     - ``df4d80e``
     - a PARTIAL tile report leaves the tiles without power
   * - ``tile-func-window``
     - tile, function
     - ``a441e72``
     - ``986d887``
     - the functional run counted over the sustained window only
   * - ``tile-shift-2``
     - tile, shift
     - ``2d28527``
     - ``0122517``
     - final tile shift run
   * - ``build/signoff/bf_tile-func``
     - tile, function
     - whole run of 18:57
     - ``0122517``
     - final tile functional run
   * - ``ring-shift-5``
     - top, shift
     - ``5ac40b8``
     - ``7647c25``
     - final top shift run, tiles at 2.192 mW
   * - ``ring-func-2``
     - top, function
     - ``5ac40b8``
     - ``7647c25``
     - final top functional run, tiles at 10.568 mW

``ring-func-2`` names the tile's power as well (``macro_mw.bf_tile``),
because the tile's whole run of 18:57 says FAIL on its record item, and
without a passing run the top counts its tiles with none.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (shift runs of 13:56 and 15:23)
     - After
   * - Tile power, shift
     - 0.945 mW over 10.74 us
     - 2.192 mW over the 2.0 us window
   * - Tile power, function
     - 10.83 mW
     - 10.568 mW
   * - Tile IR, shift, VDD and VSS
     - 0.034%, 0.034%
     - 0.073% at ``clkbuf_0__04984_``, 0.064% at ``clkbuf_0__04989_``
   * - Tile IR, function, VDD and VSS
     - 0.42%, 0.39%
     - 0.396% at ``hold4009``, 0.328% at ``input353``
   * - Top power, shift
     - 87.8 mW, 86.7 of it the tiles at their functional power
     - 19.41 mW: 1.87 of its own and 8 x 2.192 for the tiles
   * - Top power, function
     - 96.8 mW
     - 94.62 mW: 10.08 of its own and 8 x 10.568 for the tiles
   * - Top IR, shift, VDD and VSS
     - 0.70%, 0.51%
     - 0.246% at ``hold6511``, 0.302% at ``hold3255``
   * - Top IR, function, VDD and VSS
     - 0.96%, 1.06%
     - 0.932% at ``clkbuf_leaf_57__06842_``, 1.142% at ``hold6493``
   * - Shift over function, tile and top power
     - 0.09 and 0.91
     - 0.21 and 0.21
   * - Shift over function, tile and top VDD drop
     - 0.08 and 0.73
     - 0.18 and 0.26

The sum of the old shift runs fails the new check::

    shift: the top counts each of its 8 tiles with 10.834 mW, the tile's own run gives 0.945 mW
    IR SUM FAIL: 1 of the workloads and rails

and with the top's functional run left out::

    func: no sign-off report /var/cache/bellflower/shift_ir/sum_missing/bf_ring-func/report.json
    IR SUM FAIL: 1 of the workloads and rails

The five IR cases of ``tests/cases/hier``, run alone, still pass with the
new script. The flat-timing cases of ``make hier-cases`` were not run.

Worst instances and bumps
-------------------------

``make ir-sum SIGNOFF_RUNS=/var/cache/bellflower/shift_ir/sum``, with the
final runs above linked under their sign-off names::

    workload  rail  level  power mW  drop %  at x1.25 %  limit %  worst instance (um)                     fed by
    func      VDD   tile   10.568    0.396                        hold4009 (1.323, 39.15)                 VDD pin, M6 strap at y 37.26
    func      VDD   top    94.621    0.932                        clkbuf_leaf_57__06842_ (362.61, 71.55)  VDD bump at (326.3, 28.7)
    func      VDD   sum              1.328   1.661       3.000
    func      VSS   tile   10.568    0.328                        input353 (76.842, 67.5)                 VSS pin, M6 strap at y 66.96
    func      VSS   top    94.621    1.142                        hold6493 (10.395, 136.08)               VSS bump at (23.7, 178.7)
    func      VSS   sum              1.470   1.838       3.000
    shift     VDD   tile   2.192     0.073                        clkbuf_0__04984_ (51.192, 57.51)        VDD pin, M6 strap at y 58.86
    shift     VDD   top    19.405    0.246                        hold6511 (362.583, 73.17)               VDD bump at (326.3, 28.7)
    shift     VDD   sum              0.319   0.399       3.000
    shift     VSS   tile   2.192     0.064                        clkbuf_0__04989_ (53.244, 57.24)        VSS pin, M6 strap at y 56.16
    shift     VSS   top    19.405    0.302                        hold3255 (10.341, 129.06)               VSS bump at (23.7, 178.7)
    shift     VSS   sum              0.366   0.457       3.000
    IR SUM PASS

Not done
--------

- The shift variant's files below are not in ``signoff/`` yet. Until they
  are, a shift run with ``signoff/bf_tile.toml`` or ``signoff/bf_ring.toml``
  counts the whole run and, at the top, the tiles' functional power, and
  ``make ir-sum`` fails on it.
- The functional workload is also counted over the whole sustained run,
  start and drain included. Over its measured window (1,964.8 to 7,622.8 ns)
  the tile drew 11.107 mW instead of 10.501 on the layout of 17:46, and its
  drop was 0.394% and 0.361% (``tile-func-window``). That moves a recorded
  figure by 5.8% and was not changed here.
- ``scripts/ir_bump.py`` names the feed nearest the worst instance along
  the grid's axes. It does not trace the current through the grid.

Shift variant files
-------------------

``signoff/bf_tile_shift.toml``::

    include = "signoff/bf_tile.toml"

    [power]
    from_ns = "shift_start_ns"
    to_ns = "shift_end_ns"

``signoff/bf_ring_shift.toml``::

    include = "signoff/bf_ring.toml"

    [power]
    from_ns = "shift_start_ns"
    to_ns = "shift_end_ns"
    macro_mw.bf_tile = 2.1918

Each is run as
``signoff run signoff/bf_ring_shift.toml -D power_mode=shift -D "power_run=test=shift +period_ns=10" --only power,ir``.
The tile's figure follows the tile's own shift run, and ``make ir-sum``
fails when it does not.
