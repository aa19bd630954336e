#!/usr/bin/env bash
# steps of `make test`; every step runs, and the last line counts them
set -u
cd "$(dirname "$0")/.."

CORES="${CORES:-8}"
RUN="${RUN:-dc20}"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name: $*"
  if "$@"; then
    echo "=== $name: passed"
    passed=$((passed + 1))
  else
    echo "=== $name: FAILED"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# the verdict line of a signoff run; PARTIAL or OPEN with exit 0 is a pass here
signoff_step() {
  local out="$1"
  shift
  signoff run signoff/rich_pid.toml -j "$CORES" --out "$out" "$@"
}

step model python3 -m unittest model.test_model
step cases python3 model/make_cases.py --check
step function signoff_step build/signoff/ci-function --only lock,design,bench,mutants,coverage
step xcheck scripts/xcheck.sh
step flow make ci-flow RUN="$RUN" NUM_CORES="$CORES"
step early signoff_step build/signoff/ci-early --early "build/flow/$RUN/3_2_scan_chains.odb"

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
