Bellflower-RS specification
===========================

Bellflower-RS is one cluster ring of a 32-core server processor, which
carries four of them. Eight stops sit on a slotted bidirectional ring in
ASAP7 at 1.06 GHz, and each stop serves one core and L3-slice agent. A flit
of 152 bits (128-bit payload, 24-bit header) goes the cheaper way round,
where cost is the hop count plus the congestion estimates along the path,
and a reorder buffer at the destination restores order within each flow. A
256-bit bus of the chip's I/O fabric passes through every stop on the ring
clock. A 200 MHz register port sets the arbiter weights, filter constants
and flow classes.

We build the ring as eight copies of one hardened stop tile in two rows of
four, and a top level that joins them. The plan put the block at about
206,000 placed cells (estimate). The routed block has 210,288, which are
8 x 24,084 in the tiles and 17,616 of the top's own (release run, runs
record 016). It has no macros. What is seen at the block's ports and
registers is given in the Bellflower-RS interface.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contents
     - Cells (estimate)
   * - tile
     - ``bf_tile``
     - one stop, hardened, placed eight times as ``u_stop0`` to
       ``u_stop7`` in ring order
     - 24,000 at a reorder depth of 12
   * - top
     - ``bf_ring``
     - wrap-around link registers, register port, test clock controller,
       traffic counters and the eight tiles
     - 14,000 of its own (17,616 placed, see Size of the top)

The cell counts are the plan's estimates until the first synthesis replaces
them. ``bf_tile`` has two parameters, ``DEPTH`` = 12 (reorder buffer
entries) and ``CREDITS`` = 3 (end-to-end credits per destination), and the
top uses both at their defaults. Clockwise is direction 0, the direction of
rising stop numbers. Both levels have the modes ``func``, ``shift`` and
``capture``, and the top has a fourth, ``tcc_shift``, in which only the test
clock controller's own chain shifts.

The stop tile
-------------

Each stop holds two ring stages, an injection queue, a direction arbiter,
an estimate table, an ejection unit with its reorder buffer, one stage of
the pass-through bus and its configuration registers. We list the units
from the hardest to close. The rules that they implement are in Ring
protocol below.

Ejection and reorder (``stop_eject``)
  A data slot whose ``dest`` is this stop is taken off the ring when the
  buffer's registered "two or more free" flag is set, or when the flit is
  next in order for its flow and the eject register is free. For this
  test the eject register counts as free only when it is empty at the start
  of the cycle, because ``ag_ej_ready`` must not reach the ring's valid
  path. A flit that cannot be taken passes and returns after one loop.
  The buffer is a flop array of ``DEPTH`` entries with two write ports
  (one per direction) and one read port, which moves a flit that is next in
  order for its flow through a ``DEPTH``-to-1 mux into the eject register.
  The eject register is loaded from the ring or from the buffer whenever it
  is empty or its flit leaves at the same edge. The buffer marks a flit ready
  from a registered copy of the move, to keep the read loop short, so a
  buffered flit waits for the second edge after the flit before it in its
  flow entered (see Ejection). For each of the 16 flows
  (source and class) the unit keeps the expected sequence number, which
  advances when a flit enters the eject register. It also counts the
  credit returns owed to each source, holds the stop's reversal credit and
  the table of answers owed.

End-to-end credits
  Each source holds ``CREDITS`` credits for each destination, shared by
  both classes. One is spent when a flit is staged and returns in a credit
  message once the destination's agent takes the flit from the eject
  register. The credits bound what a stalled eject port can hold on the
  ring, so traffic between the other stops keeps flowing.

Direction arbiter and reversal (``stop_route``)
  A registered direction vector, one bit per destination and class, is
  recomputed every cycle from the estimate table and the ``ARB`` weights.
  It sits off the hop and off the injection path, so it may take as many
  pipeline stages as it needs. The unit holds each flow's current
  direction, its reversal request state and the 32-cycle retry wait.

Estimates (``stop_estimate``)
  Each direction keeps its occupancy ``occ`` over the last 15 cycles. The
  table has 16 entries of 4 bits (stop by direction), is filtered from the
  fields of every arriving flit and decays when no field updates an entry.
  The entry relayed in outgoing flits is taken in turn.

Ring stages (``stop_ring``, one per direction)
  A stage is a 176-bit slot register (valid, flit, message, ``rsv``,
  ``mrsv``), the destination and reservation compares, and the pass/inject
  mux that drives the opposite edge. One hop is one cycle from this
  register to the next stop's register. The stage writes the stop's ``occ``
  and relay field into every flit that it drives.

Injection queue (``stop_inject``)
  Eight entries behind ``ag_inj_*`` and one staging register per direction.
  Each staging register is refilled with the oldest queued flit bound its
  way whose source holds a credit for the destination. ``src``, ``class``
  and ``seq`` are added at staging. All queued flits of a flow share the
  flow's direction, so order within a flow holds, and a flit bound one way
  never waits behind one bound the other.

Pass-through stage (``stop_passthru``)
  256 flops on ``clk``, without reset or enable, and on the scan chains.

Configuration and events (``stop_config``)
  The stop's registers behind the ``cfg_*`` bus, and registered event
  pulses for the top's counters.

A tile holds about 4,200 flops (estimate): 1,660 in the reorder buffer,
1,370 in the injection queue and staging registers, 352 in the ring
stages, 256 in the pass-through stage and the rest in the tables,
counters and registers.

Stop tile ports
---------------

The tile ``bf_tile`` is placed eight times. Edges are named in the tile's
own frame. The west and east edges carry the ring and the pass-through bus,
the outer edge (north) the agent port, and the inner edge (south) the
clock, reset, configuration and scan. Each east pin sits at the height of
its west partner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Meaning
   * - west
     - ``cw_in_valid``, ``cw_in_flit``, ``cw_in_msg``, ``cw_in_rsv``, ``cw_in_mrsv``
     - in
     - 1, 152, 15, 4, 4
     - clockwise slot from the previous stop
   * - east
     - ``cw_out_valid``, ``cw_out_flit``, ``cw_out_msg``, ``cw_out_rsv``, ``cw_out_mrsv``
     - out
     - 1, 152, 15, 4, 4
     - clockwise slot to the next stop
   * - east
     - ``ccw_in_valid``, ``ccw_in_flit``, ``ccw_in_msg``, ``ccw_in_rsv``, ``ccw_in_mrsv``
     - in
     - 1, 152, 15, 4, 4
     - counterclockwise slot from the next stop
   * - west
     - ``ccw_out_valid``, ``ccw_out_flit``, ``ccw_out_msg``, ``ccw_out_rsv``, ``ccw_out_mrsv``
     - out
     - 1, 152, 15, 4, 4
     - counterclockwise slot to the previous stop
   * - west
     - ``pt_in``
     - in
     - 256
     - pass-through bus
   * - east
     - ``pt_out``
     - out
     - 256
     - pass-through bus, one ``clk`` stage later
   * - outer
     - ``ag_inj_valid``, ``ag_inj_ready``, ``ag_inj_dest``, ``ag_inj_type``, ``ag_inj_payload``
     - 
     - 1, 1, 3, 2, 128
     - injection port, as at the top
   * - outer
     - ``ag_ej_valid``, ``ag_ej_ready``, ``ag_ej_src``, ``ag_ej_class``, ``ag_ej_payload``
     - 
     - 1, 1, 3, 1, 128
     - eject port, as at the top
   * - inner
     - ``clk``
     - in
     - 1
     - ``clk_ring`` in function, the stop's shift phase in test
   * - inner
     - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, registered at the top
   * - inner
     - ``stop_id``
     - in
     - 3
     - stop number, tied at the top
   * - inner
     - ``cfg_valid``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 8, 32
     - register access, one ``clk`` cycle per access
   * - inner
     - ``cfg_rdata``
     - out
     - 32
     - read data, registered
   * - inner
     - ``ev_inject``, ``ev_eject``, ``ev_reverse``, ``ev_bounce_cw``, ``ev_bounce_ccw``
     - out
     - 1 each
     - registered event pulses for the top's counters
   * - inner
     - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - scan (``scan_out`` is tied low in the RTL and driven by the chains
       after insertion)

