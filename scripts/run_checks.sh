#!/usr/bin/env bash
# Project checks for CI
#
# Each step is a make target with a key. A step that fails passes CI only
# while its key stands in signoff/pending with its figure and reason.
set -uo pipefail
cd "$(dirname "$0")/.."

steps=(
  "check-model model"
  "bench bench"
  "sim simulation"
  "sim-assert-bad assertion_bad_input"
  "sim-order-bad order_assertion_bad_input"
  "xcheck reset_unknowns"
  "xcheck-bad reset_unknowns_bad_input"
  "check-slack-bad slack_check_bad_input"
  "place place"
  "check-placed-slack placed_setup"
  "check-placed-hold placed_hold"
  "early early"
  "check-floorplan floorplan"
  "check-floorplan-bad floorplan_bad_input"
  "measure-placement placement_density"
  "cut-budget cut_budget"
  "cut-budget-bad cut_budget_bad_input"
  "equiv equivalence"
  "cts clock_tree"
  "clock-report clock_insertion"
  "clock-report-bad clock_report_bad_input"
  "check-clock-gates clock_gate_test_enable"
  "check-clock-gates-bad clock_gate_check_bad_input"
  "grt global_route_stage"
  "check-grt global_route"
  "route detailed_route"
  "check-route route_drc"
  "check-routed-slack routed_slack"
  "check-routed-hold routed_hold"
  "eco eco_stage"
  "check-eco eco_check"
  "check-eco-bad eco_check_bad_input"
  "scan-sim scan_shift"
  "scan-sim-bad scan_shift_bad_input"
  "equiv-routed equivalence_routed"
  "gate-copies-bad gate_copies_bad_input"
  "floorplan-b b_floorplan"
  "compare-pins pin_comparison"
  "compare-pins-bad pin_comparison_bad_input"
)

passed=0
failed=0
known=0
for entry in "${steps[@]}"; do
  read -r target key <<< "$entry"
  echo "check: $target"
  if make --no-print-directory "$target"; then
    passed=$((passed + 1))
    echo "check: $target passed"
  elif grep -qE "^${key}[[:space:]]" signoff/pending 2>/dev/null; then
    known=$((known + 1))
    echo "check: $target failed, listed in signoff/pending as $key"
  else
    failed=$((failed + 1))
    echo "check: $target FAILED"
  fi
done

echo "check: $known known misses listed in signoff/pending"
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
