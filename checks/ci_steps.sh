#!/usr/bin/env bash
# runs each landing check in turn, keeps going after a failure and ends on a count
set -u
cd "$(dirname "$0")/.."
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
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}


step model_selftest python3 model/test_model.py
step model_tables python3 model/gen_tables.py --check
step signoff_function signoff run signoff/pse.toml --only lock,design,bench,mutants
step synthesis make synth
step placement make place
step equivalence make check-equivalence-place
step signoff_early signoff run signoff/pse.toml --early build/pse/3_place.def
step placement_targets make check-place
step sram_input_reset make check-sram-reset
step check_selftests make check-selftest
for extra in $CI_EXTRA_TARGETS; do
  step "$extra" make "$extra"
done

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