``cfg_valid`` is high for one cycle. The tile registers the bus at that
edge, performs the access in the next cycle and loads ``cfg_rdata``, which
holds its value until the next read. The top samples ``cfg_rdata`` three
cycles after it raised ``cfg_valid``.

Each event pulse is high for one cycle per event. ``ev_bounce_cw`` and
``ev_bounce_ccw`` count flits for this stop that pass it on the clockwise
and the counterclockwise ring. ``ev_reverse`` is high in the cycle in which
a flow of this stop takes a reversal grant.

Ring protocol
-------------

Slots
~~~~~

Each direction is a ring of slots that move one stop per ``clk_ring``
cycle, and two cycles across each wrap-around link (3 to 4 and 7 to 0
clockwise, and back). A slot holds a data flit (``valid``, ``flit``), a
message (``msg``) and two reservation fields, ``rsv`` for the data half and
``mrsv`` for the message half. The two halves are filled and emptied
independently.

The flit has 152 bits, ``flit[127:0]`` the payload and ``flit[151:128]``
the header:

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
     - Meaning
   * - ``[2:0]``
     - ``dest``
     - destination stop
   * - ``[5:3]``
     - ``src``
     - source stop
   * - ``[6]``
     - ``class``
     - class
   * - ``[11:7]``
     - ``seq``
     - sequence number within the flow (source, class) at that destination, mod 32
   * - ``[15:12]``
     - ``occ``
     - slot occupancy of the stop that last drove the slot, in this direction
   * - ``[18:16]``, ``[19]``, ``[23:20]``
     - ``relay_stop``, ``relay_dir``, ``relay_est``
     - one estimate table entry of the stop that last drove the slot

.. list-table::
   :header-rows: 1

   * - Message bits
     - Field
   * - ``[14:12]``
     - kind: 0 none, 1 credit return (value = credits returned, 1 to K),
       2 reversal request, 3 grant, 4 retry, 5 switch (value = first
       sequence number sent the new way)
   * - ``[11:9]``
     - from
   * - ``[8:6]``
     - to
   * - ``[5]``
     - class
   * - ``[4:0]``
     - value

A reservation field has 4 bits, ``[3]`` reserved and ``[2:0]`` the stop
that holds it.

Flow state
~~~~~~~~~~

- Sequence numbers count per destination, source and class, from 0 after
  reset.
- Each source holds K end-to-end credits for each destination, shared by
  both classes. It spends one when a flit is staged and gets it back in a
  credit-return message when the destination's agent takes the flit from
  the eject register. The buffer takes a flit from the ring only while two
  entries are free, so a stalled stop holds at least D - 1 buffered flits
  and one in the eject register, and with 7 sources and K credits at most
  ``7K - D`` flits for it circulate. K is the largest value that keeps this
  under 10 (the slot count of one direction) and meets 0.7 flits per stop
  per cycle in the reference model. Returning the credit when the flit
  enters the eject register would let one more circulate (10 at D = 12,
  K = 3), which the reference model showed.
- Each flow has a direction, held at the source. A flow whose source holds
  all K credits for its destination has no flit in flight, and it takes the
  cheaper direction at once, without the reversal protocol. A flow whose
  source lacks any of its K credits for the destination, even one held by
  the other class, is busy and reverses only by the protocol.

Direction choice
~~~~~~~~~~~~~~~~

The cost of direction ``d`` from source ``s`` to destination ``t`` is
``weight_hop * cycles + weight_est * sum(est[k][d])``, summed over the stops
``k`` that the flit leaves on the way, ``s`` included and ``t`` excluded.
The four opposite pairs tie at 5 cycles. On a tie a flow goes clockwise
from an even source and counterclockwise from an odd one. A busy flow asks
to reverse only when the other direction is cheaper by more than
``margin``.

Reversal
~~~~~~~~

#. The source sends a reversal request to the destination in the flow's
   current direction, and sends no second request for the flow until it
   has an answer.
#. The destination has one reversal credit. If it holds it, it answers
   grant and records the flow, otherwise retry. A flow that gets retry may
   ask again after 32 cycles.
#. On grant the source switches at once. It sends a switch message carrying
   ``m``, the next sequence number of the flow, in the new direction, and
   stages no flit of the flow the new way until that message has entered
   the ring. Messages and flits move in step, so the switch message reaches
   the destination no later than flit ``m``. In a cycle in which both
   arrive, the message is taken first.
#. The destination takes the credit back in the first cycle in which the
   flow's expected sequence number equals ``m``. If, when the switch
   arrives, the expected number has already reached or passed ``m`` (by
   less than 16, half the sequence space), it takes the credit back at
   once. That happens when the flow fell idle after the grant and turned
   back by the idle-flow rule, so that flit ``m`` went the old way and
   arrived first. The switch message reaches the destination within one
   loop, in which at most K flits of the flow can be delivered, so the
   half-space test cannot be fooled by the wrap.

Messages are never refused. Credit returns owed to a source are counted at
the destination and sent as one message with the count. Answers owed are
held in a table of one entry per flow.

Requests and switch messages travel in the flow's direction, as above.
Credit returns and answers go back to the source in the direction that
takes fewer cycles, whatever the flow's direction and the costs. Where both
directions take 5 cycles (the four opposite pairs), the flow tie rule is
applied to the stop that sends the message, so stop 0 answers stop 4
clockwise and stop 1 answers stop 5 counterclockwise.

Ejection
~~~~~~~~

A data slot whose ``dest`` is this stop is taken off the ring if the
reorder buffer has two or more free entries (a registered flag), or if the
flit is the next in order for its flow and the eject register is free.
Otherwise it passes and returns after one loop. This is a bounce, and it is
counted. The pass/inject select reads only the destination compare, the
free flag, the reservation compare and the staging register's valid bit.
The in-order test gates only the outgoing valid bit and the buffer and
eject write enables, so a slot freed by the in-order bypass leaves empty.
The eject register is loaded with the flit that is next in order for its
flow, from the buffer or from the ring. A buffered flit can enter the eject
register from the second edge after the flit before it in its flow entered
it, so flits of one flow enter the eject register at least two edges apart.

