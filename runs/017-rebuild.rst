017: rebuild on a new machine
=============================

One ``make signoff`` of commit ``93ecd6d`` on a machine that held no
earlier build, with ``build/`` a link to an empty folder, on 2026-12-23
(22:38 to 00:36 UTC, ``SIGNOFF_JOBS=8``). The sign-off command was at
version 1.6d. Other jobs shared the cores, so the steps took about 1.7
times as long as in runs record 016.

Both layouts came out bit for bit as in record 016: the DEF of the tile
hashes to ``0122517`` and the top's, after its hold ECO, to ``7647c25``
(SHA-256, first seven digits). Every figure of the two reports equals that
record's.

::

    PASS layout_tile (172 s)
    PASS layout_ring (287 s)
    PASS signoff_tile (1831 s)
    PASS signoff_tile_shift (861 s)
    PASS signoff_ring (3245 s)
    PASS signoff_ring_shift (438 s)
    PASS targets (2 s)
    PASS scan_sim (62 s)
    PASS chains (2 s)
    PASS flat_timing (130 s)
    PASS ir_sum (4 s)
    PASS reset_sim (0 s)
    signoff: 12 passed, 0 failed

    SIGNOFF PASS bf_tile-func: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN bf_ring-func (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults

Port rows
---------

The two ``tool:`` rows were run again with this version of the command,
and its port reference is unchanged: the mean clock arrival still counts
only the top's own registers. The same 810 agent inputs of stops 1 to 3
and 5 to 7 miss, and no other endpoint::

    fail hold/shift/SS: -0.099326 ns (at least 0), ag_inj_payload[439] to u_stop3/ag_inj_payload[55]; 810 of 10761 endpoints miss
    fail hold/shift/FF: -0.069991 ns (at least 0), ag_inj_payload[505] to u_stop3/ag_inj_payload[121]; 810 of 10761 endpoints miss
    fail hold/capture/FF: -0.069991 ns (at least 0), ag_inj_payload[505] to u_stop3/ag_inj_payload[121]; 810 of 13021 endpoints miss

Flat timing, which sees the tiles' registers, again met them::

    Hold at FF in shift outside the tool rows' ports: 0.008 ns
    Hold at FF in capture outside the tool rows' ports: 0.008 ns
    FLAT TIMING PASS

Hand-off read-back
------------------

The hand-off now reads the top's abstract and each corner's timing model
back in a session of their own, with a chip netlist of one instance, and
fails unless every pin of the abstract has a port in the model and the
corners order the clock-to-output range. On this run's views::

    Read fast: 3537 pins of the abstract, 3537 of the model; clock to output 63.1 to 627.9 ps
    Read typical: 3537 pins of the abstract, 3537 of the model; clock to output 87.4 to 670.2 ps
    Read slow: 3537 pins of the abstract, 3537 of the model; clock to output 126.3 to 742.7 ps
    Read back: fast, typical and slow ordered

The check failed as it should on a copy of the logs with the fast and slow
ranges swapped. A view written with several corners loaded, whose fast
model carries the slow clock-to-output, would fail it in the same way.
The tile's views, which the top's own runs read, were written one corner
to a session already (flow script ``abstract.tcl``). Their clock-to-output
ranges are 49.5 to 322.2 ps fast and 91.9 to 616.5 ps slow.
