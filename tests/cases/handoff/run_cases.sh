#!/usr/bin/env bash
# Bad manifests for scripts/handoff_changes.py, made from a small good pair
# written here. A changed, a new and a dropped file must be counted, and
# every malformed or missing manifest must fail with its own message.
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$CASES_OUT
mkdir -p "$out"
missed=0
cases=0

# Arguments: file name and its digest's first character.
row() {
    printf '%s\t%s\t%d\t%s\n' "$1" "$(printf "%064d" 0 | sed "s/^0/$2/")" 100 "make handoff"
}
{
    printf '# commit\t5a15dada76b8531f5408289d79293788b7951ba6\n# tree\tclean\n'
    printf 'path\tsha256\tbytes\tmade_by\n'
    row bf_tile/bf_tile.gds a
    row bf_tile/bf_tile.lef b
    row bf_ring/bf_ring.gds c
    row bf_ring/bf_ring.lef d
} > "$out/reference.tsv"

# Arguments: case, expected exit (0 or 1), pattern of the output, reference,
# manifest.
run_case() {
    local name=$1 expect=$2 pattern=$3
    cases=$((cases + 1))
    python3 "$root/scripts/handoff_changes.py" --reference "$4" --release "release 1.2" --manifest "$5" \
        --out "$out/$name-changes.tsv" > "$out/$name.log" 2>&1
    local status=$?
    if [ "$status" -eq "$expect" ] && grep -qE -- "$pattern" "$out/$name.log"; then
        echo "case $name: $(grep -E -- "$pattern" "$out/$name.log" | head -1 | sed 's/^ *//')"
    else
        echo "case $name: NOT AS EXPECTED (exit $status), see $out/$name.log"
        missed=$((missed + 1))
    fi
}

# Arguments: case, awk program applied to reference.tsv.
edit() {
    awk -F'\t' -v OFS='\t' "$2" "$out/reference.tsv" > "$out/$1.tsv"
}

run_case same 0 '^HANDOFF CHANGES: 4 same, 0 changed, 0 new, 0 dropped' "$out/reference.tsv" "$out/reference.tsv"

edit moved '$1 == "bf_ring/bf_ring.gds" { $2 = "e" substr($2, 2) } $1 == "bf_tile/bf_tile.lef" { next } { print } END { print "bf_ring/spares.tsv", $2, 10, "make spares" }'
run_case counted 0 '^HANDOFF CHANGES: 2 same, 1 changed, 1 new, 1 dropped' "$out/reference.tsv" "$out/moved.tsv"
grep -qP '^bf_tile/bf_tile.lef\tdropped\t100\t-$' "$out/counted-changes.tsv" \
    || { echo "case counted: the table lacks the dropped row"; missed=$((missed + 1)); }

edit no_header '$1 != "path" { print }'
run_case no_header 1 'no_header.tsv:3: header path sha256 bytes made_by wanted' "$out/reference.tsv" "$out/no_header.tsv"

edit no_files 'NR <= 3 { print }'
run_case no_files 1 'no_files.tsv: no files' "$out/reference.tsv" "$out/no_files.tsv"

edit fields '$1 == "bf_ring/bf_ring.lef" { $4 = $4 "\textra" } { print }'
run_case fields 1 'fields.tsv:7: 5 fields, not 4' "$out/reference.tsv" "$out/fields.tsv"

edit digest '$1 == "bf_tile/bf_tile.gds" { $2 = "not-a-digest" } { print }'
run_case digest 1 'digest.tsv:4: not a file row' "$out/digest.tsv" "$out/reference.tsv"

edit size '$1 == "bf_tile/bf_tile.gds" { $3 = "-1" } { print }'
run_case size 1 'size.tsv:4: not a file row' "$out/reference.tsv" "$out/size.tsv"

edit twice '{ print } $1 == "bf_ring/bf_ring.gds" { print }'
run_case twice 1 'twice.tsv:7: bf_ring/bf_ring.gds listed twice' "$out/reference.tsv" "$out/twice.tsv"

edit note_late '{ print } END { print "# note\tafter the rows" }'
run_case note_late 1 'note_late.tsv:8: 2 fields, not 4' "$out/reference.tsv" "$out/note_late.tsv"

: > "$out/empty.tsv"
run_case empty 1 'empty.tsv: no header' "$out/reference.tsv" "$out/empty.tsv"

run_case no_manifest 1 'No such file' "$out/reference.tsv" "$out/none.tsv"
run_case no_reference 1 'No such file' "$out/none.tsv" "$out/reference.tsv"

if [ "$missed" -gt 0 ]; then
    echo "HANDOFF CHANGES CASES FAIL: $missed of $cases case(s) not as expected"
    exit 1
fi
echo "HANDOFF CHANGES CASES PASS: $cases cases"
