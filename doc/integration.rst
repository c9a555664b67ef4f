Bellflower-RS integration notes
===============================

The block ``bf_ring`` is one cluster ring, and the chip places four. Each
copy connects eight core and L3-slice agents, one segment of the I/O
fabric's 256-bit bus, one register port, three clocks, two resets, the
tester's scan ports and the bump array above it. Port names, widths and the
register map are in the Bellflower-RS interface. These notes give what the
chip team needs to place, supply, time and test the block. Figures from the
layout come from the top's layout built at ``d7b9725`` after its hold ECO
and its whole sign-off run at ``f42899e`` (runs record 012).

Outline and pins
----------------

The block is placed as one hard macro of 371.088 x 205.74 um
(76,347.6 um2). It uses every layer from M1 to M9 inside its outline, and
M8 and M9 carry its supply over the whole area, so the chip routes nothing
across it. Stops 0 to 3 sit in the north row from west to east, and stops 4
to 7 in the south row from east to west. The south row spans y = 2.97 to
96.93 um and the north row y = 108.81 to 202.77 um, with the channel
between the rows in between.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position
   * - agent ports of stops 0 to 3
     - north
     - M5
     - over their own tile, each at the x of its tile pin
   * - agent ports of stops 4 to 7
     - south
     - M5
     - under their own tile
   * - ``scan_in[16s+c]``, ``scan_out[16s+c]`` of stop ``s``
     - north (stops 0 to 3), south (stops 4 to 7)
     - M7
     - beside the stop's agent port
   * - ``pt_in``, ``pt_out``
     - west
     - M4, M6
     - at the height of the north row's (``pt_in``) and the south row's
       (``pt_out``) pass-through pins
   * - ``pt_east_out``, ``pt_east_in``
     - east
     - M4, M6
     - at the height of the north row's (``pt_east_out``) and the south
       row's (``pt_east_in``) pass-through pins
   * - clocks, resets, ``test_mode``, ``scan_en``, ``scan_tcc_*``,
       ``scan_phase_mark``, ``scan_in[130:128]``, ``scan_out[130:128]``
     - west
     - M4 and M6 in turn
     - spread over the channel between the rows (y = 96.93 to 108.81 um)
   * - ``rp_*``, ``scan_in[133:131]``, ``scan_out[133:131]``
     - east
     - M4 and M6 in turn
     - spread over the channel between the rows

Every port but the three clocks has a buffer of the block's own beside its
pin. The pin order, with the clock and budget of each port, is among the
hand-off views.

Supply
------

The block takes VDD and VSS from 28 bumps at 50 um pitch, seven columns of
four, in which the two nets alternate along each column and each row. The
bumps land on the top's M9 straps. Each 16 um pad feeds the three M9
straps of its own net under it (1.6 um wide at a 2.7 um step, VSS and VDD
in turn), and the M8 straps join the tiles' M6 grid through stacked vias.

.. list-table::
   :header-rows: 1

   * - Bump centers (um)
     - Net
   * - x = 25 + 50i (i = 0 to 6), y = 28.68 + 50j (j = 0 to 3), i + j even
     - VDD
   * - the same grid, i + j odd
     - VSS

The chip's bump plan must keep these positions, since the M9 straps and
the IR analysis are built on them. The block is signed off for a static drop of at most 3% per rail at 1.25 times
the power of two workloads (the functional sustained run and the shift
run), which is 2.4% at the workloads' own power. That share is used up
inside the block, 0.6% in each tile and 1.8% at the top, and is measured
from the bumps as ideal sources. Drop in the package and the bumps is
outside it. The functional workload draws 96.8 mW at the typical corner,
86.7 mW of it in the tiles.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Runs in
     - Relation
   * - ``clk_ring``
     - 0.943 ns (1.06 GHz)
     - func
     - asynchronous to ``clk_reg``
   * - ``clk_reg``
     - 5.0 ns (200 MHz)
     - func
     - asynchronous to ``clk_ring``
   * - ``clk_test``
     - 2.5 ns (400 MHz), 10 ns in ``tcc_shift``
     - every mode
     - tester clock, source of the four phases
   * - ``clk_sh0`` to ``clk_sh3`` (inside the block)
     - 10 ns
     - shift, capture
     - ``clk_test`` divided by four. Phase ``p`` rises one ``clk_test``
       period (2.5 ns) after phase ``p-1`` and is high for 5 ns.

