015: surviving mutants at the tile and the top
===============================================

The sign-off mutant check passed at both levels, with survivors. The tile
(``bf_tile-func``) caught 26 of 30 mutants drawn over all modules and 19 of
20 in control logic. The top (``bf_ring-func``) caught 29 of 30, with three
more proved equivalent, and 16 of 20 in control logic. Each mutant of the
tile is in all eight stops at once, because the tile's bench is the top's.
Each mutant of the top is in one instance.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Change
   * - tile
     - 1
     - ``u_ring_cw.msg_mark_out`` stuck at 1, so the clockwise stage never
       marks a message half
   * - tile
     - 10
     - ``u_passthru.pt_out[111]`` inverted
   * - tile
     - 14
     - ``u_ring_ccw.rsv_own`` reads the holder bits without the reserved bit
   * - tile
     - 23
     - bit 0 of ``cycles_ccw + 1`` inverted in ``u_message.toward_ccw``
   * - tile
     - 105 (control)
     - the ``FLOW_SWITCH`` case item of ``u_message.state`` never matches
   * - top
     - 25
     - bit 1 of the constant in ``local_id - 3'(i)`` inverted in
       ``u_stop5.u_route.wrap``
   * - top
     - 96 (control)
     - ``state[f] == FLOW_HOLD1`` inverted in ``u_stop2.u_message.turn``
   * - top
     - 103 (control)
     - ``in_flow[0] == 4'(f)`` stuck at 1 in ``u_stop1.u_message.answer_grant``
   * - top
     - 107 (control)
     - ``u_stop4.u_inject.flow_ccw[9]`` stuck at 1 in lane 0's ``ask_want``
   * - top
     - 108 (control)
     - ``u_bank3.tile_wait[1]`` stuck at 1 in ``tile_wait[1] && !out_we``

Tile mutants
------------

Mutants 1, 10, 14 and 105 change only what the tile shows at its own ring
and bus ports, which the top's bench cannot reach:

- Mutant 10 inverts one bus bit in every stage, and each row has four
  stages, so ``pt_east_out`` and ``pt_out`` are unchanged at the top.
- Mutants 1 and 14 change when a stop marks a slot. At the top that moves
  only the cycle in which some flit or message enters the ring.
- Mutant 105 keeps a granted flow in its switch state until the next tick
  of the 32-cycle timer. The switch message is sent again in every cycle
  of that wait, and the flow's flits are held, which at the top costs only
  time.

We wrote a bench for the tile alone, ``bf_tile_tb`` (``tb/bf_tile_tb.sv``),
from the stop tile ports and the ring protocol of the specification. It
plays the ring around stop 0, one slot per cycle in each direction, and its
one run (``+test=ports``) checks:

- the pass-through stage, bit for bit, one cycle late (random words, then
  a walking one and a walking zero over all 256 bits),
- the data reservation in each direction: a flit that waits
  ``STARVE.limit`` cycles behind full slots marks one slot, leaves an
  empty slot that stop 5 holds alone, enters an empty unreserved slot while
  its mark is still out, and the next flit then waits without a second
  mark until the marked slot returns empty and takes it, which clears the
  mark,
- the message reservation in each direction, with a credit return that
  waits behind full message halves after a flit from stop 1 or stop 7 is
  ejected,
- a reversal seen from the source: one request per flow in the flow's
  current way, then exactly one switch message in the new way with the
  next sequence number, and the next flit on the new way.

The reservation runs use a slot with a clear reservation field of holder 0,
which is what an unmarked slot carries, and that is what mutant 14 takes
for stop 0's own mark.

Mutant 23 changes the lane of credit returns and reversal answers from an
even stop to the stop opposite it (0 to 4, 2 to 6, 4 to 0 and 6 to 2),
from clockwise to counterclockwise. Both ways take 5 cycles there. The
specification fixes the way of a flow's flits, requests and switch
messages, but not the lane of credit returns and answers, so the mutant
changes no specified outcome. Only contention with other messages on the
lane can move the cycle in which such a message arrives. We added no test
for it, since it would check the RTL's choice rather than the
specification. A lane rule in the specification would make it testable in
the tile's bench.

Top mutants
-----------

