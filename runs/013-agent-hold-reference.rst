013: agent inputs hold from their true reference
===============================================

Flat timing missed functional setup at SS by 11.0 ps (TNS 0.39 ns) at the
agent inputs of the end-column stops (``ag_inj_type[7]`` to
``u_stop3/u_inject.g_entry[3].class_q``), where both levels met it. The
tile's agent inputs held from its clock pin, 87 ps ahead of its registers'
mean arrival at FF, because in shift and capture the sign-off command
counts the tester's ports of stops on phases 1 to 3 from that pin. That
bought about 150 ps of delay at SS for a reference that no path has. A
query of the flat layout of runs record 012 per stop and bus gave the room
(setup at SS, hold at SS, in ps)::

    Q stop 3 ag_inj_valid    setup     -8.0 hold    201.3
    Q stop 3 ag_inj_dest     setup    -10.7 hold    216.2
    Q stop 3 ag_inj_payload  setup     -6.3 hold    222.7
    Q stop 3 ag_ej_ready     setup     30.0 hold     83.7
    Q stop 3 scan_in         setup    118.8 hold    256.9

Cause and fix
-------------

- Tile. Every agent input now holds from the mean clock arrival of the
  tile's registers. The chain inputs keep the clock pin's budget, since they
  idle in function and have the setup room. With 0 ps past the mean, flat
  hold in shift at FF missed by up to 13 ps (``ag_inj_dest[12]`` into stop
  4), because the registers of a phase and the top's port paths spread
  about the phase's mean. With 20 ps past the mean, as ``ag_ej_ready`` had
  already, flat timing meets hold. The tile lost 678 hold buffers.
- Tile balance at the top. The trim buffer added to a tile a few ps early
  left it 26.5 ps late, and with the agent inputs no longer padded the
  top's functional hold missed by 27 ps at SS (``ag_inj_payload[136]`` into
  stop 1). A tile now gets the trim only when it is early by more than half
  the buffer (15 ps), and no tile got one. The agent input nets are no
  longer kept from the top's repairs.
- Hold ECO. The ECO left alone only the nets that touch an agent pin, and
  added 5,039 buffers on the functional repair's hold buffers between them,
  for the timer's count at the clock pin; its routing then shorted. It now
  follows each agent input from the tile pin back to the port and leaves
  all of it alone at stops 1 to 3 and 5 to 7. A functional session runs
  first (219 buffers, to the 5 ps margin). At stop 0, hold delay on
  ``ag_ej_ready`` to the ECO's margin broke functional setup at SS by
  17.4 ps (two buffers, 70 ps at SS), since the ECO sees the fast corner
  alone. ``ag_ej_ready`` is kept in every session, and at stops 0 and 4
  it is repaired afterwards with a 1 ps margin (it missed by 0.4 ps at FF,
  with 55 ps of setup room at SS).

The sign-off command now counts 810 ports against the tiles' clock pins,
every agent input of stops 1 to 3 and 5 to 7, instead of six. They stay in
the ``tool:`` rows of the pending list, each named there.

Sign-off
--------

Whole runs on the layouts built at ``5ac40b8``::

    SIGNOFF FAIL bf_tile-func (not signed off): 27 passed; failed: record
    fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_shift_end_ns, bench_shift_start_ns
    OPEN  slack        63 of 69 items passed, 325 s
    fail hold/shift/SS: -0.099326 ns (at least 0), ag_inj_payload[439] to u_stop3/ag_inj_payload[55]; 810 of 10761 endpoints miss [open: tool: ...]
    fail hold/shift/FF: -0.069991 ns (at least 0), ag_inj_payload[505] to u_stop3/ag_inj_payload[121]; 810 of 10761 endpoints miss [open: tool: ...]

The tile's record item failed only on the two new figures of the bench's
shift window, which were then written to ``runs/signoff.csv``. Outside the
810 ports the top's report shows +10.7 ps at FF in shift and capture
(``u_reset.u_reg_sync.stage1`` to ``stage2``). Flat timing
(``make flat-timing``) gives, in shift at FF::

    phase 0        0.008 / 0.019       7.593 / 7.593       5.088 / 5.088       2.526 / 2.526
    phase 1        2.456 / 2.456           0.008 / -       7.511 / 7.511               - / -
    phase 2        4.999 / 4.999       2.548 / 2.548           0.007 / -       7.506 / 7.506
    phase 3        7.507 / 7.507               - / -       2.547 / 2.547           0.005 / -
    Shift hold at FF from the top's phase-0 registers to stop 0: 0.019 ns
    Shift hold at FF from the top's phase-0 registers to stop 4: 0.021 ns
    Hold at FF in shift outside the tool rows' ports: 0.008 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (012)
     - After
   * - Flat setup at SS, function
     - -11.0 ps (TNS 0.39 ns)
     - +5 ps
   * - Flat hold at FF, shift and capture
     - +8 ps
     - +5 ps
   * - Tile setup, hold
     - +7.5, +5.7 ps
     - +6.2, +5.0 ps
   * - Tile placed cells
     - 24,762
     - 24,084
   * - Top setup at SS, function
     - +3.5 ps
     - +12.0 ps
   * - Top hold at FF, function
     - +12 ps
     - +10.7 ps
   * - Ports in the ``tool:`` rows, worst at SS
     - 6, -86 ps
     - 810, -99.3 ps
