Bellflower-RS models
====================

Reference model of the ring
---------------------------

``model/ring_model.cpp`` is a cycle model of the whole ring as the
specification describes it in "Ring protocol". It has eight stops, two
directions of ten slot registers each (eight stop registers and the two
wrap-around registers), an injection queue of eight flits and one staging
register per direction in every stop, K end-to-end credits per source and
destination, a reorder buffer of D entries with the registered "two or more
free" flag and the in-order bypass, bounce, the estimate tables with their
filter and decay, the tie rule, reversal with the destination's single
reversal credit, credit-return messages in the message half, and slot
reservation for both halves. A credit returns when the agent takes the flit
from the eject register. A switch message that finds the flow's expected
number at or past ``m`` (by less than 16) gives the reversal credit back at
once. It stops with an error on a broken flow order, a credit count above K
or a reorder buffer overflow.

The sustained run follows the bench's ``sustained`` run. Every agent offers a
flit in every cycle, to a destination drawn evenly from the other seven
stops, with a random type mapped by the reset ``CLASSMAP``, and every eject
port is always ready. All registers hold their reset values (weight_hop 1,
weight_est 1, margin 2, filter shift 2, decay shift 4, STARVE.limit 16), and
the estimate tables start at zero. We measure over 50,000 cycles after 2,000
cycles of warm-up and take the least stop over three seeds.

.. list-table:: Sustained uniform traffic
   :header-rows: 1

   * - D
     - K
     - 7K - D
     - least stop (flits/cycle)
     - mean stop
     - link busy, mean
     - link busy, max
     - message half busy
     - latency (cycles)
   * - 8
     - 1
     - -1
     - 0.383
     - 0.398
     - 0.482
     - 0.501
     - 0.799
     - 23.6
   * - 8
     - 2
     - 6
     - 0.700
     - 0.712
     - 0.815
     - 0.825
     - 0.856
     - 15.1
   * - 8
     - 3
     - 13
     - 0.799
     - 0.806
     - 0.922
     - 0.928
     - 0.873
     - 14.0
   * - 8
     - 4
     - 20
     - 0.809
     - 0.818
     - 0.938
     - 0.943
     - 0.865
     - 13.9
   * - 12
     - 1
     - -5
     - 0.383
     - 0.398
     - 0.482
     - 0.501
     - 0.799
     - 23.6
   * - 12
     - 2
     - 2
     - 0.700
     - 0.712
     - 0.815
     - 0.825
     - 0.856
     - 15.1
   * - 12
     - 3
     - 9
     - 0.798
     - 0.807
     - 0.922
     - 0.930
     - 0.874
     - 14.0
   * - 12
     - 4
     - 16
     - 0.813
     - 0.821
     - 0.938
     - 0.945
     - 0.866
     - 13.8

Latency runs from the edge at which the injection port accepts the flit to
the first edge at which it is presented on the eject port. Because every
agent offers a flit in every cycle, the injection queue stays full and most
of this figure is queue wait. The time from staging to the eject register
is 5.2 cycles at K = 2 and 5.9 cycles at K = 3.

K = 3 at D = 12 gives 0.798 and is confirmed. K = 2 at D = 8 gives 0.700
(0.7003 before rounding), so it meets 0.7 only just. Returning the credit
when the agent takes the flit adds one cycle to the credit round trip. Below
K = 3 the credits limit the rate (14 credits per source against a round
trip of about 20 cycles for flit, eject register and credit return), and
K = 2 lost 0.024 against the earlier return on entry to the eject register.
At K = 3 and above the links limit it, at 92% to 94% busy, and the change
costs less than 0.01. The reorder buffer depth has almost no effect,
because under uniform traffic flits rarely bounce (at most 0.006 bounces
per cycle, at D = 8 and K = 4).

Measured from reset without warm-up, over the first 5,000 cycles, the least
stop reaches 0.775 at D = 12 and K = 3, and 0.690 at D = 8 and K = 2. A
window of 2,000 cycles after 500 cycles of warm-up gives 0.761 and 0.670.
The bench's check of 0.7 holds at D = 12 and K = 3 for any of these
windows. At D = 8 and K = 2 it would fail in windows of 10,000 cycles or
less (0.693 over the first 10,000), so D = 8 needs K = 3.

The late-switch rule is used in sustained traffic only at K = 1, where
flows often fall idle (0.0014 late switch messages per cycle). The longest
time the reversal credit is held is 48 cycles over all the runs. Without
the rule, at K = 1, the first late switch keeps the credit out for the rest
of the run and reversals drop to 0.010 per cycle from 0.26.