Injection
~~~~~~~~~

The injection queue holds eight flits. Each direction has a staging
register, refilled with the oldest queued flit bound that way whose source
holds a credit for its destination. Up to two flits leave a stop per cycle,
one in each direction. A staged flit enters a passing slot whose data half
is empty, or is being taken off at this stop by the destination compare,
and whose reservation is clear or this stop's own.

Slot reservation
~~~~~~~~~~~~~~~~

When a staged flit has waited ``STARVE.limit`` cycles, the stop marks the
next passing slot whose data half is full and whose ``rsv`` is clear,
with its own number. The mark travels with the slot. Once the slot's data half
is empty, only the marking stop may fill it. The marking stop clears the
mark when it fills the slot, or when the slot returns empty and the stop
has nothing staged. A stop holds at most one mark per direction. The
message half follows the same rule with ``mrsv``, for a message that has
waited ``STARVE.limit`` cycles.

Estimates
~~~~~~~~~

A stop's occupancy ``occ`` in a direction is the number of the 15 cycles
before the current one in which its outgoing data slot in that direction
was full. Every flit that a stop drives carries the stop's ``occ`` and one
entry of its estimate table in the relay field. Each direction's relay
field takes the next entry every cycle, whether or not a flit is driven.
The table has 16 entries (stop by direction) and starts at zero. A stop's
own entries are its own ``occ``. Every valid flit that arrives updates the
entry of the stop that drove it and the entry named in its relay field:
est moves by (field - est) / 2^shift, rounded away from zero. An entry
named by several fields in one cycle takes one update, in this order of
priority: the driving stop's ``occ``, then the relay field of the flit
arriving clockwise. An entry that no field has updated for ``2^decay``
cycles loses one, down to zero.

The top level
-------------

Row 0 holds ``u_stop0`` to ``u_stop3`` from west to east, unrotated. Row 1
holds ``u_stop4`` to ``u_stop7`` from east to west, rotated by 180 degrees.
The clockwise ring runs 0-1-2-3-4-5-6-7-0 and the pass-through bus follows
it. The rotation turns each tile's west-to-east flow around in row 1, puts
its outer edge on the block's south side and makes the U-turns at both
ends planar.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - wrap-around links
     - ``ring_link``
     - one 176-bit slot register per direction on links 3-4 and 7-0, in
       the end channels, so these hops take two cycles
   * - register port
     - ``ring_regport``
     - four-phase handshake on ``clk_reg``. The request is synchronized
       into the ring domain, address and data are held while it is high,
       and the ring side sends the access once round the register chain.
   * - counter banks
     - ``ring_counter_bank``
     - one per stop: the stop's 32-bit inject, eject, reversal and bounce
       counts, fed by its event pulses, its own copy of ``COUNT_CTRL``,
       its tile's ``cfg_*`` bus and one stage of the register chain
   * - test clock controller
     - ``ring_tcc``
     - divider, phase enables, phase gates, clock muxes and
       ``scan_phase_mark``
   * - resets
     - ``ring_reset``
     - ``rst_ring_n`` and ``rst_reg_n`` synchronized into their domains,
       and ``rst_ring_n`` into ``clk_test`` for the divider. The tiles get a
       pipelined synchronous ``rst_n``.

All flops that have a reset reset synchronously, because ASAP7 has no scan
flop with an asynchronous reset. Clock gates, clock muxes, phase gates and
synchronizers are instantiated behind wrappers (``bf_clock_gate``,
``bf_clock_mux``, ``bf_clock_phase_gate``, ``bf_sync``). The top holds
2,256 flops after synthesis: 704 in the wrap-around registers, 1,424 in
the counter banks (1,024 of them counter bits) and the rest in the register
port, the test clock controller and the reset pipeline.

Size of the top
~~~~~~~~~~~~~~~

The plan gave the top about 14,000 cells of its own (estimate), for the
wrap-around registers, the register port, the test clock controller and the
counters. The routed top after its hold ECO has 17,616 placed cells, counted
as sign-off counts them, that is without the tiles and without tap, decap
and fill cells. The figures come from the release run, ``make signoff`` at
``97dca9d`` (runs record 016), and ``make cell-parts`` on its layouts splits
them into the parts below and checks their sum against the count.

Synthesis flattens the top, so only registers and kept cells keep the name
of their unit. The script gives each synthesized gate to the unit whose
registers it drives, or, where it drives only tiles and ports, to the unit
whose registers drive it. Cells that the layout flow inserts are counted by
the step that named them, and the hold ECO's buffers are those that the
routed layout before the ECO does not hold.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Contents
   * - counter banks
     - 8,240
     - 1,424 registers and their logic: 958 to 1,011 cells in each bank and
       321 in the register chain between the banks
   * - wrap-around registers
     - 1,504
     - 704 registers and their logic
   * - register port
     - 359
     - both clock sides and the synchronizers
   * - test clock controller
     - 31
     - divider, phase gates, clock muxes and ``scan_phase_mark``
   * - reset synchronizers
     - 7
     -
   * - ``stop_id`` ties
     - 24
     - three for each tile
   * - ``scan_en[0]`` fan-out
     - 1
     - an inverter that reaches units of every kind
   * - port buffers
     - 3,534
     - one for each port bit, clocks aside
   * - chain end buffers
     - 6
     - one at the end of each of the top's chains
   * - clock tree buffers
     - 122
     -
   * - clock balance buffers
     - 5
     - at the root of the ``clk_reg`` tree
   * - hold buffers of the flow
     - 1,442
     - functional repair before routing
   * - hold buffers of the ECO
     - 1,308
     - after routing, every mode at the fast corner
   * - setup repair buffers
     - 1,002
     -
   * - slew and load repair buffers
     - 31
     -
   * - total
     - 17,616
     -

The same layout also holds 7,612 tap cells, 45,547 decap cells and 11,759
fill cells, which are not counted.

The units came in below the estimate, at 10,166 cells with the ties and the
``scan_en[0]`` inverter. The other 7,450 cells are buffers that the plan did
not count: a buffer at every port that switches, which sign-off asks for,
the clock tree, and the hold and setup repair.

These figures are those of release 1.1. Release 1.2 changes the test clock
controller by an ECO on the routed top, which adds four flops and twelve
gates (16 cells) to the controller and removes one buffer. Release 2.0
builds the controller from its RTL, with the four enables on the
controller's chain and three tap buffers (see Test clock controller and
scan).

Register chain
~~~~~~~~~~~~~~

Register accesses travel on a registered chain through the eight counter
banks. The register port
starts an access with a one-cycle valid and its write flag, unit, word and
data (write data, or 0 for a read). It passes through the banks in the
order 4, 5, 6, 7, 0, 1, 2, 3, which runs west along row 1, crosses the
channel at the west end and returns east along row 0 to the register port.

- Each bank registers the access and passes it on in the next cycle.
- A bank whose stop is the unit raises its tile's ``cfg_valid`` from that
  register, holds the access for three cycles and passes it on with
  ``cfg_rdata`` in place of the data.
