#!/bin/sh
# The hand-off check refuses damaged views
set -u

views=${HANDOFF_DIR:-build/handoff}
work=${TEST_DIR:-build/handoff_tests}
failures=0
rm -rf "$work"
mkdir -p "$work"

# Damage a copy of the views, and run the check on it, which must fail for each expected reason
expect_refusal() {
    kind=$1
    shift
    copy=$work/$kind
    echo "test: check-handoff on views with damaged $kind"
    if ! python3 tests/cases/own/damage_view.py "$views" "$copy/views" "$kind"; then
        echo "test: the damaged $kind could not be made: FAILED"
        failures=$((failures + 1))
        return
    fi
    log=$copy/check.log
    if env HANDOFF_DIR="$copy/views" OUT_DIR="$copy/check" sh scripts/check_handoff.sh > "$log" 2>&1; then
        tail -5 "$log"
        echo "test: check-handoff passed the damaged $kind: FAILED"
        failures=$((failures + 1))
        return
    fi
    for reason in "$@"; do
        if ! grep -q "$reason" "$log"; then
            tail -5 "$log"
            echo "test: check-handoff failed without saying '$reason': FAILED"
            failures=$((failures + 1))
            return
        fi
        grep "$reason" "$log" | head -2
    done
    echo "test: check-handoff refused the damaged $kind as expected"
}

expect_refusal spef "loaded nets have no parasitics"
expect_refusal setup "FAIL, tone_data\[0\] setup"
expect_refusal reset "ignoring clock latency" "FAIL, rst_n setup in func at slow: model .* the model optimistic"
if ls "$views"/*/*_partitions.sdc > /dev/null 2>&1; then
    expect_refusal exceptions "the top's views have no"
fi

if [ $failures -ne 0 ]; then
    echo "test-check-handoff: $failures FAILED"
    exit 1
fi
echo "test-check-handoff: every damaged view refused"
