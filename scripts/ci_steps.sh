#!/usr/bin/env bash
# Runs the continuous-integration checks in order and counts the results.
# A step that cannot run counts as failed, and later steps that need its
# output fail with it.
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=()

run_step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "=== $name: $*"
    if "$@" >"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failed_steps+=("$name")
        echo "--- $name FAILED ($((SECONDS - started)) s), last lines of $log_dir/$name.log:"
        tail -n 25 "$log_dir/$name.log"
    fi
}

run_step model python3 -m unittest discover -s model -p 'test_*.py'
run_step latency make check-latency
run_step four-state make check-four-state
run_step function-expander signoff run signoff/expander.toml --only lock,design,bench,mutants,coverage
run_step function-panel signoff run signoff/panel.toml --only lock,design,bench,mutants,coverage
run_step eco-source make eco-source
run_step function-panel-eco signoff run signoff/panel_eco.toml --only lock,design,bench --out build/signoff/panel_eco_function
run_step power-source make power-source
run_step function-panel-power signoff run signoff/panel_power_eco.toml --only lock,design,bench --out build/signoff/panel_power_eco_function
run_step latency-power make check-latency-power
run_step sram-clock-compare bash -c "python3 scripts/sram_clock_compare.py \
  --reference 'tests/cases/sram_clock/reference_{corner}.log' --changed 'tests/cases/sram_clock/gated_{corner}.log' && \
  ! python3 scripts/sram_clock_compare.py \
  --reference 'tests/cases/sram_clock/reference_{corner}.log' --changed 'tests/cases/sram_clock/late_{corner}.log'"
run_step traffic-window bash -c "make check-traffic-window && \
  ! python3 scripts/traffic_window.py --window tests/cases/traffic_window/stalls.log signoff/panel_power_eco_traffic.toml && \
  ! python3 scripts/traffic_window.py --window tests/cases/traffic_window/simulator.log tests/cases/traffic_window/shifted.toml && \
  ! python3 scripts/traffic_window.py --window tests/cases/traffic_window/simulator.log signoff/panel_power_eco_traffic.toml"
run_step synth-panel make synth-panel
run_step place-panel make place-panel
run_step floorplan-check-panel make check-floorplan-panel
run_step equiv-panel make equiv-placed-panel
run_step early-panel signoff run signoff/panel.toml --early build/panel/3_place.def
run_step views-panel make abstract-panel
run_step synth-expander make synth-expander
run_step early-expander signoff run signoff/expander.toml --early build/expander/synth/expander.v

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
