#!/bin/sh
# The pin table script keeps a table through a start DEF, and refuses broken tables and DEFs
set -u

work=build/pin_table_tests
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

pass() {
    echo "test: $1: passed"
    passed=$((passed + 1))
}

miss() {
    echo "test: $1: FAILED"
    failed=$((failed + 1))
}

# Run the script on a broken input, which must fail, say why and write nothing
expect_refusal() {
    name=$1
    reason=$2
    output=$3
    shift 3
    log=$work/$name.log
    if python3 scripts/pin_table.py "$@" > "$log" 2>&1; then
        miss "$name was accepted"
    elif ! grep -q "$reason" "$log"; then
        cat "$log"
        miss "$name was refused without saying '$reason'"
    elif [ -e "$output" ]; then
        miss "$name was refused and still left $output"
    else
        grep "FAIL" "$log"
        pass "$name refused"
    fi
}

# Write each level's start DEF and read it back into a table equal to the committed one
for frozen in feq_band:1.1 kowmung_feq:1.1 feq_band_35b:3.0.1 kowmung_feq_35b:3.0.1; do
    level=${frozen%%:*}
    release=${frozen#*:}
    table=flow/$level/release_${release}_pins.txt
    macros=$(awk '$1 == "macro" { print $3 }' "$table" | sort -u)
    echo "test: $level table through a start DEF and back"
    log=$work/$level.log
    grep -v '^#' "$table" > "$work/$level.committed"
    if python3 scripts/pin_table.py def "$table" "$work/$level.def" > "$log" 2>&1 \
        && python3 scripts/pin_table.py table "$work/$level.def" "$work/$level.txt" "$release" $macros >> "$log" 2>&1 \
        && grep -v '^#' "$work/$level.txt" | diff "$work/$level.committed" - > "$work/$level.diff"; then
        pass "$level table kept exactly"
    else
        tail -5 "$log" "$work/$level.diff"
        miss "$level table changed through its start DEF"
    fi
done

# Break copies of the partition's table
table=flow/feq_band/release_1.1_pins.txt
grep -v "^pin acc_ack " "$table" > "$work/missing_pin.txt"
sed 's/^pin acc_addr\[0\] \(.*\) 501060 N$/pin acc_addr[0] \1 5O1060 N/' "$table" > "$work/letter_in_number.txt"
sed 's/^\(pin acc_addr\[1\] .*\) N$/\1/' "$table" > "$work/short_line.txt"
sed 's/^core /kern /' "$table" > "$work/unknown_line.txt"
sed 's/^\(pin eq_valid .*\) PLACED .*$/\1 PLACED 2955160 490140 N/' "$table" > "$work/pin_outside.txt"
grep -v "^macro " "$table" | sed 's/^macros .*/macros 0/' > "$work/no_macro.txt"
expect_refusal missing_pin "226 pins with 275 shapes, and the header says 227 with 276" "$work/missing_pin.def" \
    def "$work/missing_pin.txt" "$work/missing_pin.def"
expect_refusal letter_in_number "is not a whole number" "$work/letter_in_number.def" \
    def "$work/letter_in_number.txt" "$work/letter_in_number.def"
expect_refusal short_line "a pin line has 13 fields" "$work/short_line.def" \
    def "$work/short_line.txt" "$work/short_line.def"
expect_refusal unknown_line "unknown line 'kern'" "$work/unknown_line.def" \
    def "$work/unknown_line.txt" "$work/unknown_line.def"
expect_refusal pin_outside "pin eq_valid on Metal3 lies outside the die" "$work/pin_outside.def" \
    def "$work/pin_outside.txt" "$work/pin_outside.def"
expect_refusal no_macro "no macro, so the start would hold no cell" "$work/no_macro.def" \
    def "$work/no_macro.txt" "$work/no_macro.def"
expect_refusal no_table "No such file" "$work/no_table.def" \
    def "$work/no_table.txt" "$work/no_table.def"

# Break copies of the partition's start DEF
start=$work/feq_band.def
macros="RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist"
awk '/^    - acc_ack / { skip = 4 } skip { skip--; next } { print }' "$start" > "$work/pin_dropped.def"
sed 's/^\(    - acc_ack .*\)$/\1 + MASK 1/' "$start" > "$work/pin_masked.def"
grep -v "^ROW " "$start" > "$work/no_rows.def"
expect_refusal pin_dropped "PINS declares 227 pins and holds 226" "$work/pin_dropped.txt" \
    table "$work/pin_dropped.def" "$work/pin_dropped.txt" 1.1 $macros
expect_refusal pin_masked "'+ MASK' is not taken" "$work/pin_masked.txt" \
    table "$work/pin_masked.def" "$work/pin_masked.txt" 1.1 $macros
expect_refusal no_rows "no ROW" "$work/no_rows.txt" \
    table "$work/no_rows.def" "$work/no_rows.txt" 1.1 $macros
expect_refusal macro_missing "no instance of the macro feq_band" "$work/macro_missing.txt" \
    table "$start" "$work/macro_missing.txt" 1.1 feq_band

echo "test-pin-table: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
