#!/usr/bin/env python3
import argparse
import json
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_bump import Missing, bumps_of, named_level, pins_of  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the tile and the top added per rail, for each workload.")
    parser.add_argument("--tile", required=True, help="the tile's sign-off run folder, with {workload} in its name")
    parser.add_argument("--top", required=True, help="the top's sign-off run folder, with {workload} in its name")
    parser.add_argument("--sources", required=True, help="the top's sign-off configuration, which holds the bumps")
    parser.add_argument("--tile-def", help="the tile's DEF, whose supply pins feed it; {workload} is allowed")
    parser.add_argument("--tile-copies", type=int, help="tiles at the top, each of which must count with the tile's own power")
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
            if args.tile_def:
                pins = pins_of(args.tile_def.format(workload=workload))
            else:
                pins = {rail: [("(no tile DEF given)", [(0.0, 0.0, 0.0, 0.0)])] for rail in bumps}
            tile = named_level(tile_run, f"bf_tile-{workload}", args.supply, pins)
            top = named_level(top_run, top_run.name, args.supply, bumps)
        except (Missing, OSError, json.JSONDecodeError) as error:
            problems.append(f"{workload}: {error}")
            continue
        # The top's drop carries the tiles' current, so the top must count
        # every tile with the power of the tile's own run of this workload.
        if args.tile_copies:
            if tile["power_mw"] is None or top["macro_power_mw"] is None:
                problems.append(f"{workload}: the reports give no power_mw for the tile or macro_power_mw for the top")
                continue
            counted = top["macro_power_mw"] / args.tile_copies
            if abs(counted - tile["power_mw"]) > 0.01 * tile["power_mw"]:
                problems.append(f"{workload}: the top counts each of its {args.tile_copies} tiles with {counted:.3f} mW,"
                                f" the tile's own run gives {tile['power_mw']:.3f} mW")
        if tile["rails"].keys() != top["rails"].keys():
            problems.append(f"{workload}: the tile has the rails {sorted(tile['rails'])} and the top {sorted(top['rails'])}")
            continue
        for rail in sorted(top["rails"]):
            for level, found in (("tile", tile), ("top", top)):
                drop = found["rails"][rail]
                power = "-" if found["power_mw"] is None else f"{found['power_mw']:.3f}"
                lines.append([workload, rail, level, power, f"{drop['share']:.3f}", "", "",
                              f"{drop['instance']} ({drop['point'][0]:g}, {drop['point'][1]:g})", drop["feeder"]])
            total = tile["rails"][rail]["share"] + top["rails"][rail]["share"]
            lines.append([workload, rail, "sum", "", f"{total:.3f}", f"{total * args.power_factor:.3f}",
                          f"{args.limit:.3f}", "", ""])
            if total > limit:
                problems.append(f"{workload} {rail}: {total:.3f}% of the supply, over {limit:.3f}%")

    header = ["workload", "rail", "level", "power mW", "drop %", f"at x{args.power_factor:g} %", "limit %",
              "worst instance (um)", "fed by"]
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
