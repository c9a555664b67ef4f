#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

HEADER = ["path", "sha256", "bytes", "made_by"]
STATES = ("same", "changed", "new", "dropped")


class Malformed(Exception):
    pass


# A manifest as the hand-off writes it: notes starting with '#', the
# header, then one row for each file.
def read_manifest(path):
    notes, files, header = {}, {}, False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") and not header:
                notes.setdefault(fields[0].lstrip("# "), fields[1] if len(fields) > 1 else "")
                continue
            if not header:
                if fields != HEADER:
                    raise Malformed(f"{path}:{number}: header {' '.join(HEADER)} wanted, not {line.strip()!r}")
                header = True
                continue
            if len(fields) != len(HEADER):
                raise Malformed(f"{path}:{number}: {len(fields)} fields, not {len(HEADER)}")
            name, digest, size, _ = fields
            if not name or not re.fullmatch(r"[0-9a-f]{64}", digest) or not size.isdigit():
                raise Malformed(f"{path}:{number}: not a file row: {line.strip()[:120]!r}")
            if name in files:
                raise Malformed(f"{path}:{number}: {name} listed twice")
            files[name] = (digest, int(size))
    if not header or not files:
        raise Malformed(f"{path}: no {'files' if header else 'header'}")
    return notes, files


def main():
    parser = argparse.ArgumentParser(description="Marks each file of a hand-off as same, changed, new or dropped "
                                                 "against an earlier release's manifest.")
    parser.add_argument("--reference", required=True, help="the earlier release's MANIFEST.tsv")
    parser.add_argument("--release", required=True, help="name of the earlier release, for the table")
    parser.add_argument("--manifest", required=True, help="the current hand-off's MANIFEST.tsv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        old_notes, old = read_manifest(args.reference)
        new_notes, new = read_manifest(args.manifest)
    except (OSError, UnicodeDecodeError, Malformed) as error:
        print(f"HANDOFF CHANGES FAIL: {error}")
        return 1

    rows = []
    for name in sorted(set(old) | set(new)):
        if name not in new:
            state = "dropped"
        elif name not in old:
            state = "new"
        else:
            state = "same" if old[name][0] == new[name][0] else "changed"
        rows.append((name, state, str(old[name][1]) if name in old else "-", str(new[name][1]) if name in new else "-"))

    lines = [f"# reference\t{args.release}, {args.reference}, commit {old_notes.get('commit', 'not recorded')}",
             f"# manifest\t{args.manifest}, commit {new_notes.get('commit', 'not recorded')}",
             "\t".join(["path", f"against {args.release}", f"bytes {args.release}", "bytes"])]
    lines += ["\t".join(row) for row in rows]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")

    counts = {state: sum(1 for row in rows if row[1] == state) for state in STATES}
    for state in ("new", "dropped"):
        for row in rows:
            if row[1] == state:
                print(f"  {state}: {row[0]}")
    print(f"HANDOFF CHANGES: {', '.join(f'{counts[state]} {state}' for state in STATES)} against {args.release}"
          f" (commit {old_notes.get('commit', 'not recorded')[:7]}), listed in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
