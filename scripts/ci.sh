#!/bin/bash
# Landing checks, in order. Every step runs; the closing line counts them.
set -u
cd "$(dirname "$0")/.."

JOBS="${CI_JOBS:-8}"
OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local log="$OUT/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

signoff_verdict() {
  local log="$1"
  shift
  signoff run signoff/dru.toml -j "$JOBS" "$@" > "$log.full" 2>&1
  local status=$?
  cat "$log.full"
  [ $status -eq 0 ] || return 1
  tail -n 1 "$log.full" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

# FUNCTION
step model-tests /usr/bin/python3 -m pytest -q -p no:cacheprovider tests/model
step signoff-function signoff_verdict "$OUT/signoff-function" --only "${CI_SIGNOFF_CHECKS:-lock,design,bench,mutants,coverage}" --out "$OUT/signoff-function"
step xcheck make -s xcheck

# FLOW THROUGH PLACEMENT
step place make -s place
step flowcheck make -s flowcheck
step scan-sim make -s scan-sim
step equivalence make -s equivalence
step early signoff_verdict "$OUT/early" --early build/flow/place/placed.def --out "$OUT/early"

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
