Bellflower-RS specification
===========================

Stop tile ports
---------------

The tile ``bf_tile`` is placed eight times. Edges are named in the tile's
own frame: west and east carry the ring and the pass-through bus, the outer
edge (north) the agent port, and the inner edge (south) clock, reset,
configuration and scan. Each east pin sits at the height of its west
partner.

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
     - 1, 12, 12
     - scan; ``scan_out`` is tied low in the RTL and driven by the chains after insertion

Configuration bus timing: ``cfg_valid`` is high for one cycle. The tile
registers the bus at its edge, performs the access in the next cycle and
loads ``cfg_rdata``, which holds its value until the next read. The top
samples ``cfg_rdata`` three cycles after it raised ``cfg_valid``. Event
pulses are high for one cycle per event. ``ev_bounce_cw`` and
``ev_bounce_ccw`` count flits for this stop that pass it on the clockwise and
counterclockwise ring. ``ev_reverse`` is high in the cycle in which a flow of
this stop takes a reversal grant.

Ring protocol
-------------

Slots
~~~~~

Each direction is a ring of slots that move one stop per ``clk_ring``
cycle, and two cycles across each wrap-around link (3 to 4 and 7 to 0
clockwise, and back). Clockwise is the direction of rising stop numbers.
A slot holds a data flit (``valid``, ``flit``), a message (``msg``) and two
reservation fields (``rsv`` for the data half and ``mrsv`` for the message
half). The two halves are filled and emptied independently.

Flit, 152 bits: ``flit[127:0]`` payload, ``flit[151:128]`` header:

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

Message, 15 bits: ``[14:12]`` kind, ``[11:9]`` from, ``[8:6]`` to, ``[5]``
class, ``[4:0]`` value. Kinds: 0 none, 1 credit return (value = credits
returned, 1 to K), 2 reversal request, 3 grant, 4 retry, 5 switch (value =
first sequence number sent the new way).

Reservation, 4 bits: ``[3]`` reserved, ``[2:0]`` the stop that holds it.

Flow state
~~~~~~~~~~

- Sequence numbers count per destination, source and class, from 0 after
  reset.
- Each source holds K end-to-end credits for each destination, shared by
  both classes. It spends one when a flit is staged and gets it back in a
  credit-return message when the destination moves the flit into its eject
  register. With 7 sources, K credits and a reorder buffer of D entries,
  at most ``7K - D - 1`` flits for one destination circulate. K is the
  largest value that keeps this under 10 (one direction's slot count) and
  meets 0.7 flits per stop per cycle in the reference model.
- Each flow has a direction, held at the source. A flow whose source holds
  all K credits for its destination has no flit in flight, and it takes
  the cheaper direction at once, without the reversal protocol.

Direction choice
~~~~~~~~~~~~~~~~

Cost of direction ``d`` from source ``s`` to destination ``t`` is
``weight_hop * cycles + weight_est * sum(est[k][d])`` over the stops ``k``
that the flit leaves on the way, ``s`` included and ``t`` excluded. The
four opposite pairs tie at 5 cycles. On a tie a flow takes clockwise from
an even source and counterclockwise from an odd one. A busy flow asks to
reverse only when the other direction is cheaper by more than ``margin``.

Reversal
~~~~~~~~

#. The source sends a reversal request to the destination, in the flow's
   current direction, and sends no second request for the flow until it has
   an answer.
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
   flow's expected sequence number equals ``m`` (at once if it already
   does).

Messages are never refused. Credit returns owed to a source are counted in
the destination and sent as one message with the count. Answers owed are
held in a table of one entry per flow.

Ejection
~~~~~~~~

A data slot whose ``dest`` is this stop is taken off the ring if the reorder
buffer has two or more free entries (a registered flag), or if the flit is
the next in order for its flow and the eject register is free. Otherwise it
passes and returns after one loop (a bounce, counted). The pass/inject
select reads only the destination compare, the free flag, the reservation
compare and the staging register's valid bit. The in-order test gates only
the outgoing valid bit and the buffer and eject write enables, so a slot
freed by the in-order bypass leaves empty. The eject register is loaded
with the flit that is next in order for its flow, from the buffer or from
the ring.

Injection
~~~~~~~~~

The injection queue holds eight flits. Each direction has a staging
register, refilled with the oldest queued flit bound that way whose source
holds a credit for its destination. Up to two flits leave a stop per cycle,
one a direction. A staged flit enters a passing slot whose data half is
empty, or is being taken off at this stop by the destination compare, and
whose reservation is clear or this stop's own.

Slot reservation
~~~~~~~~~~~~~~~~

When a staged flit has waited ``STARVE.limit`` cycles, the stop marks the
next passing slot whose data half is full and whose ``rsv`` is clear, with
its own number. The mark travels with the slot. Once the slot's data half
is empty, only the marking stop may fill it. The marking stop clears the
mark when it fills the slot, or when the slot returns empty and the stop
has nothing staged. A stop holds at most one mark per direction. The
message half has the same rule with ``mrsv``, for a message that has waited
``STARVE.limit`` cycles.

Estimates
~~~~~~~~~

A stop's occupancy ``occ`` in a direction is the number of the last 15
cycles in which its outgoing data slot in that direction was full. Every
flit that a stop drives carries the stop's ``occ`` and one entry of its
estimate table in the relay field, the entries taken in turn. The table has
16 entries (stop by direction) and starts at zero. A stop's own entries are
its own ``occ``. Every valid flit that arrives updates the entry of the stop
that drove it and the entry named in its relay field:
``est += (field - est) >>> shift``, rounding towards the field. An entry
that no field has updated for ``2^decay`` cycles loses one, down to zero.
