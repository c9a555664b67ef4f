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
sign-off run but the mutant bar (SIGNOFF OPEN). The top is routed to GDS,
meets function-mode timing and IR, and still misses test-mode hold, DRC,
LVS, port buffers and the checks listed under "Open". Every miss stands in
`signoff/pending` with its figure.

## Targets and results

Figures come from the runs named in the last column; their records are in
`runs/`. The tile figures are from the layout built at commit `d1a7982`
(whole sign-off run at commit `f35f77f`), the top's from the layouts of
runs 008 (`d1a7982`, timing) and 009 (`5094dc7`, the rest).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput, least stop | at least 0.7 flits per cycle | 0.771 | sign-off bench `+test=sustained` |
| Next-stop latency without contention | at most 7 cycles | 3 | bench `+test=latency` |
| Tile setup at SS, 943 ps, 5% OCV, 30 ps uncertainty | met, every mode | +3.4 ps | tile sign-off (008 layout) |
| Tile hold at SS, TT and FF, every mode | met | +4.1 ps | tile sign-off (008 layout) |
| Top setup at SS | met, every mode | +1.2 ps | top slack run (008) |
| Top hold, every corner | met, every mode; shift clean across phases | +3.7 ps in function; -122 ps in shift and capture at the tiles' agent pins | top slack run (008) |
| Tile outline | about 1.2:1 at 52% | 78.192 x 93.96 um (1.20), 53.4% routed | tile sign-off (008 layout) |
| Top channels | at most 12 um | 11.664 um between tiles, 11.88 um between rows | `make check-floorplan-ring` |
| SLVT share | at most 25% a level | 0% tile, 0% top | `make check-vt` |
| Scan chains | at most 400 flops, tile chains within 10% | tile 16 x 311 to 312; top 6 x 330; controller 4 | `make chains` |
| Scan shift simulation, every chain, staggered phases | passes on the final netlists | passes on the tile's clock-tree and the top's placed netlists | `make scan-sim` |
| Static IR per rail, functional workload | 3% at 1.25 x power, shared 0.6% tile and 1.8% top | tile 0.43%, top 1.17% | tile sign-off (008 layout), top sign-off (009) |
| Static IR per rail, shift workload | as above | tile 0.04%; top not yet run | tile shift run (008 layout) |
| DRC, LVS | clean | tile clean; top 43,094 DRC markers and 403 LVS shorts | sign-off runs 007 and 009 |
| Cells | about 206,000 placed | 8 x 23,305 in the tiles and 15,006 of the top's own | tile sign-off (008 layout), top sign-off (009) |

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
- The top: hold into the tiles' agent pins in shift and capture, clock
  slew at 36 bank registers, 2,409 agent and scan ports over the tiles
  without a buffer, DRC in the power grid's M6 to M7 via arrays, LVS
  shorts, one crossing at a chain end, and the shift run's phase mark on
  the final netlist.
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
