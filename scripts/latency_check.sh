#!/bin/sh
# Latency of every band on the final netlists
set -u

out_dir=${OUT_DIR:-${OWN_OUT:-build/own}/latency}
limit=${LATENCY_LIMIT:-25}

rm -f "$out_dir/figures.txt"
sh scripts/workload_sim.sh "$out_dir"
status=$?
log=$out_dir/workload.log
if [ ! -f "$log" ]; then
    echo "latency: FAIL, the workload could not run"
    exit 1
fi

# Keep the bench's window figures for the power check, from a passing run only
passed=0
if [ $status -eq 0 ] && tail -5 "$log" | grep -q "^BENCH PASS"; then
    passed=1
    grep "^FIGURE" "$log" > "$out_dir/figures.txt"
fi

# Hold every band to the limit and to the others
python3 - "$log" "$limit" "$passed" <<'EOF'
import re
import sys

log, limit, passed = sys.argv[1], int(sys.argv[2]), sys.argv[3] == "1"
text = open(log).read()
figures = dict(re.findall(r"^FIGURE (\w+) (-?\d+)$", text, re.M))
bands = re.findall(r"^PROBE band (\d) beats (\d+) latency (-?\d+) to (-?\d+) misses (\d+)$", text, re.M)
failures = [] if passed else [f"the workload did not pass on the netlists, see {log}"]
if len(bands) != 4:
    failures.append(f"{len(bands)} bands measured, expected 4")
if "latency" not in figures or "latency_spread" not in figures:
    failures.append("the bench printed no latency figures")

print(f"{'band':>6} {'beats':>6} {'latency':>8} {'misses':>7}")
latencies = set()
for band, beats, lowest, highest, misses in bands:
    shown = "-" if int(beats) == 0 else lowest if lowest == highest else f"{lowest}-{highest}"
    print(f"{band:>6} {beats:>6} {shown:>8} {misses:>7}")
    if int(beats) == 0 or int(misses) != 0:
        failures.append(f"band {band}: {beats} beats found on eq_data, {misses} missed")
    if int(beats) == 0:
        continue
    if lowest != highest:
        failures.append(f"band {band}: latency varies from {lowest} to {highest} cycles")
    if int(highest) > limit:
        failures.append(f"band {band}: latency {highest} cycles, above {limit}")
    latencies.add(highest)
if len(latencies) > 1:
    failures.append(f"the bands differ in latency: {sorted(latencies)}")
if figures:
    print(f"bench figures: latency {figures.get('latency')}, spread {figures.get('latency_spread')}")
    if int(figures.get("latency", limit + 1)) > limit or int(figures.get("latency_spread", 1)) != 0:
        failures.append("the bench's own latency figures are out of bounds")
    if len(latencies) == 1 and figures.get("latency") not in latencies:
        failures.append(f"the bench measured {figures.get('latency')} cycles, the probe {latencies.pop()}")

for failure in failures:
    print(f"latency: {failure}")
print("latency: FAIL" if failures else "latency: PASS")
sys.exit(1 if failures else 0)
EOF
