#!/usr/bin/env bash
# Bad inputs for scripts/footprint.py, made from a small tile layout written
# here (DEF and LEF with a pin on each edge and a power strap). The good
# layout must pass against its own digest, and each case must fail with its
# own message.
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$CASES_OUT
mkdir -p "$out"
missed=0
cases=0

# GOOD LAYOUT
cat > "$out/good.def" <<'EOF'
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 24000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - fill_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -8000 -144 ) ( 8000 144 )
        + LAYER M6 ( -8000 -5544 ) ( 8000 -5256 )
        + FIXED ( 10000 12000 ) N ;
    - data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 4000 ) N ;
    - data_in[1] + NET data_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 4288 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 19900 4000 ) N ;
    - agent_valid + NET agent_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 6000 23900 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 6000 100 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
EOF

lef_pin() {
    printf '  PIN %s\n    DIRECTION %s ;\n    USE %s ;\n    PORT\n      LAYER %s ;\n        RECT %s ;\n    END\n  END %s\n' "$@" "$1"
}
{
    printf 'VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\nUNITS\n    DATABASE MICRONS 1000 ;\nEND UNITS\n\n'
    printf 'MACRO case_tile\n  FOREIGN case_tile 0 0 ;\n  CLASS BLOCK ;\n  SIZE 20 BY 24 ;\n'
    lef_pin VDD INOUT POWER M6 '2 11.856 18 12.144'
    lef_pin agent_valid INPUT SIGNAL M5 '5.988 23.8 6.012 24'
    lef_pin data_in[0] INPUT SIGNAL M4 '0 3.988 0.2 4.012'
    lef_pin data_in[1] INPUT SIGNAL M4 '0 4.276 0.2 4.3'
    lef_pin data_out OUTPUT SIGNAL M4 '19.8 3.988 20 4.012'
    lef_pin scan_in INPUT SIGNAL M5 '5.988 0 6.012 0.2'
    printf '  OBS\n    LAYER M1 ;\n      RECT 0 0 20 24 ;\n  END\nEND case_tile\n\nEND LIBRARY\n'
} > "$out/good.lef"

python3 "$root/scripts/footprint.py" digest --def "$out/good.def" --lef "$out/good.lef" --out "$out/reference.tsv" \
    > "$out/reference.log" 2>&1 || { cat "$out/reference.log"; echo "FOOTPRINT CASES FAIL: the good layout has no digest"; exit 1; }

# Arguments: case, expected exit (0 or 1), pattern of the output, and the
# current layout's arguments to the comparison.
run_case() {
    local name=$1 expect=$2 pattern=$3
    shift 3
    cases=$((cases + 1))
    python3 "$root/scripts/footprint.py" compare --reference "${reference:-$out/reference.tsv}" "$@" > "$out/$name.log" 2>&1
    local status=$?
    if [ "$status" -eq "$expect" ] && grep -qE -- "$pattern" "$out/$name.log"; then
        echo "case $name: $(grep -E -- "$pattern" "$out/$name.log" | head -1 | sed 's/^ *//')"
    else
        echo "case $name: NOT AS EXPECTED (exit $status), see $out/$name.log"
        missed=$((missed + 1))
    fi
}

# Arguments: case, sed program applied to good.def (or good.lef with a
# third argument lef).
edit() {
    local suffix=${3:-def}
    sed -e "$2" "$out/good.$suffix" > "$out/$1.$suffix"
}

# PASSING
run_case good 0 '^FOOTPRINT PASS: 6 pins \(2 west, 1 east, 1 south, 1 north\)' --def "$out/good.def" --lef "$out/good.lef"
run_case good_digest 0 '^FOOTPRINT PASS' --digest "$out/reference.tsv"
edit reordered '/^END COMPONENTS/,/^END PINS/{/data_out/,/FIXED/d}; /^END PINS/i\
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 19900 4000 ) N ;'
run_case reordered 0 '^FOOTPRINT PASS' --def "$out/reordered.def" --lef "$out/good.lef"

