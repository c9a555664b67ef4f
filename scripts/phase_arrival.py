#!/usr/bin/env python3
"""Compares the shift phases' arrival at the tiles on two layouts.

Each input is the rows of scripts/phase_arrival.tcl, one file a corner, for
the layout before a change and after it. For every stop and corner the
table gives the arrival at the tile's clock pin and the mean arrival at the
tile's registers, before and after, in ps. The check passes when

- both layouts have the same stops, clocks, corners and register counts,
- each tile's own spread (latest less earliest register) is the same to
  0.5 ps, since the tile's layout is shared,
- within each phase, the difference between its two stops' mean arrivals
  moves by at most BALANCE ps (2), so the tree below the phase gates keeps
  its balance to the tiles' registers, and
- no stop's mean arrival moves by more than SHIFT ps (30, the setup
  uncertainty that the constraints hold on every clock).

With --new-tile both levels were laid out again, so the register counts,
each tile's own spread and each stop's mean arrival are reported and not
held to the earlier layout. Every stop after must then have one register
count, above zero, since the eight stops are copies of one tile, and the
two stops of each phase must lie no further apart than before or than
BALANCE ps, whichever is more.

A line that doesn't parse, a missing row or a missing file fails.
"""
import argparse
import math
import sys

FIELDS = ("stop", "clock", "corner", "pin", "registers", "mean", "min", "max")


def read(paths):
    rows = {}
    for path in paths:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(FIELDS):
                    raise ValueError(f"{path}:{number}: {len(fields)} fields, not {len(FIELDS)}")
                row = dict(zip(FIELDS, fields))
                try:
                    row["stop"] = int(row["stop"])
                    row["registers"] = int(row["registers"])
                    for name in ("pin", "mean", "min", "max"):
                        row[name] = float(row[name])
                        if not math.isfinite(row[name]):
                            raise ValueError(f"{name} is {row[name]}")
                except ValueError as error:
                    raise ValueError(f"{path}:{number}: {error}") from None
                key = (row["corner"], row["stop"])
                if key in rows:
                    raise ValueError(f"{path}:{number}: stop {row['stop']} at {row['corner']} twice")
                rows[key] = row
    if not rows:
        raise ValueError(f"no rows in {' '.join(paths)}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--before", nargs="+", required=True)
    parser.add_argument("--after", nargs="+", required=True)
    parser.add_argument("--balance", type=float, default=2.0)
    parser.add_argument("--shift", type=float, default=30.0)
    parser.add_argument("--new-tile", action="store_true",
                        help="the tile was rebuilt: report register counts and spreads, do not compare them")
    args = parser.parse_args()

    problems, notes = [], []
    try:
        before, after = read(args.before), read(args.after)
    except (OSError, ValueError) as error:
        print(f"PHASE ARRIVAL FAIL: {error}")
        return 1

    if set(before) != set(after):
        problems.append(f"rows differ: before {sorted(before)}, after {sorted(after)}")
    keys = sorted(set(before) & set(after))
    print("corner stop clock     registers  pin before  pin after  mean before  mean after  moved  spread before/after")
    for key in keys:
        old, new = before[key], after[key]
        if old["clock"] != new["clock"] or (old["registers"] != new["registers"] and not args.new_tile):
            problems.append(f"stop {key[1]} at {key[0]}: {old['clock']} with {old['registers']} registers "
                            f"before, {new['clock']} with {new['registers']} after")
        elif old["registers"] != new["registers"]:
            notes.append(f"stop {key[1]} at {key[0]}: {old['registers']} registers before, {new['registers']} after")
        moved = new["mean"] - old["mean"]
        spread_old, spread_new = old["max"] - old["min"], new["max"] - new["min"]
        registers = str(old["registers"]) if old["registers"] == new["registers"] else f"{old['registers']}/{new['registers']}"
        print(f"{key[0]:6} {key[1]:4} {old['clock']:9} {registers:9} {old['pin']:11.2f} {new['pin']:10.2f} "
              f"{old['mean']:12.2f} {new['mean']:11.2f} {moved:+6.2f}  {spread_old:.2f}/{spread_new:.2f}")
        if abs(moved) > args.shift:
            (notes if args.new_tile else problems).append(
                f"stop {key[1]} at {key[0]}: mean arrival moved {moved:+.2f} ps, over {args.shift}")
        if abs(spread_new - spread_old) > 0.5:
            (notes if args.new_tile else problems).append(
                f"stop {key[1]} at {key[0]}: register spread {spread_old:.2f} ps before, {spread_new:.2f} after")

    # A rebuilt tile is still one layout under every stop.
    if args.new_tile:
        counts = sorted({row["registers"] for row in after.values()})
        if len(counts) != 1 or counts[0] <= 0:
            problems.append(f"new tile: the stops after hold {', '.join(map(str, counts))} registers, not one count above zero")

    # Balance within each phase: the stops that share a clock at one corner.
    print("\ncorner clock     stops  difference before  after  moved")
    groups = {}
    for key in keys:
        groups.setdefault((key[0], after[key]["clock"]), []).append(key)
    for (corner, clock), members in sorted(groups.items()):
        if len(members) < 2:
            problems.append(f"{clock} at {corner} reaches {len(members)} stop(s), not 2")
            continue
        first, last = members[0], members[-1]
        old = before[last]["mean"] - before[first]["mean"]
        new = after[last]["mean"] - after[first]["mean"]
        print(f"{corner:6} {clock:9} {first[1]},{last[1]}  {old:17.2f} {new:6.2f} {new - old:+6.2f}")
        if args.new_tile:
            if abs(new) > max(abs(old), args.balance):
                problems.append(f"{clock} at {corner}: stops {first[1]} and {last[1]} {old:+.2f} ps apart before, "
                                f"{new:+.2f} after, over {max(abs(old), args.balance):.2f}")
        elif abs(new - old) > args.balance:
            problems.append(f"{clock} at {corner}: stops {first[1]} and {last[1]} {old:+.2f} ps apart before, "
                            f"{new:+.2f} after, over {args.balance}")

    for note in notes:
        print(f"  new tile, not compared: {note}")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"PHASE ARRIVAL FAIL: {len(problems)} problem(s)")
        return 1
    if args.new_tile:
        print(f"PHASE ARRIVAL PASS: {len(keys)} stop rows; each phase's stops no further apart than before or "
              f"{args.balance} ps; new layouts, {len(notes)} register count, spread or arrival change(s) reported")
    else:
        print(f"PHASE ARRIVAL PASS: {len(keys)} stop rows; balance within {args.balance} ps, no stop moved over {args.shift} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