- A read of one of the bank's counters or of ``COUNT_CTRL`` puts the bank's
  own value in place of the data as it passes.
- A write to a counter or to ``COUNT_CTRL`` acts one cycle after the access
  passes. Every bank takes every write to ``COUNT_CTRL``.

The register port takes the data of the access that comes back out of the
bank of stop 3. An access therefore spends 9 ring cycles in the chain, or 12
when it reads or writes a tile.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - ``clk_ring``
     - top port ``clk_ring``, tile port ``clk``
     - 0.943 ns (1.06 GHz)
     - func
   * - ``clk_reg``
     - top port ``clk_reg``
     - 5.0 ns
     - func
   * - ``clk_test``
     - top port ``clk_test``
     - 2.5 ns, 10 ns in ``tcc_shift``
     - all four
   * - ``clk_sh0`` to ``clk_sh3``
     - generated at the phase gates' outputs, divide by 4, edges
       {1 5 9}, {3 7 11}, {5 9 13} and {7 11 15} of ``clk_test``
     - 10 ns, 2.5 ns apart
     - shift, capture
   * - ``clk_sh``
     - tile port ``clk`` in the tile's own test-mode constraints
     - 10 ns
     - shift, capture

Every clock has 30 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5% early and late. Timing is closed at SS (0.63 V, 100 C),
and hold also at FF (0.77 V, 0 C).

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en[p]``
     - ``scan_tcc_en``
     - Running clocks
   * - func
     - 0
     - 0
     - 0
     - ``clk_ring``, ``clk_reg``, ``clk_test`` (the divider runs, the muxes
       pass ``clk_ring``)
   * - shift
     - 1
     - 1
     - 0
     - ``clk_test``, ``clk_sh0`` to ``clk_sh3``
   * - capture
     - 1
     - free, each timed against its own phase
     - 0
     - ``clk_test``, ``clk_sh0`` to ``clk_sh3``, staggered as in shift
   * - tcc_shift
     - 1
     - 0
     - 1
     - ``clk_test`` at 10 ns, the phases stopped

Capture keeps the stagger, so the clocks depend on ``test_mode`` alone and
no scan enable switches a clock.

Test clock controller and scan
------------------------------

The controller divides ``clk_test`` with a two-flop Johnson counter. Its
two outputs and their complements give four 100 MHz phases a quarter period
apart. Phase 0 is ``divider[0]``, phase 1 is ``divider[1]`` and phases 2
and 3 are their complements. The divider steps through 00, 01, 11 and 10
(``divider[1]`` written first), which raises phases 0, 1, 2 and 3 in turn,
one ``clk_test`` period apart, and holds each phase high for two periods.
Every step changes one bit.

Each phase leaves through a gate that stops it while ``scan_tcc_en`` is
high or while the phase's enable is clear, and the generated clocks sit on
the gates' outputs. The four enables (``phase_en[3:0]``) are flops on the
falling edge of ``clk_test``. While ``scan_tcc_en`` is high they shift as
the first four stages of the controller's chain. Otherwise they are
cleared at every falling edge while the divider's reset (``stage2`` of its
synchronizer) is low, and an enable is set at a falling edge at which its
phase is low. An enable thus changes only while the divider is steady and
rises only while its phase is low, so a stopped phase comes back at a
rising edge of ``clk_test`` of its own.

The enables read ``clk_test`` and both divider flops through buffers of
their own (``bf_tap_buffer``, a BUFx2 kept through synthesis), and
``scan_tcc_out`` takes the buffered ``divider[1]``. The nets that start
the phase clocks then carry only the phase gates, the divider's next-state
logic and the buffers. In release 1.2 the enable logic hung on those nets
and on the root of ``clk_test``, and every phase reached the tiles 15 to
22 ps later at SS than in release 1.1 (runs record 025).

A controller shift leaves its own bits in the enables. When
``scan_tcc_en`` falls, a 1 in the enable of a phase that the divider holds
high raises that phase at once, out of step with ``clk_test``, which is
the fault that the enables exist to prevent. The tester therefore loads 0
into the four enables.

A clock gate cell per phase, enabled by ``phase_en`` while ``scan_tcc_en``
is low, would make a loaded 1 harmless, since its latch is closed while the
phase is high. Release 2.0 does not use it, because it would replace the
phase gates and with them every phase's arrival at the tiles, which the tap
buffers above are to bring back to release 1.1's figures (runs record 025
gives release 1.2's delay against release 1.1). The tester's rule stays.

The divider's reset synchronizer has two flops (``stage1`` and ``stage2``)
on ``clk_test``. While ``stage2`` is low the divider is forced to 00 at
each rising edge of ``clk_test``, so one edge reaches 00. The enables are
cleared half a ``clk_test`` period before that first reset edge, and no
reset edge raises a phase.

Per phase ``p`` a clock mux gives ``test_mode ? clk_sh<p> : clk_ring`` to
tiles ``p`` and ``p+4``. These are diagonal pairs, so no two neighbours
share a phase. The top's ring-clock flops take the phase-0 mux, and the
register-port flops take ``test_mode ? clk_sh0 : clk_reg``. ASAP7 has no
mux cell, so each clock mux is an AO22 with an inverter on ``test_mode``,
instantiated with dont_touch.

The controller must behave as follows in test mode:

- Every phase is low while ``scan_tcc_en`` is high. The main chains see no
  rising edge during a controller shift and keep their contents.
- After ``scan_tcc_en`` falls, each phase resumes only at a rising edge of
  ``clk_test`` in its own slot of the divider sequence, with a full high
  time (two ``clk_test`` periods) and a low time of at least two periods.
  The phases resume in divider order and no two phases rise at one edge,
  whatever state was shifted into the divider and its reset synchronizer,
  as long as the enables were loaded 0 and the tester keeps to its
  waveform: ``scan_tcc_en`` falls while ``clk_test`` is stopped low, and
  ``clk_test`` restarts with a rising edge, at which every enable is still
  clear.
- A tester that lowers ``scan_tcc_en`` while ``clk_test`` is high lets the
  next falling edge set the enables of the low phases while ``stage2``
  still holds its loaded bit. With ``stage1`` at 0 and ``stage2`` at 1,
  the phase that the divider raises at the following rising edge is
  cleared again at the falling edge after it, a runt of half a ``clk_test``
  period (1.25 ns), and the phases then restart at phase 0.
  A full load that leaves a 0 in either synchronizer flop restarts the
  phases at phase 0, as a reset does.
- A controller shift must be at least four bits long and end with four 0
  bits, which the enables hold when ``scan_tcc_en`` falls. A 1 in the
  enable of a phase that is high at that moment raises the phase at once.
  A 1 in the enable of a low phase lets it rise at the first rising edge of
  ``clk_test``, if the divider raises it there, one edge ahead of its slot.
- The enables' state is seen on the next controller shift. An enable reads
  1 once its phase has been low at a falling edge with the divider out of
  reset, and 0 while the divider is in reset.
