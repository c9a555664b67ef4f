# Bellflower-RS

Bellflower-RS is one cluster ring of a 32-core server processor: eight stops
on a slotted bidirectional ring, each serving one core and L3-slice agent, in
ASAP7 at 1.06 GHz. A 152-bit flit goes the cheaper way round, by hop count
and congestion estimates, and a reorder buffer at the destination restores
order within each flow. A 256-bit I/O fabric bus passes through every stop,
and a 200 MHz register port sets the arbiter and filter constants. The block
is built as eight copies of one hardened stop tile (`bf_tile`) in two rows of
four and a top (`bf_ring`), with scan on four staggered 100 MHz shift phases.

![Placed top: eight stop tiles, row 1 turned by 180 degrees](doc/img/bf_ring_place.png)

The design is **not signed off**. Both levels are placed at full size; the
tile is being taken through routing. What is closed and what is open is
listed below, and every miss stands in `signoff/pending`.

## Targets and results

Figures are from commit `c551a7b` unless a row says otherwise, and from the
run named in the last column (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput, least stop | at least 0.7 flits per cycle | 0.765 | bench `+test=sustained` |
| Next-stop latency without contention | at most 7 cycles | 3 | bench `+test=latency` |
| Ring clock at SS, 5% OCV, 30 ps uncertainty | 943 ps | tile placed: WNS −33 ps before repair; top placed: −199 ps | `make place-tile`, `make place-ring` |
| Hold at FF, every mode | clean | not yet measured | |
| Tile outline | about 1.2:1 at 52% | 78.192 x 93.96 um (1.20), 50.7% placed | `make check-floorplan-tile` |
| Top channels | at most 12 um | 11.664 um between tiles, 11.88 um between rows | `make check-floorplan-ring` |
| SLVT share | at most 25% a level | 0% tile, 0% top | `make check-vt` |
| Scan chains | at most 400 flops, tile chains within 10% | tile 16 x 311 to 312; top 6 x 330; controller 4 | `make chains` |
| Scan shift simulation, every chain, staggered phases | passes | passes on the placed netlists | `make scan-sim` |
| Static IR drop per rail | 3% at 1.25 x power, both workloads | not yet measured | |
| Cells | about 206,000 placed | tile 21,506 placed, top 15,361 of its own | `make place-tile`, `make place-ring` |

## Closed

- Specification, interface, integration notes and the review table (`doc/`).
- Murphi models of the ordering protocol and the ejection pipeline
  (`make model`) and the cycle reference model (`make refmodel`), which set
  three credits per destination at a reorder depth of 12.
- RTL of both levels, and the self-checking testbench with eleven runs.
- Constraints per level and mode, and the sign-off configuration of both
  levels; the early sign-off runs pass as far as they can.
- Floorplan, pins, power grid, scan swap and stitching, and placement of
  both levels at full size.

## Open

- Clock tree, hold repair, routing, GDS and the whole sign-off run of both
  levels.
- Routing congestion in the channel between the rows, which the counter
  banks are meant to cure.
- Flat timing across the hierarchy and the IR sum of the two levels, whose
  scripts wait for the sign-off runs.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, bench, mutants, reference model, reset simulation, tile flow through global placement, equivalence, floorplan checks and early sign-off of both levels |
| `make model` | the Murphi models (outside CI; needs Debian's `rumur`) |
| `make bench` | every bench run in the simulator |
| `make place-tile`, `make place-ring` | synthesis and the layout flow through global placement |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own scripts |

`build/` must be a link to a folder outside the checkout, made by hand:
`ln -s /var/cache/bellflower/build build`. The project needs the machine's
`signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7
platform, Verilator, and the four tools listed with their versions and steps
in `tools/README.rst`.
