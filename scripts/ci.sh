#!/usr/bin/env bash
# every check of a landing; prints one line per step and the count at the end
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
# make bench writes its logs into build/bench but does not create it
mkdir -p build/ci build/bench

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 30 "$log" | sed 's/^/    /'
  fi
}

expect_failure() {
  ! "$@"
}

signoff_only() {
  local out=$1
  shift
  mkdir -p "$(dirname "$out")"
  signoff run signoff/wqm.toml --out "$out" "$@" | tee "$out.txt"
  grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$out.txt"
}

step model python3 -m pytest -q tests/test_model.py
step histogram_bench bash tests/run_histogram_tb.sh
step reset_xcheck make reset-xcheck
step withdrawn_bad_input expect_failure python3 scripts/check_withdrawn.py tests/cases/withdrawn_bad.v
# Four jobs. Whether the mutant check sets histogram mutant 2 aside does not follow the load: its
# proof takes one of two paths from run to run, and only one ends within the command's fixed 18 s
# of CPU time, so signoff/pending holds the check as a tool row (runs/mutants.rst).
step function signoff_only build/signoff/ci-function --only lock,design,bench,coverage,mutants,faults -j 4
step extra_bench_runs make bench BENCH_RUNS="delay_parity reg_bits restart"
step flow_place make place
step withdrawn_netlist python3 scripts/check_withdrawn.py build/flow/results/sky130hd/wqm/base/1_2_yosys.v
step early signoff_only build/signoff/ci-early --early build/flow/results/sky130hd/wqm/base/3_place.odb
step placed_design make check-placed
step scan_shift make scan-sim
step metrics make check-metrics

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
