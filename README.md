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

**The design is not signed off.** The tile passes every check of a whole
sign-off run but the mutant bar. The top is routed to GDS and still misses
timing, port buffers and the checks listed under "Open". Every miss stands
in `signoff/pending` with its figure.

## Targets and results

Figures come from the runs named in the last column; their records are in
`runs/`, and the layouts they judge were built at commit `5094dc7`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput, least stop | at least 0.7 flits per cycle | 0.771 | tile sign-off, bench `+test=sustained` (007) |
| Next-stop latency without contention | at most 7 cycles | 3 | bench `+test=latency` |
| Tile setup at SS, 943 ps, 5% OCV, 30 ps uncertainty | met, every mode | +7.9 ps | tile sign-off (007) |
| Tile hold at SS, TT and FF, every mode | met | +6.8 ps | tile sign-off (007) |
| Top setup at SS | met, every mode | -11.6 ps, 2 paths (event pulse to counter) | top slack run (006) |
| Top hold at FF | met, every mode; shift clean across phases | -13.6 ps in function, -463 ps in shift, at agent pins | top slack run (006) |
| Tile outline | about 1.2:1 at 52% | 78.192 x 93.96 um (1.20), 53.8% routed | tile sign-off (007) |
| Top channels | at most 12 um | 11.664 um between tiles, 11.88 um between rows | `make check-floorplan-ring` |
| SLVT share | at most 25% a level | 0% tile, 0% top | `make check-vt` |
| Scan chains | at most 400 flops, tile chains within 10% | tile 16 x 311 to 312; top 6 x 330; controller 4 | `make chains` |
| Scan shift simulation, every chain, staggered phases | passes on the final netlists | passes on the tile's clock-tree and the top's placed netlists | `make scan-sim` |
| Static IR per rail, functional workload | 3% at 1.25 x power, shared 0.6% tile and 1.8% top | tile 0.55% | tile sign-off (007) |
| Static IR per rail, shift workload | as above | not yet run | |
| Cells | about 206,000 placed | 8 x 23,771 in the tiles and 15,400 of the top's own | tile sign-off (007), top layout (006) |

## Closed

- Specification, interface, integration notes and the review table (`doc/`),
  with the five cases of the second review fixed in the design.
- Murphi models of the ordering protocol and the ejection pipeline
  (`make model`) and the cycle reference model (`make refmodel`), which set
  three credits per destination at a reorder depth of 12.
- RTL of both levels and the self-checking testbench with eleven runs;
  coverage 100% of lines and over 99% of branches at both levels.
- The tile: synthesis, scan, floorplan, power grid, clock tree, routing,
  GDS and its LEF and Liberty views; a whole sign-off run passes every check
  of layout, timing, decks, equivalence, crossings, power and IR.
- CI (`make ci`): lock, bench and mutants of both levels, the reference
  model, the reset simulation, the tile flow through global placement with
  its equivalence and floorplan checks, and early sign-off of both levels.

## Open

- Mutants: 24 of 30 at both levels (bar 26), and 12 of 20 in the top's
  control logic (bar 14).
- The top: hold at the agent pins in every mode, two setup paths, 2,409
  agent and scan ports over the tiles without a buffer, and its whole
  sign-off run.
- The shift workload's IR, flat timing across the hierarchy and the IR sum
  of the two levels, whose scripts wait for the top's sign-off run.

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
