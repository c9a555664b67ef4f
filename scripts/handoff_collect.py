#!/usr/bin/env python3
import argparse
import datetime
import fnmatch
import hashlib
import json
import math
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ["bf_tile", "bf_ring"]
TOP = "bf_ring"
MACRO = "bf_tile"


class Missing(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Missing(f"missing or empty: {path}")
    return path


# CONFIGURATION
# A level's sign-off file with its include, in the order sign-off reads them.
def load_config(level):
    path = ROOT / "signoff" / f"{level}.toml"
    config = tomllib.loads(need(path).read_text())
    tables = [config]
    if "include" in config:
        tables.insert(0, tomllib.loads(need(ROOT / config["include"]).read_text()))
    variables = config.get("vars", {})

    def expand(value):
        for name, setting in variables.items():
            value = value.replace(f"${name}", str(setting))
        return value

    return {
        "modes": [(mode["name"], [ROOT / name for name in mode["sdc"]]) for mode in config.get("mode", [])],
        "ports": [entry for table in tables for entry in table.get("timing", {}).get("port", [])],
        "files": {key: ROOT / expand(value) for key, value in config.get("files", {}).items()},
        "macros": [{key: (expand(value) if isinstance(value, str) else {corner: expand(path) for corner, path in value.items()})
                    for key, value in macro.items()} for macro in config.get("macro", [])],
        "sources": config.get("power", {}).get("sources", {}),
    }


# SIGN-OFF RUNS
def read_run(folder, name):
    report = json.loads(need(folder / "report.json").read_text())
    if report.get("name") != name:
        raise Missing(f"{folder} holds the run {report.get('name')!r}, not {name!r}")
    return report


def failed_checks(folder, report):
    if report.get("verdict") not in ("FAIL", "ERROR"):
        return []
    failed = [name for name, check in report.get("checks", {}).items() if check.get("status") == "fail"]
    return [f"{folder.name} ended SIGNOFF {report['verdict']} (failed: {', '.join(failed) or 'none listed'})"]


# Every input that a run recorded must still hold the contents that it judged.
def stale_inputs(folder, report, root=ROOT):
    changed = []
    for name, recorded in sorted(report.get("inputs", {}).items()):
        path = root / name
        if not path.is_file():
            changed.append(f"{name} is gone since {folder.name}")
        elif sha256(path) != recorded:
            changed.append(f"{name} changed since {folder.name}")
    if not report.get("inputs"):
        changed.append(f"{folder.name} records no inputs")
    return changed


def items(report, check):
    found = report.get("checks", {}).get(check)
    if not found or found.get("status") not in ("pass", "fail", "open"):
        raise Missing(f"{report['name']} holds no judged {check} check")
    return found["items"]


def corners_of(report):
    corners = [item["name"] for item in items(report, "parasitics")]
    if not corners:
        raise Missing(f"{report['name']} extracted no corner")
    return corners


# CONSTRAINTS
# The files that a constraint file sources, followed to the end. Paths are
# relative to the project's root, where sign-off reads them.
def sourced(path, seen=None):
    seen = seen if seen is not None else []
    for line in need(path).read_text().splitlines():
        match = re.match(r"\s*source\s+(\S+)", line)
        if not match:
            continue
        name = match[1]
        target = Path(name) if name.startswith("/") else ROOT / name
        if target in seen:
            continue
        seen.append(target)
        if not target.is_file():
            raise Missing(f"{path.relative_to(ROOT)} sources {name}, which is missing")
        if not name.startswith("/"):
            sourced(target, seen)
    return seen


# Port delays and clocks of one mode, as sign-off read them.
def effective_ports(path):
    delays, clock_ports = {}, {}
    for line in need(path).read_text().splitlines():
        match = re.match(r"create_(?:generated_)?clock\s.*-name\s+(\S+).*\[get_ports \{([^}]*)\}\]", line)
        if match:
            for port in match[2].split():
                clock_ports[port] = match[1]
            continue
        match = re.match(r"set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks \{([^}]*)\}\](.*)\[get_ports \{([^}]*)\}\]\s*$", line)
        if not match:
            continue
        direction, value, clock, options, ports = match.groups()
        bound = "min" if "-min" in options.split() else "max" if "-max" in options.split() else "both"
        for port in ports.split():
            entry = delays.setdefault(port, {"clocks": [], "min": None, "max": None})
            if clock not in entry["clocks"]:
                entry["clocks"].append(clock)
            for key in (("min", "max") if bound == "both" else (bound,)):
                entry[key] = float(value)
            entry["direction"] = direction
    return delays, clock_ports


# The budget of a port in a mode: for each key the first entry that names
# the port and the mode, as sign-off binds them.
def budget(ports, name, mode, key):
    for entry in ports:
        patterns = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if key not in entry or ("modes" in entry and mode not in entry["modes"]):
            continue
        if any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns):
            return entry[key]
    return None


