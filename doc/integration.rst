Bellflower-RS integration notes
===============================

The block ``bf_ring`` is one cluster ring, and the chip places four. Each
copy connects eight core and L3-slice agents, one segment of the I/O
fabric's 256-bit bus, one register port, three clocks, two resets, the
tester's scan ports and the bump array above it. Port names, widths and
the register map are in the Bellflower-RS interface. These notes give what
the chip must supply and what it gets back.

Agents
------

Stops 0 to 3 sit in the north row and stops 4 to 7 in the south row, and
each agent port is on the block's edge directly beside its own stop. The
agent ports are timed 425 ps in and out against ``clk_ring``.

Every agent must follow one rule: ``ag_ej_ready`` never waits on
``ag_inj_ready``. An eject port may stall for any time, and flits for it
then wait in its reorder buffer or circulate on the ring. The end-to-end
credits keep enough of each ring direction free that traffic between other
stops goes on. An agent that keeps offering flits for a stalled stop holds
its own injection port until that stop ejects again, so agents should hold
back traffic for a destination that does not drain. An agent that stops
ejecting until it can inject again closes a loop through the ring and
deadlocks it.

Other points the agent design must allow for:

- A flit addressed to its own stop is accepted and dropped, and sets
  ``STATUS.self_dest``.
- Order holds within a flow (source, class, destination) only. Flits of
  different flows, including two that reach one stop in the same cycle, may
  be ejected in either order.
- ``ag_inj_ready`` is low while the stop's eight-entry queue is full. Flits
  wait in the queue while their source has no credit left for their
  destination, so an agent that keeps injecting to a stalled destination
  can see long runs of ready low.

I/O fabric bus
--------------

The bus crosses the block twice. It enters at ``pt_in`` on the west edge,
passes one stage in each of stops 0 to 3 and leaves at ``pt_east_out`` on
the east edge, four ``clk_ring`` cycles later. It enters again at
``pt_east_in`` on the east edge, passes stops 4 to 7 and leaves at
``pt_out`` on the west edge, again four cycles later.

The fabric makes the turn between ``pt_east_out`` and ``pt_east_in``
outside the block, with whatever pipeline its own timing needs. We moved the
turn out because the block's east end channel has room for the ring's
U-turn only. The block has no path between the two east ports, so the
fabric owns that connection and its timing. All four bus ports are timed
470 ps in and out against ``clk_ring``.

The bus stages have no reset and no enable. After power-up or a ring reset
the bus carries whatever was last clocked in, so the fabric must qualify
its data with its own valid bits.

Register port
-------------

The port is a four-phase request and acknowledge on ``clk_reg``, 12-bit
address and 32-bit data, timed 2.0 ns in and out. One access takes about
12 ``clk_ring`` cycles and 6 ``clk_reg`` cycles. The requester holds its
address, data and ``rp_we`` until ``rp_ack`` rises, and raises the next
request only after it sees ``rp_ack`` low.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Needed in
     - Relation
   * - ``clk_ring``
     - 0.943 ns (1.06 GHz)
     - function
     - asynchronous to ``clk_reg``
   * - ``clk_reg``
     - 5.0 ns (200 MHz)
     - function
     - asynchronous to ``clk_ring``
   * - ``clk_test``
     - 2.5 ns (400 MHz), 10 ns in the controller's own shift
     - shift, capture, controller shift
     - tester clock

The block is timed with ``clk_test`` running in function as well, because
the divider keeps running there. Holding ``clk_test`` low in function is
also safe, since no functional flop takes a shift phase while ``test_mode``
is 0. Every clock must run while the reset of its domain is low, because
all flops reset synchronously.

``test_mode`` is static. The clock muxes are plain AO22 gates and can
glitch when it changes, so the chip changes it only while ``rst_ring_n``
and ``rst_reg_n`` are both low.

Resets
------

Both resets are asynchronous inputs, active low, and may be asserted and
released at any time relative to any clock. Each is synchronized inside
into the domain it clears.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Cycles this covers
   * - ``rst_ring_n``
     - 32 ns
     - 33 ``clk_ring`` cycles, 12 ``clk_test`` cycles
   * - ``rst_reg_n``
     - 40 ns
     - 8 ``clk_reg`` cycles

While the ring reset is low, every agent sees ``ag_inj_ready`` and
``ag_ej_valid`` low from at most 4 ``clk_ring`` edges after the fall until at
most 8 edges after the rise. The ring carries on through a register-port
reset alone, and the register port holds an access through a ring reset
alone. The Bellflower-RS interface, section Resets, gives the exact
outcome of each.

