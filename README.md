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

**The tile is signed off; the top is not.** The tile passes every check of a
whole sign-off run (SIGNOFF PASS). The top's whole run is open on LVS shorts
at the tiles' ring pins, clock slew at 31 bank registers, a VSS drop 0.1%
over its share, DRC and six test-mode hold ports that the sign-off command
cannot time against the tiles' registers (a `tool:` row, for which flat
timing stands in). Every miss stands in `signoff/pending` with its figure.

The RTL is frozen at commit `2279e2d`. Later RTL changes need a reason from a
report, a review or a failing test.

## Targets and results

Figures come from the runs named in the last column; their records are in
`runs/`. The tile's figures are from its whole sign-off run on the layout
built at commit `0ef776c` (SIGNOFF PASS, recorded in `runs/signoff.csv`),
the top's from its whole run on the layout built at commit `2c922df`
(runs record 011).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput, least stop | at least 0.7 flits per cycle | 0.771 | sign-off bench `+test=sustained` |
| Next-stop latency without contention | at most 7 cycles | 3 | bench `+test=latency` |
| Tile setup at SS, 943 ps, 5% OCV, 30 ps uncertainty | met, every mode | +5.6 ps | tile sign-off |
| Tile hold at SS, TT and FF, every mode | met | +7.5 ps | tile sign-off |
| Top setup at SS | met, every mode | +10.8 ps | top sign-off (011) |
| Top setup at SS, flat across both levels | met | -3.6 ps at 3 endpoints | `make flat-timing` (011) |
| Top hold, every corner | met, every mode; shift clean across phases | met in function (+10.4 ps); -88 ps at six `ag_ej_ready` ports in shift and capture, counted from the tiles' clock pins; +5 ps flat, and at least 2.49 ns between phases | top sign-off, flat timing (011) |
| Tile outline | about 1.2:1 at 52% | 78.192 x 93.96 um (1.20), 55.5% routed | tile sign-off |
| Top outline and channels | channels at most 12 um | 371.088 x 205.74 um; 11.664 um between tiles, 11.88 um between rows; row 1 24 nm off the site grid | `make check-floorplan-ring` (fails on the site grid) |
| SLVT share | at most 25% a level | 0% tile, 0% top | `make check-vt` |
| Scan chains | at most 400 flops, tile chains within 10% | tile 16 x 311 to 312; top 6 x 375 to 376; controller 4 | `make chains` |
| Scan shift simulation, every chain, staggered phases | passes on the final netlists | passes, 16 chains in the tile and 135 at the top | `make scan-sim` |
| Static IR per rail, functional workload | 3% at 1.25 x power, shared 0.6% tile and 1.8% top | tile 0.41%; top VDD 1.61%, VSS 1.90%; sum 2.31% (2.89% at 1.25 x) | sign-off runs, `make ir-sum` (011) |
| Static IR per rail, shift workload | as above | tile 0.04%, top 0.79%, sum 0.82% | shift runs, `make ir-sum` (011) |
| DRC, LVS | clean | tile clean; top 3,204 DRC markers and 479 LVS shorts at the tiles' ring pins | sign-off runs (011) |
| Mutants | 85% at each level | tile 26 of 30, top 29 of 30 | sign-off runs |
| Coverage | 90% of lines and branches | tile 100% and 99.6% | tile sign-off |
| Cells | about 206,000 placed | 160,185 at all levels: 8 x 24,722 in the tiles and 18,646 of the top's own | sign-off runs (011) |

## Closed

- Specification, interface, integration notes and the review table (`doc/`),
  with the five cases of the second review fixed in the design and the
  findings of the layout runs (L1 to L11) answered or listed as open.
- Murphi models of the ordering protocol and the ejection pipeline
  (`make model`) and the cycle reference model (`make refmodel`), which set
  three credits per destination at a reorder depth of 12.
- RTL of both levels and the self-checking testbench with eleven runs;
  mutants over their bars at both levels.
- The tile: synthesis, scan, floorplan, power grid, clock tree, routing,
  GDS and its LEF and Liberty views; SIGNOFF PASS in every mode.
- The top: port buffers for every port, the strips at the outer edges, the
  power grid without the via-array markers, clock trees balanced to the
  tiles' registers, functional timing, crossings, equivalence and the
  gate-level bench on the final netlist.
- CI (`make ci`): lock, bench and mutants of both levels, the reference
  model, the reset simulation, the tile flow through global placement with
  its equivalence and floorplan checks, and early sign-off of both levels.

## Open

- The top's LVS: 479 shorts where a tile's `cw_in` pin on M4 and `ccw_out`
  pin on M6 share a height at its west and east edges and both routers
  reach them through M5 (review row L10).
- The top's DRC: 3,204 markers at the same ring pins, most of them V6 cuts
  that the router puts 36 nm apart where the deck asks 45.
- The top's clock slew at 31 bank registers (64 ps against 60) and the VSS
  drop at the strips' port buffers (1.90% against 1.8%).
- The project's floorplan check: row 1 sits 24 nm east, off the site grid,
  to put its M5 pins on the top's tracks (runs record 011).
- Flat timing: functional setup misses by 3.6 ps at three endpoints from
  `ag_inj_valid` into a tile, where the hierarchical runs meet it.
- Hold in shift and capture at the six `ag_ej_ready` ports of stops on
  phases 1 to 3: the sign-off command counts their budgets from the tiles'
  clock pins, since no register of the top runs on those phases. Flat
  timing across the hierarchy stands in (`make flat-timing`).

## Using it

| Command | What it does |
|---|---|
| `make ci` | the test command, as in CI |
| `make model` | the Murphi models (outside CI; needs Debian's `rumur`) |
| `make bench` | every bench run in the simulator |
| `make place-tile`, `make final-tile`, `make final-ring` | the layout flow through placement, or to GDS |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own scripts |
| `make handoff` | GDS, netlists, parasitics, constraints, the tile's views, the chain description and pin order, in `build/handoff` |

`build/` must be a link to a folder outside the checkout, made by hand:
`ln -s /var/cache/bellflower/build build`. The project needs the machine's
`signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7
platform, Verilator, and the four tools listed with their versions and steps
in `tools/README.rst`. The pictures in `doc/img` are drawn by
`flow/scripts/picture.tcl` at the end of each level's flow and scaled down.