The command is ``make refmodel``. It builds the model with ``-O2`` and
runs every case in about eight seconds.

Review cases in the reference model
-----------------------------------

- Starvation pattern. Stop 0 streams clockwise to stops 2, 3 and 4, stops 6
  and 7 stream to stop 2, stop 1 offers flits to stop 2, and weight_est is
  0 so that every flow stays clockwise. At K = 2 the credits hold the other
  streams back enough that stop 1 is not starved (longest staging wait 12
  cycles). At K = 3 without reservation stop 1 delivers 1 flit in 20,000
  cycles. With reservation it delivers 770 and its longest staging wait is
  25 cycles.
- Stalled eject port. Stop 5 holds ``ag_ej_ready`` low for 2,000 cycles and
  stop 1 sends only to stop 2. Traffic 1 to 2 keeps flowing (383 flits in
  the last 1,000 stalled cycles at D = 12 and K = 3, 373 at D = 8 and
  K = 2). When the other agents draw destinations evenly and so keep
  offering flits for stop 5, their injection queues fill with flits that
  have no credit and every one of those stops accepts nothing within about
  100 cycles. When they avoid stop 5 they keep 0.47 to 0.83 flits per
  cycle. In a third pattern every stop sends only to stop 5, which puts the
  most flits on the ring for it.
- Latency after a burst. Every stop streams to its clockwise neighbour for
  3,000 cycles, then the ring is idle for 400 cycles, then a lone flit is
  sent on each next-stop pair. With decay and the idle-flow rule every
  next-stop flit takes 3 cycles and a flit from 0 to 2 takes 4. Without
  decay 56 entries stay nonzero and the flit from 0 to 2 takes 10 cycles.
  Since the credit returns when the agent takes the flit, no next-stop flow
  is reversed at the end of this burst, so the run without the idle-flow
  rule also gives 3 cycles and no longer shows what that rule adds.

The largest number of flits for the stalled stop on the ring over the whole
stall is given below against the bound of ``7K - D`` in the specification.
The bound is reached when every stop sends to stop 5, and never passed.
With the credit returned on entry to the eject register instead, the same
run puts 10 on the ring at D = 12 and K = 3.

.. list-table:: Flits for the stalled stop on the ring
   :header-rows: 1

   * - D
     - K
     - 7K - D
     - others draw evenly
     - every stop sends to stop 5
   * - 12
     - 3
     - 9
     - 6
     - 9
   * - 8
     - 2
     - 6
     - 4
     - 6

Ordering protocol model
-----------------------

``model/ordering.m`` is a message model of one destination and two sources,
each with one flow, K = 2 credits and a reorder buffer of 2 entries. This is
the smallest size at which two reversal requests meet on the single
reversal credit and a flit can bounce while the buffer holds a later one.
Each source has one lane per direction to the destination, kept in order
because messages and flits move in step, and a return lane for grants,
retries and credit returns. A bounced flit goes to the back of its lane.
The agent takes the eject register at any time, or never, and the credit
goes back to the source when it does. A busy flow may
ask to reverse at any time, retries are answered at once, and an idle flow
may take either direction at once. Sequence numbers are kept modulo 4.

The model checks:

- a flit arrives only inside its flow's credit window and is never held
  twice, so order within the flow holds,
- credits at the source, flits in flight or in the eject register and
  credits on the way back add up to K,
- no message arrives in a state that does not expect it (grant or retry
  without a request, switch without a grant),
- a switch message never arrives after its flit ``m`` has been taken,
- from every state the reversal credit can return and the ring can drain
  (liveness), and there is no deadlock.

Writing it needed three choices. A request is answered without delay,
which covers every order in which answers can arrive because the lanes are
independent. The direction of an idle flow may change in any state, which
covers every estimate. The credit-return messages carry one credit each,
because the count only merges messages.

The model found that the reversal rule first written lost the reversal
credit. A flow that has been granted a reversal and has no flit in flight
holds all K credits once its earlier flits are taken, so the idle-flow rule
lets it take the old direction again before the switch message has
arrived. Flit ``m`` then overtakes the switch message, expected passes
``m``, and the credit only comes back once the sequence numbers wrap. The
shortest counterexample has 12 steps: stage flit 0, request, flit 0 enters
the eject register, grant, switch message enters the new direction, the
agent takes flit 0, its credit returns, the idle flow turns back, flit 1 is
staged the old way and delivered, then the switch message arrives with
``m`` = 1. The specification now takes the credit back at once when a
switch message finds the expected number at or past ``m`` by less than half
the sequence space ("Reversal"). The model implements that rule, and the
``spec_written`` run keeps the equality compare alone, so it must still
find the counterexample.