# Both release 1.2 references must read as digests.
for level in bf_tile bf_ring; do
    reference=$root/tests/ref/footprint_1.2_$level.tsv run_case "reference_$level" 0 '^FOOTPRINT PASS' \
        --digest "$root/tests/ref/footprint_1.2_$level.tsv"
done

# FAILING
edit moved '/data_in\[1\]/,/FIXED/s/FIXED ( 100 4288 )/FIXED ( 100 4504 )/'
run_case moved 1 'port data_in\[1\] 0: y 4.288 -> 4.504' --def "$out/moved.def" --lef "$out/good.lef"

edit swapped 's/data_in\[0\]/data_in_x/g; s/data_in\[1\]/data_in[0]/g; s/data_in_x/data_in[1]/g'
run_case swapped 1 'order west 1: name data_in\[0\] -> data_in\[1\]' --def "$out/swapped.def" --lef "$out/good.lef"

edit renamed 's/scan_in/scan_input/g'
edit renamed 's/scan_in/scan_input/g' lef
run_case renamed 1 'pin scan_in: missing' --def "$out/renamed.def" --lef "$out/renamed.lef"

edit outline 's/DIEAREA ( 0 0 ) ( 20000 24000 )/DIEAREA ( 0 0 ) ( 20000 24216 )/; s/FIXED ( 6000 23900 )/FIXED ( 6000 24116 )/'
edit outline 's/SIZE 20 BY 24 ;/SIZE 20 BY 24.216 ;/; s/5.988 23.8 6.012 24/5.988 24.016 6.012 24.216/' lef
run_case outline 1 'die: points 0 0 20 24 -> 0 0 20 24.216' --def "$out/outline.def" --lef "$out/outline.lef"

edit lef_pin 's/0 4.276 0.2 4.3/0 4.492 0.2 4.516/' lef
run_case lef_pin 1 'lef_rect data_in\[1\] 0: coordinates' --def "$out/good.def" --lef "$out/lef_pin.lef"

run_case no_lef 1 'lef_macro: no rows' --def "$out/good.def"

edit lef_size 's/SIZE 20 BY 24 ;/SIZE 20 BY 24.216 ;/' lef
run_case lef_size 1 'SIZE 20 24.216 differs from the outline' --def "$out/good.def" --lef "$out/lef_size.lef"

edit no_pins '/^PINS/,/^END PINS/d'
run_case no_pins 1 'no PINS' --def "$out/no_pins.def" --lef "$out/good.lef"

grep -v '^order' "$out/reference.tsv" > "$out/no_order.tsv"
run_case no_order 1 'no_order.tsv: no order rows' --digest "$out/no_order.tsv"

edit truncated '/^NETS/,$d'
run_case truncated 1 'no END DESIGN' --def "$out/truncated.def" --lef "$out/good.lef"

edit unparsed '/data_out/,/FIXED/s/+ LAYER M4/+ LAYR M4/'
run_case unparsed 1 "good.def|unparsed.def:[0-9]+: pin data_out: unknown item '\+ LAYR'" --def "$out/unparsed.def" --lef "$out/good.lef"

edit unparsed_lef 's/RECT 19.8 3.988 20 4.012/RECT 19.8 3.988 20 4.O12/' lef
run_case unparsed_lef 1 "unparsed_lef.lef:[0-9]+: '4.O12' is not a LEF number" --def "$out/good.def" --lef "$out/unparsed_lef.lef"

{ cat "$out/reference.tsv"; echo "pin data_out moved"; } > "$out/unparsed.tsv"
run_case unparsed_digest 1 "unparsed.tsv:[0-9]+: unknown row kind 'pin data_out moved'" --digest "$out/unparsed.tsv"

edit count 's/^PINS 6 ;/PINS 7 ;/'
run_case count 1 'PINS declares 7 pins and holds 6' --def "$out/count.def" --lef "$out/good.lef"

run_case no_file 1 'No such file' --def "$out/none.def" --lef "$out/good.lef"

if [ "$missed" -gt 0 ]; then
    echo "FOOTPRINT CASES FAIL: $missed of $cases case(s) not as expected"
    exit 1
fi
echo "FOOTPRINT CASES PASS: $cases cases"