Test sequence
-------------

The tester drives ``clk_test`` and the scan ports. In test mode the block
divides ``clk_test`` into four 100 MHz phases, 2.5 ns apart. Phase ``p``
clocks stops ``p`` and ``p+4``, and phase 0 also clocks the top's own flops.
Every scan port is timed 4 ns in and out against its own phase.

#. Hold both resets low, set ``test_mode`` to 1 and ``scan_tcc_en``,
   ``scan_en[3:0]`` to 0, and run ``clk_test`` at 400 MHz.
#. Release ``rst_ring_n`` and ``rst_reg_n`` after their minimum times. The
   ring reset also resets the divider, through its synchronizer on
   ``clk_test``.
#. With ``scan_en[0]`` low, watch ``scan_phase_mark``. It toggles at every
   rising edge of phase 0, and the tester aligns its 10 ns cycle to it.
   The divider's release can fall on any of four ``clk_test`` edges, so
   this step is needed after every divider reset.
#. Shift with ``scan_en[3:0]`` high. Each chain holds at most 400 flops,
   so 400 cycles of 10 ns load every chain. ``scan_in[16s+c]`` and
   ``scan_out[16s+c]`` are chain ``c`` of stop ``s`` on phase ``s mod 4``,
   and ``scan_in[133:128]`` and ``scan_out[133:128]`` are the top's chains
   on phase 0.
#. Capture with ``scan_en[3:0]`` low for one 10 ns cycle. The phases
   capture in the order 0, 1, 2, 3 within the cycle, and the chain
   description states this order.
#. Shift out, loading the next pattern at the same time.

In test mode the ring reset does not initialize the flops. While the
divider is in reset the four phases stand still, so no synchronous reset
is clocked in, and every flop takes its state from the shift instead.

The test clock controller has its own chain of four flops (the divider and
its reset synchronizer). To shift it, run ``clk_test`` at 100 MHz and hold
``scan_tcc_en`` high, which stops all four phases, and use ``scan_tcc_in``
and ``scan_tcc_out``. Whatever is shifted in becomes the divider's state,
so the tester either resets the divider or aligns to ``scan_phase_mark``
again before the next shift of the main chains.

Power
-----

The block takes its supply from a bump array at 50 um pitch over its whole
area, VDD and VSS alternating. The top's M9 straps lie under the bumps and
its M8 straps join the tiles' M6 grid through stacked vias. The chip's
bump plan must keep the block's pitch and the alternation of the two
supplies.

The block is signed off for a static drop of at most 3% per rail at 1.25
times the power of two workloads (the functional sustained run and the
shift run), which is 2.4% at the workloads' own power. That share is used
up inside the block, 0.6% in each tile and 1.8% at the top, and is
measured from the bumps as ideal sources. Drop in the package and the bumps
is outside it.

Hand-off views
--------------

``make handoff`` collects the views into ``build/handoff`` from the layout
flow and from each level's functional sign-off run. The top has no LEF or
Liberty view of its own, since it is the block's top; its GDS is the hold
ECO's layout with the tiles merged.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Per
   * - GDS
     - ``bf_tile``, ``bf_ring`` (tiles merged)
     -
   * - LEF abstract (edge band closed at the pins' stubs only)
     - ``bf_tile``
     -
   * - Liberty timing model, written one corner a session from the SDC
       without its driving cells
     - ``bf_tile``
     - corner (slow, typical, fast)
   * - Mean clock arrival at the registers, from the clock pin, in ps
       (``bf_tile_CORNER.latency``), which the top's tree balance reads
     - ``bf_tile``
     - corner
   * - Routed netlist with scan
     - ``bf_tile``, ``bf_ring``
     -
   * - SPEF
     - ``bf_tile``, ``bf_ring``
     - corner (SS, TT, FF)
   * - SDC
     - ``bf_ring`` (func, shift, capture, tcc_shift), ``bf_tile`` (func,
       shift, capture)
     - mode
   * - Pin order
     - ``bf_tile``, ``bf_ring``
     - edge
   * - Chain description
     - ``bf_ring`` with its tiles
     - chain

The chain description lists, for each chain, its scan-in and scan-out
ports, its phase, its length, its inversion parity (the scan flops have an
inverting output) and any lockup latch, followed by the controller's chain
and the capture order.
