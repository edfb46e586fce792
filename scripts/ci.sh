#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci.sh
# Runs the CI steps and counts them
# ----------------------------------------------------------------------
set -u
mkdir -p build/ci

# step NAME: one make target, its log kept, its verdict in build/ci/NAME.rc
step() {
  local name=$1
  make --no-print-directory "$name" > "build/ci/$name.log" 2>&1
  echo $? > "build/ci/$name.rc"
}

# The sign-off runs are the longest, so they start first and run beside
# the flow steps, which follow one another.
step signoff-ci-lane &
step signoff-ci-top &
for name in test-model check-reset-crossing check-reset-crossing-bad ci-flow check-floorplan-bad \
            check-constraints-bad check-reset-bound-bad early-lane early-top; do
  step "$name"
done
wait

passed=0
failed=0
for name in test-model signoff-ci-lane signoff-ci-top check-reset-crossing check-reset-crossing-bad ci-flow \
            check-floorplan-bad check-constraints-bad check-reset-bound-bad early-lane early-top; do
  echo "==== $name"
  tail -n 40 "build/ci/$name.log"
  if [ "$(cat "build/ci/$name.rc" 2>/dev/null)" = "0" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "==== $name FAILED"
  fi
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
