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

**Release 2.1 is commit `bf5745d`**, built and judged by one `make signoff`
of that commit with `SIGNOFF_RECORD=1` from an empty build, which passed all
15 steps (runs record 028, 2026-12-25). Its layouts are built from the
same sources as release 2.0's (`f27d2ef`, runs record 027). The tile's
shift and capture constraints now hold the agent inputs 30 ps past the mean
clock arrival, as the function mode does, which the layout flow does not
read, and every recorded figure came out equal to release 2.0's. Release
2.0 is the next base revision after release 1.2, with every layer of both
levels laid out again:

- The controller fix of release 1.2 is in the RTL (`rtl/ring_tcc.sv`). The
  four phase enables head the controller's own chain, falling-edge flops
  first (8 flops), and the tester loads 0 into them. The enables read
  `clk_test` and the divider through tap buffers of their own
  (`rtl/bf_tap_buffer.sv`), so the nets that start the phase clocks carry
  only the phase gates and the divider's next state (review rows L25 to
  L27).
- Both levels hold spare cells: 282 in six groups in the tile (1.2% of
  its cells) and 305 in twelve groups at the top (1.7%), flops, NAND2,
  NOR2, AOI21, OAI21, inverters and buffers with their tie cells, placed
  by the floorplan's units. The spare flops sit on the ordinary chains.
  The integration notes list them and the metal steps that reach them, and
  the hand-off holds each level's spare list.
- The tile's agent inputs hold 30 ps past the mean clock arrival in every
  mode (was 20 ps), so that the top's `tool:` rows stay within release
  1.2's figures.
- The tile's outline, pins and pin order, and the top's ports, pins, pin
  order and outline equal release 1.2's (`make footprint`, against digests
  of release 1.2's layouts in `tests/ref`).

A review of the changed plan found twelve cases (rows P1 to P12); the
strip groups lost their flops after it, and the rest were answered in the
documents. Release 2.1's verdicts (`record` is not applicable because the
runs wrote `runs/signoff.csv`):

    SIGNOFF PASS bf_tile-func: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN bf_ring-func (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

The RTL is frozen at commit `c921143`. Later RTL changes need a reason from
a report, a review or a failing test.

Release 1.2 is commit `5a15dad` (runs record 025) and release 1.1 is
commit `95a95d6` (runs record 022). Each builds from its own commit: clone
it, make `build/` a link to an empty folder and run `make signoff` (at
`5a15dad` this builds release 1.1's layouts and the controller ECO on
them, at `95a95d6` release 1.1). The corrected figures of release 1.2's
pending list are in commit `8fad4fb`.

After release 2.1 the top's bench gained one check (`e1dd86e`, runs record
029, review row L28): the ring reset run reads every estimate entry of
every stop after a reset in full traffic, which must be 0. A fault that
leaves the occupancy history without its reset had passed every run, and
now fails that one. The design and layouts are unchanged, and one clean
`make signoff` of `e1dd86e` (15 of 15 steps) gave release 2.1's verdicts
and every recorded figure unchanged.

CI (`.ci/run`, with an empty HOME from a fresh clone) passed whole on
commit `e1dd86e`: 18 of 18 steps, with coverage passing in both levels'
bench steps. Later commits change documents and run records only.

## Targets and results