Mutant 25 makes stop 5 count one wrap-around link too few on the
counterclockwise way to stops 2, 3, 6 and 7. The bench's direction probes
(``+test=starve``) put the cost difference at a tie or one step from it,
but took the steps with weight_hop 0 wherever the table allowed, and then a
miscounted cycle changes no cost. The probes now take a tie and both steps
to either side, the steps with weight_hop 1 or more where the table allows
it. A step of -1 with a nonzero hop weight exists only where the estimate
difference suits the cycle difference: to stop 2 (two cycles longer
clockwise) the counterclockwise estimates of stops 4 and 3 must sum to an
odd number. In a local run without sign-off's seeds, stop 5's probe to stop
2 ran at weight_hop 11 and weight_est 1 against 23 estimate units, a
difference of -1, which the mutant turns to +10. Sign-off's first run with
these probes (``mut_ring_15b``) still left mutant 25, since its tables
offered no such step at stop 5. A third round of probes after mixed
traffic at uneven rates (``mut_ring_15c``, 8,000 more cycles) did not catch
it either and was not kept. Mutant 25 is still a survivor. A sure test
needs a table that the bench sets up for one source and destination, with
a known estimate difference, rather than one left by random traffic.

Mutant 107 is equivalent. Flow 9 of stop 4 is stop 4's flow to itself.
The cost rule gives no cheaper way to the stop itself, so the flow's
reversal wish is always false, the flow never leaves its idle state, and
its request is never composed in either lane, whatever ``flow_ccw[9]``
holds. The interface states that a self-addressed flit is discarded at the
injection port, so no flit of this flow is ever staged.

Mutant 108 is equivalent. It lets bank 3 load ``cfg_rdata`` into its
chain data register in every idle cycle of a read, not only in the cycle
after the tile answers. That register is read only while it is valid: by
the register port in the cycle in which bank 3's chain valid is high, by
tile 3 in the cycle of ``cfg_valid``, and by the bank's own write decode,
which needs a write. After an edge with no access arriving, chain valid
is high only when the tile's answer was due, and then both designs load
the same ``cfg_rdata``, and ``cfg_valid`` is low. A register chain stage,
as the specification has it, registers an access and passes it on, and
its data is not seen between accesses.

Mutants 96 and 103 are still survivors:

- Mutant 96 stops a retried flow of stop 2 from turning to the cheaper way
  while it waits out the first half of the 32-cycle retry wait, and makes
  a flow hold its flits while it waits for an answer with nothing in
  flight. A test needs a flow of stop 2, on the dearer way to a stop where
  the two ways differ in cycles, that is retried, falls idle and offers a
  lone flit within those cycles. The flit must then take the cheaper way.
- Mutant 103 lets a request on stop 1's clockwise lane overwrite the
  answer owed to another flow. Two requests that reach stop 1 in one cycle
  from both directions while its reversal credit is free then both get a
  grant, and a grant still waiting for the lane can turn into a retry,
  which keeps the credit out for ever. A test needs the two requests timed
  to one cycle at stop 1 while it stalls its eject port, and must then see
  exactly one grant in ``REVERSE``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
   * - tile
     - all (30)
     - 26 caught
     - 29 caught, 26 by the top's bench alone
   * - tile
     - control (20)
     - 19 caught
     - 20 caught, 19 by the top's bench alone
   * - top
     - all (30)
     - 29 caught, 3 equivalent
     - 29 caught, 3 equivalent
   * - top
     - control (20)
     - 16 caught
     - 16 caught

Every new check was seen to fail on its mutant, each put into a copy of
the RTL by hand and run in the tile's bench: mutant 1 ("no message half
marked 44 cycles after a credit return had to wait"), 10 ("pt_out differs
from pt_in of one cycle before" in bit 111), 14 ("a second
counterclockwise mark 8 while the first is still on its way round") and
105 ("32 switch messages after one grant, expected 1").

The tile's figures come from ``signoff run signoff/bf_tile.toml --only
bench,mutants`` with the tile's bench added as an extra bench (``top =
"bf_tile_tb"``, ``files = ["tb/bf_tile_tb.sv"]``, ``plusargs =
["+test=ports"]``), in ``/var/cache/bellflower/mut_tile_15a``. The
survivor left is mutant 23. Sign-off counts an extra bench for these
checks but not at a release, where the tile stays at 26 and 19, still
above the bars of 26 and 14.

The top's figures come from ``signoff run signoff/bf_ring.toml --only
bench,mutants`` under another run name, in
``/var/cache/bellflower/mut_ring_15b``. Mutants 107 and 108 stay
survivors in sign-off, whose proof gave up on them, although the arguments
above show them equivalent.

The tile's bench runs 791 cycles. The new direction probes add 896
cycles to the 227,955 of all the top's runs, and the bench's simulation
time in sign-off went from 13.7 to 15.2 s with both.
