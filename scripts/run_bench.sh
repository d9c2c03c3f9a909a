#!/usr/bin/env bash
# Testbench runs, compiled and in the simulator

# Run under bash when started with sh
if [ -z "${BASH_VERSION:-}" ]; then
  exec bash "$0" "$@"
fi

set -u
cd "$(dirname "$0")/.."

runs=(workload loadings reset_main reset_read reset_ahb reset_both reset_bypass collide protocol gap stalls report_step+armlost)
random_runs=(reset_both)
random_seeds=(1 2 3)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

build=build/bench
files=tb/clock_gate_check.f
top=clock_gate_check
mkdir -p "$build/logs"
failures=0
summary=()

# Read a variable of the tool settings
tool_setting() {
  printf 'print:\n\t@echo $(%s)\n' "$1" | make -s --no-print-directory -f tools/tools.mk -f - print
}

# Judge a log: the bench's pass line comes last, before the summary of the clock gate checks
judge() {
  local log=$1 status=$2 last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | grep -v '^clock gates: ' | tail -n 1)
  if grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed|^ERROR' "$log"; then
    grep -m 1 -E 'BENCH FAIL|%Error|%Fatal|Assertion failed|^ERROR' "$log"
  elif [ "$status" -ne 0 ]; then
    echo "exit status $status"
  elif [ "$last" != "BENCH PASS" ]; then
    echo "last line: $last"
  elif ! grep -qE '^clock gates: [0-9]+ gates at [0-9]+ edges, 0 wrong$' "$log"; then
    echo "no summary of the clock gate checks"
  fi
}

# Run one command and record its time and verdict
run_one() {
  local label=$1 log=$2
  shift 2
  local start end status verdict seconds
  echo "running $label"
  start=$(date +%s.%N)
  timeout 600 "$@" > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  seconds=$(printf '%.2f' "$(echo "$end - $start" | bc)")
  verdict=$(judge "$log" "$status")
  if [ -z "$verdict" ]; then
    summary+=("$(printf '%-40s %8s s  pass' "$label" "$seconds")")
  else
    summary+=("$(printf '%-40s %8s s  FAIL  %s' "$label" "$seconds" "$verdict")")
    failures=$((failures + 1))
  fi
}

# Build the compiled bench
compiled=${SIMULATION_COMPILED:-$(tool_setting SIMULATION_COMPILED)}
compiled_random=${SIMULATION_COMPILED_RANDOM_START:-$(tool_setting SIMULATION_COMPILED_RANDOM_START)}
if [ -z "$compiled" ] || [ -z "$compiled_random" ]; then
  echo "SIMULATION_COMPILED or SIMULATION_COMPILED_RANDOM_START is not set in tools/tools.mk"
  exit 1
fi
echo "building the compiled bench"
rm -f "$build/compiled/$top"
if ! $compiled $files $top "$build/compiled" > "$build/logs/compiled_build.log" 2>&1 \
    || [ ! -x "$build/compiled/$top" ]; then
  echo "compiled bench build failed, see $build/logs/compiled_build.log"
  exit 1
fi

# Run every entry compiled
for run in "${runs[@]}"; do
  run_one "compiled test=$run" "$build/logs/compiled_$run.log" \
    "$build/compiled/$top" "+test=$run" +period_ns=10
done
for run in "${random_runs[@]}"; do
  for seed in "${random_seeds[@]}"; do
    run_one "compiled test=$run random start $seed" "$build/logs/compiled_${run}_random_$seed.log" \
      "$build/compiled/$top" "+test=$run" ${compiled_random//SEED/$seed} +period_ns=10
  done
done

# Run every entry in the simulator, in four states and from random start states
simulation=${SIMULATION:-$(tool_setting SIMULATION)}
random_start=${SIMULATION_RANDOM_START:-$(tool_setting SIMULATION_RANDOM_START)}
if [ -z "$simulation" ]; then
  summary+=("simulator: SIMULATION is not set in tools/tools.mk  FAIL")
  failures=$((failures + 1))
else
  for run in "${runs[@]}"; do
    run_one "simulator test=$run" "$build/logs/simulator_$run.log" \
      $simulation $files $top "+test=$run" +period_ns=10
  done
  for run in "${random_runs[@]}"; do
    for seed in "${random_seeds[@]}"; do
      if [ -z "$random_start" ]; then
        summary+=("simulator test=$run random start: SIMULATION_RANDOM_START is not set in tools/tools.mk  FAIL")
        failures=$((failures + 1))
      else
        run_one "simulator test=$run random start $seed" "$build/logs/simulator_${run}_random_$seed.log" \
          $simulation $files $top ${random_start//SEED/$seed} "+test=$run" +period_ns=10
      fi
    done
  done
fi

# Print the summary
echo
printf '%s\n' "${summary[@]}"
if [ "$failures" -ne 0 ]; then
  echo "$failures runs failed"
  exit 1
fi
echo "all runs passed"