- While the divider is in reset, all four phases are low. A phase that is
  high when the reset reaches ``stage2`` falls at the next falling edge of
  ``clk_test``, so its high time can end early (after half a period at the
  least). After the release, phase 0 first rises two ``clk_test`` edges
  after the edge at which ``stage1`` takes it, and phases 1, 2 and 3 follow
  one per edge with full high times. A reset that ``stage1`` sees at two or
  more rising edges leaves every phase low for at least two periods before
  it rises again. After a reset seen at one edge only, phase 0 can rise
  again 1.5 periods after it fell.
- After power-up with the ring reset low, the phases are unknown until two
  rising edges of ``clk_test`` and the falling edge after them have passed.
  From then on they are low, and the divider is at 00 from the next rising
  edge.

The first phase edge after a controller shift depends on the bits shifted
in. The Bellflower-RS integration notes, section Controller chain, give it
for every state of the chain.

``scan_phase_mark`` is a phase-0 flop that toggles at each rising edge of
phase 0 while ``test_mode`` is 1 and ``scan_en[0]`` is 0. It is timed as a
scan port against ``clk_sh0``. The divider's reset release can land on any
of four ``clk_test`` edges, so the tester aligns its 10 ns cycle to this
output after every divider reset. After a controller shift it either aligns
to the mark again or derives the alignment from the bits it shifted in.

Scan
~~~~

Flops are mapped to DFFHQNx1 and swapped for SDFHx1 by a database script
after the floorplan. The core is sized for the swapped area. SDFHx1 has an
inverting output, so every chain's parity is recorded in the chain
description. Chains are stitched by location after a first global
placement.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Enable
     - Ports
     - Length
   * - 16 per tile, 128 in all
     - the tile's own phase
     - ``scan_en[s mod 4]`` for stop ``s``
     - ``scan_in[16s+c]``, ``scan_out[16s+c]``
     - 313 or 314 (5,014 / 16, the 36 spare flops included), balanced
       within 10%
   * - 6 at the top
     - phase 0
     - ``scan_en[0]``
     - ``scan_in[133:128]``, ``scan_out[133:128]``
     - 380 or 381 (2,285 / 6, the 33 spare flops included)
   * - 1 controller chain (phase enables, the divider's reset
       synchronizer, divider)
     - ``clk_test``, the enables on its falling edge
     - ``scan_tcc_en``
     - ``scan_tcc_in``, ``scan_tcc_out``
     - 8

The lengths are those of the chain description of release 2.0's layout
at ``6fb88d3`` (``make chains``). A tile chain is 86 flops short of the 400 limit. The
top's longest chains are 19 short, 115 flops in all, so a seventh top
chain, with a port pair of its own, is added when a change would put more
than 2,400 scan flops on the top. That changes the top's pins.

The controller's chain is built in the RTL, with a shift select in front of
each flop, and the flow's scan swap leaves its flops as they are. Its four
falling-edge flops come first. A falling-edge flop after a rising-edge one
would take the same bit within the same period and add no stage, whereas
each falling-to-rising link is a stage of half a period. Every flop is
therefore a shift stage of its own, and one ``clk_test`` period moves the
chain by one bit.

Every chain holds at most 400 flops. No chain crosses phases, because
each one stays within its tile or within the top, and the chain check
(rule ``scan_clocks`` at both levels) fails a chain whose flops have more
than one clock root or that holds a lockup latch. Should a chain ever have
to join two phases, the crossing is judged as follows. Without a latch, a
path from phase ``p`` to ``p+1``, ``p+2`` or ``p+3`` has 7.5, 5 or 2.5 ns
of shift hold. A DLLx1 lockup latch that is open while the launching phase
is low leaves 2.5 ns at ``p+1``, where it adds one shift stage, and 7.5 ns
at ``p+3``, and the chain description lists it. At ``p+2`` the latch opens
at the very ``clk_test`` edge at which ``p+2`` captures, so a chain never
joins ``p`` to ``p+2``. Clock gates are ICG cells with SE on the tile's
``scan_en``.

The tester captures in the order 0, 1, 2, 3 within each 10 ns cycle. Paths
between different phases have at least 2.5 ns of hold margin. The paths
where hold must be closed at FF are the same-phase paths between the top's
phase-0 flops and tiles 0 and 4.

Tile floorplan
--------------

We size the tile from its area after the scan swap. The plan's estimate
(3,220 um2 synthesized, 4,200 flops, a 76 x 92 um outline) was replaced by
the synthesis of the complete RTL:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - cells of one tile, synthesized at SS (18,883 cells)
     - 2,930.6
   * - scan swap, 4,978 flops x 0.0729 for SDFHx1 over DFFHQNx1
     - 362.9
   * - port buffers, 1,529
     - 112.4
   * - tap cells
     - 30
   * - total
     - 3,436

We place this at 49% of the core, so that the clock tree and hold buffers
bring the routed tile near 52%: 3,436 / 0.49 = 7,010 um2. Snapped to the
0.432 um site and to even row pairs, the core is 76.032 x 91.8 um
(6,980 um2) and the die, with a 1.08 um margin, 78.192 x 93.96 um, 1.20
times as tall as wide. The tile placed at 50.7% and routed at 53.8%
(whole sign-off run, runs record 007).

Release 2.0 keeps release 1.2's outline and pins, so that the top and the
chip see the same footprint, and the spares (32 um2) therefore raise the
utilization instead of the core. The tile with its spares placed at 51.0%,
and its routed cells, taps aside, take 3,762.9 um2, 53.9% of the core
(runs record 026), against the requirement's 52%.

The tile is laid out in three bands from the outer edge inwards. The
agent interface, injection queue and reorder buffer lie along the outer
edge. The two ring stages and the arbiter lie in the middle band. The
pass-through stage, the configuration registers and the scan ends lie
along the inner edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Edge used
   * - west, east
     - 352 ring pins at the ring band's height, 256 pass-through pins below
       them
     - M4, M6
     - about 33 um of 92 at every second track
   * - outer
     - 269 agent pins
     - M5
     - about 26 um of 76 at every second track
   * - inner
     - 109 clock, reset, configuration, event and scan pins
     - M5
     - about 10 um of 76

The tile routes on M1 to M6. Its supply grid is M1 and M2 rails with M5 and
M6 straps, and its supply pins are the M6 straps.

Top floorplan
-------------

The top is two rows of four tiles with 12 um channels:

- width 4 x 78.192 + 5 x 11.664 = 371.088 um (four tiles, three channels
  between tiles and an end channel at each end, each channel 27 sites),
- height 2 x 93.96 + 11.88 + 2 x 2.97 = 205.74 um (two rows, the channel
  between them, and a strip of eleven cell rows at each outer edge).

