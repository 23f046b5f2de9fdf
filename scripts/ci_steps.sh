#!/bin/bash
# CI steps: revision D's sources and the compact outline's layout through placement. Steps that do not wait for each other run side by side, each into its own
# log and verdict, and any failure fails the whole run.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.verdict
begin=$SECONDS

# Threads. Synthesis and placement always take 8, but the layout lane ends within about a minute and a
# half (87 s of a 1,486 s CI run beside a sign-off), while the bench's sign-off, with its mutants,
# takes the rest. So the bench's sign-off takes all of CI_THREADS (the machine's cores unless
# given) and runs beside the layout lane wherever there are 12 or more; otherwise the two lanes run
# one after the other.
cores=${CI_THREADS:-$(nproc)}
layout_threads=8
bench_threads=$cores
if [ "$cores" -ge 12 ]; then
  side_by_side=1
else
  side_by_side=0
fi
check_threads=$((layout_threads / 3))

# step NAME COMMAND...: the command's output goes to build/ci/NAME.log, and its verdict and time
# to build/ci/NAME.verdict.
step() {
  local name=$1
  shift
  local started=$SECONDS
  local verdict=passed
  echo "=== $name at $((started - begin)) s: $*"
  "$@" > "build/ci/$name.log" 2>&1 || verdict=FAILED
  echo "$verdict $((SECONDS - started))" > "build/ci/$name.verdict"
  echo "--- $name $verdict in $((SECONDS - started)) s"
}

# Both lanes read the patched sources, so they are made once before the lanes start.
step sources make hold-sources revc-sources revd-sources

bench_lane() {
  step locks make locks THREADS=$bench_threads
  step model make model-check
  step revd_bench make revd-bench THREADS=$bench_threads
}

# The three checks of the placed compact outline read its database and write apart.
layout_lane() {
  step compact_place make compact-place
  test "$(cut -d' ' -f1 build/ci/compact_place.verdict)" = passed || return
  step compact_floorplan_targets make compact-floorplan-check THREADS=$check_threads &
  step compact_equivalence make compact-equivalence THREADS=$check_threads &
  step compact_early make compact-early THREADS=$check_threads &
  wait
}

if [ "$(cut -d' ' -f1 build/ci/sources.verdict)" = passed ]; then
  if [ $side_by_side -eq 1 ]; then
    bench_lane &
    layout_lane &
    wait
  else
    layout_lane
    bench_lane
  fi
fi

# Summary
echo "ci: $cores threads, bench sign-off with $bench_threads, $((SECONDS - begin)) s in all"
failed=0
for name in sources locks model revd_bench compact_place compact_floorplan_targets compact_equivalence compact_early; do
  if [ ! -f "build/ci/$name.verdict" ]; then
    failed=$((failed + 1))
    echo "$name: not run"
    continue
  fi
  read -r verdict seconds < "build/ci/$name.verdict"
  printf '%-26s %-7s %6s s\n' "$name" "$verdict" "$seconds"
  grep -h '^SIGNOFF ' "build/ci/$name.log"
  if [ "$verdict" != passed ]; then
    failed=$((failed + 1))
    echo "last lines of build/ci/$name.log:"
    tail -40 "build/ci/$name.log"
  fi
done
echo "ci: $failed of 8 steps failed or not run"
test "$failed" -eq 0
