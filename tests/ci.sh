#!/usr/bin/env bash
# Steps of continuous integration. Every step runs; the last line counts them.
# The function steps and the lanes of both layouts run side by side, and
# the three checks of the routed 1.5 : 1 layout run side by side once it
# stands.
set -uo pipefail
cd "$(dirname "$0")/.."

rm -rf build/ci
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)" > "build/ci/$name.result"
  else
    {
      echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
      tail -25 "$log" | sed 's/^/    /'
    } > "build/ci/$name.result"
  fi
  cat "build/ci/$name.result"
}

# A sign-off run passes here when it ends without SIGNOFF FAIL or ERROR:
# items that are still open stand in signoff/pending.
signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "$out" || return 1
  grep -q '"verdict"' "$out/report.json" || return 1
}

function_steps() {
  step model_test make model-test
  step cases_match make cases-check
  step signoff_function signoff_step build/signoff/ci signoff/icicle_gss.toml --only lock,design,bench,coverage,mutants
  step design_150 make design-150
  step bench_150 signoff_step build/signoff/ci-150 signoff/icicle_gss_150.toml --only lock,design,bench
  step lanes make lanes
  step lanes_bad_input make lanes-bad
  step fitter_schedule make schedule
  step fitter_schedule_bad_input make schedule-bad
  step boundary_refill make boundary-refill
  step boundary_refill_bad_input make boundary-refill-bad
  step register_copies make register-copies
  step register_copies_bad_input make register-copies-bad
  step free_map_rows make free-map-rows
  step free_map_rows_bad_input make free-map-rows-bad
}

routed_figures() {
  step layout_figures make layout-figures
  step layout_figures_bad_input make layout-figures-bad
}

layout_steps() {
  step flow_to_placement make ci-flow
  step plan_check_bad_input make check-plan-bad
  step xreset make xreset
  step netlist_latency make netlist-latency
  step scan_shift make scan-shift
  step own_bad_inputs make own-bad
  step flow_to_gds make gds
  step own_routed make own-final &
  routed_figures &
  step views_check make check-views &
  wait
}

# The square layout's own lane, through placement and the plan check, with
# the plan check's bad inputs for the outline and the north pins
square_steps() {
  step square_flow_to_placement make LAYOUT=square checks
  step square_plan_check_bad_outline make LAYOUT=square check-plan-bad-outline
  step square_plan_check_bad_pin make LAYOUT=square check-plan-bad-pin
}

function_steps &
layout_steps &
square_steps &
wait

passed=$(cat build/ci/*.result | grep -c '^PASS')
failed=$(cat build/ci/*.result | grep -c '^FAIL')
expected=29
if [ $((passed + failed)) -ne "$expected" ]; then
  echo "ci: $((passed + failed)) step results, $expected expected"
  failed=$((failed + 1))
fi
[ "$failed" -eq 0 ] || echo "failed steps: $(grep -l '^FAIL' build/ci/*.result | xargs -n1 basename | sed 's/\.result$//' | tr '\n' ' ')"
echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