The strips hold the buffers of the agent and scan ports, which sit over the
tiles. Every tile sits on the site grid, and row 1 is turned by 180 degrees,
which mirrors a tile's tracks about its center. The tile's M5 tracks lie
half a pitch (24 nm) from its origin and its M6 tracks 12 nm up, so that
the mirrored tracks fall on the upright ones, and M4 keeps the kit's
tracks, which already do. The top then lays its M4, M5 and M6 tracks
through the tiles' pins:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch (nm)
     - Offset in the tile (nm)
     - Offset at the top (nm)
   * - M4
     - horizontal
     - 48
     - 12 (the kit's)
     - 6
   * - M5
     - vertical
     - 48
     - 24
     - 24
   * - M6
     - horizontal
     - 64
     - 12
     - 22

The top's floorplan script stops when the pins of the eight tiles fall on
more than one offset of a layer, and the floorplan check (rule
``tile_pin_tracks``) wants every side and edge pin of both rows on a track
of the top.

The tile's router keeps out of a 0.3 um band along the tile's edges, but
for a hole on each pin's own layer, 75 nm to either side of the pin, which
leaves only the pin's track open. The tile's wires in the band are
therefore only the stubs from each pin's inner end to the band's inner
edge. The abstract closes every layer over the tile and those stubs, and
leaves the rest of the band to the top's router, which may reach a pin
from the layers next to it. Before the tile's wires were kept to the pin's
own layer and track, the top's router, which cannot see them, ran along
them (479 LVS shorts).

The channels between tiles in a row carry the ring links and the bus
straight across, since each east pin faces its partner at the same height.
The channel between the rows holds the register port at its east end, the
counter bank of each stop beside that tile's inner edge, the test clock
controller and the clock roots. Each end channel holds the
wrap-around registers of its link. The top's own cells were planned at
about 2,000 um2 after the swap (estimate), 13% of the 15,400 um2 of
channels. On the routed top after its hold ECO they take 2,259.7 um2 (cell
area of the whole sign-off run at ``f42899e``, taps, decap and fill
aside), which is 14.7% of the channels, or 12.9% of the 17,572 um2 that
channels and strips give together.

The agent ports of stops 0 to 3 sit on the north edge and those of stops 4
to 7 on the south edge, each beside its own tile. Every port has a buffer
of the top's own beside its pin: in the strips for the ports over the
tiles, in the end channels for the others. ``pt_in`` and ``pt_out``
sit on the west edge and ``pt_east_out`` and ``pt_east_in`` on the east
edge, at the height of the rows' pass-through pins. Each stop's own
``scan_in`` and ``scan_out`` bits sit beside its agent port on M7 and run
straight across the tile to its inner edge, which keeps 256 scan nets out of
the channel between the rows. Clocks, resets, the register port and the
remaining test ports sit on the west and east edges near that channel.

The top routes signals on M2 to M7, and over the tiles only on M7. M8 and
M9 carry power only. So a net that must turn from one row to the other
does so inside an end channel (27 sites, 11.664 um), on its vertical
layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch (um)
     - Tracks in 11.664 um
   * - M3
     - 0.036
     - 324
   * - M5
     - 0.048
     - 243
   * - M7
     - 0.064
     - 182
   * - total, after the router's 25% adjustment
     - 
     - 749, 561 usable

The ring's U-turn needs 2 x 176 = 352 of the 561 tracks (63%). The bus's
U-turn would need 256 more, 608 in all, so the I/O fabric makes that turn
outside the block between ``pt_east_out`` and ``pt_east_in``. The floorplan
script counts the nets that cross each end channel against its tracks before
the tile pins are frozen. Each tile's configuration bus and
event pulses end at its own counter bank, so only the register chain runs
along the channel between the rows. Its 46 bits go west in the lower half
and come back east in the upper half, which puts 92 nets, with the resets
and test signals beside them, in any cross-section against 578 horizontal
tracks.

Spare cells
-----------

Release 1.2's fix of the test clock controller had to change every layer,
because neither level had spare cells (runs record 023). Done in metal
alone, that fix would have needed four flops with a clock inverter, five
OR2, four AOI21 and three inverters beside the controller. From release 2.0
both levels carry groups of spares, which a later fix can wire up by
changing only the metal layers.

We size a group from that fix. A spare gate set holds NAND2, NOR2, AOI21,
OAI21, inverters and buffers, so an OR2 takes a NOR2 and an inverter. The
controller fix is then four flops, five NOR2, four AOI21 and nine
inverters (five for the OR2, one for the clock and three of its own). We
build groups from a unit of 19 cells, and two units hold the whole fix
with the NAND2 and OAI21 of its other polarity:

.. list-table::
   :header-rows: 1

   * - Cell
     - Per unit
     - Used by the controller fix (two units)
   * - SDFHx1 (RVT), the scan swap's flop
     - 3
     - 4
   * - NAND2x1 (LVT)
     - 3
     - 0
   * - NOR2x1 (LVT)
     - 3
     - 5
   * - AOI21x1 (LVT)
     - 2
     - 4
   * - OAI21x1 (LVT)
     - 2
     - 0
   * - INVx2 (LVT)
     - 5
     - 9
   * - BUFx2 (LVT)
     - 1
     - 0
   * - total
     - 19
     - 22

A full group of two units is 38 cells with 3 TIEHI and 6 TIELO, 47 cells
and 5.29 um2, and a group of one unit is 19 cells with 2 TIEHI and 3 TIELO,
24 cells and 2.67 um2. A group of one unit without flops has 16 gates with
2 TIEHI and 3 TIELO, 21 cells and 1.57 um2. The inputs of NAND2 and OAI21
are tied high and every other input low, so that no spare output switches,
and no tie cell drives more than 8 pins.

The spare gates are LVT, the faster of the design's two thresholds (see Vt
mix), because a fix in metal cannot change a cell's threshold and a late
fix is usually short of time. The spare flops are SDFHx1 in RVT, the cell
that the scan swap gives nearly every flop of the design, so that a spare
flop times like the flops beside it. The tie cells are RVT, since they
never switch and RVT leaks less.

Every unit of the floorplan that a fix is likely to touch gets a group.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups (units each)
     - Cells
     - Share of the level's cells
   * - tile
     - ring stages ``u_ring_cw`` and ``u_ring_ccw``, arbiter ``u_route``,
       injection queue ``u_inject``, reorder buffer ``u_eject``, register
       block ``u_config`` (2 each)
     - 6 x 47 = 282
     - 1.2% of 24,084
   * - top
     - test clock controller ``u_tcc`` (2), register port ``u_regport``,
       counter banks ``u_bank0`` to ``u_bank7`` (1 each), north strip,
       south strip (1 each, without flops)
     - 47 + 9 x 24 + 2 x 21 = 305
     - 1.7% of 17,616

The cell counts are those of release 1.1's sign-off run (runs record 016).
Each tile group can take a fix of the controller fix's size alone, and so
can the controller's group. The smaller groups at the top take a fix of
half that size, or a larger one with a neighbour's cells. The spares add
32 um2 to the tile, 0.5% of its core, and 32 um2 to the top. The tile has
36 spare flops and the top 33.

The groups are placed after global placement and before the scan stitch.
A group sits at the centroid of its unit's cells, found by their
instance names (``u_inject.*``, say), in four rows, and detailed placement
legalizes it. A strip group sits in the middle rows of its strip, below
the centroid of that edge's pins, clear of the port buffers in the
outermost three rows. The strip groups hold gates only. They lie about
95 um from the clock roots in the channel between the rows, and flops there
would draw the phase-0 tree and the chains out to the die's edge for the
port buffers' fixes, which are unlikely to need a flop. Every spare is
named ``spare_<group>_<kind>_<index>`` (``spare_inject_nand2_0``,
``spare_tcc_tielo_2``).