In function the clock muxes pass ``clk_ring`` to the tiles and the top's
ring logic and ``clk_reg`` to the register port's requester side. The two
meet only in the register port's handshake, through two-flop
synchronizers. In shift and capture, phase ``p`` clocks stops ``p`` and
``p+4``, and phase 0 also clocks all of the top's own flops, the register
port included. ``clk_test`` also clocks the divider, its reset
synchronizer and, on its falling edge, the four phase enables. The block is
timed with ``clk_test`` running in function, because the divider runs
there. Holding ``clk_test`` low in function is also safe, since no
functional flop takes a shift phase while ``test_mode`` is 0.

``test_mode`` is static. The clock muxes are plain AO22 gates and can
glitch when it changes, so the chip changes it only while ``rst_ring_n``
and ``rst_reg_n`` are both low.

The mean clock arrival at the top's registers, from the clock port, is the
reference of the port budgets below:

.. list-table::
   :header-rows: 1

   * - Clock at the top's registers
     - SS (ns)
     - TT (ns)
     - FF (ns)
   * - ``clk_ring`` (func)
     - 0.364
     - 0.275
     - 0.224
   * - ``clk_reg`` (func)
     - 0.354
     - 0.269
     - 0.220
   * - phase 0 from ``clk_test`` (shift, capture)
     - 0.626
     - 0.448
     - 0.350

The top's tree delays each tile's clock pin until the tile's own registers
lie within half a clock buffer of the ring clock's mean arrival at the
top's registers.

Port timing
-----------

