#!/usr/bin/env bash
# Steps of continuous integration. Every step runs; the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/    /'
  fi
}

# A sign-off run passes here when it ends without SIGNOFF FAIL or ERROR:
# items that are still open stand in signoff/pending.
signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "$out" || return 1
  grep -q '"verdict"' "$out/report.json" || return 1
}

step model_test make model-test
step cases_match make cases-check
step signoff_function signoff_step build/signoff/ci signoff/icicle_gss.toml --only lock,design,bench,coverage,mutants
step design_150 make design-150
step bench_150 signoff_step build/signoff/ci-150 signoff/icicle_gss_150.toml --only lock,design,bench
step flow_to_placement make ci-flow
step plan_check_bad_input make check-plan-bad
step xreset make xreset
step netlist_latency make netlist-latency
step scan_shift make scan-shift
step own_bad_inputs make own-bad
step lanes make lanes
step lanes_bad_input make lanes-bad
step fitter_schedule make schedule
step fitter_schedule_bad_input make schedule-bad
step flow_to_gds make gds
step power_estimate make power-estimate
step power_estimate_bad_input make power-estimate-bad
step own_routed make own-final
step layout_figures make layout-figures
step layout_figures_bad_input make layout-figures-bad
step views_check make check-views

[ "$failed" -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
