#!/bin/sh
# The spare patch refuses what the spares can't carry, and its self-check refuses a bad binding
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/metal
work=build/metal_tests
metal_dir=${METAL_DIR:-build/kowmung_feq_eco2}
start=${METAL_START:-$metal_dir/start.v}
synthesis=${METAL_SYNTH:-$metal_dir/synth.v}
binding=${METAL_BINDING:-$metal_dir/binding.json}
def=${METAL_DEF:-build/kowmung_feq/final.def}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
failures=0
mkdir -p "$work"

for file in "$start" "$synthesis" "$binding" "$def"; do
    if [ ! -f "$file" ]; then
        echo "test: FAIL, no $file to test with (make the metal-only change first)"
        exit 1
    fi
done

# Read a variable of the tool settings
tool_setting() {
    printf 'print:\n\t@echo $(%s)\n' "$1" | make -s --no-print-directory -f tools/tools.mk -f - print
}

SPARE_MAP=${SPARE_MAP:-$(tool_setting SPARE_MAP)}
export SPARE_MAP
if [ -z "$SPARE_MAP" ]; then
    echo "test: FAIL, SPARE_MAP is not set in tools/tools.mk"
    exit 1
fi

# Run the spare patch on a routed netlist and a patched synthesis
spare_patch() {
    python3 flow/common/spare_patch.py --old "$start" --def "$def" \
        --lib "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib" --lib build/feq_band/views/feq_band_slow.lib \
        --lef "$platform/lef/sg13g2_stdcell.lef" --lef build/feq_band/views/feq_band.lef "$@"
}

# Run a command that must fail for the expected reason, and keep its log
expect_refusal() {
    name=$1
    reason=$2
    shift 2
    log=$work/$name.log
    echo "test: $name"
    if "$@" > "$log" 2>&1; then
        tail -5 "$log"
        echo "test: $name: passed a bad input: FAILED"
        failures=$((failures + 1))
    elif ! grep -q "$reason" "$log"; then
        tail -5 "$log"
        echo "test: $name: failed without saying '$reason': FAILED"
        failures=$((failures + 1))
    else
        grep -m 2 "$reason" "$log"
        echo "test: $name: refused as expected"
    fi
}

# Synthesize the source with a test patch applied
synthesize() {
    name=$1
    echo "test: $name: synthesis of the patched source"
    if ! make -s build/metal_tests/$name/synth.v ECO_PATCH=$cases/$name.patch ECO_DIR=build/metal_tests/$name ${THREADS:+THREADS=$THREADS} \
        > "$work/${name}_synth.log" 2>&1; then
        tail -10 "$work/${name}_synth.log"
        echo "test: $name: the patched source does not synthesize: FAILED"
        failures=$((failures + 1))
        return 1
    fi
}

# A patch of the partition's RTL, refused by name before anything is read
expect_refusal band_command_busy "changes rtl/feq_registers.v of the partition" \
    spare_patch --patch $cases/band_command_busy.patch --new "$synthesis" \
    --out $work/band_command_busy.json --work $work/band_command_busy

# A register on the falling edge of clk, which no spare flop can be
if synthesize hub_falling_edge; then
    expect_refusal hub_falling_edge "takes the falling edge of clk" \
        spare_patch --patch $cases/hub_falling_edge.patch --new build/metal_tests/hub_falling_edge/synth.v \
        --out $work/hub_falling_edge.json --work $work/hub_falling_edge
fi

# Eight new registers in the hub, more than the spare flops within reach
if synthesize hub_scratch_byte; then
    expect_refusal hub_scratch_byte "new registers need spare flops, and only [0-9]* free spare flops lie within" \
        spare_patch --patch $cases/hub_scratch_byte.patch --new build/metal_tests/hub_scratch_byte/synth.v \
        --out $work/hub_scratch_byte.json --work $work/hub_scratch_byte
fi

# The change's own binding passes the self-check, and fails it with two gate inputs swapped
echo "test: binding of the change"
if spare_patch --new "$synthesis" --check "$binding" --out $work/unused.json --work $work/check \
    > $work/binding.log 2>&1; then
    grep "self-check: every" $work/binding.log
    echo "test: binding of the change: passed as expected"
else
    tail -5 $work/binding.log
    echo "test: binding of the change: the self-check refused a good binding: FAILED"
    failures=$((failures + 1))
fi
if python3 $cases/swap_pins.py "$binding" $work/swapped.json; then
    expect_refusal swapped_pins "endpoints of the bound netlist differ from the patched synthesis" \
        spare_patch --new "$synthesis" --check $work/swapped.json --out $work/unused.json --work $work/check
else
    echo "test: swapped_pins: no binding to swap pins in: FAILED"
    failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
    echo "test-spare-patch: $failures FAILED"
    exit 1
fi
echo "test-spare-patch: every bad patch and binding was refused"
