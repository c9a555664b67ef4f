020: minimum reset lengths
==========================

The interface stated 32 ns for ``rst_ring_n`` and 40 ns for ``rst_reg_n``
without a derivation. We derived both from the RTL (Bellflower-RS
interface, section Resets, Minimum lengths). One edge clears every flop
with a reset, and the register port's handshake sets both minimums:

- a ring reset must outlast the requester's reaction to a done flag that
  it sampled just before the reset, 14 ``clk_ring`` edges (13.2 ns), or the
  ring side runs an acknowledged access again,
- a register-port reset must outlast an abandoned access on the ring side,
  2 ``clk_reg`` edges alone and 3 (15 ns) with a ring reset that ends
  first, or the end of that access acknowledges the next request without
  performing it.

The stated figures stay. Each is more than twice the derived one.

Cause and check
---------------

The reset runs of the bench only accepted either outcome of a write that a
ring reset met, so a write performed again after its acknowledge passed. The
ring and both-resets runs now sweep the reset's fall over every ``clk_ring``
cycle of a register write, three quarters of a cycle apart, and check that
a write acknowledged before the ring side left reset reads back as the
reset value. Each reset run now starts with a read in the first cycle after
that the abandoned access cannot answer, and the both-resets run checks that
this read is acknowledged only after ``rst_ring_n`` rises. The ring run
also starts from random values in every stop register and counter. The runs
take ``+ring_reset_ns`` and ``+reg_reset_ns``, at the stated figures by
default.

Runs
----

In the simulator, with the default seed. "Edges" counts the ``clk_ring`` or
``clk_reg`` edges inside the pulse.

.. list-table::
   :header-rows: 1

   * - Run
     - ``rst_ring_n``
     - ``rst_reg_n``
     - Result
   * - ``reset_ring``
     - 32 ns
     - 40 ns
     - pass; the sweep's resets came 13 times after the acknowledge, 20
       times while it rose and 23 times before it
   * - ``reset_ring``
     - 13.2 ns, 14 edges
     - 40 ns
     - pass
   * - ``reset_ring``
     - 12.26 ns, 13 edges
     - 40 ns
     - pass
   * - ``reset_ring``
     - 11.3 ns, at most 12 edges
     - 40 ns
     - fail, 1 error
   * - ``reset_both``
     - 13.2 ns
     - 15.1 ns, 3 edges
     - pass
   * - ``reset_both``
     - 13.2 ns
     - 10.1 ns, 2 edges
     - fail, 2 errors
   * - ``reset_both``
     - 11.3 ns
     - 10 ns
     - fail, 6 errors
   * - ``reset_both``
     - 32 ns
     - 10.1 ns and 5.2 ns
     - pass
   * - ``reset_reg``
     - 32 ns
     - 5.2 ns, 1 edge
     - pass

At the stated figures every run of the bench passes in the simulator and
in Verilator, where the three reset runs take 4.5 s, 0.8 s and 3.6 s, 8.9 s
together. The sign-off bench check passed 16 of 16 items on ``3ac7369``.

The failing lines::

    ERROR 11307.300 ns cycle 11990: ARB 517 after a ring reset that followed the acknowledge of a write of 517, so the write ran again
    ERROR 2137.300 ns cycle 2266: ID in the first access after both resets (unit 6 word 00000000) read 000005a3, expected 000003c6

The ring reset fails at 12 edges in simulation and passes at 13, one edge
below the derived 14, because the simulator's synchronizer flop never goes
metastable. Two mutated copies of the RTL show the other new checks
failing. With the top's ring-side reset tied off, the both-resets run
gives ``rp_ack rose for a request raised after both resets before
rst_ring_n rose``. With the counters' reset removed, the ring run gives
``top counter word 00000000 read ab04703f after a ring reset``.

Not checked
-----------

- The register-port reset alone at 1 edge passes, because the bench's
  requester is in the register port's reset domain and never raises a
  request while ``rst_reg_n`` is low. The 2-edge figure for that case
  stands on the derivation alone.
- No simulation has a metastable synchronizer, so the extra edge that the
  derivation allows for it is untested.
- The four-state simulation still releases both resets at the stated
  figures only, and makes no register access.