Every figure comes from release 2.1's `make signoff` of `bf5745d` (runs
record 028) unless another run is named; `runs/` holds the records, and
`runs/signoff.csv` the recorded figures. Release 1.2's figures are in runs
record 025, and record 027 sets them beside release 2.0's, which release
2.1 equals.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput, least stop | at least 0.7 flits per cycle | 0.771 | sign-off bench `+test=sustained` |
| Next-stop latency without contention | at most 7 cycles | 3 | bench `+test=latency` |
| Tile setup at SS, 943 ps, 5% OCV, 30 ps uncertainty | met, every mode | +7.3 ps (function); +1.56 ns (shift, capture) | tile sign-off |
| Tile hold at SS, TT and FF | met, every mode | +2.2 ps at FF in function, shift and capture (release 1.2: +5.0 ps) | tile sign-off |
| Top setup at SS | met, every mode | +31.1 ps (function); +0.84 ns (test modes) | top sign-off |
| Top hold in function | met | +9.9 ps at FF | top sign-off |
| Top hold in shift and capture | met | -78.1 ps at SS, -62.7 ps at FF at the 810 agent inputs of stops 1 to 3 and 5 to 7 counted from the tiles' clock pins (`tool:` rows; release 1.2: -99.5 and -70.0), and at no other endpoint; +9.9 ps at FF on the report's other paths | top sign-off |
| Controller shift | phases low during it, each resuming at its own `clk_test` edge in order, main chains kept, every flop on a chain | the 8-flop controller chain (4 phase enables first) shifts in the layout's scan simulation, and every main chain keeps its bits through 16 controller shifts, one of each state of the rising-edge flops; the controller bench passes and fails on release 1.1's controller (8,391 failures) | `make scan-sim`, `make controller-test` |
| Spare cells | about 1 to 2% of each level's cells | tile 282 in 6 groups (1.2%), 36 flops on the chains; top 305 in 12 groups (1.7%), 33 flops on the chains; every spare present, unresized, inputs tied | `make spares` |
| Footprint | equal to release 1.2's | tile outline, 1,604 pins and their order, LEF size and pin shapes equal; top outline, 3,539 ports, pins and order equal | `make footprint` |
| Flat timing across both levels | met, every mode | setup +21 ps at SS; hold +7 ps at FF in function, +6 ps at FF in shift and capture (release 1.1: +5 ps, release 1.2: +2 ps), +7 ps at FF outside the `tool:` rows' ports | `make flat-timing` |
| Shift hold at FF across all four phases | clean | +6 to +7 ps within a phase, at least 2.474 ns between phases, +23 and +18 ps from the top's phase-0 registers to stops 0 and 4 | `make flat-timing` |
| Shift phase arrival at the tiles against release 1.1 | the trees below the phase gates keep their balance to the tiles' registers | each phase's two stops lie 0.4 to 1.1 ps apart for phases 1 to 3 and 4.7 ps (FF) and 5.6 ps (SS) for phase 0 (release 1.1: 7.3 and 10.0 ps); against release 1.1, phase 0 arrives 5 to 8 ps earlier at FF and 36 to 40 ps earlier at SS, phases 1 and 2 8 to 17 ps later, phase 3 within 4 ps | `make phase-arrival` |
| Static IR, functional workload, 3% at 1.25 x power | tile 0.6%, top 1.8% | tile VDD 0.32%, VSS 0.47%; top VDD 0.92%, VSS 1.14%; sum at 1.25 x VDD 1.56%, VSS 2.01% | sign-off runs, `make ir-sum` |
| Static IR, shift workload | as above | tile VDD 0.060%, VSS 0.065%; top VDD 0.23%, VSS 0.30%; sum at 1.25 x VDD 0.37%, VSS 0.46% | shift runs, `make ir-sum` |
| Worst instance and bump, functional | named | tile: `u_ring_cw.slot_flit[108]` (VDD, M6 strap at y 58.86), `hold4133` (VSS, strap at y 50.76); top: `clkbuf_leaf_58__06846_` (VDD bump at 326.3, 128.7), `hold2425` (VSS bump at 23.7, 178.7) | `make ir-sum` |
| Worst instance and bump, shift | named | tile: `clkbuf_0__04980_` (VDD, strap at y 58.86), `clkbuf_0__04995_` (VSS, strap at y 56.16); top: `hold5062` (VDD bump at 326.3, 128.7), `hold5641` (VSS bump at 23.7, 78.7) | `make ir-sum` |
| Power | | tile 10.25 mW function, 2.16 mW shift; top 92.5 mW function (10.4 of its own), 19.2 mW shift (1.9 of its own) | sign-off and shift runs |
| Clock slew, skew at port registers | 60 ps; 5% of the period | tile slew 34.3 ps, port skew 4.3 ps; top 28.8 ps, 9.3 ps (release 1.2: 10.8 ps) | sign-off clocks |
| Tile outline | about 1.2:1 at 52% | 78.192 x 93.96 um (1.20), 54.6% placed (kept equal to release 1.2's) | tile sign-off |
| Top outline and channels | channels at most 12 um | 371.088 x 205.74 um; 11.664 um between tiles, 11.88 um between rows; every tile on the site grid and every tile pin on a track | `make check-targets` |
| SLVT share | at most 25% a level | 0% tile, 0% top | `make check-targets` |
| Scan chains | at most 400 flops, tile chains within 10%, a lockup latch at each phase crossing | tile 16 x 313 to 314, the 36 spare flops among them; top 6 x 380 to 381, 33 spare flops among them; controller 8, its 4 phase enables first; every flop of both levels on a chain | `make chains` |
| DRC, LVS | clean | clean at both levels | sign-off runs |
| Mutants | 85% at each level | tile 29 of 30, control 20 of 20; top 29 of 30, control 18 of 20, survivors 26, 107 and 108 (25, 107 and 108 before the controller change renumbered them) | sign-off runs |
| Coverage | 90% of lines and branches | tile 100% and 99.6%, top 100% and 99.7% | sign-off runs |
| Cells | about 206,000 placed (estimate) | 212,409 placed: 8 x 24,276 in the tiles and 18,201 of the top's own, spares included | sign-off runs |

## Closed

- Specification, interface, integration notes and the review table (`doc/`),
  with the five cases of the second review fixed in the design, the
  findings of the layout and verification runs (L1 to L27) answered, and
  the twelve cases of the review of release 2.0's changed plan (P1 to P12)
  answered in the design or the documents. The interface derives each
  reset's minimum length from the register port's handshake and gives the
  tester's controller shift, whose waveform keeps `clk_test` stopped low
  while `scan_tcc_en` and `scan_en` change.
- Murphi models of the ordering protocol and the ejection pipeline
  (`make model`) and the cycle reference model (`make refmodel`), which set
  three credits per destination at a reorder depth of 12.
- RTL of both levels, the self-checking testbench of the top, the tile's
  own bench and the controller bench, which fails on release 1.1's and
  release 1.2's controllers (`make controller-test`,
  `make controller-cases`); mutants over their bars at both levels.
