#!/usr/bin/env bash
# Continuous-integration steps

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "== $name FAILED in $((SECONDS - start)) s"
  fi
}

# Check that the vectors are what the model gives
step vectors make vectors-check

step function make function

# The random starts and the read counts (about 18 minutes beside a sign-off run) run in make signoff
step mutants make mutants SIGNOFF_CORES=12
step coverage make coverage SIGNOFF_CORES=12
step flow make ci-flow
step scan make check-scan
step reset make check-reset
step checks-bad make checks-bad

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
