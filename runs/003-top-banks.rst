003: top with counter banks, placed and routed
==============================================

The top was rebuilt from synthesis on the routed tile's views, with the
counters moved into one bank per stop (9,629 cells, 2,256 registers). Three
faults stood between it and a clean route.

The banks' regions first held only their registers. Their increment logic
was placed in the channels between the tiles, up to 80 um away, and the
longest counter path missed the clock by 437 ps after placement::

    u_bank2.g_counter[2].value[26]$_SDFFE_PP0P_/D  841.92 1279.39 -437.47 (VIOLATED)

Each bank's region now also holds every cell whose loads all lie in that
bank (some 900 cells a bank), and the worst path after placement is a
tile's reset input at -22.8 ps.

Global routing then overflowed by 52,227 tracks, nearly all on M2, M4 and
M6 in the 0.54 um strips between the tiles and the die edge. The repairs had
buffered the agent and pass-through nets, which run from a die-edge pin
straight into the tile below it, and the strips were the only room left for
those wires. These nets are now marked do-not-touch, as the tiles' own port
buffers drive them, and the overflow fell to 3 tracks, which the router's
extra rounds cleared.

Detailed routing left 1,888 rectangle-rule markers on M7, all on VSS and
VDD. The grid builds M7 straps over the tiles to place the stacked vias from
the tiles' M6 to the top's M8, and removes the straps afterwards. The M7
parts of a stack's two vias differ in length, so their union was no
rectangle. Each stack now gets one M7 pad of the strap's width over both
vias, and the top routes with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS after placement, SS (ps)
     - -437.5
     - -22.8
   * - Overflow after global route (tracks)
     - 52,227
     - 0
   * - Router violations
     - 1,888
     - 0
   * - Setup WNS at global route, SS (ps)
     - not reached
     - -2.3
   * - Hold WNS at global route (ps)
     - not reached
     - -14.0
   * - Sign-off setup WNS, all corners (ps)
     - not reached
     - +37.1
   * - Sign-off hold WNS in function, SS / TT / FF (ps)
     - not reached
     - -6.3 / -8.5 / -10.5

The tree was first built timing-driven, which left the tiles' registers some
45 ps later than the top's and failed hold into the agent pins by 46 ps. With
the tree balanced alone (no timing) that fell to 11 ps before repair.

Sign-off (``--only slack,electrical``) then showed what is left:

- hold into the tiles' pass-through and agent pins in function mode, 24 to
  515 endpoints by corner, worst -10.5 ps at the fast corner, since no
  buffer may go on these nets,
- no buffer at any of the top's 3,475 signal ports, because the top relied
  on the tiles' own port buffers,
- hold into the tiles' agent pins in the shift and capture modes, worst
  -431 ps, where the tester's input delays count from a phase clock whose
  latency at the tile pins runs through the divider and phase gate.

The clocks check of the top was not run, and the tree builder reported a
slew of 135 ps at one register of clk_ring at the slow corner.
