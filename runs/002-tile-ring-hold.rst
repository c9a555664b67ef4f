002: tile setup met, ring-port hold open
========================================

Sign-off (``--only slack,electrical,clocks``) on the first routed tile found
setup 3 ps short at the slow corner on 13 ring inputs, 16 scan outputs
without a port buffer, and hold short at all three corners on the registers
that capture the ring inputs::

    fail setup/func/SS: -0.002995 ns ... ccw_in_flit[101] to u_ring_ccw.slot_flit[101]
    fail hold/func/FF: -0.024435 ns ... ccw_in_flit[98] to u_ring_ccw.slot_flit[98]; 373 of 9954 endpoints miss
    fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...

We changed three things:

- The scan stitch gives each scan output its own buffer at its pin, since the
  port buffers were placed while the outputs were still tied.
- Every register that takes an input port through a buffer or a gate or two
  is swapped to its LVT twin before the repair after the tree. SDFHx1 sets up
  about 10 ps sooner in LVT. The clock gates go to ICGx4 LVT, which keeps
  them in step with the LVT tree from corner to corner and takes a stage off
  each gated branch.
- The repair keeps 5 ps of setup in hand.

The ring-port hold is a matter of the constraints and the tree depth, not of
the repair. A ring input may arrive at 0 ps (``input_ns = [0.0, 0.813]``)
from the register nearest the mean clock arrival, and the timer gives no
reconvergence credit between that register's clock path and the capturing
register's. With a 181 ps tree at the slow corner, the early and late
readings of the two clock paths differ by some 28 ps at the slow corner and
23 ps at the fast one. Hold at the fast corner then needs about 37 ps of
data delay while setup at the slow corner allows about 56 ps, and buffers
are 1.7 to 1.9 times slower at the slow corner than at the fast one. The
repair saw this and gave up on all 370 registers rather than break setup.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Before
     - After
   * - Setup WNS, worst corner (ps)
     - -3.0
     - +4.0
   * - Hold WNS, SS / TT / FF (ps)
     - -22.7 / -23.9 / -24.4
     - -26.5 / -25.1 / -24.2
   * - Hold endpoints that miss, FF
     - 373
     - 370
   * - Ports without a buffer
     - 16
     - 0
   * - Mean clock arrival, SS / FF (ps)
     - 181 / 107
     - not measured
   * - Clock skew, port skew (ps)
     - 11.8, 6.4
     - not measured

Open after this run: hold on the 370 ring-input registers, in every mode.
The constraints have since given these ports a 40 ps hold budget, and run
005 meets hold. A tree of
about 140 ps or less at the slow corner (for example one without the extra
stage behind each clock gate), or SLVT registers on the ring inputs, closes
most of the gap; a nonzero least input delay in the specification would
close it outright.