.. list-table:: Ordering model runs (two threads)
   :header-rows: 1

   * - Run
     - Change
     - Result
     - States
     - Time
   * - ``ordering``
     - none (idle flows turn, late switch returns the credit)
     - pass
     - 3,401,472
     - 75 s
   * - ``c4_fixed``
     - idle flows keep their direction, equality compare only
     - pass
     - 998,400
     - 18 s
   * - ``spec_written``
     - equality compare only
     - fails: switch arrives after flit m
     - 18,204
     - under 1 s
   * - ``c4_old_way``
     - as ``c4_fixed``, switch message in the old direction
     - fails: switch arrives after flit m
     - 3,479
     - under 1 s
   * - ``c4_early``
     - as ``c4_fixed``, flits staged the new way before the switch message
     - fails: switch arrives after flit m
     - 5,768
     - under 1 s

The two C4 variants show that a switch message in the old direction, or
flits staged before it, lose the credit, and that the rule in the
specification prevents this as long as idle flows keep their direction.
A failing run stops at its first error, so with two threads its state count
changes a little from run to run. Returning the credit when the agent takes
the flit cut the passing runs from 5,841,024 and 1,730,304 states, because
a source then waits for the eject register to drain.

Ejection pipeline model
-----------------------

``model/eject_pipeline.m`` steps the destination one clock cycle at a time.
Each direction is a loop of two slot registers, one at the destination and
one where the sources inject, and a slot has a data half and a message half.
Two flows with K = 2 credits meet a reorder buffer of 2 entries. In every
cycle the model chooses whether the agent is ready, which flow injects in
each direction and whether a flow is granted a reversal. The tables are the
expected number per flow, the buffer entries, the eject register, the
registered "two or more free" flag and the pending switch with its ``m``.
Within a cycle the pipeline does what the specification states: the eject
register drains, switch messages are taken first, each arriving flit is
taken off when the registered flag is set (into the eject register when it
is in order and the register is free, otherwise into the buffer) or
through the in-order bypass, otherwise it bounces, then the buffer may load
the eject register and the flag is registered again. The flow gets its
credit back in the cycle in which the agent takes the flit. A grant puts the
switch message into the new direction, and the flow's next flit may travel
in the same slot, so the message and the flit arrive in one cycle.

We chose that the eject register counts as free in a cycle in which the
agent takes its flit. Both choices are correct, and this one is the faster.

The model checks order (credit window and in-order loads), no buffer
overflow, the message-first rule and, as liveness, that every flow drains
and the reversal credit returns. The run passes with 17,696 states in
2 s. The variant without the in-order bypass (``no_bypass``) violates both
liveness properties with 31,776 states in 5 s. Once the buffer holds a
later flit and the flag is low, the in-order flit bounces for ever.

Counterexamples and bench cases
-------------------------------

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Bench case
   * - idle flow turns back before its switch message arrives
     - ``reorder``: a reversal followed by an idle gap shorter than one
       loop, then one flit of the flow the old way, then a request of a
       second flow to the same destination, which must be granted
   * - switch message behind flit ``m`` (C4)
     - ``reorder``: reversal of one flow while another flow to the same
       destination asks
   * - in-order flit bouncing behind a full buffer (R3)
     - ``stall``: the agent takes a flit every fifth cycle while the buffer
       fills with later flits, and every take must find the in-order flit

What the models leave out
-------------------------

- The message model has one class per source, so the credits shared by two
  classes are not checked there. The reference model covers them.
- Retry timing (32 cycles), slot reservation and the estimate rules are
  reduced to free choices in the Murphi models.
- The pipeline model has two flows and two slots per direction. Wrap of the
  5-bit sequence number is checked only in its modulo 4 form.
- Reservation of message halves is in the reference model only.
- The ejection model does not hold the design's stall that keeps flits of
  one flow at least two edges apart at the eject register (specification,
  Ejection).

Commands
--------

``make model`` runs both Murphi models and their variants with rumur (the
apt package ``rumur``) on two threads, compiles the generated C with
``-O2 -mcx16`` and stops if a run that must pass fails, a run that must fail
passes, or a run exceeds five minutes. All seven take about two minutes. ``make refmodel`` builds and runs the reference model
in about eight seconds.
