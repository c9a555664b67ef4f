#!/usr/bin/env python3
"""Before-and-after table of two releases, from their build folders.

Each release is given as a build folder and the names of its runs, for
example

    --before /var/cache/bellflower/release5_build:bf_tile:bf_ring_fix:eco/
    --after build:bf_tile:bf_ring:

which reads ROOT/signoff/TILE-func, TILE-shift, TOP-func and TOP-shift
(report.json), and ROOT/PREFIXhier/ir_sum.log, ROOT/PREFIXhier/flat_timing/
compare.log and ROOT/PREFIXhandoff/LEVEL/chains.txt and spares.tsv, where a
release has them. The table is written in reStructuredText. A missing
report, figure or log line fails the run, except the spare lists, which a
release without spares lacks.
"""
import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "capture", "tcc_shift")
CORNERS = ("SS", "TT", "FF")


class Missing(Exception):
    pass


class Release:
    def __init__(self, text):
        parts = text.split(":")
        if len(parts) != 4:
            raise SystemExit(f"release {text!r}: want ROOT:TILE:TOP:PREFIX")
        root, self.tile, self.top, prefix = parts
        self.root = Path(root)
        self.own = self.root / prefix if prefix else self.root
        self.reports = {}

    def report(self, run):
        if run not in self.reports:
            path = self.root / "signoff" / run / "report.json"
            if not path.is_file():
                raise Missing(f"no {path}")
            self.reports[run] = json.loads(path.read_text())
        return self.reports[run]

    def figure(self, run, name):
        figures = self.report(run).get("figures", {})
        if name not in figures:
            raise Missing(f"{run} has no figure {name}")
        return figures[name]

    def text(self, relative):
        path = self.own / relative
        if not path.is_file():
            raise Missing(f"no {path}")
        return path.read_text()


def ps(value):
    return f"{value * 1000:+.1f} ps"


def number(value, digits=0):
    return f"{value:,.{digits}f}"


def worst(release, run, check, modes):
    values = []
    for mode in modes:
        for corner in CORNERS:
            name = f"{check}_slack_{mode}_{corner}_ns"
            figures = release.report(run).get("figures", {})
            if name in figures:
                values.append((figures[name], corner))
    if not values:
        raise Missing(f"{run} has no {check} slack for {'/'.join(modes)}")
    value, corner = min(values)
    return f"{ps(value)} ({corner})"


def verdict(release, run):
    report = release.report(run)
    if "verdict" not in report:
        raise Missing(f"{run} has no verdict")
    return str(report["verdict"]).split(":")[0].split()[0] if report["verdict"] else "?"


def flat_rows(release):
    text = release.text("hier/flat_timing/compare.log")
    rows = {}
    for line in text.splitlines():
        match = re.match(r"^(\w+)\s+(SS|FF)\s+(setup|hold)\s+(-?[0-9.]+)\s", line)
        if match:
            rows[(match[1], match[2], match[3])] = float(match[4])
    if not rows or "FLAT TIMING" not in text:
        raise Missing("flat timing log has no table or no verdict")
    return rows


def ir_rows(release):
    text = release.text("hier/ir_sum.log")
    rows = {}
    for line in text.splitlines():
        match = re.match(r"^(func|shift)\s+(VDD|VSS)\s+sum\s+([0-9.]+)\s+([0-9.]+)", line)
        if match:
            rows[(match[1], match[2])] = float(match[4])
    if len(rows) != 4:
        raise Missing(f"IR sum log has {len(rows)} sum rows, not 4")
    return rows


def chains(release, level):
    text = release.text(f"handoff/{level}/chains.txt")
    lengths = {}
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0] == "chain":
            if len(fields) < 7 or not fields[6].isdigit():
                raise Missing(f"{level} chains.txt: cannot read {line!r}")
            lengths[fields[1]] = int(fields[6])
    if not lengths:
        raise Missing(f"{level} chains.txt lists no chain")
    main = [length for name, length in lengths.items() if name != "tcc"]
    text = f"{len(main)} x {min(main)} to {max(main)}"
    if "tcc" in lengths:
        text += f", controller {lengths['tcc']}"
    return text


