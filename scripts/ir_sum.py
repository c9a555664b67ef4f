#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path


class Missing(Exception):
    pass


def read_report(run, expected_name):
    path = run / "report.json"
    if not path.is_file():
        raise Missing(f"no sign-off report {path}")
    report = json.loads(path.read_text())
    if report.get("name") != expected_name:
        raise Missing(f"{path} is the run {report.get('name')!r}, not {expected_name!r}")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        raise Missing(f"{path} holds no judged ir check")
    shares = {}
    for item in check["items"]:
        if item["name"].startswith("drop/"):
            match = re.match(r"([-+0-9.eE]+) %", item["text"])
            if not match:
                raise Missing(f"{path}: cannot read the item {item['name']}: {item['text']}")
            shares[item["name"].removeprefix("drop/")] = float(match[1])
    return shares


# Every supply pin of every instance, with the drop from the rail's own
# voltage. A rail whose pins sit nearer ground than the supply is a ground.
def read_rail(path, supply):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        raise Missing(f"{path} holds no rows")
    try:
        voltages = [float(row["Voltage"]) for row in rows]
        points = [(float(row["X location"]), float(row["Y location"])) for row in rows]
    except (KeyError, ValueError) as error:
        raise Missing(f"{path}: cannot read a row ({error})")
    ground = sorted(voltages)[len(voltages) // 2] < supply / 2
    drops = [voltage if ground else supply - voltage for voltage in voltages]
    worst = max(range(len(rows)), key=lambda index: drops[index])
    return {
        "share": 100 * drops[worst] / supply,
        "instance": rows[worst]["Instance"].replace("\\", ""),
        "point": points[worst],
    }


def level_drops(run, name, supply):
    shares = read_report(run, name)
    files = sorted((run / "ir").glob("*.voltage.csv"))
    if not files:
        raise Missing(f"no voltage files in {run / 'ir'}")
    rails = {}
    for path in files:
        rail = path.name.removesuffix(".voltage.csv")
        if rail not in shares:
            raise Missing(f"{path} has no item drop/{rail} in {run / 'report.json'}")
        rails[rail] = read_rail(path, supply)
        # The file must hold at least the worst pin that the report names.
        if rails[rail]["share"] < shares[rail] * 0.99 - 1e-4:
            raise Missing(f"{path} peaks at {rails[rail]['share']:.4g}%, below the report's {shares[rail]:.4g}%")
    if missing := shares.keys() - rails.keys():
        raise Missing(f"no voltage file in {run / 'ir'} for {', '.join(sorted(missing))}")
    return rails


# Feed points within half a bump pitch of each other lie under one pad and
# make one bump.
def bumps_of(config):
    sources = tomllib.loads(Path(config).read_text()).get("power", {}).get("sources", {})
    if not sources:
        raise Missing(f"{config} has no [power.sources]")
    found = {}
    for rail, points in sources.items():
        groups = []
        for _, x, y in points:
            group = next((group for group in groups if any(math.dist((x, y), other) < 25.0 for other in group)), None)
            if group is None:
                groups.append([(x, y)])
            else:
                group.append((x, y))
        found[rail] = [(sum(x for x, _ in group) / len(group), sum(y for _, y in group) / len(group)) for group in groups]
    return found


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the tile and the top added per rail, for each workload.")
    parser.add_argument("--tile", required=True, help="the tile's sign-off run folder, with {workload} in its name")
    parser.add_argument("--top", required=True, help="the top's sign-off run folder, with {workload} in its name")
    parser.add_argument("--sources", required=True, help="the top's sign-off configuration, which holds the bumps")
    parser.add_argument("--workloads", nargs="+", required=True)
    parser.add_argument("--supply", type=float, required=True, help="volts at the corner of the power runs")
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply at the raised power")
    parser.add_argument("--power-factor", type=float, required=True, help="raised power over the workload's own")
    args = parser.parse_args()

    # Static drop is linear in the current, so the limit at the workload's
    # own power is the raised power's limit over the factor.
    limit = args.limit / args.power_factor
    problems, lines = [], []
    try:
        bumps = bumps_of(args.sources)
    except (Missing, OSError, tomllib.TOMLDecodeError) as error:
        print(f"IR SUM FAIL: {error}")
        return 1

    for workload in args.workloads:
        tile_run = Path(args.tile.format(workload=workload))
        top_run = Path(args.top.format(workload=workload))
        try:
            tile = level_drops(tile_run, f"bf_tile-{workload}", args.supply)
            top = level_drops(top_run, f"bf_ring-{workload}", args.supply)
        except (Missing, OSError, json.JSONDecodeError) as error:
            problems.append(f"{workload}: {error}")
            continue
        if tile.keys() != top.keys():
            problems.append(f"{workload}: the tile has the rails {sorted(tile)} and the top {sorted(top)}")
            continue
        for rail in sorted(top):
            if rail not in bumps:
                problems.append(f"{workload}: {args.sources} has no bumps for {rail}")
                continue
            total = tile[rail]["share"] + top[rail]["share"]
            point = top[rail]["point"]
            bump = min(bumps[rail], key=lambda centre: math.dist(centre, point))
            lines.append([workload, rail, f"{tile[rail]['share']:.3f}", f"{top[rail]['share']:.3f}", f"{total:.3f}",
                          f"{limit:.3f}", f"{total * args.power_factor:.3f}", top[rail]["instance"],
                          tile[rail]["instance"], f"({bump[0]:g}, {bump[1]:g})"])
            if total > limit:
                problems.append(f"{workload} {rail}: {total:.3f}% of the supply, over {limit:.3f}%")

    header = ["workload", "rail", "tile %", "top %", "sum %", "limit %", "sum at x%g" % args.power_factor,
              "worst at the top", "worst in the tile", "bump nearest the top's worst (um)"]
    widths = [max(len(row[column]) for row in [header] + lines) for column in range(len(header))]
    for row in [header] + lines:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"IR SUM FAIL: {len(problems)} of the workloads and rails")
        return 1
    if not lines:
        print("IR SUM FAIL: nothing was judged")
        return 1
    print("IR SUM PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