A budget is an external delay counted from the mean clock arrival at the
registers behind the port, with a minimum of 0. An input may change no
earlier than that arrival and settles at most the budget after it. An
output holds until that arrival and is valid at the budget before the next
one. Inputs are assumed to be driven by a BUFx2 and the clock ports by a
BUFx4, and each output loads 4 fF. Every clock has 30 ps of setup and 8 ps
of hold uncertainty, and cells and wires are derated by 5%. The budgets of
each mode are set by the mode's constraints, ``bf_ring_func.sdc`` with
``bf_ring.sdc`` and ``bf_ring_func_crossings.sdc`` for function,
``bf_ring_shift.sdc``, ``bf_ring_capture.sdc`` (both through
``bf_ring_test.tcl``) and ``bf_ring_tcc_shift.sdc``, as the top's sign-off
configuration lists them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - In / out
     - Counted from
   * - ``ag_*``
     - func
     - 425 / 425 ps
     - ``clk_ring`` at the top's registers
   * - ``pt_*``
     - func
     - 470 / 470 ps
     - ``clk_ring`` at the top's registers
   * - ``rp_*``
     - func
     - 2.0 / 2.0 ns
     - ``clk_reg`` at the top's registers
   * - ``scan_in``, ``scan_out``, ``scan_phase_mark`` (idle)
     - func
     - 283 / 377 ps
     - ``clk_ring`` at the top's registers
   * - ``scan_tcc_in``, ``scan_tcc_out``
     - func
     - 1.0 / 1.0 ns
     - ``clk_test`` at the divider
   * - ``scan_en``, ``scan_tcc_en``, ``test_mode``
     - func
     - held at 0
     - 
   * - agent and scan ports of stops 0 and 4, ``scan_en[0]``
     - shift, capture
     - 4 / 4 ns
     - phase 0 at the top's registers
   * - agent and scan ports of stops 1 to 3 and 5 to 7, ``scan_en[1]`` to
       ``scan_en[3]``
     - shift, capture
     - 4 / 4 ns
     - the clock pin of the port's own tile, on its phase (the tile's agent
       inputs hold from the tile's registers, see below)
   * - ``pt_in``, ``pt_east_in``
     - shift, capture
     - 4 ns in
     - phase 0 at the top's registers
   * - ``pt_out``, ``pt_east_out``
     - shift, capture
     - 4 ns out
     - phase 3 at its phase gate, since no register of the top runs on it
   * - ``rp_*``, ``scan_in[133:128]``, ``scan_out[133:128]``,
       ``scan_phase_mark``
     - shift, capture
     - 4 / 4 ns
     - phase 0 at the top's registers
   * - ``scan_tcc_in``, ``scan_tcc_out``
     - shift, capture
     - not timed (the controller's chain holds)
     - 
   * - every port that is not held, the resets aside
     - tcc_shift
     - 4 / 4 ns
     - ``clk_test`` (10 ns) at the divider
   * - ``rst_ring_n``, ``rst_reg_n``
     - func, shift, capture, and ``rst_ring_n`` in tcc_shift
     - 943 ps from the port to the synchronizers, no hold
     - 

``scan_en`` is held at 1 in shift, and in capture each bit is timed as an
input of its own phase. ``scan_tcc_en`` is held at 0 in func, shift and
capture and at 1 in ``tcc_shift``, so no mode times its changes (see Known
weaknesses).

Phases 1 to 3 clock no register of the top, so sign-off counts the ports of
stops 1 to 3 and 5 to 7 from each tile's clock pin, which is ahead of the
tile's registers by the tile's own tree (95 ps at FF to 155 ps at SS). The
tile's agent inputs (``ag_inj_*``, ``ag_ej_ready``) hold 30 ps past the
mean clock arrival at their tile's registers, which is their true
reference. In shift and capture the top's sign-off therefore reports hold
misses on every agent input of stops 1 to 3 and 5 to 7. These are listed as
tool items in the pending list, and flat timing across both levels, which
sees the tiles' registers, stands in for them. The chip's timing of these
ports in the test modes must count from the tiles' registers, as flat
timing does (figures from runs record 028):

.. list-table::
   :header-rows: 1

   * - Agent inputs of stops 1 to 3 and 5 to 7, shift and capture
     - Reference
     - Hold
   * - sign-off of the top
     - the tile's clock pin
     - misses at all 810 ports, by up to 78.1 ps at SS and 62.7 ps at FF
   * - flat timing of both levels
     - the tile's registers
     - met, +6 ps at FF

Resets
------

Both resets are asynchronous inputs, active low, and may be asserted and
released at any time relative to any clock. Each is synchronized inside
into the domain it clears, and every flop that has a reset resets
synchronously, so every clock must run while the reset of its domain is
low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Path inside
   * - ``rst_ring_n``
     - 32 ns (33 ``clk_ring`` cycles, 12 ``clk_test`` cycles)
     - the stops, the wrap-around registers, the counters, the register
       port's ring side, the test clock divider
     - two synchronizer flops and one more flop at the top or at each
       tile's inner edge on ``clk_ring``, and two synchronizer flops on
       ``clk_test`` for the divider
   * - ``rst_reg_n``
     - 40 ns (8 ``clk_reg`` cycles), and at least 16 ``clk_ring`` cycles
     - the register port's ``clk_reg`` side
     - two synchronizer flops on ``clk_reg``

A synchronizer catches a low pulse for certain once the pulse spans two
rising edges of its clock, which is 5 ns for the divider at 400 MHz and
10 ns for ``clk_reg``. Both minimums lie well above that. The testbench
tests each reset at its minimum, alone in mid-traffic and both together in
each cycle of a register access. While the ring reset is low, every agent
sees ``ag_inj_ready`` and ``ag_ej_valid`` low from at most 4 ``clk_ring``
edges after the fall until at most 8 edges after the rise. The ring carries
on through a register-port reset alone, and the register port holds an
access through a ring reset alone. The Bellflower-RS interface, section
Resets, gives the outcome of each.

In test mode the ring reset serves the divider. Its synchronizer on the
ring side runs on phase 0, which does not rise while the divider is in
reset, so the tiles and the top's flops take their state from the shift.
A ring reset can still clear the ring side if phase 0 rises with
``scan_en[0]`` low before the phases stop, so the tester reloads every
chain after a ring reset (Bellflower-RS interface, section Resets).

Agents
------

Each agent port is on the block's edge directly beside its own stop. Every
agent must follow one rule: ``ag_ej_ready`` never waits on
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
outside the block, with whatever pipeline its own timing needs. We moved
the turn out because the block's east end channel has room for the ring's
U-turn only. The block has no path between the two east ports, so the
fabric owns that connection and its timing.

The bus stages have no reset and no enable. After power-up or a ring reset
the bus carries whatever was last clocked in, so the fabric must qualify
its data with its own valid bits.

Register port
-------------

The port is a four-phase request and acknowledge on ``clk_reg``, 12-bit
address and 32-bit data. The requester holds its address, data and
``rp_we`` until ``rp_ack`` rises, and raises the next request only after it
sees ``rp_ack`` low. The handshake, the access time and the register map
(the stop registers and the top's counters) are in the Bellflower-RS
interface, sections Register port, Stop registers and Top registers.

Test
----

The tester drives ``clk_test`` and the scan ports. In test mode the block
divides ``clk_test`` into four 100 MHz phases 2.5 ns apart, and every scan
port is timed 4 ns in and out against its own phase. Each chain holds at
most 400 flops. The chain description lists each chain's ports, phase,
length, inversion parity and lockup latches, then the controller's chain
and the capture order.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Phase
   * - 16 of stop ``s`` (``c`` = 0 to 15)
     - ``scan_in[16s+c]``, ``scan_out[16s+c]``
     - ``s mod 4``, enable ``scan_en[s mod 4]``
   * - 6 of the top
     - ``scan_in[133:128]``, ``scan_out[133:128]``
     - 0, enable ``scan_en[0]``
   * - the controller's chain (8 flops)
     - ``scan_tcc_in``, ``scan_tcc_out``
     - ``clk_test``, enable ``scan_tcc_en``

Shift and capture
~~~~~~~~~~~~~~~~~

#. Hold both resets low, set ``test_mode`` to 1, ``scan_tcc_en`` and
   ``scan_en[3:0]`` to 0, and run ``clk_test`` at 400 MHz. While the
   divider is in reset, all four phases are low. After power-up they are
   unknown until two rising edges of ``clk_test`` and the falling edge
   after them have passed.
#. Release ``rst_reg_n`` and ``rst_ring_n`` after their minimum times. The
   ring reset reaches the divider through two synchronizer flops on
   ``clk_test``, so phase 0 first rises two ``clk_test`` edges after the
   edge at which the first flop takes the release. Which edge that is
   depends on the release's timing against ``clk_test``.
#. With ``scan_en[0]`` low, find phase 0 from ``scan_phase_mark``, which
   toggles at every rising edge of phase 0. It changes about 0.8 ns after
   that ``clk_test`` edge at SS (its output path has 5.8 ns of slack
   against the 4 ns budget in shift), well inside one ``clk_test`` period,
   so the ``clk_test`` rising edge just before each change is a phase-0
   edge. Two changes four ``clk_test`` edges apart confirm it, and phase
   ``p`` then rises ``p`` ``clk_test`` periods later.
#. Shift with ``scan_en[3:0]`` high, 10 ns per bit on every phase. The
   tester drives the inputs of a phase-``p`` chain between 0 and 4 ns after
   each phase-``p`` edge and strobes its outputs from 6 ns after the edge up
   to the next one, each edge taken at the reference of its port in Port
   timing (0.35 ns at FF to 0.63 ns at SS after the ``clk_test`` edge for
   phase 0). 400 cycles load every chain.
#. Capture with each ``scan_en[p]`` low for one 10 ns cycle, changed within
   4 ns after a phase-``p`` edge like any input of that phase. The phases
   capture in the order 0, 1, 2, 3 within the cycle, so the pattern
   generator must pulse them as four clocks in that order. A flop that
   takes data from the phase before its own sees the value captured 2.5 ns
   earlier, and one that takes data from a later phase sees the loaded
   value. Paths between different phases have at least 2.5 ns of hold
   margin.
#. Shift out, loading the next pattern at the same time.

The alignment of step 3 is needed after every divider reset. After a shift
of the controller's chain the tester aligns to ``scan_phase_mark`` in the
same way, or derives the alignment from the bits it shifted in (see
Controller chain). The main chains keep their contents through a
controller shift and need no reload. The testbench's shift test releases
the divider at several offsets into ``clk_test`` and aligns after each
release, after the shift and after the controller's shift.

Controller chain
~~~~~~~~~~~~~~~~

In release 2.0 the controller's chain holds eight flops. The four phase
enables come first, on the falling edge of ``clk_test``, followed by the
divider's reset synchronizer (``stage1``, then ``stage2``) and the divider
(``divider[0]``, then ``divider[1]``) on the rising edge. The
Bellflower-RS interface, section Clocks and test, gives the order and the
tester's sequence. Eight periods of ``clk_test`` load the whole chain, and
all four phases stay low, so the main chains see no edge and keep their
contents.

The pattern must end with four 0 bits, which are left in the enables. A
1 there raises a phase that the divider holds high as soon as
``scan_tcc_en`` falls, and every chain on that phase takes an edge out of
step. A pulse on ``scan_tcc_en`` with no ``clk_test`` period inside it
shifts nothing and leaves the enables as they were, which after a run are
all set. The phases that the divider holds high then rise together when
it falls, so every controller shift must have at least four periods.

After ``scan_tcc_en`` falls, every phase stays low until its enable is set
at a falling edge of ``clk_test``. We count the rising edges of
``clk_test`` from the fall. The first phase rises at edge 2 or 3, and the
other phases follow one per edge in divider order (phase ``p+1`` mod 4 at
the next edge), each high for two ``clk_test`` periods. With
``rst_ring_n`` high, the first phase and its edge depend on the state
shifted in as follows (divider written as ``divider[1]`` ``divider[0]``):

.. list-table::
   :header-rows: 1

   * - ``stage1``
     - ``stage2``
     - Divider 00
     - Divider 01
     - Divider 11
     - Divider 10
   * - 0
     - 0
     - phase 0 at edge 3
     - phase 0 at edge 3
     - phase 0 at edge 3
     - phase 0 at edge 3
   * - 0
     - 1
     - phase 0 at edge 3
     - phase 0 at edge 3
     - phase 0 at edge 3
     - phase 0 at edge 3
   * - 1
     - 0
     - phase 0 at edge 2
     - phase 0 at edge 2
     - phase 0 at edge 2
     - phase 0 at edge 2
   * - 1
     - 1
     - phase 1 at edge 2
     - phase 2 at edge 2
     - phase 3 at edge 2
     - phase 0 at edge 2

The table holds with the enables loaded 0. A 0 in either synchronizer flop
resets the divider, so a full load that leaves one there restarts the
phases at phase 0, as after a reset. Phase 0,
and with it ``scan_phase_mark``, therefore first rises at edge 2 or 3 where
the table gives phase 0, at edge 3 after phase 3, at edge 4 after phase 2
and at edge 5 after phase 1. The tester aligns to ``scan_phase_mark`` as
after a reset, or takes the alignment from this table and the bits it
shifted in. It does not reload the main chains. While ``scan_tcc_en`` is
high the synchronizer takes the last enable's bit instead of
``rst_ring_n``. A ring reset after the shift takes every phase low and
restarts the phases at phase 0 as any other reset does.

Release 1.1 of the block stopped the phases with ``scan_tcc_en`` alone and
held phases 2 and 3 high while the divider was in reset. When
``scan_tcc_en`` fell, the two phases that the divider held high rose at
once, out of step with ``clk_test``, and every chain on them took an edge.
A 0 left in the synchronizer reset the divider, and a jump from 11 to 00
raised phases 2 and 3 together. With that release the tester reloads the
main chains and realigns after every controller shift. Release 1.1 is
still built by ``make signoff-1.1``.

The fix's enable logic loads the divider's outputs, where the phase clocks
start. In release 1.2 every shift phase reaches the tiles 8 to 10 ps later
at FF and 15 to 22 ps later at SS than in release 1.1, with the two tiles
of each phase as balanced as before (runs record 025). Release 2.0 moves
that load onto tap buffers of its own, and its phase arrival is measured
again in its release run. The top's timing
views of release 1.2 hold these latencies, and flat timing still finds at
least 2.455 ns of shift hold between phases at FF.

Known weaknesses
~~~~~~~~~~~~~~~~

- ``scan_tcc_en`` is a case constant in every timing mode (0 in func,
  shift and capture, 1 in ``tcc_shift``), so static timing never sees it
  change. The tester's waveform in the Bellflower-RS interface, section
  Clocks and test, keeps its changes away from every ``clk_test`` edge.
  The controller bench (``make controller-test``) drives that waveform in
  every controller shift. It raises ``scan_tcc_en`` 1.35 to 3.25 ns after
  a falling edge of ``clk_test`` with the clock stopped, lowers it 0.1 to
  4.9 ns after the last falling edge of the shift, and restarts
  ``clk_test`` at 400 MHz with a rising edge 5 ns after that edge. The
  bench runs the RTL without delays and holds ``scan_en[3:0]`` at 0
  throughout, so the 1 ns margin and the order against ``scan_en`` are
  not tried. No gate-level simulation sweeps the edge.
- The tester's four 0 bits are the only guard against a phase that rises
  out of step when ``scan_tcc_en`` falls. The controller bench's
  ``loaded`` check shows what a 1 there does.
- No bench case asserts the ring reset during a controller shift or a
  shift of the main chains. The controller bench resets the ring only
  with the divider running.

Spare cells
-----------

Both levels carry spare cells, so that a late fix can be made by changing
only the metal layers. Each group holds scan flops (SDFHx1), NAND2, NOR2,
AOI21, OAI21, inverters (INVx2) and buffers (BUFx2), with its own tie
cells. A group of two units has 6 flops, 6 NAND2, 6 NOR2, 4 AOI21, 4 OAI21,
10 inverters, 2 buffers and 9 tie cells, and a group of one unit half as
many gates and 5 tie cells. The two strip groups at the top hold no flops.
The sizes are derived in the Bellflower-RS specification, section Spare
cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Units
     - Place
   * - tile (in each of the eight copies)
     - ``ring_cw``, ``ring_ccw``
     - 2 each
     - at the west and east ring stages
   * - tile
     - ``route``
     - 2
     - at the direction arbiter
   * - tile
     - ``inject``, ``eject``
     - 2 each
     - at the injection queue and the reorder buffer, near the outer edge
   * - tile
     - ``config``
     - 2
     - at the register block, near the inner edge
   * - top
     - ``tcc``
     - 2
     - at the test clock controller in the west end channel
   * - top
     - ``regport``
     - 1
     - at the register port in the east end channel
   * - top
     - ``bank0`` to ``bank7``
     - 1 each
     - at each stop's counter bank in the channel between the rows
   * - top
     - ``north``, ``south``
     - 1 each, gates only
     - in the middle rows of each outer strip, below the agent pins

.. image:: img/bf_ring_controller.png
   :width: 300
   :alt: The controller (green) and its spare group (yellow) at the west end of the channel between the rows

The picture shows the top's controller and its spare group, 12 um square at
the west end of the channel between the rows, from release 2.0's layout
(``make picture-controller``).

``make spares`` writes ``build/handoff/bf_tile/spares.tsv`` and
``build/handoff/bf_ring/spares.tsv`` with every spare's name, group, kind,
cell and place. A spare is named ``spare_<group>_<kind>_<index>``, and its
tie cells ``spare_<group>_tielo_<index>`` and
``spare_<group>_tiehi_<index>`` drive the nets ``spare_<group>_low_<index>``
and ``spare_<group>_high_<index>``. The check reads the level's last
database against the plan that the level's spare group file gives, and
fails unless:

- every planned spare is there, of its planned cell, so a resized spare
  fails, and no other instance is named ``spare_*``,
- every input of a gate and the D input of a flop lie on a tie of the
  planned value from the spare's own group, and a gate's outputs drive
  nothing,
- every spare but the flops is dont_touch, and every flop has a net on its
  clock pin,
- each tie cell drives only spares of its own group, at most 8 pins.

A flop's SE, SI and QN are not checked, so a fix that takes only a spare
flop's output passes. The check keeps no list of used spares, and the group
file cannot exempt one, because a smaller group drops the highest indices,
which then fail as unplanned, and the same file places the groups when the
level is built again. The check thus describes the release as built. A
metal-only fix that wires a spare fails it on that spare and must bring its
own change to the check, and to the placed tile's equivalence netlist,
which refuses a spare that drives anything but a scan input.

A metal-only fix reaches a spare as follows:

- A gate is freed by cutting its inputs from the tie net and wiring them to
  the new signals, and its open output is wired to the new loads. The ties
  of the group stay, and serve as constants for the fix.
- A spare flop is clocked by the level's main clock tree (``clk`` in the
  tile, phase 0 and ``clk_ring`` at the top) and sits on an ordinary chain,
  between two flops of the chain description. A fix wires its D to the new
  logic and its QN, which is inverted, to the new loads. QN keeps driving
  the next flop's SI, so the chains and their description are unchanged.
  The flop's scan state then follows the new logic, and the test patterns
  must be generated again.
- A flop on another clock is not balanced by the tree, and its timing
  must be signed off again.

The controller group's six flops (``spare_tcc_flop_0`` to ``_5``) are
clocked by phase 0 like the others and sit on phase-0 chains, so none can
take a ``clk_test`` function as it stands. A fix that needs one does the
following in metal:

#. Cut the flop out of its phase-0 chain by joining the net on its SI to
   the input that its QN drove (the next flop's SI or a scan output).
#. Clock it from ``clk_test`` through a spare buffer or inverter of the
   group, so that the root of ``clk_test`` gains one input only.
#. Connect its SE to ``scan_tcc_en``, or tie SE low and build the shift
   select from spare gates in front of D as the controller's own flops
   have it, and splice the flop into the controller's chain.
#. Write the chain description again.

The phase-0 chain is then one flop shorter and the controller's chain one
longer (9 flops), and the chain check, which wants exactly 8 controller
flops, must change with the fix. A flop clocked through an inverter shifts
on the falling edge of ``clk_test`` and must come ahead of the rising-edge
flops, among the phase enables. QN inverts, so the controller chain's
parity changes.

A fix in the tile changes all eight copies and the tile's views.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff`` from
the final layouts and from the functional and shift sign-off runs, and
lists every file with its checksum and origin in ``MANIFEST.tsv``. It fails
when an input is missing or has changed since the sign-off run that judged
it. The constraints source the sign-off's SDC helpers
(``/opt/signoff/sdc.tcl``), which the reader must supply.

.. list-table::
   :header-rows: 1

   * - View
     - File (``LEVEL`` is ``bf_tile`` or ``bf_ring``)
     - Corners or modes
   * - GDS, the top with the tiles merged
     - ``LEVEL/LEVEL.gds``
     - none
   * - Netlist with scan, without and with supplies
     - ``LEVEL/LEVEL.v``, ``LEVEL/LEVEL.pg.v``
     - none
   * - SPEF
     - ``LEVEL/spef/LEVEL_CORNER.spef``
     - SS, TT, FF (one extraction, as the kit has one rule set)
   * - SDC, the mode's files in order and their sourced helper
     - ``LEVEL/sdc/MODE/``
     - func, shift, capture, and tcc_shift at the top
   * - LEF abstract
     - ``LEVEL/LEVEL.lef``
     - none
   * - Liberty timing model, functional mode
     - ``LEVEL/LEVEL_VIEW.lib``
     - slow (SS), typical (TT), fast (FF)
   * - Mean clock arrival at the registers (ps)
     - ``LEVEL/LEVEL_VIEW.latency``
     - slow, typical, fast
   * - Timing reports and port budgets
     - ``LEVEL/timing/``
     - every mode at SS, TT and FF
   * - Static IR drop with the worst instance and bump
     - ``LEVEL/ir/``
     - func and shift workloads at TT
   * - Pin order with the clock and budget of each port
     - ``LEVEL/pin_order.tsv``
     - every mode
   * - Chain description
     - ``LEVEL/chains.txt``
     - shift, and tcc_shift at the top
   * - Flat timing and IR sum of both levels
     - ``flat_timing.log``, ``ir_sum.log``
     - every mode of the top at SS and FF, func and shift workloads