# Bumps of the top: feed points within half a bump pitch form one bump.
def bumps_of(sources):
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


class Handoff:
    def __init__(self, args):
        self.args = args
        self.out = Path(args.out)
        self.runs = Path(args.runs)
        self.sources = {}
        self.notes = []
        self.stale = []
        self.configs = {level: load_config(level) for level in LEVELS}
        self.reports = {}
        self.names = dict(entry.split("=", 1) for entry in self.args.run_name)
        self.roots = {level: Path(path) for level, path in (entry.split("=", 1) for entry in self.args.level_root)}

    def run_folder(self, level, workload):
        return self.runs / f"{self.names.get(level, level)}-{workload}"

    # INPUTS
    def check(self):
        problems = []

        def attempt(action):
            try:
                return action()
            except (Missing, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
                problems.append(str(error))

        for level in LEVELS:
            config = self.configs[level]
            for key in ("def", "gds"):
                if key not in config["files"]:
                    problems.append(f"signoff/{level}.toml has no [files] {key}")
                else:
                    attempt(lambda: need(config["files"][key]))
            attempt(lambda: need(config["files"]["def"].with_suffix(".odb")))
            for workload in self.args.workloads:
                folder = self.run_folder(level, workload)
                report = attempt(lambda: read_run(folder, folder.name))
                if report is None:
                    continue
                self.reports[(level, workload)] = report
                self.stale += failed_checks(folder, report) + stale_inputs(folder, report, self.roots.get(level, ROOT))
                attempt(lambda: [need(folder / "ir" / f"{item['name'].removeprefix('drop/')}.log")
                                 for item in items(report, "ir")])
            report = self.reports.get((level, "func"))
            if report is None:
                continue
            folder = self.run_folder(level, "func")
            for name in ("layout/final.v", "layout/final.pg.v", "layout/final.def"):
                attempt(lambda: need(folder / name))
            corners = attempt(lambda: corners_of(report)) or []
            for corner in corners:
                attempt(lambda: need(folder / "parasitics" / f"{corner}.spef"))
            for mode, files in config["modes"]:
                for path in files:
                    attempt(lambda: sourced(path))
                for corner in corners:
                    for name in ("setup.rpt", "hold.rpt", "effective.sdc"):
                        attempt(lambda: need(folder / "timing" / mode / corner / name))

        macro = next((macro for macro in self.configs[TOP]["macros"] if macro["name"] == MACRO), None)
        if macro is None:
            problems.append(f"signoff/{TOP}.toml has no [[macro]] {MACRO}")
        else:
            attempt(lambda: need(ROOT / macro["lef"]))
            for corner, path in macro["lib"].items():
                attempt(lambda: need(ROOT / path))
                attempt(lambda: need((ROOT / path).with_suffix(".latency")))

        for path in (self.args.flat_timing, self.args.ir_sum):
            summary = attempt(lambda: need(path))
            if summary is None:
                continue
            for (level, workload), report in self.reports.items():
                marker = self.run_folder(level, workload) / "report.json"
                if marker.stat().st_mtime > summary.stat().st_mtime:
                    self.stale.append(f"{path} is older than {marker.parent.name}")

        if self.stale and not self.args.waive:
            problems += self.stale
        if problems:
            for problem in problems:
                print(f"  {problem}")
            raise Missing(f"{len(problems)} input problem(s)")
        print(f"HANDOFF INPUTS: the layouts and {len(self.reports)} sign-off runs are in place"
              + (f", {len(self.stale)} problem(s) waived" if self.stale else ""))

    # COLLECTION
    def copy(self, source, destination, origin):
        destination = self.out / destination
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(need(source), destination)
        self.sources[destination] = origin

    def made(self, path, origin):
        self.sources[need(self.out / path)] = origin

    def write(self, path, lines, origin):
        path = self.out / path
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("\n".join(lines) + "\n")
        self.sources[path] = origin

    def run_name(self, level, workload):
        folder = self.run_folder(level, workload)
        started = datetime.datetime.fromtimestamp((folder / ".signoff").stat().st_mtime, datetime.timezone.utc)
        return f"sign-off run {folder.relative_to(ROOT) if folder.is_relative_to(ROOT) else folder}" \
               f" ({self.reports[(level, workload)]['verdict']}, started {started:%Y-%m-%d %H:%M} UTC)"

    def layout_and_netlists(self, level):
        config = self.configs[level]
        folder = self.run_folder(level, "func")
        gds = config["files"]["gds"]
        self.copy(gds, f"{level}/{level}.gds", f"layout {gds.relative_to(ROOT)}")
        self.copy(folder / "layout/final.v", f"{level}/{level}.v", self.run_name(level, "func"))
        self.copy(folder / "layout/final.pg.v", f"{level}/{level}.pg.v", self.run_name(level, "func"))
        netlist = (self.out / f"{level}/{level}.v").read_text()
        if not re.search(r"\bSDF\w+_ASAP7_75t_\w+\s", netlist) or "scan_in" not in netlist:
            raise Missing(f"{folder}/layout/final.v has no scan flops or scan ports")
        if level == TOP:
            tiles = len(re.findall(rf"^\s*{MACRO}\s+\S+\s*\(", netlist, re.M))
            if tiles == 0:
                raise Missing(f"{folder}/layout/final.v instantiates no {MACRO}")
            self.notes.append(f"{level}.v instantiates {MACRO} {tiles} times; {MACRO}.v is its netlist")

    def parasitics(self, level):
        folder = self.run_folder(level, "func")
        corners = corners_of(self.reports[(level, "func")])
        digests = set()
        for corner in corners:
            self.copy(folder / "parasitics" / f"{corner}.spef", f"{level}/spef/{level}_{corner}.spef",
                      self.run_name(level, "func"))
            digests.add(sha256(self.out / f"{level}/spef/{level}_{corner}.spef"))
        if len(digests) == 1 and len(corners) > 1:
            self.notes.append(f"{level} SPEF: the corners {', '.join(corners)} are one extraction, "
                              "because the kit has a single set of extraction rules")

    def constraints(self, level):
        helpers = set()
        for mode, files in self.configs[level]["modes"]:
            for number, path in enumerate(files, 1):
                self.copy(path, f"{level}/sdc/{mode}/{number:02d}_{path.name}", f"{path.relative_to(ROOT)} (mode {mode})")
                helpers.update(sourced(path))
        for helper in sorted(helpers):
            if helper.is_relative_to(ROOT):
                name = helper.relative_to(ROOT)
                self.copy(helper, f"{level}/sdc/{name}", f"{name}, sourced by the mode files")
            else:
                self.notes.append(f"{level} SDC sources {helper}, the sign-off's SDC helpers (at_mean_arrival,"
                                  " mean_clock_arrival), which the reader must supply")
        self.notes.append(f"{level} SDC: read the files of sdc/MODE in their number order with sdc/ as the working folder")

    def views(self, level):
        if level == MACRO:
            macro = next(macro for macro in self.configs[TOP]["macros"] if macro["name"] == MACRO)
            self.copy(ROOT / macro["lef"], f"{level}/{level}.lef", f"tile abstract {macro['lef']}")
            for corner, path in macro["lib"].items():
                self.copy(ROOT / path, f"{level}/{level}_{corner}.lib", f"tile timing model {path}")
                latency = Path(path).with_suffix(".latency")
                self.copy(ROOT / latency, f"{level}/{level}_{corner}.latency", f"tile mean clock arrival {latency}")
            return
        database = self.configs[level]["files"]["def"].with_suffix(".odb")
        self.made(f"{level}/{level}.lef", f"write_abstract_lef on {database.relative_to(ROOT)} (scripts/handoff_views.tcl)")
        for view, corner in self.args.view_corners:
            library = f"{level}/{level}_{view}.lib"
            self.made(library, f"write_timing_model, mode func, on {self.run_name(level, 'func')}"
                               f" layout/final.def and parasitics/{corner}.spef (scripts/handoff_views.tcl)")
            if not re.search(rf"cell\s*\(\s*\"?{level}\"?\s*\)", (self.out / library).read_text()):
                raise Missing(f"{library} holds no cell {level}")
            self.made(f"{level}/{level}_{view}.latency", f"mean clock arrival beside {library}")

    def timing(self, level):
        folder = self.run_folder(level, "func")
        report = self.reports[(level, "func")]
        origin = self.run_name(level, "func")
        rows = [["check", "mode", "corner", "status", "result", "pending"]]
        for item in items(report, "slack"):
            check, mode, corner = (item["name"].split("/") + ["", ""])[:3]
            rows.append([check, mode, corner, item["status"], item["text"], item.get("pending", "")])
        for item in items(report, "clocks"):
            if item["name"].startswith("port_skew/"):
                _, mode, corner, clock = item["name"].split("/")
                rows.append([f"port_skew {clock}", mode, corner, item["status"], item["text"], item.get("pending", "")])
        self.write(f"{level}/timing/summary.tsv", ["\t".join(row) for row in rows], origin)

        budgets = [["mode", "port", "direction", "clock", "min_ns", "max_ns"]]
        for mode, _ in self.configs[level]["modes"]:
            for corner in corners_of(report):
                for name in ("setup.rpt", "hold.rpt"):
                    self.copy(folder / "timing" / mode / corner / name, f"{level}/timing/{mode}/{corner}/{name}", origin)
            delays, _ = effective_ports(folder / "timing" / mode / corners_of(report)[0] / "effective.sdc")
            for port, entry in sorted(delays.items()):
                budgets.append([mode, port, entry["direction"], "+".join(entry["clocks"]),
                                "-" if entry["min"] is None else f"{entry['min']:g}",
                                "-" if entry["max"] is None else f"{entry['max']:g}"])
        self.write(f"{level}/timing/port_budgets.tsv", ["\t".join(row) for row in budgets],
                   f"{origin}, timing/MODE/{corners_of(report)[0]}/effective.sdc")

    def drops(self, level):
        bumps = bumps_of(self.configs[level]["sources"]) if self.configs[level]["sources"] else {}
        rows = [["workload", "rail", "drop_pct", "drop_mV", "limit_pct", "worst_instance", "x_um", "y_um", "bump_um"]]
        for workload in self.args.workloads:
            folder = self.run_folder(level, workload)
            for item in items(self.reports[(level, workload)], "ir"):
                rail = item["name"].removeprefix("drop/")
                match = re.match(r"([-+0-9.eE]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)", item["text"])
                if not match:
                    raise Missing(f"{folder}/report.json: cannot read {item['name']}: {item['text']}")
                share, limit, millivolts, instance, x, y = match.groups()
                if bumps:
                    if rail not in bumps:
                        raise Missing(f"signoff/{level}.toml has no bumps for {rail}")
                    bump = min(bumps[rail], key=lambda centre: math.dist(centre, (float(x), float(y))))
                    bump = f"({bump[0]:g}, {bump[1]:g})"
                else:
                    bump = "none: fed at its supply pins"
                rows.append([workload, rail, share, millivolts, limit, instance.replace("\\", ""), x, y, bump])
                self.copy(folder / "ir" / f"{rail}.log", f"{level}/ir/{workload}_{rail}.log", self.run_name(level, workload))
        self.write(f"{level}/ir/summary.tsv", ["\t".join(row) for row in rows],
                   ", ".join(self.run_name(level, workload) for workload in self.args.workloads))

    def pin_order(self, level):
        folder = self.run_folder(level, "func")
        report = self.reports[(level, "func")]
        corner = corners_of(report)[0]
        modes = [mode for mode, _ in self.configs[level]["modes"]]
        effective = {mode: effective_ports(folder / "timing" / mode / corner / "effective.sdc") for mode in modes}
        ports = self.configs[level]["ports"]
        header = ["edge", "port", "direction", "layer", "x_um", "y_um"]
        for mode in modes:
            header += [f"clock_{mode}", f"budget_{mode}_ns"]
        rows = [header]
        layout = need(self.out / level / "pins.txt")
        for line in layout.read_text().splitlines():
            if line.startswith("#") or not line.strip():
                continue
            edge, port, direction, layer, x, y = line.split()
            row = [edge, port, direction, layer, x, y]
            for mode in modes:
                delays, clock_ports = effective[mode]
                if port in clock_ports:
                    row += [f"clock {clock_ports[port]}", "-"]
                    continue
                # A port without a delay in the mode is not timed there, whatever
                # budget its name matches.
                if port not in delays:
                    row += ["-", "-"]
                    continue
                key = "input_ns" if direction == "input" else "output_ns"
                value = budget(ports, port, mode, key)
                row += ["+".join(delays[port]["clocks"]), "-" if value is None else "/".join(f"{bound:g}" for bound in value)]
            rows.append(row)
        self.write(f"{level}/pin_order.tsv", ["\t".join(row) for row in rows],
                   f"{level}/pins.txt, clocks from {self.run_name(level, 'func')} timing/MODE/{corner}/effective.sdc,"
                   f" budgets (min/max) from signoff/{level}.toml [[timing.port]]")

    def collect(self):
        self.check()
        for level in LEVELS:
            self.layout_and_netlists(level)
            self.parasitics(level)
            self.constraints(level)
            self.views(level)
            self.timing(level)
            self.drops(level)
            self.pin_order(level)
            self.made(f"{level}/pins.txt", f"scripts/chain_description.tcl on {self.args.databases[level]}")
            self.made(f"{level}/chains.txt", f"scripts/chain_description.tcl on {self.args.databases[level]}")
            self.made(f"{level}/chain_description.log", f"scripts/chain_description.tcl on {self.args.databases[level]}")
            self.made(f"{level}/spares.tsv", f"make spares on {self.args.databases[level]}")
            self.made(f"{level}/spares.log", f"make spares on {self.args.databases[level]}")
        self.copy(self.args.flat_timing, "flat_timing.log", f"make flat-timing, {self.args.flat_timing}")
        self.copy(self.args.ir_sum, "ir_sum.log", f"make ir-sum, {self.args.ir_sum}")
        for path in (self.args.flat_timing, self.args.ir_sum):
            verdict = [line for line in Path(path).read_text().splitlines() if line.strip()][-1]
            self.notes.append(f"{Path(path).name} ends: {verdict}")
        for line in self.stale:
            self.notes.append(f"WAIVED by HANDOFF_WAIVE=1: {line}")
        for path in sorted((self.out / "logs").glob("*")):
            self.sources[path] = "log or working file of make handoff"
        self.manifest()

    def manifest(self):
        head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                               capture_output=True, text=True, check=True).stdout.split("\n")
        dirty = [line[3:] for line in dirty if line.strip()]
        unlisted = [path for path in self.out.rglob("*") if path.is_file() and path not in self.sources]
        if unlisted:
            raise Missing(f"files of no known origin in {self.out}: {', '.join(str(path) for path in unlisted[:5])}")
        lines = [f"# commit\t{head}",
                 f"# tree\t{'clean' if not dirty else 'modified: ' + ' '.join(dirty)}",
                 f"# written\t{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC"]
        for (level, workload) in sorted(self.reports):
            lines.append(f"# run\t{self.run_name(level, workload)}")
        lines += [f"# note\t{note}" for note in self.notes]
        lines.append("path\tsha256\tbytes\tmade_by")
        for path in sorted(self.sources):
            lines.append(f"{path.relative_to(self.out)}\t{sha256(path)}\t{path.stat().st_size}\t{self.sources[path]}")
        (self.out / "MANIFEST.tsv").write_text("\n".join(lines) + "\n")
        print(f"HANDOFF PASS: {len(self.sources)} files in {self.out}, listed in MANIFEST.tsv"
              + (f" ({len(self.stale)} problems waived)" if self.stale else ""))


