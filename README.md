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

**The tile is signed off; the top passes every check but one that the
sign-off command cannot judge.** The tile passes every check of a whole
sign-off run (SIGNOFF PASS). The top's whole run passes layout, DRC, LVS,
grid, IR, clocks, electrical, crossings, equivalence, the bench and the
gate-level bench, mutants, power and the level check, and its slack check
is open on one `tool:` row: hold in shift and capture at six `ag_ej_ready`
ports of stops on phases 1 to 3, which the command counts from the tiles'
clock pins because no register of the top runs on those phases. Flat
timing across both levels stands in for it and meets those ports. The
run's verdict is `SIGNOFF OPEN bf_ring-func (not signed off): 29 passed;
open: slack` (whole run at commit `f42899e`, same layout as `d7b9725`), so
the top is not signed off. Every open item stands in `signoff/pending` with
its figure. CI (`.ci/run`) passed 12 of 12 steps in a fresh clone at
`f42899e`, in about 19 minutes.

The RTL is frozen at commit `2279e2d`. Later RTL changes need a reason from a
report, a review or a failing test.

## Targets and results

Figures come from the runs named in the last column; their records are in
`runs/` (012 for this state). The tile's figures are from its whole sign-off
run on the layout built at commit `addbfb7` (SIGNOFF PASS), the top's from
its whole run on the layout built at commit `d7b9725`, after the hold ECO.
Both are recorded in `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput, least stop | at least 0.7 flits per cycle | 0.771 | sign-off bench `+test=sustained` |
| Next-stop latency without contention | at most 7 cycles | 3 | bench `+test=latency` |
| Tile setup at SS, 943 ps, 5% OCV, 30 ps uncertainty | met, every mode | +7.5 ps | tile sign-off |
| Tile hold at SS, TT and FF, every mode | met | +5.7 ps | tile sign-off |
| Top setup at SS | met, every mode | +3.5 ps | top sign-off |
| Top setup at SS, flat across both levels | met | -11.0 ps at stop 3's agent inputs (TNS 0.39 ns) | `make flat-timing` |
| Top hold, every corner | met, every mode; shift clean across phases | met in function (+12 ps); -86 ps at six `ag_ej_ready` ports in shift and capture, counted from the tiles' clock pins; +8 ps flat, and at least 2.49 ns between phases | top sign-off, flat timing |
| Tile outline | about 1.2:1 at 52% | 78.192 x 93.96 um (1.20), 55.3% routed | tile sign-off |
| Top outline and channels | channels at most 12 um | 371.088 x 205.74 um; 11.664 um between tiles, 11.88 um between rows; every tile on the site grid and every tile pin on a track | `make check-floorplan-ring` |
| SLVT share | at most 25% a level | 0% tile, 0% top | `make check-vt` |
| Scan chains | at most 400 flops, tile chains within 10% | tile 16 x 311 to 312; top 6 x 375 to 376; controller 4 | `make chains` |
| Scan shift simulation, every chain, staggered phases | passes on the final netlists | passes, 16 chains in the tile and 135 at the top | `make scan-sim` |
| Static IR per rail, functional workload | 3% at 1.25 x power, shared 0.6% tile and 1.8% top | tile 0.42% and 0.39%; top VDD 0.96%, VSS 1.06%; sum 1.45% (1.82% at 1.25 x) | sign-off runs, `make ir-sum` |
| Static IR per rail, shift workload | as above | tile 0.03%, top 0.70%, sum 0.74% | shift runs, `make ir-sum` |
| Clock slew, skew at port registers | 60 ps; 5% of the period | top 32 ps, 6.2 ps; tile 30 ps, 3.2 ps | sign-off clocks |
| DRC, LVS | clean | clean at both levels | sign-off runs |
| Mutants | 85% at each level | tile 26 of 30, top 29 of 30 | sign-off runs |
| Coverage | 90% of lines and branches | tile 100% and 99.6%, top 100% and 99.7% | sign-off runs |
| Cells | about 206,000 placed | 216,161 placed: 8 x 24,762 in the tiles and 18,065 of the top's own | sign-off runs |
| Power, functional workload | | tile 10.8 mW, top 96.8 mW with the tiles | sign-off power |

## Closed

- Specification, interface, integration notes and the review table (`doc/`),
  with the five cases of the second review fixed in the design and the
  findings of the layout runs (L1 to L16) answered, but for the tool row.
- Murphi models of the ordering protocol and the ejection pipeline
  (`make model`) and the cycle reference model (`make refmodel`), which set
  three credits per destination at a reorder depth of 12.
- RTL of both levels and the self-checking testbench with eleven runs;
  mutants over their bars at both levels.
- The tile: synthesis, scan, floorplan, tracks and pin band for both
  orientations, power grid, clock tree, routing, GDS and its LEF and Liberty
  views with its mean clock arrival; SIGNOFF PASS in every mode.
- The top: tracks through the tiles' pins, port buffers for every port, the
  strips at the outer edges, the power grid, clock trees balanced to the
  tiles' registers, a hold ECO for the test modes (`make eco-ring`), DRC,
  LVS, IR, clocks, functional timing, crossings, equivalence and the
  gate-level bench on the final netlist.
- CI (`make ci`): lock, bench and mutants of both levels, the reference
  model, the reset simulation, the tile flow through global placement with
  its equivalence and floorplan checks, and early sign-off of both levels.

## Open

- Hold in shift and capture at the six `ag_ej_ready` ports of stops on
  phases 1 to 3 (`tool:` rows). The sign-off command counts port budgets
  from the mean clock arrival at the top's own registers and leaves the
  tiles out, so these ports count from the tiles' clock pins, about 95 ps
  (FF) to 155 ps (SS) ahead of the tiles' registers. Flat timing across the
  hierarchy stands in (`make flat-timing`, +8 ps at FF).
- Flat timing misses functional setup by 11.0 ps at stop 3's agent inputs,
  where both levels meet it: flat timing counts those budgets from the mean
  over every register, tiles included, and the tiles' agent inputs carry
  hold delay for the test modes' clock-pin reference.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the test command, as in CI |
| `make model` | the Murphi models (outside CI; needs Debian's `rumur`) |
| `make bench` | every bench run in the simulator |
| `make place-tile`, `make final-tile`, `make final-ring` | the layout flow through placement, or to GDS |
| `make eco-ring` | the top's hold ECO for the test modes on the routed top, the layout that sign-off reads |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own scripts |
| `make handoff` | GDS, netlists, parasitics, constraints, the tile's views, the chain description and pin order, in `build/handoff` |

`build/` must be a link to a folder outside the checkout, made by hand:
`ln -s /var/cache/bellflower/build build`. The project needs the machine's
`signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7
platform, Verilator, and the four tools listed with their versions and steps
in `tools/README.rst`. The pictures in `doc/img` are drawn by
`flow/scripts/picture.tcl` at the end of each level's flow and scaled down.
