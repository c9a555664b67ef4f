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
reservation for both halves. It stops with an error on a broken flow order,
a credit count above K or a reorder buffer overflow.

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
     - 7K - D - 1
     - least stop (flits/cycle)
     - mean stop
     - link busy, mean
     - link busy, max
     - message half busy
     - latency (cycles)
   * - 8
     - 1
     - -2
     - 0.439
     - 0.449
     - 0.537
     - 0.553
     - 0.748
     - 21.3
   * - 8
     - 2
     - 5
     - 0.724
     - 0.735
     - 0.841
     - 0.847
     - 0.865
     - 14.8
   * - 8
     - 3
     - 12
     - 0.806
     - 0.812
     - 0.928
     - 0.933
     - 0.871
     - 13.9
   * - 8
     - 4
     - 19
     - 0.811
     - 0.820
     - 0.940
     - 0.947
     - 0.862
     - 13.8
   * - 12
     - 1
     - -6
     - 0.439
     - 0.449
     - 0.537
     - 0.553
     - 0.748
     - 21.3
   * - 12
     - 2
     - 1
     - 0.724
     - 0.735
     - 0.841
     - 0.847
     - 0.865
     - 14.8
   * - 12
     - 3
     - 8
     - 0.804
     - 0.812
     - 0.928
     - 0.935
     - 0.872
     - 13.9
   * - 12
     - 4
     - 15
     - 0.816
     - 0.822
     - 0.940
     - 0.948
     - 0.864
     - 13.8

Latency runs from the edge at which the injection port accepts the flit to
the first edge at which it is presented on the eject port. Because every
agent offers a flit in every cycle, the injection queue stays full and most
of this figure is queue wait. The time from staging to the eject register
is 5.3 cycles at K = 2 and 5.9 cycles at K = 3.

The values chosen in the specification are confirmed. K = 3 at D = 12 gives
0.804 and K = 2 at D = 8 gives 0.724, both from reset estimates. D = 8 has
little margin. Below K = 3 the credits limit the rate (14 credits per source
against a round trip of about 19 cycles for flit and credit return). At
K = 3 and above the links limit it, at 93% to 94% busy. The reorder buffer
depth has almost no effect, because under uniform traffic flits rarely
bounce (at most 0.007 bounces per cycle, at D = 8 and K = 4).

Measured from reset without warm-up, over the first 5,000 cycles, the least
stop reaches 0.787 at D = 12 and K = 3, and 0.715 at D = 8 and K = 2. A
window as short as 2,000 cycles after 500 cycles of warm-up gives 0.778 and
0.671, so a bench that checks 0.7 at D = 8 must measure over at least 5,000
cycles.

The command is ``make refmodel``. It builds the model with ``-O2`` and
runs every case in about two seconds.
