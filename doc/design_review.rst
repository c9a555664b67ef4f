Bellflower-RS design review
===========================

We reviewed the plan before any design work, working concrete cases through
it step by step: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Only faults with a failing case were kept. Each was fixed in the
plan, and the fixes are now part of the Bellflower-RS specification and the
Bellflower-RS interface. A second pass over the fixed plan found five more
cases (C1 to C5), which changed the ring protocol.

The table gives each failing case, its severity, the fix and the check that
covers it. Bench runs are named by their plusarg. The message model and the
ejection model are the two Murphi models (the ring protocol's messages, and
the ejection pipeline cycle by cycle), and the reference model is the cycle
model of the whole ring.

A review of release 2.0's changed plan (the test clock controller, scan,
the floorplans and the spare cells) found twelve cases, P1 to P12, which
close the table. Release 2.0's layout runs had not finished when they were
answered, so a row that those runs cover names the check without a figure.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Only the head of the injection queue could enter a slot, and it was
       bound to one direction. Under uniform traffic at 0.7 flits per stop
       a passing slot is free about 55% of the time in each direction, so
       a stop injects only about 0.61 flits per cycle. Two cycle models
       gave 0.60 at depths 8 and 12.
     - blocking
     - One staging register per direction, refilled with the oldest queued
       flit bound that way. Up to two flits leave a stop per cycle, and a
       flit never waits behind one bound the other way. The models then
       gave 0.73 to 0.82.
     - Reference model at D = 8 and D = 12. ``+test=sustained``
       (``FIGURE sustained_flits_per_stop`` at least 0.7).
   * - R2
     - The four opposite pairs cost 5 cycles either way and the estimates
       start at zero. A ``<=`` compare sent all of them clockwise, which
       loads every clockwise link fully at 0.7 and gave 0.58 to 0.68.
     - serious
     - Ties go clockwise from even sources and counterclockwise from odd
       ones. A busy flow reverses only when the other way is cheaper by
       more than ``ARB.margin``.
     - Reference model with ``weight_est`` = 0 (both directions near 80%
       busy). ``+test=sustained``.
   * - R3
     - The decision to take a flit off the ring needed the flow's expected
       sequence number (16-to-1 select and a 5-bit compare) ahead of the
       slot's pass/inject select, about 968 ps at SS against a 943 ps
       cycle. Dropping the in-order test instead lets a buffer full of
       later flits bounce the in-order flit for ever.
     - serious
     - The select reads only the destination compare, the registered
       "two or more free" flag, the reservation compare and the staging
       valid bit. The in-order test gates only the outgoing valid bit and
       the write enables. The select path is now about 640 ps and the
       valid path about 770 ps.
     - Hop path group at SS in the tile's functional timing. Ejection
       model with the buffer full of later flits when the in-order flit
       returns. ``+test=stall``.
   * - R4
     - A source took the destination's only reversal credit and then sent
       nothing the new way (burst over, or its direction swung back). The
       destination never saw the first new-way number, the credit never
       returned, and no other flow into that stop could reverse. A request
       that met a held credit had no answer.
     - serious
     - On a grant the source switches at once and sends a switch message
       with the first new-way sequence number ``m``. The credit returns
       when the flow's expected number reaches ``m``. A request that finds
       the credit out gets a retry and may ask again after 32 cycles.
     - Message model with idle sources and swinging directions.
       ``+test=reorder`` (burst, reversal, idle gap, then a second flow's
       request).
   * - R5
     - Agent 5 holds ``ag_ej_ready`` low. Once its buffer and eject
       register hold 13 flits, every further flit for stop 5 circulates.
       Within 70 to 140 cycles all 20 ring registers hold such flits and
       no stop can inject. An agent whose eject waits on its injection
       then deadlocks the ring.
     - serious
     - End-to-end credits, returned on delivery (now per source and
       destination, see C3). The agent rule that ``ag_ej_ready`` never
       waits on ``ag_inj_ready``.
     - ``+test=stall``. Message model with such an agent.
   * - R6
     - ``clk_test`` was defined only in the test modes, so the divider and
       its reset synchronizer had no clock in function. Their chain enable
       was 0 in every mode, so its shift path was never timed, and 4 ns
       port budgets could not fit a 2.5 ns clock.
     - serious
     - ``clk_test`` is defined in function too. The divider and its reset
       synchronizer form a four-flop chain with ``scan_tcc_en``,
       ``scan_tcc_in`` and ``scan_tcc_out``, shifted only in the mode
       ``tcc_shift`` with ``clk_test`` at 10 ns and the phases stopped.
     - ``signoff run --early`` on ``bf_ring`` in all four modes.
       ``+test=shift`` (controller shift). Scan shift simulation of the
       controller chain.
   * - R7
     - One ``scan_en`` timed 4 ns after ``clk_sh0`` must reach the flops of
       tiles 1 and 5, which capture at 2.5 ns. Slack is about -2 ns, and
       any other reference fails the phase after it.
     - serious
     - ``scan_en[3:0]``, one per phase, each timed 4 ns against its own
       phase.
     - Capture-mode setup and hold at SS and FF from every scan port, at
       the top and in flat timing.
   * - R8
     - A 72 x 86 um tile at 52% holds 3,220 um2 of cells, the synthesized
       average for 24,000 cells. Swapping about 4,200 flops to SDFHx1 adds
       306 um2 and hold and clock buffers about 110 um2, which ends at
       58.7%.
     - serious
     - The outline is sized from the area after the scan swap and
       buffering, 76 x 92 um. The top grows to 364 x 196 um.
     - Floorplan check in CI (utilization after the swap). Sign-off
       ``utilisation_pct`` of ``bf_tile``.
   * - R9
     - At the east end the ring's U-turn and the bus's U-turn both cross
       the 12 um end channel, which has about 770 vertical tracks on M3,
       M5 and M7 and 578 after the router's 25% layer adjustment. The ring
       needs 352 of them (176 a direction) and the bus 256 more. Over the
       tiles the top routes only on M7, so nothing can move sideways.
     - serious
     - The bus turn leaves the block through ``pt_east_out`` and
       ``pt_east_in`` and is made by the I/O fabric. Each end channel
       then carries only the ring's 352 nets.
     - Crossing count against tracks in the top floorplan script. Global
       route congestion report of ``bf_ring``.
   * - R10
     - Both directions bounce a flit for a full stop in one cycle, and one
       ``ev_bounce`` pulse counts 1.
     - minor
     - One pulse per direction, ``ev_bounce_cw`` and ``ev_bounce_ccw``.
     - ``+test=stall`` and ``+test=regport`` (``BOUNCE`` against the
       bench's own counts).
   * - R11
     - The plan named a clock mux cell, and ASAP7 has none.
     - minor
     - An AO22 with an inverter on ``test_mode``, instantiated behind a
       wrapper with dont_touch.
     - Sign-off clock check (a built tree through each mux in every mode).
       ``+test=shift``.
   * - C1
     - With K = 2, stop 0 streams clockwise to stops 2, 3 and 4 while
       stops 6 and 7 stream clockwise to stop 2. Every clockwise slot
       reaches stop 1 full and addressed past it, a passing flit always
       wins, and stop 1's staged flit for stop 2 never enters.
     - serious
     - Slot reservation. After ``STARVE.limit`` cycles of waiting, a stop
       marks a full passing slot (``rsv`` for data, ``mrsv`` for messages)
       and only it may fill the slot once it empties.
     - ``+test=starve`` (stop 1's flits to stop 2 delivered within a
       bound).
   * - C2
     - The divider's reset release can land on different ``clk_test``
       edges because the port is driven anywhere from 0 to 4 ns, which is
       wider than 2.5 ns. All phases then move by 2.5 ns and the capture
       order becomes 3, 0, 1, 2, while timing and a simulation with a
       fixed release both pass.
     - serious
     - Output ``scan_phase_mark``, a phase-0 flop that toggles at each
       phase-0 edge in test mode while ``scan_en[0]`` is low, timed as a
       scan port against ``clk_sh0``. The tester aligns to it after every
       divider reset and every controller shift.
     - ``+test=shift`` (releases at several offsets). Shift and capture
       timing of the port.
   * - C3
     - With K = 2 credits per flow and 14 flows into a stalled stop, 28
       flits are in flight, 13 are held and 15 circulate. That is more
       than the 10 registers of one direction, so a whole direction
       stops.
     - serious
     - Credits per source and destination, shared by both classes. K is
       the largest value with ``7K - D`` under 10 that still meets 0.7
       (K = 3 at D = 12 leaves 9, K = 2 at D = 8 leaves 6). The credit
       returns when the agent takes the flit, since the reference model
       showed one more circulating flit when it returned on entry to the
       eject register.
     - ``+test=stall`` (stop 1 to stop 2 keeps flowing). Reference model
       at the chosen K.
   * - C4
     - If flit ``m`` is delivered before the switch message arrives, the
       expected number passes ``m`` and the destination's only reversal
       credit never returns.
     - serious
     - The switch message travels in the new direction, and no flit of the
       flow is staged that way until the message has entered the ring.
       When both arrive in one cycle the message is taken first.
     - Message model. ``+test=reorder``.
   * - C5
     - A burst leaves an estimate at 15 and flow 0 to 1 reversed. When all
       traffic stops the table no longer changes, the flow stays
       reversed, and a later lone flit takes 9 hops, which breaks the
       7-cycle latency.
     - minor
     - An entry that no field updates for ``2^decay`` cycles loses one. A
       flow whose source holds all K credits has nothing in flight and
       takes the cheaper direction at once.
     - ``+test=latency`` (burst, idle gap, then next-stop latency).
       Reference model.
   * - M1
     - Found by the message model after the C4 and C5 fixes. A granted
       flow sends its switch message the new way, then falls idle, holds
       all K credits and turns back by the idle-flow rule. Flit ``m`` goes
       the old way and is delivered first, so the expected number passes
       ``m`` and the reversal credit waits for the sequence wrap.
     - serious
     - When the switch arrives and the expected number has reached or
       passed ``m`` by less than half the sequence space, the destination
       takes the credit back at once.
     - Message model (``ordering``, and ``spec_written`` which fails
       without the fix). ``+test=reorder``.
   * - M2
     - Found by the reference model. The credit returned when the flit
       entered the eject register, so a stalled stop held one flit fewer
       than the credit count assumed and ``7K - D + 1`` flits (10 at
       D = 12, K = 3) could circulate, enough to fill one direction.
     - serious
     - The credit returns when the agent takes the flit, which leaves at
       most ``7K - D`` (9) circulating.
     - Reference model stalled-eject case. ``+test=stall``.
   * - L1
     - Found at the first synthesis. A tile had 5,152 flops, which twelve
       chains of at most 400 cannot hold (430 each).
     - serious
     - Sixteen chains a tile, 134 scan ports at the top. The tile now has
       about 4,980 flops in chains of 311 to 312.
     - Floorplan check ``scan_chains``, ``make chains``, ``make scan-sim``.
   * - L2
     - Found at the top's first global route. One central counter block
       gathered 1,024 counter bits and 256 read-data bits along the
       370 um channel between the rows, which overflowed by 2,594 tracks.
     - serious
     - A counter bank beside each tile, read with the tiles over a
       registered chain of 32 data bits. An access takes about 21 ring
       cycles instead of 12.
     - Top global route (overflow 0, runs record 003). ``+test=regport``.
   * - L3
     - Found at the tile's sign-off. Ring inputs had no hold budget, and
       the edge registers are clocked up to 25 ps after the mean, so hold
       missed by 26 ps at 363 inputs, where buffers would land on the hop.
     - serious
     - Ring and pass-through ports hold 40 ps at both ends, and the
       tile's agent inputs 20 ps more inside.
     - Tile sign-off slack in every mode (runs records 007 and 008), flat
       timing.
   * - L4
     - Found by gate-level simulation from a random start. A stage that
       had waited 63 cycles compared its wait count plus one in six bits,
       wrapped to zero and stopped asking for a reservation.
     - serious
     - The compare takes seven bits, in the data and message halves.
     - Sign-off gate-level runs of ``+test=starve`` from random starts.
   * - L5
     - Found at the top's sign-off in shift and capture. No register of
       the top runs on phases 1 to 3, so the tester's agent and chain
       ports of stops 1 to 3 and 5 to 7 count from the tile's clock pin,
       which is the tile's own tree (95 ps at FF, 150 ps at SS) ahead of
       its registers. Hold into the tiles missed by up to 122 ps.
     - serious
     - The tile holds its agent and chain inputs from its clock pin, less
       the 8 ps of the top's port buffer, with hold buffers of its own.
       ``ag_inj_valid`` reached ``ag_inj_ready`` through nine levels, which
       left no setup room for them, so the ready flag is now worked out
       for both outcomes of the request and the valid bit drives only the
       last select. ``ag_ej_ready`` keeps a 20 ps hold past the mean, and
       the top misses hold on it at six stops in test modes (pending list).
     - Tile and top sign-off slack in every mode (runs record 010), flat
       timing.
   * - L6
     - Found at the top's sign-off. The agent and scan ports over the
       tiles had no buffer of the top's own, since no row reached there.
     - minor
     - A strip of eleven rows at the north and south edges holds a buffer
       for each of them. A first strip of eight rows put the tiles' M4 and
       M6 pins 24 to 32 nm off the top's tracks and left 6,199 router
       violations (since L10 every pin lies on a track).
     - Sign-off electrical check (runs record 010).
   * - L7
     - Found at the top's sign-off in shift and capture. The register
       port's flops sit on the ``clk_reg`` tree, which ran 100 ps (FF) to
       160 ps (SS) ahead of the ring tree, and both trees carry phase 0 in
       test modes. The handshake crossings, the chains that join the two
       domains and ``rp_rdata`` missed hold by up to 45 ps.
     - serious
     - The layout keeps hold on those paths (only the functional mode of
       sign-off drops it), and buffers at the root of the ``clk_reg`` tree
       bring it to the ring tree's mean. The same step puts a buffer ahead
       of each tile's clock pin, where the tree had left the top's
       registers 12 to 24 ps after the tiles' own.
     - Top sign-off slack in every mode (runs record 010).
   * - L8
     - Found at the top's crossing check. A chain ended on
       ``u_regport.hold_addr``, a ``clk_reg`` register, while the scan
       outputs are timed on the ring clock.
     - minor
     - The stitcher moves the last flop that is neither a synchronizer's
       first stage nor a ``clk_reg`` register to the end of each chain.
     - Sign-off crossings check (runs record 010).
   * - L9
     - Found by gate-level simulation of the final netlist. The reset
       synchronizer and ``top_rst_n`` sit on a phase-0 chain, so after a
       shift they hold pattern bits and held ``scan_phase_mark`` low for up
       to three phase-0 edges.
     - serious
     - The mark takes the ring reset in function only. In test mode it
       toggles at every phase-0 edge while ``scan_en[0]`` is low.
     - Sign-off gate-level ``+test=shift`` on the final netlist.
   * - L10
     - Found at the top's LVS. The tile's abstract left its edge band open,
       and the top's router ran along the tile's own wires there (436
       shorts). With the band kept clear by the tile's router but for holes
       at the pins, 479 shorts remained where a ``cw_in`` pin on M4 and a
       ``ccw_out`` pin on M6 share a height and both routers reached them
       through M5, and the pins stood up to 10 nm off the top's tracks.
     - serious
     - The tile's M5 and M6 tracks are laid so that a copy turned by 180
       degrees keeps them, and the top lays its tracks through the tiles'
       pins. The tile's router enters the band only on each pin's own
       layer and track, and the abstract closes just those stubs.
     - Top sign-off LVS and DRC, floorplan check ``tile_pin_tracks``
       (runs record 012).
   * - L11
     - Found at the top's sign-off. Synthesis folded each counter's event
       select into the adder's carry chain, so the tiles' late event pulses
       ran through twenty levels (setup -11 ps at SS).
     - minor
     - Both sums of each counter are kept apart from the select.
     - Top sign-off slack (runs record 011).
   * - L12
     - Found at the rebuilt tile's sign-off. The chain inputs hold from the
       tile's clock pin, and their hold delay costs about three times as
       much at SS, so with 530 ps of functional input budget the first
       flops on late clock leaves could not meet both (hold -15.8 ps at FF).
     - serious
     - The idle chain inputs get 30% of the ring period at the top's pins
       (283 ps) and 433 ps at the tile.
     - Tile sign-off slack in every mode (runs record 012).
   * - L13
     - Found at the top's sign-off in shift and capture. The register
       port's tree takes phase 0 from the test clock controller over a
       long wire to its mux at the east end, and its inputs missed hold by
       17.6 ps, where the flow repairs the functional mode alone.
     - serious
     - A hold ECO on the routed top repairs each test mode at the fast
       corner, one session a mode (``make eco-ring``).
     - Top sign-off slack in every mode (runs record 012).
   * - L14
     - Found at the top's IR check. The outer rail of each strip lies on
       the die's edge and met the grid only in the channels, so the
       ground current of the strips' port buffers ran along it for up to
       45 um (VSS 1.90% against 1.8%). M9 also carries current along the
       rows, since it has the sheet resistance of M7.
     - minor
     - An M3 bar joins each strip strap's next rail to the edge rail, and
       M9 straps continue between the bump columns.
     - Top sign-off IR (runs record 012).
   * - L15
     - Found at the top's clock check. The counter banks of the two rows
       filled the middle channel to its center line, so the leaf buffers of
       a tile column's banks sat up to 37 um away (slew 64 ps against 60).
     - minor
     - Each bank region stops two rows short of the center line.
     - Top sign-off clocks (runs record 012).
   * - L16
     - Found at the top's sign-off. The top balanced each tile's clock pin
       to the middle of the views' clock tree paths, not to the tile's
       mean register arrival, and four tiles were left early, where their
       agent inputs have 25 ps for the port buffer (setup -1.0 ps).
     - minor
     - The tile's flow writes its mean clock arrival beside its views, and
       an early tile gets one smaller buffer.
     - Top sign-off slack (runs record 012).
   * - L17
     - Found by flat timing. The tile's agent inputs held from its clock
       pin, the reference that the top's sign-off falls back to for phases
       1 to 3, and that pin is 95 ps (FF) to 155 ps (SS) ahead of the
       tile's registers. The hold delay bought for it took the functional
       budget, and flat setup at SS missed by 11.0 ps at the end columns'
       agent inputs.
     - serious
     - Agent inputs hold 30 ps past the tile's mean clock arrival in every
       mode, their true reference with the spread of a phase's registers,
       and the chain inputs keep the pin's budget. The 810 agent inputs of
       stops 1 to 3 and 5 to 7 stay open against the pin as ``tool:`` rows.
     - Flat timing in every mode and corner, tile sign-off (runs records
       013 and 028).
   * - L18
     - Found at the top's sign-off. A tile a few ps early got a trim
       buffer that left it 26.5 ps late, and with the agent inputs no
       longer padded the top's functional hold missed by 27 ps at SS.
     - serious
     - A tile is trimmed only when early by more than half the buffer,
       and the top's repairs may buffer the agent inputs.
     - Top sign-off slack (runs record 013).
   * - L19
     - Found in the hold ECO. It kept only the nets that touch an agent
       pin, buffered the repair's hold buffers between them for the
       clock-pin count (5,039 cells, shorts after routing), and at stop 0
       its hold delay on ``ag_ej_ready`` broke setup at SS by 17.4 ps,
       since it sees the fast corner alone.
     - serious
     - The ECO follows each agent input from the tile back to the port
       and keeps all of it at phases 1 to 3; ``ag_ej_ready`` gets a
       least-margin repair at phase 0 only.
     - Top sign-off slack and DRC (runs record 013).
   * - L20
     - Found by comparing the levels' shift IR. The tile's shift power was
       averaged over the whole shift run, with ``scan_en`` high 19.6% of
       the time, and the top counted each tile with the tile's functional
       power (86.7 of its 87.8 mW).
     - serious
     - The bench fills every chain and marks 200 shift cycles, which the
       shift configurations count, and the top's shift configuration gives
       each tile the tile's own shift power; ``make ir-sum`` fails when
       the two differ.
     - Shift runs of both levels, ``make ir-sum`` (runs record 014).
   * - L21
     - Found by counting the top's cells. The plan gave the top about
       14,000 cells of its own; the routed top has 18,065, of which 7,899
       are port, clock, hold and repair buffers that the plan did not count.
     - minor
     - The specification gives the measured size by part beside the
       estimate. Nothing was padded or cut.
     - ``make cell-parts`` against sign-off's placed-cell count.
   * - L22
     - Found by the mutant check. Tile mutants 1, 10, 14 and 105 change
       only what a tile shows at its own ring and bus ports, which the
       top's bench reaches only through the other stops (a bus bit
       inverted in all four stages of a row cancels out). Top mutants 25,
       96 and 103 need timing that random traffic does not set up.
     - minor
     - A bench of the tile alone checks the bus bit for bit, the slot
       reservations and a flow's reversal at its pins, and the top's
       direction probes take the steps beside a tie with a nonzero hop
       weight. Top mutants 107 and 108 are equivalent by written
       argument. Directed checks for a retried flow that falls idle and for
       two reversal requests meeting at a stalled stop catch top mutants
       96 and 103; top mutant 25 survives.
     - Sign-off mutants of both levels (runs records 015, 018 and 021).
   * - L23
     - Found by the tile's mutant check. The specification left free the
       lane of credit returns and reversal answers, which shows at a
       tile's ring ports and, under contention, moves the cycle in which
       such a message arrives.
     - minor
     - Credit returns and answers take the direction with fewer cycles,
       and at the four opposite pairs the flow tie rule of the sending
       stop. Tile mutant 23, which changes only the count from stop 3 to
       itself, is equivalent under the protocol, since no stop sends a
       message to itself.
     - Tile bench ``+test=ports``, message lanes to stops 4 and 5 (runs
       record 019).
   * - L24
     - Found in deriving the reset lengths, which the interface stated
       without a derivation. A ring reset shorter than 14 ring edges lets
       the ring side run an acknowledged register access again, and a
       register-port reset shorter than 3 ``clk_reg`` edges, with both
       resets together, lets the end of an abandoned access acknowledge the
       next request with old data.
     - serious
     - The interface derives both minimums from the register port's
       handshake and keeps the stated 32 ns and 40 ns, more than twice the
       derived lengths. The bench sweeps a ring reset over every cycle of a
       register write and ends both resets in either order.
     - Top bench ``+test=reset_ring`` and ``+test=reset_both`` (runs
       record 020).
   * - L25
     - Found in release 1.1's integration notes, which made the tester
       reload the main chains after every shift of the controller's chain.
       When ``scan_tcc_en`` fell, the two phases that the divider held high
       rose at once, out of step with ``clk_test``, and every chain on them
       took an edge. A 0 left in the divider's synchronizer reset the
       divider, and its jump from 11 to 00 raised phases 2 and 3 together.
     - serious
     - RTL change after the freeze, for release 1.2: each phase gets an
       enable on the falling edge of ``clk_test``, cleared while the
       controller shifts or the divider is in reset and set only while its
       phase is low. The change is an ECO on release 1.1's routed top
       (``eco/``, ``make fix-ring``), with the tile untouched.
     - Controller bench ``make bench-tcc`` (fails on release 1.1's RTL,
       passes on release 1.2's), the scan shift simulation with 16
       controller shifts between the main chains' load and unload (fails
       on release 1.1's layout, passes on the ECO's), runs record 023;
       the phase arrival at every tile before and after the ECO
       (``make eco-phase-arrival``, balance kept, every phase later by up
       to 22 ps at SS) and the release run, runs record 025. Release 2.0
       keeps the enables and builds them from the RTL (rows L26 and L27).
       The controller bench now checks the phases against a model of the
       controller's eight flops at every ``clk_test`` edge, and fails on
       release 1.1's and 1.2's controllers (``make controller-test``,
       ``make controller-cases``).
   * - L26
     - Found in release 1.2's chain check. The four phase enables sit on no
       chain, against the requirement that every flop is on a chain, and
       the check counted them apart. What the enables capture is never
       observed, so a fault in their set or clear logic escapes test. They
       also need a rule of their own, because a shift that loads a 1 into
       the enable of a high phase raises that phase as soon as
       ``scan_tcc_en`` falls.
     - serious
     - RTL change for release 2.0: the enables head the controller's
       chain, falling-edge flops first, so that every flop is a shift stage
       of its own (8 flops). The tester loads 0 into them, because no
       logic on the chain can make a loaded 1 harmless (specification,
       section Test clock controller and scan). The chain check wants the
       8 flops with no exemption, and the flow's scan swap leaves every
       flop on ``clk_test`` as it is.
     - Chain check rules ``controller_chain`` and ``chain_coverage`` with
       their failing cases (``make check-floorplan-cases``); controller
       bench checks ``chain``, ``capture`` and ``loaded``, which fail on
       release 1.2's controller (``make controller-cases``). The scan
       shift simulation of the top's layout is not yet run on release 2.0.
   * - L27
     - Found in release 1.2's release run (runs record 025). The enable
       logic hangs on the divider's outputs and on the root of
       ``clk_test``, the nets that start the phase clocks, and every phase
       reaches the tiles 15 to 22 ps later at SS than in release 1.1. Flat
       hold at the tiles' agent inputs in shift fell from +5 ps to +2 ps at
       FF.
     - serious
     - RTL change for release 2.0: the enables and ``scan_tcc_out`` read
       ``clk_test`` and both divider flops through buffers of their own
       (``bf_tap_buffer``, a BUFx2 kept through synthesis). On the
       synthesized top the divider outputs carry only the phase gates, the
       divider's next state and the buffers, and ``clk_test`` only the four
       rising-edge controller flops and its buffer.
     - Synthesized netlist read by hand (no committed check). Phase arrival
       is measured again in release 2.0's release run, which has not run.
   * - L28
     - Found by a one-line fault that passed every CI run: with the reset
       taken off the 15-cycle history behind each stop's occupancy
       (``stop_estimate``), a ring reset that meets full slots leaves the
       history holding them, and as they shift out the occupancy counts
       down from 0 and wraps to as much as 15. No bench run read an estimate after a
       reset in traffic.
     - minor
     - No design change. The ring reset run stops the agents' offers just
       before its first reset in full traffic, offers no flit until the
       register checks after it are done, and then reads all 16 estimate
       entries of every stop, which must be 0.
     - Top bench ``+test=reset_ring``, which fails on that fault with all
       16 own-occupancy entries nonzero (runs record 029).
   * - P1
     - ``scan_tcc_en`` is a case constant in every timing mode, so its
       changes are never timed, and the plan did not say where in the
       ``clk_test`` cycle it may change. With the divider at 00, the
       synchronizer at 11 and the enables at 0, a fall while ``clk_test`` is
       high lets the falling edge set two enables first, and phases 0 to 3
       rise at the next four rising edges. A fall while it is low leaves
       phase 0 stopped at the first rising edge, so tiles 0 and 4 and the
       top get one phase-0 pulse fewer in the first 10 ns. A change inside
       an edge's setup or hold window can load the reset input into
       ``stage1``, and a rise cuts a phase that rose 50 ps before to a
       50 ps pulse.
     - serious
     - The interface's shift sequence: ``scan_tcc_en`` and ``scan_en[3:0]``
       change only while ``clk_test`` is stopped low, at least 1 ns from
       either edge, and ``clk_test`` restarts with a rising edge. With the
       clock stopped no phase can rise, so the order of ``scan_en`` and
       ``scan_tcc_en`` at entry and exit is free. The integration notes list
       the untimed port as a known weakness.
     - Controller bench (``make controller-test``), which drives this
       waveform in every controller shift, with ``scan_tcc_en`` changing
       0.1 to 4.9 ns after a falling edge of the stopped clock. No timing
       mode and no gate-level sweep of the edge cover it.
   * - P2
     - A load with ``stage1`` = 0 and ``stage2`` = 1, divider 00 and
       ``scan_tcc_en`` falling while ``clk_test`` is high: the falling edge
       sets the enables of phases 0 and 1, phase 0 rises at the next rising
       edge while ``stage2`` takes the 0, and the next falling edge clears
       the enables. Tiles 0 and 4 and the top see a 1.25 ns pulse and phase
       0 again 3.75 ns later (divider 10 gives the same on phase 3). The
       specification promised full high times whatever state was shifted
       in.
     - serious
     - Excluded by P1's waveform, since ``clk_test`` restarts with a rising
       edge, at which every enable is still 0, and ``stage2``'s 0 clears
       them before any is set. The specification's promise now names that
       waveform and states the runt that a tester gets when it breaks it.
     - Controller bench first-edge table, which meets all 16 states of
       ``stage1``, ``stage2`` and the divider at four alignments of the
       running divider, with checks ``first``, ``width`` and ``model``.
   * - P3
     - The specification held that no logic could make a 1 loaded into an
       enable harmless. A clock gate cell per phase, enabled by the phase's
       enable while ``scan_tcc_en`` is low, would do it, because its latch
       is closed while the phase is high. The tester's rule to load 0 is
       then the only guard.
     - serious
     - Not taken in release 2.0. It would replace the phase gates and with
       them every phase's arrival at the tiles, which release 2.0 is to
       bring back to release 1.1's (runs record 025 gives release 1.2's
       delay against it). The tester's rule stays, and the specification
       gives this reason.
     - Controller bench check ``loaded`` (16 shifts with a 1 in the
       enables, checked against the model).
   * - P4
     - The controller's spare group was sized for release 1.2's controller
       fix, which needs four flops on the falling edge of ``clk_test`` on
       the controller's chain. The group's six flops are clocked by phase 0
       and sit on phase-0 chains with the scan enable of the nearest flop.
       Moved to ``clk_test`` in place, a flop would shift four times in
       each phase-0 period and break its chain.
     - serious
     - The integration notes give the metal-only steps: cut the flop out
       of its phase-0 chain, clock it from ``clk_test`` through a spare
       buffer or inverter of its group, select its shift with
       ``scan_tcc_en`` (or tie SE low behind a select of spare gates),
       splice it into the controller's chain and write the chain
       description again. The phase-0 chain loses a flop and the
       controller's chain gains one, and a flop on the inverted clock must
       come first.
     - No metal-only fix was tried. The chain check's ``controller_chain``
       rule, which wants exactly 8 flops, would fail on such a fix until
       changed with it.
   * - P5
     - The spare check holds a flop only to its planned cell, a tied D and
       a connected clock, and leaves its SE, SI and QN unchecked. The flops
       are not dont_touch, so a repair that resizes one (SDFHx1 to SDFHx2)
       fails the check, and so does any fix that wires a spare. The placed
       tile's equivalence netlist refuses a spare that drives logic.
     - minor
     - The integration notes state exactly what the check holds. It reads
       its plan from the level's spare group file and keeps no list of used
       spares, and that file cannot exempt one spare, so the check
       describes the release as built and a metal-only fix must bring its
       own change to it and to the equivalence netlist.
     - Spare check and its failing cases (``make spares``,
       ``make spares-cases``). Sign-off's equivalence on the routed
       netlists in the release run.
   * - P6
     - The tile was sized without the spares: 3,436 um2 placed at 49% of a
       6,980 um2 core, routed at 53.8% before them. The spares add 32 um2,
       and the routed tile misses the requirement's 52% by about two
       points.
     - minor
     - No larger core, because release 2.0 keeps release 1.2's outline and
       pins. The specification gives the figures with spares (placed
       51.0%, routed 53.9%, runs record 026) and that reason.
     - Footprint check against release 1.2 (``make footprint``), floorplan
       check rule ``utilization``, sign-off's placement figure in the
       release run.
   * - P7
     - The north and south strip groups each held three spare flops at the
       die's edge (y near 204 um and 1.5 um), about 95 um from the clock
       roots in the channel between the rows (y 97 to 109 um). They added
       six far sinks to the phase-0 tree and about 190 um of chain detour,
       for port-buffer fixes that are unlikely to need a flop.
     - minor
     - Fixed in the flow: the strip groups hold gates only (21 cells each).
       The top has twelve groups, ten with flops, 305 spares and 33 spare
       flops.
     - Spare check (``make spares``) and the top's chain check in the
       release run.
   * - P8
     - The plan gave no rule for a ring reset during or right after a
       shift. During a controller shift the divider's synchronizer shifts
       and never sees ``rst_ring_n``. During a shift of the main chains the
       reset stops the phases, and ``scan_phase_mark``, by which the tester
       realigns, toggles only while ``scan_en[0]`` is low. A reset seen at
       one ``clk_test`` edge lets phase 0 rise again 1.5 periods after it
       fell.
     - minor
     - The interface's reset section gives the rules: no effect during a
       controller shift, at least two rising ``clk_test`` edges after
       ``scan_tcc_en`` falls to reset the divider, and after a reset in a
       main-chain shift the shift is lost, the tester realigns on
       ``scan_phase_mark`` in a cycle with ``scan_en[0]`` low and reloads
       every chain.
     - Controller bench ring resets (1 to 12 ``clk_test`` periods at each
       divider alignment, asserted and released at random points of the
       period, every phase edge checked against the model), and
       ``make reset-sim``. No bench case resets during a controller shift
       or a main-chain shift.
   * - P9
     - The plan gave the tile's M5 and M6 track offsets but not M4's, and
       not the numbers that show both rows' pins on the top's tracks. A
       worked case put row 0's M6 pins at 38 nm and row 1's at 6 nm (mod
       64), off the top's 22 nm. With the tiles' places in the floorplan
       both come to 22 nm. The end channels are
       11.664 um wide, not 12, which gives 749 vertical tracks (561
       usable) and not 770 (578).
     - minor
     - The specification gives each layer's offset in the tile and at the
       top (M4, M5 and M6 at 12, 24 and 12 nm in the tile and at 6, 24 and
       22 nm at the top).
       The tiles' place on the site grid brings both rows' pins onto them.
       The end channel table uses 11.664 um, and the ring's 352 U-turn
       nets still fit (63%).
     - Floorplan check rules ``tile_pin_tracks`` (every side and edge pin
       of both rows on a top track) and ``end_channels``.
   * - P10
     - The plan's fallback put a DLLx1 lockup latch, open while the
       launching phase is low, at any crossing between phases. From phase
       ``p`` to ``p+2`` the latch opens at the falling edge of ``p``, the
       ``clk_test`` edge at which ``p+2`` captures, so hold has no margin,
       against 5 ns without the latch.
     - minor
     - No chain crosses phases. The specification now gives the hold of
       each crossing. Without a latch it is 7.5, 5 and 2.5 ns at ``p+1``,
       ``p+2`` and ``p+3``, and with one it is 2.5 ns at ``p+1`` and 7.5 ns
       at ``p+3``. A chain from ``p`` to ``p+2`` is not allowed.
     - Chain check rule ``scan_clocks`` at both levels (one clock root per
       chain, no lockup latch). Flat timing's shift hold by phase pair at
       FF.
   * - P11
     - The scan table gave about 322 flops per tile chain and 325 at the
       top, figures of the trial synthesis. With the spares a tile has
       5,014 scan flops (313 or 314 a chain) and the top about 2,295
       (382 or 383), 17 short of the limit of 400.
     - minor
     - The table gives the lengths of release 2.0's chain description (313
       or 314 in a tile, 380 or 381 at the top after P7), the headroom
       under 400, and that a seventh top chain with a port pair of its own
       is added when the top would hold more than 2,400 scan flops.
     - ``make chains``, floorplan check rule ``scan_chains`` at both
       levels.
   * - P12
     - The specification called LVT the faster of the design's two
       thresholds while it allows SLVT up to 25%, and gave no reason for
       the spare flops' RVT.
     - minor
     - The specification lists the thresholds in use (LVT and RVT, no
       SLVT), each level's share, and why the spare gates are LVT and the
       spare flops and ties RVT.
     - Vt check (``make check-vt``, rule ``slvt_share``) at both levels.

The review also recomputed these points and found them sound: the 24-bit
header, the 5-bit sequence window, an uncontended next-stop latency of 3 to
4 cycles against 7, the divider's edge lists, at least 2.5 ns of hold
margin between phases, pins per edge
against the pin-layer tracks, the 0.6% and 1.8% IR split and the planar
U-turns of row 1.

A later change to the architecture gets the same review before it is built,
and its rows are added here.