The spare flops take D from a tie low and their clock from the net that
clocks most of the level's scan flops: ``clk`` in the tile, and at the top
the clock mux output that carries ``clk_ring`` in function and phase 0 in
test. They take the scan enable of the nearest flop, and the stitch puts
them on the ordinary chains, so the tile's chains grow from 311 or 312 to
313 or 314 flops (runs record 026) and the top's to 380 or 381 (see
Scan). The clock tree builder takes them as sinks. Spare gates, tie cells
and tie nets are dont_touch, so that the repairs neither use nor remove
them. The flops are not, because the tree builder refuses a dont_touch
sink.

``make spares`` lists every spare of each level's last database with its
group, kind, cell and place, and fails unless every planned spare is there,
unresized, with every gate input and each flop's D on a tie of its own
group and every gate output open. It describes the release as built and
keeps no list of spares that a fix has used.
The equivalence check of the placed tile compares a copy of the netlist
without the spares, each spare flop bridged on its chain, because the
spare flops, which load a constant, keep the check from pairing the
registers. The copy is refused if a spare drives anything but a scan input.

Power grid and IR drop
----------------------

The block takes its supply from a bump array at 50 um pitch over its whole
area, VDD and VSS alternating. The top's M9 straps run under the bump
columns. Its M8 straps lie above the tiles' M6 straps and join them through
stacked vias. M7 carries no supply straps. The channels' own cells get M1
and M2 rails joined to the same stack. The bumps are the sources of the IR
analysis.

The requirement is a static drop of at most 3% per rail at 1.25 times the
power of each of two workloads. Static drop is linear in the load current,
so at the workload's own power the limit is 3% / 1.25 = 2.4%. The drop of
the top (bump to tile supply pin) and of the tile (supply pin to cell) add,
so we share the 2.4% between the levels.

- The tile gets 0.6%. Its current flows at most half an M5 strap pitch
  along the rails and down one via stack, and every copy sees the same
  drop, so a fixed small share can be closed once on the tile.
- The top gets 1.8%. Its current spreads on M9 and M8 from bumps up to one
  pitch (50 um) away, since every other site of the array belongs to the
  other supply, and it carries the current of every tile under a bump. M8 and M9 hold no signals, so
  their straps can be widened to meet the larger share.

