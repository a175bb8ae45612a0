#!/usr/bin/env bash
# ============================================================================
# ci.sh    Continuous integration steps with a pass and fail count
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

LOG_DIR=build/ci
mkdir -p "$LOG_DIR"
PENDING=signoff/pending
THREADS=${CI_THREADS:-8}

passed=0
failed=0
listed=0
failed_steps=()

# A project check that fails passes CI only while signoff/pending lists it
listed_in_pending() {
  grep -q -E "^$1([[:space:]]|$)" "$PENDING"
}

# A check's bad case passes when the check fails on it
expect_failure() {
  ! "$@"
}

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$LOG_DIR/$name.log" 2>&1; then
    echo "PASS    $name ($((SECONDS - started)) s)"
    passed=$((passed + 1))
  elif listed_in_pending "$name"; then
    echo "LISTED  $name ($((SECONDS - started)) s): $(grep -E "^$name([[:space:]]|$)" "$PENDING" | head -1)"
    listed=$((listed + 1))
    passed=$((passed + 1))
  else
    echo "FAIL    $name ($((SECONDS - started)) s), last lines of $LOG_DIR/$name.log:"
    tail -15 "$LOG_DIR/$name.log" | sed 's/^/        /'
    failed=$((failed + 1))
    failed_steps+=("$name")
  fi
}

# ----------------------------------------------------------------------------
# Reference model and testbench
# ----------------------------------------------------------------------------

# The design is the frozen RTL and bench with the patches of eco/, in a copy
step model make model
step source make eco-source
step bench-four-state make bench-four-state
step bench-four-state-case make bench-four-state-case
step bench-start-order make bench-start-order
step function signoff run signoff/celestine_tre_compact.toml --only lock,design,bench,coverage,mutants \
  -j "$THREADS" --out build/signoff-ci-function

# ----------------------------------------------------------------------------
# Synthesis and layout at full size
# ----------------------------------------------------------------------------

step synthesis make eco-synth
step layout make compact
step routed-timing python3 scripts/check_routed_timing.py \
  build/compact/layout/reports/asap7/celestine_tre/base/final_timing.rpt
step routed-timing-case expect_failure python3 scripts/check_routed_timing.py \
  tests/cases/routed_timing_bad/final_timing.rpt
step routed-timing-enable-case expect_failure python3 scripts/check_routed_timing.py \
  tests/cases/routed_timing_enable_bad/final_timing.rpt
step early make compact-early
step check-floorplan make compact-check-floorplan
step check-floorplan-case make check-floorplan-case

# ----------------------------------------------------------------------------
# Equivalence, simulations and target checks on the last netlist
# ----------------------------------------------------------------------------

step equivalence make compact-equivalence
step power-up make compact-power-up
step power-up-case make compact-power-up-case
step scan-shift make compact-scan-shift
for check in check-slvt check-hold-cells check-outline check-clock-tree; do
  step "$check" make "compact-$check"
done
step check-targets-case make check-targets-case
step hold-report-case make hold-report-case

echo "listed misses: $listed (see signoff/pending)"
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
