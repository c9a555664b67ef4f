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


# REPORT
# An item reads "0.38414 % (at most 0.6), 2.69 mV at input407 (1.35, 58.05)".
ITEM = re.compile(r"([-+0-9.eE]+) % \(at most ([-+0-9.eE]+)\), ([-+0-9.eE]+) mV at (\S+) \(([-+0-9.eE]+), ([-+0-9.eE]+)\)")


def read_report(run, expected_name):
    path = Path(run) / "report.json"
    if not path.is_file():
        raise Missing(f"no sign-off report {path}")
    report = json.loads(path.read_text())
    if report.get("name") != expected_name:
        raise Missing(f"{path} is the run {report.get('name')!r}, not {expected_name!r}")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        raise Missing(f"{path} holds no judged ir check")
    rails = {}
    for item in check["items"]:
        if not item["name"].startswith("drop/"):
            continue
        match = ITEM.match(item["text"])
        if not match:
            raise Missing(f"{path}: cannot read the item {item['name']}: {item['text']}")
        rails[item["name"].removeprefix("drop/")] = {
            "share": float(match[1]),
            "limit": float(match[2]),
            "mv": float(match[3]),
            "instance": match[4],
            "point": (float(match[5]), float(match[6])),
        }
    if not rails:
        raise Missing(f"{path}: the ir check has no drop items")
    figures = report.get("figures", {})
    return {"power_mw": figures.get("power_mw"), "macro_power_mw": figures.get("macro_power_mw"), "rails": rails}


# VOLTAGES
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
    report = read_report(run, name)
    files = sorted((Path(run) / "ir").glob("*.voltage.csv"))
    if not files:
        raise Missing(f"no voltage files in {Path(run) / 'ir'}")
    found = set()
    for path in files:
        rail = path.name.removesuffix(".voltage.csv")
        if rail not in report["rails"]:
            raise Missing(f"{path} has no item drop/{rail} in {Path(run) / 'report.json'}")
        found.add(rail)
        peak = read_rail(path, supply)["share"]
        stated = report["rails"][rail]["share"]
        # The file must hold at least the worst pin that the report names.
        if peak < stated * 0.99 - 1e-4:
            raise Missing(f"{path} peaks at {peak:.4g}%, below the report's {stated:.4g}%")
    if missing := report["rails"].keys() - found:
        raise Missing(f"no voltage file in {Path(run) / 'ir'} for {', '.join(sorted(missing))}")
    return report


# FEED POINTS OF THE TOP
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
        found[rail] = []
        for group in groups:
            centre = (sum(x for x, _ in group) / len(group), sum(y for _, y in group) / len(group))
            boxes = [(x, y, x, y) for x, y in group]
            found[rail].append((f"{rail} bump at ({centre[0]:.1f}, {centre[1]:.1f})", boxes))
    return found


# SUPPLY PINS OF THE TILE
# Each shape of a supply pin in the DEF's PINS section, placed by the pin's
# FIXED or PLACED point. The tile's straps are drawn with orientation N.
def pins_of(def_path):
    path = Path(def_path)
    if not path.is_file():
        raise Missing(f"no DEF {path}")
    scale, pins, current, in_pins = None, {}, None, False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                current = None
                if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                    current = {"net": words[words.index("NET") + 1], "boxes": [], "origin": None}
                    pins.setdefault(current["net"], []).append(current)
            elif in_pins and current is not None:
                numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if words[:2] == ["+", "LAYER"] and len(numbers) >= 4:
                    current["boxes"].append((words[2], numbers[-4:]))
                elif words[:2] in (["+", "FIXED"], ["+", "PLACED"]):
                    if words[-2] != "N":
                        raise Missing(f"{path}: supply pin of {current['net']} placed with orientation {words[-2]}")
                    current["origin"] = numbers[:2]
    if scale is None or not in_pins:
        raise Missing(f"{path} has no UNITS or PINS section")
    found = {}
    for net, ports in pins.items():
        found[net] = []
        for port in ports:
            if port["origin"] is None or not port["boxes"]:
                raise Missing(f"{path}: a supply pin of {net} has no shape or no placement")
            x0, y0 = port["origin"]
            for layer, (xl, yl, xh, yh) in port["boxes"]:
                box = ((x0 + xl) / scale, (y0 + yl) / scale, (x0 + xh) / scale, (y0 + yh) / scale)
                label = f"{net} pin, {layer} strap at y {(box[1] + box[3]) / 2:.2f}"
                found[net].append((label, [box]))
    if not found:
        raise Missing(f"{path} has no supply pins")
    return found


# FEEDER
# The feed nearest the worst instance, counted along the grid's axes, is
# named as the one that feeds it.
def feeder(point, feeds):
    def distance(box):
        dx = max(box[0] - point[0], 0.0, point[0] - box[2])
        dy = max(box[1] - point[1], 0.0, point[1] - box[3])
        return dx + dy
    label, boxes = min(feeds, key=lambda feed: min(distance(box) for box in feed[1]))
    return label, min(distance(box) for box in boxes)


def named_level(run, name, supply, feeds):
    level = level_drops(run, name, supply)
    for rail, drop in level["rails"].items():
        if rail not in feeds:
            raise Missing(f"no feed points for {rail} of {name}")
        drop["feeder"], drop["distance"] = feeder(drop["point"], feeds[rail])
    return level


def main():
    parser = argparse.ArgumentParser(description="Worst instance of each rail in a sign-off IR run and the feed that serves it.")
    parser.add_argument("--run", required=True, help="the sign-off run folder")
    parser.add_argument("--name", required=True, help="the run's name in its report")
    parser.add_argument("--supply", type=float, required=True, help="volts at the corner of the power run")
    feeds = parser.add_mutually_exclusive_group(required=True)
    feeds.add_argument("--sources", help="a configuration with [power.sources], whose points make the bumps")
    feeds.add_argument("--def", dest="def_path", help="the level's DEF, whose supply pins feed it")
    args = parser.parse_args()

    try:
        points = bumps_of(args.sources) if args.sources else pins_of(args.def_path)
        level = named_level(args.run, args.name, args.supply, points)
    except (Missing, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"IR BUMP FAIL: {error}")
        return 1
    for rail, drop in sorted(level["rails"].items()):
        print(f"{args.name} {rail}: {drop['share']:.3f}% at {drop['instance']} ({drop['point'][0]:g}, {drop['point'][1]:g}),"
              f" fed by the {drop['feeder']} ({drop['distance']:.1f} um away)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
