Bellflower-RS interface
=======================

Bellflower-RS is one cluster ring of eight stops. Each stop serves one core
and L3-slice agent through an injection port and an eject port. This note
gives what is seen at the block's ports and registers, fully enough to
verify from. The ring's internal encodings are in the Bellflower-RS
specification, section Ring protocol.

All times are at the ports of ``bf_ring``. A transfer on a valid/ready port
takes place at a rising edge of ``clk_ring`` at which valid and ready are
both high.

Top-level ports
---------------

Agent buses are stop-index major: bit ``b`` of stop ``s`` on a port of width
``W`` per stop is bit ``s*W + b``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_ring``
     - in
     - 1
     - 
     - ring clock, 1.06 GHz
   * - ``clk_reg``
     - in
     - 1
     - 
     - register-port clock, 200 MHz, asynchronous to ``clk_ring``
   * - ``clk_test``
     - in
     - 1
     - 
     - test clock, 400 MHz (100 MHz in the controller's own shift)
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects the shift clocks for every flop
   * - ``ag_inj_valid``
     - in
     - 8
     - ring
     - agent offers a flit
   * - ``ag_inj_ready``
     - out
     - 8
     - ring
     - stop accepts a flit
   * - ``ag_inj_dest``
     - in
     - 8 x 3
     - ring
     - destination stop
   * - ``ag_inj_type``
     - in
     - 8 x 2
     - ring
     - message type, mapped to a class by ``CLASSMAP``
   * - ``ag_inj_payload``
     - in
     - 8 x 128
     - ring
     - payload
   * - ``ag_ej_valid``
     - out
     - 8
     - ring
     - stop presents a flit
   * - ``ag_ej_ready``
     - in
     - 8
     - ring
     - agent takes the flit
   * - ``ag_ej_src``
     - out
     - 8 x 3
     - ring
     - source stop
   * - ``ag_ej_class``
     - out
     - 8 x 1
     - ring
     - class
   * - ``ag_ej_payload``
     - out
     - 8 x 128
     - ring
     - payload
   * - ``pt_in``
     - in
     - 256
     - ring
     - I/O fabric bus into row 0 (west edge)
   * - ``pt_east_out``
     - out
     - 256
     - ring
     - the same bus after four stages (east edge)
   * - ``pt_east_in``
     - in
     - 256
     - ring
     - I/O fabric bus into row 1 (east edge)
   * - ``pt_out``
     - out
     - 256
     - ring
     - the same bus after four stages (west edge)
   * - ``rp_req``
     - in
     - 1
     - reg
     - register request
   * - ``rp_we``
     - in
     - 1
     - reg
     - 1 write, 0 read
   * - ``rp_addr``
     - in
     - 12
     - reg
     - ``[11:8]`` unit (0 to 7 a stop, 8 the top), ``[7:0]`` word
   * - ``rp_wdata``
     - in
     - 32
     - reg
     - write data
   * - ``rp_ack``
     - out
     - 1
     - reg
     - acknowledge
   * - ``rp_rdata``
     - out
     - 32
     - reg
     - read data, valid while ``rp_ack`` is high
   * - ``scan_en``
     - in
     - 4
     - shift
     - scan enable of phase ``p``, for stops ``p`` and ``p+4`` (bit 0 also for the top)
   * - ``scan_in``
     - in
     - 134
     - shift
     - chain inputs: ``[16s+c]`` chain ``c`` of stop ``s``, ``[133:128]`` the top's chains
   * - ``scan_out``
     - out
     - 134
     - shift
     - chain outputs, numbered as ``scan_in``
   * - ``scan_tcc_en``
     - in
     - 1
     - test
     - shifts the test clock controller's chain and stops the four phases, which resume at their own ``clk_test`` edges after it falls
   * - ``scan_tcc_in``
     - in
     - 1
     - test
     - controller chain input, taken on the falling edge of ``clk_test``
   * - ``scan_tcc_out``
     - out
     - 1
     - test
     - controller chain output
   * - ``scan_phase_mark``
     - out
     - 1
     - shift
     - toggles at every rising edge of phase 0 while ``test_mode`` is 1 and ``scan_en[0]`` is 0

Injection port
--------------

The agent of stop ``s`` offers a flit with ``ag_inj_valid``, ``ag_inj_dest``,
``ag_inj_type`` and ``ag_inj_payload``, and holds them until the transfer.
``ag_inj_ready`` is a registered output. It is high while the stop's
injection queue (eight entries) has a free entry, and low while the stop is
in reset.

- The class of the flit is ``CLASSMAP[type]``. A flow is one source, one
  class and one destination.
- A flit whose destination is its own stop is accepted, discarded and sets
  ``STATUS.self_dest``. It is never ejected.
- Flits of one flow are ejected at the destination in the order in which
  they were accepted. Flits of different flows have no order.
- Every accepted flit is ejected exactly once, unless a ring reset comes
  first. A ring reset discards every flit in the block.
- Flits that several agents send to one destination in the same cycle
  belong to different flows, and the order in which they are ejected is
  free.
- A flit accepted around a write to ``CLASSMAP``, or still queued at that
  time, may take the old or the new class.

Eject port
----------

``ag_ej_valid``, ``ag_ej_src``, ``ag_ej_class`` and ``ag_ej_payload`` come from
the eject register. They stay unchanged while valid is high and ready is
low. ``ag_ej_valid`` is low while the stop is in reset.

The agent must never make ``ag_ej_ready`` wait on ``ag_inj_ready``. An
eject port may stall for any time. Flits for a stalled port then wait in
its reorder buffer or circulate on the ring, and at most 9 of them
circulate. Each source can have at most 3 flits for one destination in
flight, so an agent that goes on offering flits for the stalled stop fills
its own injection queue and sees ``ag_inj_ready`` low until that stop
ejects again. Flits between other stops go on flowing at a lower rate
wherever their agents do not offer flits for the stalled stop.

At most one flit leaves an eject port per cycle. When flits of different
flows reach one stop together (one from each direction, or one from the
ring while the buffer holds another that is next in order), the order in
which they are presented is free, and, when the reorder buffer has fewer
than two free entries, either may pass the stop once more and be counted in
``BOUNCE``.

Latency and throughput
----------------------

- Without other traffic, a flit to the next stop in its row (for example 0
  to 1, or 4 to 5) is presented on ``ag_ej_valid`` at most 7 rising edges
  after the edge at which it was accepted.
- Under uniform random traffic, every stop injecting whenever it can, to
  destinations drawn evenly from the other seven stops, with random types and
  payloads and every eject port always ready, each stop accepts at least 0.7
  flits per cycle.
- A stop whose staged flit cannot enter the ring because every passing slot
  is full reserves a slot after ``STARVE.limit`` cycles. Its wait is
  therefore bounded while any flit on the ring can be delivered.

Pass-through bus
----------------

``pt_east_out`` is ``pt_in`` delayed by four ``clk_ring`` cycles, and
``pt_out`` is ``pt_east_in`` delayed by four. The stages have no reset and
no enable. The I/O fabric makes the turn between ``pt_east_out`` and
``pt_east_in`` outside the block.

Register port
-------------

The port runs a four-phase handshake on ``clk_reg``:

#. The requester drives ``rp_we``, ``rp_addr`` and ``rp_wdata`` and raises
   ``rp_req``. It holds all four until ``rp_ack`` is high.
#. The block performs the access and raises ``rp_ack``. For a read,
   ``rp_rdata`` is valid while ``rp_ack`` is high.
#. The requester lowers ``rp_req``.
#. The block lowers ``rp_ack``. The requester may raise ``rp_req`` right
   after the ``clk_reg`` edge at which it samples ``rp_ack`` low.

An access takes about 21 ``clk_ring`` cycles (18 for a top register) and 6
``clk_reg`` cycles.
Accesses are one at a time, so two requests never meet. Reads of unused
words give 0, and writes to them and to read-only words are ignored. Bits that
the tables do not name read 0, and writes to them are ignored. An
address with ``[11:8]`` above 8 is acknowledged, reads 0 and writes
nothing.

A write meets the ring's own updates of the same register only for
``STATUS`` and the top's counters. In a cycle with both, the write is
applied after the update:

- a write to a counter in the cycle of an increment loads the written
  value,
- a clear through ``COUNT_CTRL`` in the cycle of an increment leaves every
  counter at 0,
- writing 1 to ``STATUS.self_dest`` in the cycle in which a self-addressed
  flit sets it leaves the bit at 0.

A read in the cycle of an update may return the value from before or
after it. A write to ``ARB``, ``FILTER``, ``CLASSMAP`` or
``STARVE`` acts on the stop's decisions no later than 8 ``clk_ring`` cycles
after ``rp_ack`` rises, and the exact cycle is free.

Stop registers (``rp_addr[11:8]`` = stop number)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Access
     - Bits
     - Reset
   * - 0x00
     - ``ID``
     - RO
     - ``[2:0]`` stop number, ``[7:4]`` reorder depth, ``[11:8]`` credits K per destination
     - 
   * - 0x01
     - ``ARB``
     - RW
     - ``[3:0]`` weight_hop, ``[7:4]`` weight_est, ``[11:8]`` margin
     - 0x211
   * - 0x02
     - ``FILTER``
     - RW
     - ``[1:0]`` filter shift, ``[7:4]`` decay shift (an idle entry loses 1 every 2^shift cycles)
     - 0x42
   * - 0x03
     - ``CLASSMAP``
     - RW
     - ``[3:0]`` class of types 0 to 3
     - 0xC
   * - 0x04
     - ``STARVE``
     - RW
     - ``[5:0]`` limit: cycles a staged flit or message waits before it reserves a slot (0 reads as 1)
     - 0x10
   * - 0x05
     - ``STATUS``
     - RW1C
     - ``[0]`` self_dest
     - 0
   * - 0x10 to 0x1F
     - ``EST``
     - RO
     - ``[3:0]`` estimate table entry: word ``0x10 + 2*stop + dir`` (dir 0 clockwise)
     - 0

``STATUS.self_dest`` is set at the ``clk_ring`` edge after the one that
accepts the flit.

Top registers (``rp_addr[11:8]`` = 8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Access
     - Meaning
   * - 0x00 to 0x07
     - ``INJECT[s]``
     - RW
     - flits accepted at stop ``s`` (32 bits, wraps)
   * - 0x08 to 0x0F
     - ``EJECT[s]``
     - RW
     - flits ejected at stop ``s``
   * - 0x10 to 0x17
     - ``REVERSE[s]``
     - RW
     - reversal grants taken by flows of source ``s``
   * - 0x18 to 0x1F
     - ``BOUNCE[s]``
     - RW
     - flits for stop ``s`` that could not be taken off and passed it, both directions (two in one cycle count two)
   * - 0x20
     - ``COUNT_CTRL``
     - RW
     - ``[0]`` enable (reset 1). Writing 1 to ``[1]`` clears every counter.

A counter counts a transfer or an event at the ``clk_ring`` edge after it.
A write to a counter loads it. Counters reset to 0.

Clocks and test
---------------

``test_mode`` selects for each flop either its functional clock or one of
four 100 MHz shift phases, made at the top from ``clk_test``. Phase ``p``
rises ``2.5 * p`` ns after phase 0, and phase ``p`` clocks stops ``p`` and
``p+4``. The top's ring-clock flops and register-port flops take phase 0.

After every release of the divider's reset, the tester finds phase 0 from
``scan_phase_mark``, which toggles at each rising edge of phase 0 while
``test_mode`` is 1 and ``scan_en[0]`` is 0. The tester aligns its 10 ns
cycle to it before it shifts. Within each cycle the phases capture in the
order 0, 1, 2, 3.

The controller's chain holds eight flops. From ``scan_tcc_in`` to
``scan_tcc_out`` they are:

.. list-table::
   :header-rows: 1

   * - Position
     - Flop
     - Edge of ``clk_test``
   * - 0 to 3
     - ``phase_en[0]`` to ``phase_en[3]``
     - falling
   * - 4, 5
     - ``stage1``, ``stage2`` of the divider's reset synchronizer
     - rising
   * - 6, 7
     - ``divider[0]``, ``divider[1]``
     - rising

One ``clk_test`` period shifts the chain by one bit. ``scan_tcc_in`` is
taken on the falling edge and ``scan_tcc_out`` changes after the rising
edge, so the bit shifted in at period ``j`` reaches ``scan_tcc_out`` after
the rising edge of period ``j + 7``, as on an eight-flop chain of rising-edge
flops, and the tester strobes it before the rising edge of period ``j + 8``. After a full load the first bit
shifted in sits in ``divider[1]`` and the last in ``phase_en[0]``. The
tester shifts the chain as follows:

#. Stop ``clk_test`` low after a falling edge. Raise ``scan_tcc_en`` and
   set ``scan_en[3:0]`` to 0 while it is stopped, at least 1 ns from either
   ``clk_test`` edge.
#. Restart ``clk_test`` at 100 MHz with a rising edge and shift at 10 ns
   per bit, at least four bits. The last four bits are 0, because they are
   left in the enables.
#. Stop ``clk_test`` low after the last falling edge and lower
   ``scan_tcc_en`` while it is stopped, again at least 1 ns from either
   edge.
#. Restart ``clk_test`` at 400 MHz with a rising edge.

``scan_tcc_en`` and ``scan_en[3:0]`` change only while ``clk_test`` is
stopped low, because no timing mode checks ``scan_tcc_en``. Raising
``scan_tcc_en`` brings every high phase low at once, after it has been high
for at least half a ``clk_test`` period, and with the enables at 0 lowering
it raises no phase. No phase rises while ``clk_test`` is stopped, so the
order of ``scan_en`` and ``scan_tcc_en`` at entry and exit is free.

While ``scan_tcc_en`` is high every phase is low, so a shift of the
controller's chain leaves the other chains as they were. After
``scan_tcc_en`` falls, each phase resumes at a rising edge of ``clk_test``
in its own slot, with full high and low times and never together with
another phase. The first phase rises at the second or third ``clk_test``
edge after the fall, as the bits shifted in determine. The tester then
aligns to ``scan_phase_mark`` again or derives the alignment from those
bits, and need not reload the other chains. The Bellflower-RS integration
notes, section Controller chain, give the first edge for every state of
the chain.

A 1 left in an enable breaks this. The phase rises as soon as
``scan_tcc_en`` falls if the divider holds it high, and one ``clk_test``
edge ahead of its slot if the divider raises it at the first edge.

The next controller shift unloads what the enables captured. An enable
reads 1 once its phase has been low at a falling edge of ``clk_test`` with
the divider out of reset, so a shift after the phases have run unloads
four 1 bits at positions 3 to 0 (the fifth to eighth bits out), and a
shift while the divider is in reset unloads four 0 bits.

Resets
------

Both reset inputs are asynchronous to every clock. Each is synchronized
into the domain that it clears. Every flop that has a reset resets
synchronously, so its clock must run while the reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
     - What it leaves
   * - ``rst_ring_n``
     - 32 ns
     - every stop (queues, ring stages, buffers, estimates, registers), the
       wrap-around registers, the counters, the register port's ring side,
       the test clock divider
     - the register port's ``clk_reg`` side, the pass-through stages
   * - ``rst_reg_n``
     - 40 ns, and at least 16 ``clk_ring`` cycles
     - the register port's ``clk_reg`` side
     - everything on the ring clock

Ring reset alone:

- Flits in the block are lost. ``ag_inj_ready`` and ``ag_ej_valid`` are low
  from at most 4 ``clk_ring`` edges after ``rst_ring_n`` falls until at most
  8 edges after it rises.
- An access in flight on the register port is held: ``rp_ack`` does not
  rise until the ring side is out of reset. The access is then performed,
  so a write may take effect twice and the second time lands on reset
  values.
- An access that the ring side had finished before the reset reached it
  can still be acknowledged up to 4 ``clk_ring`` cycles and 2 ``clk_reg``
  cycles after ``rst_ring_n`` falls, which is within 3 ``clk_reg`` cycles
  at the specification's clocks. Its write is then lost with the reset and
  is not performed again.

Register-port reset alone:

- ``rp_ack`` and ``rp_rdata`` are 0. An access in flight is abandoned. A
  write may or may not have taken effect. A request raised in the first
  cycle after the reset ends is acknowledged once the ring side has
  finished the abandoned access.
- The ring carries traffic throughout.

Both resets together:

- Each clears what the table gives. A write in flight may or may not take
  effect, and the order in which the two resets end is free. A request
  raised after ``rst_reg_n`` ends is acknowledged once the ring side is out
  of reset.

Minimum lengths
~~~~~~~~~~~~~~~

The block has no glitch filter on either reset. A synchronizer passes on
every edge at which its first flop sees the input low, so the domain behind
it stays in reset for as many edges as the pulse spans. The ring side's
flops see it three ``clk_ring`` edges later (two synchronizer flops and one
flop at the top or at each tile's inner edge), and the register port's
``clk_reg`` side two edges later. A pulse that changes inside the first
flop's sampling window can leave that flop metastable, and the second flop
resolves it to either value, so an edge at either end of the pulse may or
may not count. A pulse shorter than the minimum is seen at fewer edges or
at none. One edge clears every flop that has a reset, and the minimums below
come from the register port's handshake, which crosses between the clocks.
We count edges in both clocks of the handshake and give the times at the
specification's clocks: ``clk_ring`` 943 ps, ``clk_reg`` 5 ns and
``clk_test`` 2.5 ns.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it must clear or hold off
     - Edges of reset
   * - ``rst_ring_n``
     - every flop with a reset on the ring side
     - 1 ``clk_ring``
   * - 
     - the reserved bits of the ring slots, which have no reset and are
       driven low by a stop in reset once its starvation state is cleared
     - 2 ``clk_ring``
   * - 
     - the divider, through its own two synchronizer flops
     - 1 ``clk_test`` (2.5 ns)
   * - 
     - a second run of an acknowledged access
     - 2 ``clk_reg`` and 3 ``clk_ring`` (12.8 ns)
   * - ``rst_reg_n``
     - ``rp_ack``, ``rp_rdata`` and the held request
     - 1 ``clk_reg``
   * - 
     - the end of an abandoned access meeting the next request, register-port
       reset alone
     - 2 ``clk_reg`` (10 ns), and 16 ``clk_ring``
   * - 
     - the same with both resets together
     - 3 ``clk_reg`` (15 ns), and 16 ``clk_ring``

The ring reset clears the ring side's done flag at its first edge. The
``clk_reg`` side may have sampled the flag just before. It then drops its
request two ``clk_reg`` edges later, and the ring side sees the drop two or
three ``clk_ring`` edges after that, three when the synchronizer's first
flop goes metastable. A ring side that left reset before then would run the
acknowledged access once more, and the end of that run could acknowledge
the requester's next request with the old read data, without performing
it. The ring side must therefore stay in reset for 2 ``clk_reg`` cycles and
3 ``clk_ring`` cycles, which is 2 x 5 ns + 3 x 0.943 ns = 12.8 ns or 13.6
edges at the specification's clocks, so 14.

The register-port reset leaves the ring side running, so an access that the
``clk_reg`` side took in its last cycle before the reset runs to the end.
That request is high for at least one ``clk_reg`` cycle, which the ring side
always sees. The ring side launches it at most 4 ``clk_ring`` edges after it
rises, a stop register's access comes back 11 edges later, and the done
flag rises and falls on the next two edges, 17 ``clk_ring`` edges in all.
The ``clk_reg`` side takes a new request as soon as its copy of the done
flag is low, so a request raised in the first cycle after the reset must
not reach the ring side before then. At the specification's clocks that
needs 2 ``clk_reg`` edges of reset with 0.85 ns to spare. With both resets,
a ring reset that ends first can let the ring side launch the abandoned
access once more, up to 3 ``clk_ring`` edges after the register port's side
entered reset, and the same count then needs 3 ``clk_reg`` edges with
1.8 ns to spare. At a slower ring clock the ring side's edges bind. The new
request takes one ``clk_reg`` cycle to be raised and two ``clk_ring`` edges
through the ring side's synchronizer, so a reset of 16 ``clk_ring`` cycles
covers the 17 edges with a cycle of each clock to spare for the sampling
windows. With both resets the relaunched access ends at most 16 ``clk_ring``
edges after the register port's side entered reset, which the same 16
cycles cover.

.. list-table::
   :header-rows: 1

   * - Reset
     - Derived minimum
     - Stated minimum
     - Margin
   * - ``rst_ring_n``
     - 2 ``clk_reg`` and 3 ``clk_ring`` cycles, 14 ``clk_ring`` edges
       (13.2 ns), and the first flop's sampling window
     - 32 ns, 33 edges
     - 19 edges, 18.8 ns
   * - ``rst_reg_n``
     - 3 ``clk_reg`` edges (15 ns) and 16 ``clk_ring`` cycles (15.1 ns), and
       the first flop's sampling window
     - 40 ns, 8 edges, and at least 16 ``clk_ring`` cycles
     - 5 edges, 25 ns

We keep the stated figures, which give each reset more than twice the
derived time at the specification's clocks and are what the integration
notes, the testbench and the four-state simulation use. For a ring clock
slowed to 5.5 ns the ring reset's 32 ns still covers its 2 ``clk_reg`` and
3 ``clk_ring`` cycles (26.5 ns). The register-port reset's 40 ns covers 16
``clk_ring`` cycles only up to a ring clock of 2.5 ns, and beyond that the
16 cycles set its length. The testbench's reset runs hold both resets at
the stated figures. At shorter pulses they fail where
the table predicts, except that the simulator has no metastable flop and
so finds the ring reset's limit one edge lower (runs record 020).

In shift and capture the ring reset serves the divider, and it needs one
``clk_test`` edge. Phase 0 does not rise while the divider is in reset, so
the ring side and the register port take their state from the chains. All
four phases are low from half a ``clk_test`` period before that edge until
the release, and phase 0 first rises two ``clk_test`` edges after the edge
at which the first synchronizer flop takes the release. In test mode a ring
reset can also clear the ring side at the first phase-0 edge after the
release, if phase 0 rises with ``scan_en[0]`` low before the phases stop,
so the tester reloads every chain after a ring reset.

A ring reset around a shift follows these rules:

- During a controller shift the divider's synchronizer shifts the
  controller's chain instead of sampling ``rst_ring_n``, which then does
  not reach the divider.
- To reset the divider at the end of a controller shift, ``rst_ring_n``
  stays low for at least two rising edges of ``clk_test`` after
  ``scan_tcc_en`` falls. ``stage1`` samples it only from the first of
  them, and a reset that it sees at one edge only resets the divider but
  can raise phase 0 again 1.5 ``clk_test`` periods after it fell.
- A ring reset during a shift of the main chains stops all four phases and
  restarts them at phase 0 after the release, at an edge that depends on
  the release's timing. The shift is lost. The tester aligns to
  ``scan_phase_mark`` again, which toggles only while ``scan_en[0]`` is
  low and so costs a capture cycle, and then reloads every chain.