The two workloads are the functional one (every stop injecting every cycle
with random payloads, the bench's sustained run) and the shift one (every
chain shifting random patterns on its phase, the bench's shift run).

Timing budgets
--------------

Hop
~~~

A hop has one cycle of 943 ps, less 30 ps of uncertainty, from a stop's
slot register to the next stop's. It crosses the destination compare, the
select tree to the slot's 176 muxes, the AO22 mux, about 84 um of wire
(most of the tile and one channel) and the next register's setup. No
arbiter, estimate or queue-selection logic sits on it.

.. list-table::
   :header-rows: 1

   * - Path at SS with 5% OCV
     - Estimate (ps)
     - Available (ps)
   * - select path (destination and reservation compare, select tree, mux,
       wire, setup)
     - 640
     - 913
   * - valid path (in-order test on the outgoing valid bit)
     - 770
     - 913
   * - eject decision ahead of the select (not used)
     - 968
     - 913

The wrap-around links take two cycles with a register in the end channel,
so each half is shorter than a hop between neighbours.

Ports of the top
~~~~~~~~~~~~~~~~

Port budgets are external delays against the mean clock arrival at the
block's registers, with a minimum of 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Clock
     - In and out
   * - ``ag_*``
     - func
     - ``clk_ring``
     - 425 ps
   * - ``pt_*``
     - func
     - ``clk_ring``
     - 470 ps
   * - ``rp_*``
     - func
     - ``clk_reg``
     - 2.0 ns
   * - ``scan_*``, ``test_mode`` and every other port driven or strobed by
       the tester
     - shift, capture, tcc_shift
     - the port's own phase (``clk_test`` for the controller chain)
     - 4 ns

Inputs are driven by BUFx2 cells and outputs load 4 fF. The clock ports are
driven by BUFx4 cells.

Ports of the tile
~~~~~~~~~~~~~~~~~

The tile budgets follow from the top's and from the hop, and are the ones
the tile's constraints give. A ring input at 813 ps and output at 130 ps
give the driving tile 783 ps from its ring register to its pin, the 12 um
channel 30 ps and the receiving tile 100 ps from its pin to its ring
register, which adds up to the hop's 913 ps. The bus uses 500 ps on both
sides, which also covers the top's ports at 470 ps with 30 ps of
end-channel wire.

.. list-table::
   :header-rows: 1

   * - Tile ports
     - func in / out
     - shift and capture in / out
     - Basis
   * - ring (``cw_*``, ``ccw_*``)
     - 813 / 130 ps
     - 8.313 / 7.63 ns
     - the hop split above
   * - ``pt_in*``, ``pt_out*``
     - 500 / 500 ps
     - 8.0 / 8.0 ns
     - top's 470 ps plus 30 ps of end-channel wire
   * - ``ag_*``
     - 450 / 450 ps
     - 4.025 / 4.025 ns
     - top's budget plus 25 ps for the top's wiring
   * - ``cfg_*``, ``ev_*``
     - 400 / 400 ps
     - 7.9 / 7.9 ns
     - the stop's counter bank in the middle channel, driving and sampling
       from its own flops
   * - ``rst_n``
     - 300 ps
     - 7.8 ns
     - a top flop beside the tile, leaving 613 ps for the reset tree
   * - ``stop_id``
     - no input delay, at most 943 ps from the port
     - no input delay, at most 10 ns from the port
     - tied at the top, so it is bounded without loading the hop
   * - ``scan_en``, ``scan_out*``
     - 530 / 530 ps
     - 4.15 / 4.15 ns
     - top's 4 ns of the 10 ns shift period (377 ps in function) plus 150 ps
       of wiring in the middle channel
   * - ``scan_in*``
     - 433 ps
     - 4.15 ns
     - 283 ps at the top's pins in function, plus the same 150 ps

The ring and pass-through inputs hold 40 ps past the mean arrival, since a
register of the neighbour drives each of them. In shift and capture no
register of the top runs on phases 1 to 3, so the top counts the tester's
ports of those stops from the tile's clock pin, which is the tile's own
tree ahead of its registers. The chain inputs therefore hold from the clock
pin, less the 8 ps that the top's port buffer gives at FF. The agent inputs
reach the injection queue, the reorder buffer's read select and the credit
messages with no setup room for that much hold delay (review row L17), so
they hold 30 ps past the mean arrival in every mode.

In test modes a tile sees only its own phase. A neighbour may sit on the
phase before or after, 2.5 ns away on the 10 ns clock, so the ring,
pass-through and configuration ports keep their functional budgets counted
from a launch 7.5 ns after the tile's edge. The tester drives and strobes
the agent and scan ports 4 ns from the tile's own phase at the top's pins,
and the tile adds the top's wiring (25 ps and 150 ps). The paths between
phases are then judged at the top and in flat timing.

Vt mix
~~~~~~

SLVT cells may be at most 25% of the cells at each level, counting the
top's own cells at the top. LVT is unrestricted. The hop's select tree and
muxes are the first claim on the SLVT share.

The design closes timing with two of ASAP7's three thresholds, LVT and RVT,
and uses no SLVT cell. The placed layouts of release 2.0 at ``6fb88d3``
give these shares (Vt check, ``make check-vt``):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - LVT
     - RVT
     - SLVT
   * - tile
     - 21,533
     - 17.7%
     - 82.3%
     - 0
   * - top, its own cells
     - 14,976
     - 36.7%
     - 63.3%
     - 0

The spare gates are LVT, and the spare flops and tie cells RVT (see Spare
cells).

Limits of the protocol
----------------------

Sequence numbers
~~~~~~~~~~~~~~~~

A flow's flits in flight (staged, on the ring, in the buffer) never exceed
K, because each holds a credit until the agent takes it. Their
sequence numbers are therefore K consecutive values from the flow's
expected number, and the 5-bit compare against the expected number is
exact for any K up to 32. The switch value ``m`` lies in the same window.
Without credits the count would be bounded only by the ring registers (20),
the staging registers (2) and the buffer (12), which is 34 and exceeds the
window.

Credits and throughput
~~~~~~~~~~~~~~~~~~~~~~

With D = 12 and K = 3, at most 7 x 3 - 12 = 9 flits for a stalled stop
circulate, one fewer than the 10 registers of one direction. At D = 8, K =
2 gives 6. Under uniform random traffic every stop must accept at least 0.7
flits per cycle. The reference model's least stop at both sizes is given in
Bellflower-RS models, section Reference model of the ring. Below K = 3 the
credits limit the rate, and above it the links do.

Latency
~~~~~~~

A flit to the next stop in its row (0 to 1, 1 to 2, 2 to 3, 4 to 5, 5 to 6,
6 to 7) on an idle ring is presented at the eject port at most 7 rising
edges after the edge at which it was accepted. The plan's pipeline uses 3:

.. list-table::
   :header-rows: 1

   * - Edge
     - The flit is in
     - Unit
   * - 0
     - the source's injection queue
     - ``stop_inject``
   * - 1
     - the staging register of its direction, with ``src``, ``class`` and
       ``seq`` added and a credit spent
     - ``stop_inject``
   * - 2
     - the next stop's slot register, after injection and one hop
     - ``stop_ring``
   * - 3
     - the next stop's eject register, with ``ag_ej_valid`` high
     - ``stop_eject``

A flit that goes through the buffer takes one edge more, and a flit whose
predecessor in its flow entered the eject register at the edge before takes
one more edge. Three flits of one flow accepted at consecutive edges of an
idle ring are therefore presented 3, 4 and 5 edges after their acceptance.
Every register
added for timing counts against the spare edges. A wrap-around link adds one
edge to the pairs 3 to 4 and 7 to 0. An idle flow takes the cheaper
direction at once and idle estimates decay, so the count also holds after
a burst and an idle gap.

Verification plan
-----------------

Before the reorder RTL, two Murphi models check the ordering protocol at
the smallest size at which requests collide. The message model covers
sources, both directions, reversal with its credit, the switch message,
retry, bounces, end-to-end credits and an agent that stalls its eject
port. The ejection model steps the ejection pipeline cycle by cycle with
all its tables. A reference model of the whole ring gives throughput,
per-link busy time and latency at D = 8 and D = 12 and sets K. Each
counterexample becomes a bench case. ``make model`` runs them outside CI.

The self-checking top-level bench ``bf_ring_tb`` is written from this
specification and the interface by someone other than the RTL's author.
It ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``+test=sustained``
     - every agent injecting every cycle to uniform random destinations,
       eject always ready, ``FIGURE sustained_flits_per_stop`` at least 0.7.
       It is also the functional IR workload.
   * - ``+test=latency``
     - next-stop latency at most 7 edges, idle and again after a burst and
       an idle gap
   * - ``+test=reorder``
     - reversals forced by bursts, idle flows, a reversal while another
       flow to the same stop asks (retry, and the 32-cycle wait before it
       asks again), two grants reaching one stop in one cycle, a busy flow
       held at a cost tie against full slots, a retried flow that falls
       idle and turns to the cheaper way within its wait, two requests
       reaching a stalled stop in one cycle from both ways, also a retried
       class asking again alone (one grant, and the credit back once the
       stop takes its flits), order within every flow
   * - ``+test=stall``
     - one eject port stalled for 2,000 cycles, every other stop keeps a
       nonzero rate and stop 1 to stop 2 keeps flowing; takes every fifth
       cycle behind a full reorder buffer
   * - ``+test=starve``
     - stop 0 streaming to stops 2, 3 and 4 and stops 6 and 7 to stop 2,
       stop 1's flits to stop 2 delivered within a bound, the way of lone
       flits sent within one hop weight of a cost tie, from tables left by
       traffic and from tables that the bench sets up and reads back
   * - ``+test=regport``
     - every register of every unit, counters against the bench's own
       counts, unused addresses
   * - ``+test=reset_ring``
     - ring reset alone at its minimum length, in mid-traffic from random
       values in every register and counter, in each ``clk_reg`` cycle and
       then in each ``clk_ring`` cycle of a register write, access in the
       first cycle after, and no acknowledged write performed again; after
       a reset that meets full slots with no flit offered since, every
       estimate entry of every stop, its own occupancy included, reads 0
   * - ``+test=reset_reg``
     - register-port reset alone at its minimum length, mid-handshake, a
       read in the first cycle after that the abandoned access cannot answer
   * - ``+test=reset_both``
     - both resets at their minimum lengths in each ``clk_ring`` cycle of a
       register write, ending in either order, a read in the first cycle
       after, acknowledged only once the ring side is out of reset
   * - ``+test=shift``
     - random patterns through every chain on the four phases (the shift
       IR workload), ``scan_phase_mark`` after divider releases at several
       offsets, the controller's own shift from every state of its chain
       (no phase edge during it, the main chains' contents kept, and each
       phase's first edge after it as the Bellflower-RS integration notes
       give in section Controller chain)
   * - ``+test=mixed``
     - traffic mixed with random register accesses

Beyond the bench and sign-off at each level, our own scripts cover:

- a scan shift simulation through every chain on the final netlists, with
  the staggered clocks,
- a four-state simulation in which no control output is unknown after
  reset,
- the controller bench (``make bench-tcc``), which shifts the controller's
  chain from every state of its rising-edge flops at every alignment of the
  divider. It checks the phases against a model of the eight flops at
  every ``clk_test`` edge, every unloaded bit including the enables'
  capture, the first phase edge after each shift, and what a loaded 1
  does. It must fail on release 1.1's controller (``make controller-test``)
  and on release 1.2's and two changed copies (``make controller-cases``),
- flat timing of all nine netlists with their parasitics, in every mode at
  SS and FF, which judges the hop across tiles and the paths between
  phases,
- a floorplan check in CI of utilization after the swap, pin sides, chains,
  routing layers and the end channels' crossing count,
- the SLVT share at each level.
