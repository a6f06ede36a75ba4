#!/usr/bin/env bash
# CI: three lines of steps run side by side, each step to its end, and the summary counts them
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.status

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS $((SECONDS - start))" > build/ci/$name.status
  else
    echo "FAIL $((SECONDS - start))" > build/ci/$name.status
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

# The top's mutants take longest, so they get the most threads; the lane's function and the flow share
# the rest. The top is synthesized against views of the placed lane, which CI builds.
top_line() {
  step top-function signoff_step build/ci/top-function.out run signoff/rfft_top.toml -j 7 \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci-top-function
}

lane_line() {
  step model python3 -m pytest -q -p no:cacheprovider model
  step vectors python3 model/gen_vectors.py --check
  step twiddles python3 model/gen_twiddle_pkg.py --check
  step lane-cases python3 tests/gen_lane_cases.py --check
  step lane-function signoff_step build/ci/lane-function.out run signoff/rfft_lane.toml -j 3 \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci-lane-function
}

flow_line() {
  step floorplan-selftest make check-floorplan-selftest
  step figures-selftest make design-figures-selftest
  step router-markers-selftest make check-router-markers-selftest
  step lane-flow make ci-flow THREADS=4
  step lane-early signoff_step build/ci/lane-early.out run signoff/rfft_lane.toml -j 4 \
    --early build/rfft_lane/place.def --out build/signoff/ci-lane-early
  step lane-gates make check-gates-lane LANE_CHECK_STAGE=place
  step top-synthesis make synth-top THREADS=4 LANE_VIEW_STAGE=place
  step top-early signoff_step build/ci/top-early.out run signoff/rfft_top.toml -j 4 \
    --early build/rfft_top/synth.v --out build/signoff/ci-top-early
}

# the final revision: the patches of eco/ on a copy, its cases and its benches at both levels
final_line() {
  step final-source make final-source
  step excise-cases python3 tests/gen_excise_cases.py --check
  step lane-final-function signoff_step build/ci/lane-final-function.out run signoff/rfft_lane_final.toml -j 2 \
    --only lock,design,bench --out build/signoff/ci-lane-final-function
  step window-input make check-window-input-selftest check-excise-presets check-excise-presets-selftest
  step top-final-function signoff_step build/ci/top-final-function.out run signoff/rfft_top_final.toml -j 2 \
    --only lock,design,bench --out build/signoff/ci-top-final-function
}

top_line &
lane_line &
flow_line &
final_line &
wait

passed=0
failed=0
failures=()
for name in model vectors twiddles lane-cases lane-function top-function floorplan-selftest figures-selftest \
            router-markers-selftest \
            lane-flow lane-early lane-gates top-synthesis top-early final-source excise-cases lane-final-function \
            window-input top-final-function; do
  if [ ! -f build/ci/$name.status ]; then
    echo "FAIL $name (no result)"
    failed=$((failed + 1))
    failures+=("$name")
    continue
  fi
  read -r verdict seconds < build/ci/$name.status
  echo "$verdict $name ($seconds s)"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -25 build/ci/$name.log | sed 's/^/    /'
  fi
done

if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
