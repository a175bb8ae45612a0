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

step model make model
step function signoff run signoff/celestine_tre.toml --only lock,design,bench,coverage,mutants \
  -j "$THREADS" --out build/signoff-ci-function

# ----------------------------------------------------------------------------
# Synthesis and layout at full size
# ----------------------------------------------------------------------------

step synthesis make synth
step layout make ${CI_LAYOUT_TARGET:-final}
step routed-timing python3 scripts/check_routed_timing.py \
  build/layout/reports/asap7/celestine_tre/base/final_timing.rpt
step routed-timing-case expect_failure python3 scripts/check_routed_timing.py \
  tests/cases/routed_timing_bad/final_timing.rpt
step early make early
step check-floorplan make check-floorplan
step check-floorplan-case make check-floorplan-case

# ----------------------------------------------------------------------------
# Equivalence, simulations and target checks on the last netlist
# ----------------------------------------------------------------------------

step equivalence make equivalence
step power-up make power-up
step scan-shift make scan-shift
for check in check-slvt check-hold-cells check-outline check-clock-tree; do
  step "$check" make "$check"
done
step check-targets-case make check-targets-case
step hold-report-case make hold-report-case

# ----------------------------------------------------------------------------
# Release 1.1 ECO on F6's routed database
# ----------------------------------------------------------------------------

step eco-source make eco-source
step eco-bench signoff run signoff/celestine_tre_eco.toml --only design,bench \
  -j "$THREADS" --out build/signoff-ci-eco-bench
step eco-synthesis make eco-synth
step eco-layout make eco-layout
step eco-equivalence make eco-equivalence-layout
for check in check-slvt check-hold-cells check-outline check-clock-tree; do
  step "eco-$check" make "eco-$check"
done

# ----------------------------------------------------------------------------
# Release 1.2 compact layout of release 1.1's netlist
# ----------------------------------------------------------------------------

step compact-layout make compact
step compact-routed-timing python3 scripts/check_routed_timing.py \
  build/compact/layout/reports/asap7/celestine_tre/base/final_timing.rpt
step compact-early make compact-early
step compact-check-floorplan make compact-check-floorplan
step compact-equivalence make compact-equivalence-layout
for check in check-slvt check-hold-cells check-outline check-clock-tree; do
  step "compact-$check" make "compact-$check"
done

echo "listed misses: $listed (see signoff/pending)"
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
