#!/usr/bin/env bash
# CI steps, each counted as passed or failed
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
mkdir -p build/ci

count() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAILED"
  fi
}

step() {
  local name=$1
  shift
  echo "=== $name"
  "$@"
  count "$name" $?
}

# One functional sign-off run. The sign-off command writes each mutant
# bench's start script while other threads of its own start programs, and
# now and then a bench cannot start ("Text file busy", the kernel's ETXTBSY,
# seen once in function-bank). That is a race inside the command, not a
# finding on the design: such a run is run once more, from an empty folder,
# and the log says so. Any other failure, or the same error twice, fails.
function_check() {
  local name=$1
  local log=build/ci/$name.log
  make "function-${name#function_}" SIGNOFF_JOBS=6 > "$log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -q 'Text file busy' "$log"; then
    mv "$log" "build/ci/$name.first.log"
    echo "CI: $name could not start a bench (Text file busy, a race inside the sign-off command); run again" > "$log"
    make "function-${name#function_}" SIGNOFF_JOBS=6 >> "$log" 2>&1
    status=$?
  fi
  echo "$status" > "build/ci/$name.status"
}

# The own checks' runs on their bad inputs read only committed cases
selftest_check() {
  make check-selftest > build/ci/selftest.log 2>&1
  echo $? > build/ci/selftest.status
}

# The bench checks and the selftests use their own cores while the flow runs
# beside them.
function_checks() {
  function_check function_top
  function_check function_bank
  selftest_check
}
rm -f build/ci/function_*.status build/ci/selftest.status
function_checks &
function_pid=$!

step model-test make model-test
# The partition placed, and the top's synthesized netlist only
step flow-bank make place-bank NUM_CORES=8
step floorplan-bank make check-floorplan-bank
step early-bank make early-bank
step views-bank make abstract-bank NUM_CORES=8 BANK_ABSTRACT_SOURCE=3_place
step synth-top make synth-top NUM_CORES=8 BANK_ABSTRACT_SOURCE=3_place
step early-top make early-top STAGE=1_synth
step xreset make check-xreset
# The top is not placed here, and its SLVT share is judged on the final layout
step vt-bank make check-vt-bank

wait $function_pid
for name in function_top function_bank selftest; do
  echo "=== $name"
  tail -n 40 build/ci/$name.log
  if [ -f build/ci/$name.status ]; then
    count "$name" "$(cat build/ci/$name.status)"
  else
    count "$name" 1
  fi
done

if [ -n "$failures" ]; then
  echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
