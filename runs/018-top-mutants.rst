018: directed tests for the top's surviving mutants
====================================================

Runs record 015 left three mutants of the top that a better test could
reach: 25 in the wrap-around count of stop 5's direction costs, 96 in the
turn of a retried flow of stop 2, and 103 in stop 1's table of answers owed.
We added directed checks to the top's bench, written from the direction
rule, the reversal protocol and the register map. They extend
``+test=starve`` and ``+test=reorder``, so the bench keeps its eleven runs
and no plusargs changed.

The first round of tests was written against record 015's reading of the
mutants, which applied each change to the whole expression. Sign-off's draw
is narrower: one generate index, or one flow. The second round aims at the
drawn mutants.

Tests
-----

Direction from a table set up by the bench (``+test=starve``), for every
stop s and both directions:

- The neighbour n of s in that direction sends a flit onward every fifth
  cycle and sixteen lone flits back to s, 15 cycles apart. s holds its
  entries (decay shift 15) and takes each field as it comes (filter
  shift 0), and both tables start empty.
- Only n's flits reach s, and n's table holds nothing but its own counts.
  Every entry of s other than n's must then read 0, and n's entry in that
  direction must read at least 1.
- For each destination the bench picks the first weights that put the
  cost difference between 1 and ``weight_hop`` on either side of a tie
  (exactly ``weight_hop`` only where the tie rule still turns the flit).
  A wrap-around link counted once too often or too rarely then sends the
  lone flit the other way, which its latency on the idle ring shows.
- 80 lone flits are sent in all.

A retried flow that falls idle (``+test=reorder``), for every destination
of stop 2 whose two ways differ in cycles:

- Stop 2 weighs an estimate unit as 15 cycles (``ARB`` 0x0F1), so with
  empty tables its flows take the way of fewer cycles.
- Six flits of type 3 raise stop 2's own count on that way. Both classes
  of the flow ask to turn, and one is granted while the other is retried.
- From the third cycle on, a neighbour sends a flit past stop 2 on the same
  way every fifth cycle, to a stop other than the destination. That keeps
  stop 2's count above zero, so the other way stays cheaper.
- Once the six flits are delivered and their credits are back, a lone
  flit of type 3 must take the other way, and ``REVERSE[2]`` must have
  risen by exactly one. The start moves over four steps of the 32-cycle
  count from the ring reset, which moves the lone flit against the retried
  class's wait.

Two requests in one cycle (``+test=reorder``), for every destination d:

- An even stop a reaches d clockwise and an odd stop b counterclockwise
  (weights on estimates alone, empty tables, the tie rule).
- d's agent stalls behind a flit from a third stop. a and b each send d
  one flit of each class, and their own counts make all four flows ask to
  turn. b sends earlier or later by the difference between the two request
  paths, so the first requests of a and b reach d in one cycle from both
  sides.
- While d stalls, no granted flow can reach its switch number, so
  ``REVERSE[a]`` and ``REVERSE[b]`` must rise by one in all. After d is
  released, a and b asking alone must each be granted.

A retried class that meets another request (``+test=reorder``):

- Stop 1 stalls. Stop 5 weighs estimates alone and sends it three flits of
  type 3 counterclockwise. Both classes ask, class 0 is granted and turns,
  and class 1 is retried.
- Stop 6 then sends a flit to stop 4 every fifth cycle. That keeps stop 5's
  counterclockwise count up, so class 1 asks again alone after its wait.
- Stop 2 sends stop 1 a flit clockwise 53, 54 or 55 cycles after stop 5's
  flits, which in this design brings its request to stop 1 in the cycle of
  class 1's second request. Stop 1 answers stop 2 and stop 5 on different
  lanes.
- While stop 1 stalls, ``REVERSE[5]`` and ``REVERSE[2]`` must rise by two
  in all, whatever the offset. After the stall, stop 2 asking alone must
  be granted.

The specification does not say which way a flow goes when it falls idle
while its own request is still unanswered. The retry test offers its lone
flit only after the answer has arrived, so that case is not tested.

Failures on the mutants
-----------------------

First round, each mutant put by hand into a copy of the RTL under
``/var/cache/bellflower/mut/`` and run in the simulator:

