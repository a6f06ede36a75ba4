#!/usr/bin/env bash
# CI: each step runs to the end and the summary counts them
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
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
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -25 "$log" | sed 's/^/    /'
  fi
}

# the verdict line of a signoff run must be one it allows for that run
signoff_step() {
  local log=$1
  shift
  signoff "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] || return 1
  tail -1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

step model python3 -m pytest -q -p no:cacheprovider model
step vectors python3 model/gen_vectors.py --check
step twiddles python3 model/gen_twiddle_pkg.py --check
step lane-cases python3 tests/gen_lane_cases.py --check
step floorplan-selftest make check-floorplan-selftest
step lane-function signoff_step build/ci/lane-function.out run signoff/rfft_lane.toml -j "$threads" \
  --only lock,design,bench,mutants --out build/signoff/ci-lane-function
step top-function signoff_step build/ci/top-function.out run signoff/rfft_top.toml -j "$threads" \
  --only lock,design,bench,mutants --out build/signoff/ci-top-function
step lane-flow make ci-flow THREADS="$threads"
step lane-early signoff_step build/ci/lane-early.out run signoff/rfft_lane.toml -j "$threads" \
  --early build/rfft_lane/place.def --out build/signoff/ci-lane-early
step top-synthesis make synth-top THREADS="$threads"
step top-early signoff_step build/ci/top-early.out run signoff/rfft_top.toml -j "$threads" \
  --early build/rfft_top/synth.v --out build/signoff/ci-top-early

if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
