#!/bin/sh
# ============================================================================
# run.sh    Failure test of the hold classes and summary
# ============================================================================

# Each bad input is laid over a copy of the small good case, and the script
# must exit with 1 and the expected message. The good case itself must pass.

case_dir=$(cd "$(dirname "$0")" && pwd)
script=$case_dir/../../../scripts/hold_classes.py
work=${1:-$(mktemp -d)}
sessions="SS_func SS_shift TT_func TT_shift FF_func FF_shift"
failures=0

good_copy() {
  rm -rf "$work/$1"
  mkdir -p "$work/$1"
  cp "$case_dir"/good/*.dump "$work/$1"
  for session in $sessions; do
    cp "$case_dir/good/cells.tsv" "$work/$1/${session}_cells.tsv"
    cp "$case_dir/good/classes.tsv" "$work/$1/${session}_classes.tsv"
  done
}

expect_failure() {
  name=$1
  shift
  if "$@" > "$work/$name.log" 2>&1; then
    echo "FAIL  $name passed the bad input"
    failures=$((failures + 1))
  else
    grep '^hold_classes: ERROR' "$work/$name.log" | sed -e "s|$work/||g" -e "s|$case_dir/||g" -e "s|^|$name: |"
  fi
}

# Good case
good_copy good
if python3 "$script" summary "$work/good" > "$work/good.log" 2>&1 &&
   python3 "$script" classify "$case_dir/good/cells.tsv" "$work/good_classes.tsv" >> "$work/good.log" 2>&1; then
  echo "pass  good case"
else
  echo "FAIL  good case"
  cat "$work/good.log"
  failures=$((failures + 1))
fi

# Bad cases
{
  good_copy missing_corner
  rm "$work/missing_corner/FF_func.dump" "$work/missing_corner/FF_shift.dump"
  expect_failure missing_corner python3 "$script" summary "$work/missing_corner"

  good_copy no_hold_section
  cp "$case_dir/no_hold_section.dump" "$work/no_hold_section/TT_shift.dump"
  expect_failure no_hold_section python3 "$script" summary "$work/no_hold_section"

  good_copy unparsed_line
  cp "$case_dir/unparsed_line.dump" "$work/unparsed_line/FF_func.dump"
  expect_failure unparsed_line python3 "$script" summary "$work/unparsed_line"

  good_copy unknown_class
  cp "$case_dir/unknown_class.tsv" "$work/unknown_class/SS_shift_classes.tsv"
  expect_failure unknown_class python3 "$script" summary "$work/unknown_class"

  expect_failure untraced_cell python3 "$script" classify "$case_dir/untraced_cells.tsv" "$work/untraced.tsv"
  expect_failure unclassed_cell python3 "$script" classify "$case_dir/unclassed_cells.tsv" "$work/unclassed.tsv"
} > "$work/failures.txt"

cat "$work/failures.txt"
if grep -v '^#' "$case_dir/expected.txt" | diff - "$work/failures.txt" > "$work/failures.diff"; then
  echo "pass  every bad input failed with its expected message"
else
  echo "FAIL  messages differ from expected.txt"
  cat "$work/failures.diff"
  failures=$((failures + 1))
fi

[ "$failures" -eq 0 ]
