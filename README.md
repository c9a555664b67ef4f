# Bellflower-RS

Bellflower-RS is one cluster ring of a 32-core server processor: eight stops
on a slotted bidirectional ring, each serving one core and L3-slice agent, in
ASAP7 at 1.06 GHz. A 152-bit flit goes the cheaper way round, by hop count
and congestion estimates, and a reorder buffer at the destination restores
order within each flow. A 256-bit I/O fabric bus passes through every stop,
and a 200 MHz register port sets the arbiter and filter constants. The block
is built as eight copies of one hardened stop tile (`bf_tile`) in two rows of
four and a top (`bf_ring`), with scan on four staggered 100 MHz shift phases.

![Routed top: eight stop tiles, row 1 turned by 180 degrees](doc/img/bf_ring_routed.png)

**The tile is signed off. The top is not signed off by the sign-off
command while its two `tool:` rows stand**, because the command counts the
tester's ports of stops on phases 1 to 3 from the tiles' clock pins, where
no register sits, and not from the tiles' registers. Every other check of
the top passes, and flat timing across both levels, which sees the tiles'
registers, meets those ports.

**Release 1.2 is commit `5a15dad`**, made by one clean `make signoff`
(runs record 025, 2026-12-24, 17 of 17 steps passed). It is release 1.1
with one late fix of the test clock controller, made as an ECO on release
1.1's routed top: after a shift of the controller's own chain the four
shift phases now resume one by one at their own `clk_test` edges, and the
main chains keep their contents, so the tester no longer reloads them
(integration notes, "Controller chain"; review row L25; runs records 023
and 025). The RTL and bench change is the patch set in `eco/`, which make
applies to a copy of the sources, so `rtl/` and the scripts still build
release 1.1. The ECO adds 16 cells next to the controller, removes one
buffer, moves no other instance and routes 22 nets again; the tile is
untouched (its DEF, netlist, LEF and Liberty hashes equal release 1.1's).
The release's verdicts, from that run:

    SIGNOFF PASS bf_tile-func: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN bf_ring_fix-func (not signed off): 30 passed; open: slack; not applicable: antenna, rebuilt, faults

The top's only open items are the two `tool:` rows, with the same 810
ports and figures as release 1.1; its frozen, equivalence and goals checks
pass. The tile's verdict is the release's sign-off; the top's is OPEN on
the command's port reference alone, with flat timing standing in.

Release 1.1 is commit `95a95d6` (runs record 022); `make signoff-1.1`
builds and signs off it alone, and its layouts and figures equal release
1.0's (`97dca9d`).

CI (`.ci/run`, with an empty HOME from a fresh clone) passed whole on
commit `d5cff7d`: 16 of 16 steps in about 2,710 s, the phase arrival
comparison's bad inputs among them.

The RTL is frozen at commit `2279e2d`. Later RTL changes need a reason from a
report, a review or a failing test; release 1.2's controller change has
review row L25.

## Targets and results

Every figure comes from release 1.2's release run at `5a15dad` (runs
record 025) unless another run is named; `runs/` holds the records, and
`runs/signoff.csv` the recorded figures. The top's sign-off is the fixed
top's (`signoff/bf_ring_fix.toml`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput, least stop | at least 0.7 flits per cycle | 0.771 | sign-off bench `+test=sustained` |
| Next-stop latency without contention | at most 7 cycles | 3 | bench `+test=latency` |
| Tile setup at SS, 943 ps, 5% OCV, 30 ps uncertainty | met, every mode | +6.2 ps (function); +1.56 ns (shift, capture) | tile sign-off |
| Tile hold at SS, TT and FF | met, every mode | +5.0 ps | tile sign-off |
| Top setup at SS | met, every mode | +12.0 ps (function); +0.82 ns (test modes) | top sign-off |
| Top hold in function | met | +10.7 ps at FF | top sign-off |
| Top hold in shift and capture | met | -99.3 ps at SS, -70.0 ps at FF at the 810 agent inputs of stops 1 to 3 and 5 to 7 counted from the tiles' clock pins (`tool:` rows), and at no other endpoint; +10.7 ps at FF on the report's other paths | top sign-off |
| Controller shift | phases low during it, each resuming at its own `clk_test` edge in order, main chains kept | controller bench passes on release 1.2's RTL and fails on release 1.1's (2,515 failures); the layout's scan shift simulation keeps every main chain through 16 controller shifts, one of each chain state (0 wrong bits; release 1.1's layout: 134 chains fail) | `make eco-controller-test`, `make eco-scan-sim` |
| The ECO | the controller's cones only, no other instance moved | 16 cells added, 1 removed, 0 moved or resized, 22 nets routed again; ports, pins, pin order, outline, placement and clock tree frozen against release 1.1 outside the controller | top sign-off (frozen, equiv, goals) |
| Flat timing across both levels | met, every mode | setup +5 ps at SS, hold +2 ps at FF in shift and capture (release 1.1: +5 ps), +8 ps at FF outside the `tool:` rows' ports | `make eco-flat-timing` |
| Shift hold at FF across all four phases | clean | +2 to +8 ps within a phase, at least 2.455 ns between phases, +19 ps from the top's phase-0 registers to stops 0 and 4 | `make eco-flat-timing` |
| Shift phase arrival at the tiles, before and after the ECO | the trees below the phase gates keep their balance to the tiles' registers | each phase's two stops keep their difference to 0.01 ps; every phase arrives 7.8 to 10.3 ps later at FF and 14.7 to 22.1 ps later at SS (bar 30 ps), since the enables load the divider outputs | `make eco-phase-arrival` |
| Static IR, functional workload, 3% at 1.25 x power | tile 0.6%, top 1.8% | tile VDD 0.40%, VSS 0.33%; top VDD 0.93%, VSS 1.14%; sum at 1.25 x VDD 1.66%, VSS 1.84% | sign-off runs, `make eco-ir-sum` |
| Static IR, shift workload | as above | tile VDD 0.073%, VSS 0.064%; top VDD 0.25%, VSS 0.30%; sum at 1.25 x VDD 0.40%, VSS 0.46% | shift runs, `make eco-ir-sum` |
| Worst instance and bump, functional | named | tile: `hold4009` (VDD, M6 strap at y 37.26), `input353` (VSS, strap at y 66.96); top: `clkbuf_leaf_57__06842_` (VDD bump at 326.3, 28.7), `hold6493` (VSS bump at 23.7, 178.7) | `make eco-ir-sum` |
| Worst instance and bump, shift | named | tile: `clkbuf_0__04984_` (VDD, strap at y 58.86), `clkbuf_0__04989_` (VSS, strap at y 56.16); top: `hold6511` (VDD bump at 326.3, 28.7), `hold3255` (VSS bump at 23.7, 178.7) | `make eco-ir-sum` |
| Power | | tile 10.57 mW function, 2.19 mW shift; top 94.6 mW function (10.1 of its own), 19.4 mW shift (1.9 of its own) | sign-off and shift runs |
| Clock slew, skew at port registers | 60 ps; 5% of the period | tile 28.7 ps, 7.6 ps; top 28.0 ps, 10.8 ps (release 1.1: 9.4 ps) | sign-off clocks |
| Tile outline | about 1.2:1 at 52% | 78.192 x 93.96 um (1.20), 54.3% placed | tile sign-off |
| Top outline and channels | channels at most 12 um | 371.088 x 205.74 um; 11.664 um between tiles, 11.88 um between rows; every tile on the site grid and every tile pin on a track | `make eco-check-targets` |
| SLVT share | at most 25% a level | 0% tile, 0% top | `make eco-check-targets` |
| Scan chains | at most 400 flops, tile chains within 10%, a lockup latch at each phase crossing | tile 16 x 311 to 312; top 6 x 375 to 376; controller 4, and its 4 phase enables on no chain | `make eco-chains` |
| Scan shift simulation, every chain, staggered phases | passes on the final netlists | passes, 16 chains in the tile and 135 at the top, with 16 controller shifts between load and unload at the top | `make eco-scan-sim` |
| DRC, LVS | clean | clean at both levels | sign-off runs |
| Mutants | 85% at each level | tile 29 of 30 (26 by the top's bench alone), control 20 of 20; top 29 of 30, control 18 of 20, survivors 25, 107 and 108 (3 more proved equivalent in runs record 021) | sign-off runs |
| Coverage | 90% of lines and branches | tile 100% and 99.6%, top 100% and 99.7% | sign-off runs |
| Cells | about 206,000 placed (estimate) | 210,303 placed: 8 x 24,084 in the tiles and 17,631 of the top's own | sign-off runs |

## Closed

- Specification, interface, integration notes and the review table (`doc/`),
  with the five cases of the second review fixed in the design and the
  findings of the layout and verification runs (L1 to L24) answered. The
  interface derives each reset's minimum length from the register port's
  handshake (ring reset 14 ring edges, register-port reset 3 `clk_reg`
  edges) and keeps the stated 32 ns and 40 ns, and it fixes the lane of
  credit returns and answers.
- Murphi models of the ordering protocol and the ejection pipeline
  (`make model`) and the cycle reference model (`make refmodel`), which set
  three credits per destination at a reorder depth of 12.
- RTL of both levels, the self-checking testbench of the top and the tile's
  own bench; mutants over their bars at both levels.
- The tile: synthesis, scan, floorplan, tracks and pin band for both
  orientations, power grid, clock tree, routing, GDS and its LEF and Liberty
  views with its mean clock arrival; SIGNOFF PASS in every mode.
- The top: tracks through the tiles' pins, port buffers for every port, the
  strips at the outer edges, the power grid, clock trees balanced to the
  tiles' registers, a hold ECO after routing (`make eco-ring`), and every
  sign-off check but the `tool:` rows.
- Flat timing, IR sum of both workloads, scan shift simulation, chains,
  reset simulation, floorplan, scan and Vt checks on the release layouts.
- Hand-off views from the release run (`make handoff`), with the top as a
  whole block (LEF, Liberty by corner, each corner written in a session of
  its own). The hand-off reads the top's abstract and models back with a
  one-instance chip netlist and fails unless every pin has a model port
  and the corners order the clock-to-output range (runs record 017).
- CI (`make ci`): lock, bench and mutants of both levels, the reference
  model, the reset simulation, the controller test on both releases' RTL
  and release 1.2's bench, the tile flow through global placement with its
  equivalence and floorplan checks, and early sign-off of both levels.
- Release 1.2's controller fix: the specification, interface and
  integration notes state the new behaviour and the tester's sequence, the
  controller bench checks it at the phase outputs and every tile's clock
  pin, and the ECO stage (`make fix-ring`) carries the changed cones from
  the patched RTL's synthesis into release 1.1's routed top. In the release
  run (runs record 025), sign-off's frozen, equivalence and goals checks
  pass on it, the top is open on its two `tool:` rows alone, and the flat
  timing, IR sum, scan shift simulation with controller shifts, chains,
  reset simulation, floorplan, scan and Vt checks and the phase arrival
  comparison pass on the ECO's layout. `make eco-handoff` writes release
  1.2's views and marks each file same or changed against release 1.1's
  manifest (60 same, 59 changed; the tile's files marked changed differ
  only in their dates and paths).

## Open

Every open item stands in `signoff/pending` with its figure.

- `bf_ring_fix:slack:hold/shift/*` and `bf_ring_fix:slack:hold/capture/*`
  (`tool:`), as `bf_ring:...` for release 1.1. The command's port reference leaves hardened blocks out of the
  mean clock arrival, so phases 1 to 3, which clock only tiles, have no
  register at the top to count from, and the constraints count them from
  each tile's clock pin, 95 ps (FF) to 155 ps (SS) ahead of its registers.
  All 810 agent inputs of stops 1 to 3 and 5 to 7 miss against that pin, by
  up to 99.3 ps at SS and 70.0 ps at FF, and nothing else misses. Flat
  timing stands in and meets them. Holding them from the pin instead cost
  functional setup (flat -11.0 ps, runs record 013). Tried again with the
  command at version 1.6d in runs record 025, on release 1.2 and on
  release 1.1's top: the same ports and figures.
- Top mutant 25 survives. It inverts a constant bit of stop 5's
  wrap-around count for one stop, which a flop loaded with the stop's
  number every cycle masks from the first edge after reset, so it is
  equivalent by written argument (runs record 018); sign-off's proof, which
  starts from zeros, gave up. Top mutants 96 and 103 are now caught (runs
  records 018 and 021). Tile mutant 23
  changes only the count from stop 3 to itself, and top mutants 107 and
  108 are equivalent by written argument (runs records 019 and 015), with
  no proof run.
- Not covered by the release: the top's LEF and Liberty were read back by
  the router alone, and no chip floorplan has used them; the `bump` named
  for an instance is the nearest feed point along the grid's axes, with no
  current traced.
- Known weaknesses: the simulator never makes a flop metastable, so the
  extra synchronizer edge in each derived reset length is argued and not
  simulated, and the register-port reset alone passes the bench even at
  one edge, since the bench raises no request while it is low. The
  controller's four phase enables sit on no scan chain, so their faults
  are not tested by scan. The enables' logic hangs on the divider's
  outputs, where the phase clocks start, with no buffer between: every
  phase reaches the tiles up to 22 ps later at SS than in release 1.1
  (balance kept), and flat hold on the `tool:` rows' ports fell from +5 ps
  to +2 ps at FF, a change not traced path by path. The top has no spare cells, so a fix like this one
  changes every layer (runs record 023 lists the spares that would have
  made it metal-only).

## Using it

| Command | What it does |
|---|---|
| `make ci` | the test command, as in CI |
| `make model` | the Murphi models (outside CI; needs Debian's `rumur`) |
| `make bench` | every bench run in the simulator |
| `make place-tile`, `make final-tile`, `make final-ring` | the layout flow through placement, or to GDS |
| `make eco-ring` | the top's hold ECO after routing, one session a mode, the layout that sign-off reads |
| `make signoff` | release 1.2 from a clean checkout: release 1.1's layouts, the controller ECO, the sign-off command on the tile and the fixed top, and the project's own scripts on release 1.2 |
| `make signoff-1.1` | release 1.1 alone, as its release run made it |
| `make fix-ring` | the controller ECO on release 1.1's routed top (`eco/`, `flow/bf_ring/fix.tcl`) |
| `make eco-controller-test` | the controller bench on release 1.1's RTL, which must fail, and on release 1.2's |
| `make eco-phase-arrival` | each shift phase's arrival at every tile's clock pin and registers, read flat at SS and FF, on release 1.1's top and on the fixed top, and their comparison |
| `make eco-handoff` | release 1.2's hand-off views in `build/eco/handoff`, and each file marked changed or same against release 1.1's manifest |
| `make handoff` | GDS, netlists, parasitics, constraints, LEF and Liberty of the tile and of the top as one block, timing and IR reports, the chain description, pin order and a manifest, in `build/handoff` |
| `make flat-timing`, `make ir-sum`, `make cell-parts` | flat timing across both levels, the IR sum of the levels, the top's cells by part |

`build/` must be a link to a folder outside the checkout, made by hand:
`ln -s /var/cache/bellflower/build build`. The project needs the machine's
`signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7
platform, Verilator, and the four tools listed with their versions and steps
in `tools/README.rst`. The pictures in `doc/img` are drawn by
`flow/scripts/picture.tcl` at the end of each level's flow and scaled down.
