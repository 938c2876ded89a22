#!/usr/bin/env bash
# Runs the continuous-integration checks in four chains side by side and counts
# the results.
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

# Threads of each chain
# The two mutant runs prove many mutants at a time, and a proof that is still
# open after about a minute leaves a survivor, so the cores are shared out and
# never oversubscribed: a starved proof would change the verdict.
jobs_expander=5
jobs_panel=4
jobs_sources=2
threads_layout=4
cores_needed=$((jobs_expander + jobs_panel + jobs_sources + threads_layout))
cores=$(nproc)

# One step
# A step that cannot run counts as failed, and later steps of its chain that
# need its output fail with it.
run_step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "=== $name: $*"
    if "$@" >"$log_dir/$name.log" 2>&1; then
        echo "passed $((SECONDS - started))" >"$log_dir/$name.result"
        echo "--- $name passed ($((SECONDS - started)) s)"
    else
        echo "failed $((SECONDS - started))" >"$log_dir/$name.result"
        echo "--- $name FAILED ($((SECONDS - started)) s), last lines of $log_dir/$name.log:"
        tail -n 25 "$log_dir/$name.log"
    fi
}

# Chains
# No two chains share a build or sign-off folder. The early runs therefore get
# folders of their own, apart from those of the function runs.
chain_function_expander() {
    run_step function-expander signoff run signoff/expander.toml --only lock,design,bench,mutants,coverage \
      -j "$jobs_expander"
}

chain_function_panel() {
    run_step function-panel signoff run signoff/panel.toml --only lock,design,bench,mutants,coverage \
      -j "$jobs_panel"
}

chain_sources() {
    run_step model python3 -m unittest discover -s model -p 'test_*.py'
    run_step latency make check-latency THREADS="$jobs_sources"
    run_step four-state make check-four-state THREADS="$jobs_sources"
    run_step lanes bash -c "make check-lanes THREADS=$jobs_sources && \
      ! python3 scripts/lanes_check.py --lanes 3 --vector-cycles 64 --runs 1 tests/cases/lanes/default.log && \
      ! python3 scripts/lanes_check.py --lanes 3 --vector-cycles 86 --runs 1 tests/cases/lanes/mutant.log && \
      ! python3 scripts/lanes_check.py --lanes 3 --vector-cycles 86 --runs 1 tests/cases/lanes/cut.log"
    run_step traffic-window bash -c "make check-traffic-window THREADS=$jobs_sources && \
      ! python3 scripts/traffic_window.py --window tests/cases/traffic_window/stalls.log signoff/panel_traffic.toml && \
      ! python3 scripts/traffic_window.py --window tests/cases/traffic_window/simulator.log tests/cases/traffic_window/shifted.toml && \
      ! python3 scripts/traffic_window.py --window tests/cases/traffic_window/simulator.log \
        signoff/expander_traffic.toml --window tests/cases/traffic_window/verilator_race.log \
        tests/cases/traffic_window/race.toml"
    run_step reg-access bash -c "make check-reg-access THREADS=$jobs_sources && \
      ! python3 scripts/access_cycles.py tests/cases/reg_access/simulator.log tests/cases/reg_access/verilator_race.log"
    run_step port-rules bash -c "make check-port-rules THREADS=$jobs_sources && \
      ! python3 scripts/port_rules.py --ready 12 build/owncheck/port_rules/logs/*.log && \
      ! python3 scripts/port_rules.py --access-max 7 build/owncheck/port_rules/logs/*.log"
}

chain_layout() {
    run_step synth-panel make synth-panel THREADS="$threads_layout"
    run_step place-panel make place-panel THREADS="$threads_layout"
    run_step floorplan-check-panel make check-floorplan-panel THREADS="$threads_layout"
    run_step equiv-panel make equiv-placed-panel THREADS="$threads_layout"
    run_step early-panel signoff run signoff/panel.toml --early build/panel/3_place.def \
      --out build/signoff/panel_early -j "$threads_layout"
    run_step views-panel make abstract-panel THREADS="$threads_layout"
    run_step synth-expander make synth-expander THREADS="$threads_layout"
    run_step early-expander signoff run signoff/expander.toml --early build/expander/synth/expander.v \
      --out build/signoff/expander_early -j "$threads_layout"
}

chains=(function_expander function_panel sources layout)
steps=(model latency four-state lanes function-expander function-panel traffic-window reg-access port-rules synth-panel
  place-panel floorplan-check-panel equiv-panel early-panel views-panel synth-expander early-expander)

# Side by side where the cores allow, else one chain after another
if [ "$cores" -ge "$cores_needed" ]; then
    echo "$cores cores: ${#chains[@]} chains side by side on $cores_needed of them"
    for chain in "${chains[@]}"; do
        ( started=$SECONDS; "chain_$chain"; echo "chain $chain ended after $((SECONDS - started)) s" ) \
          >"$log_dir/chain_$chain.out" 2>&1 &
    done
    wait
else
    echo "$cores cores, fewer than the $cores_needed of the chains side by side: one chain after another"
    # Layout steps keep their threads, because placement repeats exactly only at
    # a fixed thread count.
    jobs_expander=$cores
    jobs_panel=$cores
    jobs_sources=$cores
    for chain in "${chains[@]}"; do
        ( started=$SECONDS; "chain_$chain"; echo "chain $chain ended after $((SECONDS - started)) s" ) \
          >"$log_dir/chain_$chain.out" 2>&1
    done
fi

for chain in "${chains[@]}"; do
    echo
    cat "$log_dir/chain_$chain.out"
done

# Results
# Every step is counted, and one that left no result did not run and fails.
passed=0
failed=0
failed_steps=()
for step in "${steps[@]}"; do
    if [ -f "$log_dir/$step.result" ] && [ "$(cut -d' ' -f1 "$log_dir/$step.result")" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failed_steps+=("$step")
    fi
done

echo
echo "wall time $SECONDS s"
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
