#!/usr/bin/env bash
# The CI steps, each counted; the last line gives the totals.
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

step slice-function signoff run signoff/isb_slice.toml --only lock,design,bench,coverage,mutants --out build/ci/isb_slice-function
step top-function signoff run signoff/isb_top.toml --only lock,design,bench,coverage,mutants --out build/ci/isb_top-function
step slice-place make slice-place
step slice-gate make slice-gate
step slice-targets make check-targets-slice
step slice-equiv make equiv-slice
step slice-early make slice-early
step top-synth make top-synth
step top-early make top-early

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
