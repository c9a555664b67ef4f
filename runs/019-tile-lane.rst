019: the lane of credit returns and answers
==========================================

The specification gave the direction of a flow's requests and switch
messages, but not that of credit returns and reversal answers. The lane
that such a message takes is seen at the tile's ring ports, and under
contention it moves the cycle in which the message arrives. Record 015
left tile mutant 23 as a survivor for that reason, taking it for a change
of that lane from an even stop to the stop opposite it.

Rule
----

The specification (Ring protocol, Reversal) now states that credit returns
and answers go back to the source in the direction with fewer cycles,
whatever the flow's direction and the costs. At the four opposite pairs,
where both directions take 5 cycles, the flow tie rule is applied to the
sending stop: clockwise from an even stop, counterclockwise from an odd
one. This is what the message unit computes for every pair of stops. The
two directions of any pair sum to 10 cycles, so only the opposite pairs
tie.

Test
----

The tile's bench (``+test=ports``, or ``+test=lanes`` alone) now ends with
a lane check at stop 0. Flits from stops 4 and 5 are ejected, and reversal
requests arrive from stop 4 (answered with a grant) and from stop 5
(answered with a retry while the credit is out). Each answer and credit
return must leave exactly once, to stop 4 clockwise (the tie) and to
stop 5 counterclockwise (4 cycles against 6). The run grew from 791 to 896
cycles. A copy of the bench playing stop 1 gave the tie to stop 5
counterclockwise, as the rule says.

We inverted bit 0 of every ``cycles_ccw + 4'd1`` in a copy of the RTL by
hand, which is the change record 015 describes. It moves the credit
returns and answers that stops 0, 2, 4 and 6 send to the stop opposite
them onto the counterclockwise lane, and the bench fails::

    ERROR 775.052 ns cycle 833: a credit return to stop 4 left 0 times clockwise and 1 times counterclockwise, expected once clockwise
    ERROR 814.700 ns cycle 875: a grant to stop 4 left 0 times clockwise and 1 times counterclockwise, expected once clockwise
    BENCH FAIL (2 errors)

Mutant 23
---------

Sign-off's mutant 23 is not that change, and it still survives::

    note: survivor 23 (all): rtl/stop_message.sv:318: bit 0 of the value after 'cycles_ccw = cycles_ccw + 4'd1;' inverted, in the logic of u_message.toward_ccw (Yosys's $mux, pin Y, bit 0 of 4)

In the mutated netlist (``mutants/mutated.v`` of the out folder) the
inverted bit is the last step of the counterclockwise count toward stop 3,
which feeds ``toward_ccw[3]`` alone. Counting both directions for all 64
pairs of stops, with and without that bit inverted, changes only the
direction from stop 3 toward itself. A stop never sends a message to
itself: a self-addressed flit is discarded at the injection port, so no
credit is owed to the stop itself, and a flow to the stop itself never
asks to reverse (record 015, mutant 107). Under the ring protocol the
mutant is therefore equivalent. Sign-off's proof starts from any inputs at
the tile's ports, where a slot from stop 3 to stop 3 could arrive, and it
did not settle the mutant. The same change put into a copy of the RTL by
hand (bit 0 of the final count inverted for stop 3 only) passes the
tile's bench.

We added no test for mutant 23, since it would need a slot or a request
that no stop can send.

Results
-------

``signoff run signoff/bf_tile.toml --only bench,mutants -j 3``, in
``/var/cache/bellflower/lane_1``: bench 14 of 14 passed, mutants 2 of 2.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (record 015)
     - After
   * - all (30)
     - 29 caught
     - 29 caught, 26 by the top's bench alone
   * - control (20)
     - 20 caught
     - 20 caught, 19 by the top's bench alone

The lane rule is checked only at stop 0 in sign-off, and the top's bench
does not check lanes. Mutant 23 stays a survivor.