def main():
    parser = argparse.ArgumentParser(description="Checks and collects the hand-off views of both levels.")
    parser.add_argument("step", choices=["check", "collect"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--runs", required=True, help="folder of the sign-off runs LEVEL-WORKLOAD")
    parser.add_argument("--run-name", action="append", default=[], metavar="LEVEL=NAME",
                        help="a level whose runs are named NAME-WORKLOAD")
    parser.add_argument("--level-root", action="append", default=[], metavar="LEVEL=PATH",
                        help="a level whose runs are judged against the sources in PATH")
    parser.add_argument("--workloads", nargs="+", required=True)
    parser.add_argument("--flat-timing", required=True)
    parser.add_argument("--ir-sum", required=True)
    parser.add_argument("--view-corners", nargs="+", default=[], help="VIEW:CORNER pairs of the top's timing models")
    parser.add_argument("--database", nargs=2, action="append", default=[], metavar=("LEVEL", "PATH"))
    parser.add_argument("--waive", action="store_true", help="let stale inputs and failed runs through, noted in the manifest")
    args = parser.parse_args()
    args.view_corners = [entry.split(":") for entry in args.view_corners]
    args.databases = dict(args.database)
    try:
        handoff = Handoff(args)
        handoff.check() if args.step == "check" else handoff.collect()
    except (Missing, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError, subprocess.CalledProcessError) as error:
        print(f"HANDOFF FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