- The tile: synthesis, scan, spare cells, floorplan, tracks and pin band
  for both orientations, power grid, clock tree kept inside the outermost
  VDD straps, routing, GDS and its LEF and Liberty views with its mean
  clock arrival; SIGNOFF PASS in every mode.
- The top: tracks through the tiles' pins, port buffers for every port, the
  strips at the outer edges, spare cells, the power grid, clock trees
  balanced to the tiles' registers, a hold ECO after routing
  (`make eco-ring`), and every sign-off check but the `tool:` rows.
- Flat timing, IR sum of both workloads, scan shift simulation with
  controller shifts, chains, spare lists, reset simulation, floorplan, scan
  and Vt checks, the footprint against release 1.2 and the phase arrival
  against release 1.1, all on the release layouts.
- Hand-off views from the release build (`make handoff`, 124 files at
  `bf5745d`), with the top as a whole block (LEF, Liberty by corner, each
  corner written in a session of its own) and both levels' spare lists;
  against release 1.2's manifest 21 files are the same (both LEF views, pin
  orders and pin lists among them), 98 changed and 5 new
  (`make handoff-changes`, runs record 028).
- CI (`make ci`): lock, bench, coverage and mutants of both levels, the reference
  model, the reset simulation, the controller bench and its failing
  copies, the bad inputs of the phase arrival, footprint and hand-off
  comparisons, the tile flow through global placement with its
  equivalence, floorplan and spare checks, and early sign-off of both
  levels.

## Open

Every open item stands in `signoff/pending` with its figure.

- `bf_ring:slack:hold/shift/*` and `bf_ring:slack:hold/capture/*`
  (`tool:`). The command's port reference leaves hardened blocks out of
  the mean clock arrival, so phases 1 to 3, which clock only tiles, have no
  register at the top to count from, and the constraints count them from
  each tile's clock pin, 95 ps (FF) to 155 ps (SS) ahead of its registers.
  All 810 agent inputs of stops 1 to 3 and 5 to 7 miss against that pin, by
  up to -78.1 ps at SS and -62.7 ps at FF (release 1.2: 99.5 and
  70.0), and nothing else misses. Flat timing stands in and meets them
  (+6 ps at FF; release 1.1 +5 ps, release 1.2 +2 ps). Holding them
  from the pin instead cost functional setup (flat -11.0 ps, runs record
  013). The command at version 1.6d gives the same rows as in runs records
  017, 025, 027, 028 and 029.