.. list-table::
   :header-rows: 1

   * - Mutant as in record 015
     - Run
     - First line of the new check
   * - 25, every ``i`` of stop 5
     - ``starve``
     - ``lone flit 5->7 took 10 cycles, expected 4 clockwise (weight_hop
       3, weight_est 5, cycle difference -6, estimate difference 3)``
   * - 96, every flow of stop 2
     - ``reorder``
     - ``lone flit 2->3 of a retried flow took 3 cycles at step 0,
       expected 11 counterclockwise``
   * - 103, every flow at stop 1
     - ``reorder``
     - ``REVERSE[0] rose by 1 and REVERSE[3] by 1 after requests met at
       stalled stop 1, expected one grant in all``

Sign-off's check on these tests (``mut_3``) still left 25, 96 and 103. Its
mutated netlist shows the drawn changes:

- 25 inverts the constant 2 of ``local_id - 3'(i)`` to 0 for ``i`` = 2
  alone. ``local_id`` is a flop that loads the strap value 5 at every edge
  and has no reset, so from the first edge on the mutant computes the
  wrap-around bit of stop 5 instead of stop 3, and neither leaves by a
  counterclockwise wrap-around link. The decision flops are held in reset
  for far longer than the route pipeline, so no output can differ. Mutant
  25 is equivalent. The proof starts from zeros with the reset free, where
  ``local_id`` reads 0 in the first cycle, and it gave up.
- 96 inverts the compare for flow 15 alone, stop 2's class 1 to stop 7.
- 103 holds the compare for flow 11 alone, stop 5's class 1 at stop 1, and
  only in the logic of ``answer_grant``.

The second round was run in the simulator on sign-off's own mutated netlist
(``mut_3/mutants/mutated.v`` with ``+signoff_mutant=N``):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - Result
   * - 25
     - ``starve``
     - passes, as the argument above expects
   * - 96
     - ``reorder``
     - ``lone flit 2->7 of a retried flow took 6 cycles at step 16,
       expected 8 clockwise`` (2 of 4 steps)
   * - 103
     - ``reorder``
     - ``REVERSE[5] rose by 2 and REVERSE[2] by 1 while stop 1 stalled
       (offset 53), expected two grants in all`` (offsets 52 to 55 of 52
       to 58 fail, and 55 alone of 20 to 79 on a hand-made copy that
       changes only flow 11's ``answer_grant``)

On this simulator the random bursts earlier in ``reorder`` already lose
stop 1's credit under mutant 103, which sign-off's seed did not do. The
offset sweep was therefore run on its own from reset.

Results
-------

Figures of the top's mutant check, with the draw of record 015:

.. list-table::
   :header-rows: 1

   * - Draw
     - Record 015
     - First round (``mut_3``)
     - Second round (``mut_4``)
   * - all (30)
     - 29 caught, 3 equivalent
     - 29 caught, 3 equivalent
     - 29 caught, 3 equivalent
   * - control (20)
     - 16 caught
     - 16 caught
     - 18 caught

In ``mut_4`` mutants 96 and 103 are caught by ``test=reorder``. The
survivors are 25, 107 and 108, all three equivalent by written argument
(25 above, 107 and 108 in record 015). Mutant 19 hung in ``test=reset_reg``
instead of failing, which counts as caught.

The out folders are under ``/var/cache/bellflower/``:

- ``mut_1``, ``signoff run signoff/bf_ring.toml --only bench,mutants -j
  3``: the bench passed 16 of 16 items on the first round, and the mutant
  check failed because its mutated bench had not compiled after 60 minutes
  on the loaded machine.
- ``mut_2``: the same compile was ended by a signal from outside the run.
- ``mut_3`` (first round) and ``mut_4`` (second round), ``--only mutants
  -j 3``, through a configuration kept outside the repository that
  includes ``signoff/bf_ring.toml`` and sets ``patience = 6``. The
  compile then took about 75 minutes.

Every run passed with no mutant on in ``mut_4``, which is the sign-off
simulator on the final bench.

The bench grew from 228,851 to 276,152 cycles over all runs, ``starve``
from 22,796 to 49,970 and ``reorder`` from 44,970 to 65,023. In ``mut_1``,
on a loaded machine, the first round's bench took 23.4 s of simulation,
against 15.2 s in record 015. At record 015's rate the final bench would
take about 18.3 s, and the bench check was not repeated on it. ``make
bench`` passes every run of the final bench. ``make bench-verilator``
passed every run of the first round (50.7 s on the loaded machine) and was
not repeated.

The 75-minute compile came from the bench's single process before the
build fix of record 021. Sign-off's bench and mutants on a clean clone of
``6ecbbbb``, which holds that fix and the second round, gave the same
figures with the configuration's own patience (record 021).