def spares(release, level):
    path = release.own / f"handoff/{level}/spares.tsv"
    if not path.is_file():
        return "none"
    rows = [line.split("\t") for line in path.read_text().splitlines() if line and not line.startswith(("#", "name", "instance"))]
    groups = {row[1] for row in rows if len(row) > 1}
    return f"{len(rows)} in {len(groups)} groups"


def table(before, after):
    rows = []

    def add(label, function):
        cells = []
        for release in (before, after):
            try:
                cells.append(function(release))
            except Missing as error:
                raise Missing(f"{label}: {error}") from None
        rows.append((label, *cells))

    for level, run in (("Tile", lambda r: f"{r.tile}-func"), ("Top", lambda r: f"{r.top}-func")):
        add(f"{level} verdict", lambda r: verdict(r, run(r)))
        add(f"{level} placed cells", lambda r: number(r.figure(run(r), "placed_cells")))
        add(f"{level} cell area", lambda r: f"{number(r.figure(run(r), 'cell_area_um2'), 1)} um2")
        add(f"{level} utilization", lambda r: f"{r.figure(run(r), 'utilisation_pct'):.1f}%")
        add(f"{level} setup, function", lambda r: worst(r, run(r), "setup", ("func",)))
        add(f"{level} hold, function", lambda r: worst(r, run(r), "hold", ("func",)))
        add(f"{level} setup, test modes", lambda r: worst(r, run(r), "setup", MODES[1:]))
        add(f"{level} hold, test modes", lambda r: worst(r, run(r), "hold", MODES[1:]))
        add(f"{level} clock latency, skew, port skew",
            lambda r: f"{ps(r.figure(run(r), 'clock_latency_ns'))[1:]}, {ps(r.figure(run(r), 'clock_skew_ns'))[1:]}, "
                      f"{ps(r.figure(run(r), 'port_skew_ns'))[1:]}")
        add(f"{level} power, function", lambda r: f"{r.figure(run(r), 'power_mw'):.2f} mW")
        add(f"{level} power, shift",
            lambda r: f"{r.figure(run(r).replace('-func', '-shift'), 'power_mw'):.2f} mW")
        add(f"{level} static drop, function", lambda r: f"{r.figure(run(r), 'ir_drop_pct'):.3f}%")
        add(f"{level} static drop, shift",
            lambda r: f"{r.figure(run(r).replace('-func', '-shift'), 'ir_drop_pct'):.3f}%")
        add(f"{level} spares", lambda r: spares(r, "bf_tile" if level == "Tile" else "bf_ring"))
        add(f"{level} chains", lambda r: chains(r, "bf_tile" if level == "Tile" else "bf_ring"))

    for mode in MODES:
        add(f"Flat setup at SS, {mode}", lambda r: ps(flat_rows(r)[(mode, "SS", "setup")]))
        add(f"Flat hold at FF, {mode}", lambda r: ps(flat_rows(r)[(mode, "FF", "hold")]))
    for workload in ("func", "shift"):
        add(f"IR sum at 1.25 x, {workload} (VDD, VSS)",
            lambda r: f"{ir_rows(r)[(workload, 'VDD')]:.3f}%, {ir_rows(r)[(workload, 'VSS')]:.3f}%")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--names", nargs=2, default=("Before", "After"))
    args = parser.parse_args()
    try:
        rows = table(Release(args.before), Release(args.after))
    except (Missing, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"RELEASE COMPARE FAIL: {error}")
        return 1
    print(".. list-table::\n   :header-rows: 1\n")
    for row in (("Figure", *args.names), *rows):
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    print()
    print("RELEASE COMPARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