- Top mutant 26 (25 before the controller change renumbered the list)
  survives. It inverts a constant bit of stop 5's wrap-around count for
  one stop, which a flop loaded with the stop's number every cycle masks
  from the first edge after reset, so it is equivalent by written argument
  (runs record 018); sign-off's proof, which starts from zeros, gave up.
  Tile mutant 23 changes only the count from stop 3 to itself, and top
  mutants 107 and 108 are equivalent by written argument (runs records 019
  and 015), with no proof run.
- Not covered by the release: the top's LEF and Liberty were read back by
  the router alone, and no chip floorplan has used them; the `bump` named
  for an instance is the nearest feed point along the grid's axes, with no
  current traced. No metal-only fix has been tried on the spares, and the
  spare check keeps no list of used spares, so a fix that uses one must
  update the check.
- Known weaknesses: the simulator never makes a flop metastable, so the
  extra synchronizer edge in each derived reset length is argued and not
  simulated, and the register-port reset alone passes the bench even at
  one edge. `scan_tcc_en` is a case constant in every timing mode, so its
  transitions are held to the tester's waveform by the interface and the
  controller bench, not by static timing, and a 1 left in a phase enable
  after a controller shift starts that phase early (the tester loads 0).
  No bench resets the ring during a shift. The controller's spare flops
  are clocked by phase 0; a fix on `clk_test` must move one by metal as
  the integration notes describe. The phases reach the tiles up to
  17 ps later (phases 1 and 2) and 40 ps earlier
  (phase 0) at SS than in release 1.1, with each phase's two stops within
  5.6 ps of each other (release 1.1: 10.0 ps), a move that runs record 027
  reports and does not trace path by path. The tile's placed
  utilization is 54.6%, above the plan's 52%, because its outline is kept
  equal to release 1.2's.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the test command, as in CI |
| `make model` | the Murphi models (outside CI; needs Debian's `rumur`) |
| `make bench`, `make bench-tcc` | every bench run in the simulator; the controller bench |
| `make place-tile`, `make final-tile`, `make final-ring` | the layout flow through placement, or to GDS |
| `make eco-ring` | the top's hold ECO after routing, one session a mode, the layout that sign-off reads |
| `make signoff` | the release from a clean checkout: both layouts, the sign-off command on both levels and workloads, and the project's own scripts (`SIGNOFF_RECORD=1` writes the figures to `runs/signoff.csv`) |
| `make controller-test` | the controller bench on release 1.1's controller, which must fail, and on the RTL |
| `make phase-arrival` | each shift phase's arrival at every tile's clock pin and registers, read flat at SS and FF, against release 1.1's figures in `tests/ref` |
| `make footprint` | the tile's and the top's outline, pins and pin order against release 1.2's |
| `make spares` | each level's spare list in `build/handoff`, and the check that every planned spare is there as placed |
| `make handoff`, `make handoff-changes` | GDS, netlists, parasitics, constraints, LEF and Liberty of the tile and of the top as one block, timing and IR reports, the chain description, pin order, spare lists and a manifest, in `build/handoff`; then each file marked against release 1.2's manifest |
| `make flat-timing`, `make ir-sum`, `make cell-parts` | flat timing across both levels, the IR sum of the levels, the top's cells by part |
| `make picture-controller` | the top's controller corner with its spare group |

`build/` must be a link to a folder outside the checkout, made by hand:
`ln -s /var/cache/bellflower/build build`. The project needs the machine's
`signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7
platform, Verilator, and the four tools listed with their versions and steps
in `tools/README.rst`. The pictures in `doc/img` are drawn by
`flow/scripts/picture.tcl` at the end of each level's flow and by
`flow/scripts/picture_area.tcl`, and scaled down.
