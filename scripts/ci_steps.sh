#!/bin/bash
# CI steps of the block: each runs to its end, and any failure fails the whole run.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    echo "--- $name FAILED in $((SECONDS - started)) s, last lines of build/ci/$name.log:"
    tail -40 "build/ci/$name.log"
  fi
  grep -h '^SIGNOFF ' "build/ci/$name.log" || true
}

step bench make bench
step hold_bench make hold-bench SIGNOFF_CHECKS=lock,design,bench
step revc_bench make revc-bench SIGNOFF_CHECKS=lock,design,bench
step model make model-check
step place make place
step floorplan_targets make check_floorplan
step equivalence make equivalence
step early make early
step respin_place make respin-place
step respin_floorplan_targets make respin-floorplan-check
step respin_equivalence make respin-equivalence
step respin_early make respin-early

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
