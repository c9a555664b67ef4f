007: whole sign-off of the tile
===============================

The tile of run 005 (commit 5094dc7, RTL with the starving-stage fix of
3ff94eb) went through a whole run of the sign-off command on the functional
workload, in a clean checkout of commit 75e2c7d::

    signoff run signoff/bf_tile.toml -j 6

Every check of the layout, timing, decks and function passed. What remained
was the mutant bar and the record of figures, and two rows of the pending
list that the run found met and asked to remove::

    fail gatesim  pending/*: nothing fails under the pending row bf_tile:gatesim: remove the row
    fail slack    pending/*: nothing fails under the pending row bf_tile:slack: remove the row
    open mutants  80 % (at least 85), 24 of 30 caught
    open record   runs/signoff.csv has no row for bf_tile-func

The first whole run, on the layout of run 001, had failed hold at 363 ring
inputs and the starve run of the gate-level simulation from a random start
state. The second cause was an RTL fault: a stage that had waited 63 cycles
compared its wait count plus one in six bits, wrapped to zero, and stopped
asking for a reservation.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 001 layout
     - Run 005 layout
   * - Setup WNS, all modes and corners (ps)
     - +4.0
     - +7.9
   * - Hold WNS, all modes and corners (ps)
     - -26.5
     - +6.8
   * - Gate-level runs that fail
     - latency, starve
     - none
   * - Placed cells, utilization
     - 22,653, 52.4%
     - 23,771, 53.8%
   * - Static IR drop, functional workload
     - 0.38%
     - 0.55% (limit 0.6%)
   * - Power, functional workload (mW)
     - 9.87
     - 10.11
   * - Clock skew, latency, slew at TT
     - 10 ps, 165 ps, 31 ps
     - 10 ps, 172 ps, 33 ps
   * - DRC, LVS, router markers
     - 0, clean, 0
     - 0, clean, 0

The latency failure of the first run came from a bench change that was being
written at the time and read from the working tree. Not run here: the shift
workload's power and IR, flat timing with the top, and the release bars.

Rerun on the tile of run 008
----------------------------

Run 008 rebuilt the tile with its agent inputs held 20 ps longer inside. A
second whole run, with ``--record``, on that layout (commit f35f77f) gives
SIGNOFF OPEN with the mutant bar (24 of 30 caught) as its only open item:
setup +3.4 ps and hold +4.1 ps over every mode and corner, 23,305 placed
cells at 53.4%, 0.43% of static drop on the functional workload and 0.04%
on the shift workload, 10.08 mW. Its figures stand in ``runs/signoff.csv``.

