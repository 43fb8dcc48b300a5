#!/usr/bin/env bash
# runs the checks of one profile in turn, keeps going after a failure and ends on a count
set -u
PROFILE=${1:-ci}
cd "$(dirname "$0")/.."

# a release rebuilds every stage, so it starts from an empty build folder
if [ "$PROFILE" = release ] && [ -n "$(ls -A build 2>/dev/null)" ]; then
  echo "release: build/ is not empty; run it in a clean checkout" >&2
  exit 2
fi
mkdir -p "build/$PROFILE"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/${PROFILE}/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/      /'
    return 1
  fi
}

# steps side by side
# Each runs in a subshell of its own and is counted when all have ended, and
# its lines are printed then, in the order the steps were started.
aside=()
step_aside() {
  step "$@" > "build/$PROFILE/$1.step" &
  aside+=("$!:$1")
}

join_steps() {
  local entry
  for entry in "${aside[@]}"; do
    if wait "${entry%%:*}"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("${entry#*:}")
    fi
    cat "build/$PROFILE/${entry#*:}.step"
  done
  aside=()
}


case "$PROFILE" in
  ci)
    step model_selftest python3 model/test_model.py
    step model_tables python3 model/gen_tables.py --check
    # Both grades share the RTL and the bench, so mutants and coverage run once.
    # Each function run has its own folder, since build/signoff/NAME holds a whole run.
    step signoff_function signoff run signoff/pse.toml --only lock,design,bench,mutants,coverage \
      --out build/signoff/pse.function
    step signoff_function_140 signoff run signoff/pse_140.toml --only lock,design,bench --out build/signoff/pse_140.function
    step synthesis make synth
    step placement make place
    step clock_cells_selftest make check-clock-cells-selftest
    step equivalence make check-equivalence-place
    step signoff_early signoff run signoff/pse.toml --early build/pse/3_place.def
    step signoff_early_140 signoff run signoff/pse_140.toml --early build/pse/3_place.def
    step placement_targets make check-place
    step sram_input_reset make check-sram-reset
    step check_selftests make check-selftest
    step scan_shift make check-scan-shift
    step scan_shift_selftest make check-scan-shift-selftest
    step reset_x make check-reset-x
    step reset_x_selftest make check-reset-x-selftest
    step crossing_timing make check-crossing-timing
    step crossing_timing_selftest make check-crossing-timing-selftest
    step bench_periods make bench-periods
    step bench_periods_selftest make bench-periods-selftest
    step bench_release make bench-release
    step hold_cells_selftest make hold-cells-selftest
    step clock_power_selftest make clock-power-selftest
    step netlist_makeup_selftest make netlist-makeup-selftest
    ;;
  signoff|release)
    step layout make final views
    step views make check-views
    step views_selftest make check-views-selftest
    step stage_guard_bands make check-stages
    step hold_cells make hold-cells
    step netlist_makeup make netlist-makeup
    step placement_targets make check-place
    step placement_targets_final make check-place-final
    step spare_selftest make check-spare-selftest
    step sram_input_reset make check-sram-reset
    step clock_tree make check-clock
    step clock_cells_selftest make check-clock-cells-selftest
    step rc_correlation make check-rc
    step scan_shift make check-scan-shift SCAN_DESIGN=build/pse/6_final.def
    step reset_x make check-reset-x
    step equivalence_synth make check-equivalence-synth
    step equivalence_final make check-equivalence-final
    step pins make check-pins
    step pins_selftest make check-pins-selftest
    step crossing_timing make check-crossing-timing
    periods=()
    [ "$PROFILE" = release ] && periods=(BENCH_PERIODS_RELEASE=1)
    step bench_periods make bench-periods "${periods[@]}"
    step bench_release make bench-release
    # both grades on the same final DEF
    # Each run writes only its own build/signoff/NAME, so the two go side by
    # side. Each hands out cores and memory as if it were alone, so each gets
    # half the cores, which keeps the tools running at once near one run's.
    release=()
    [ "$PROFILE" = release ] && release=(--release)
    cores=$(( $(nproc) / 2 > 1 ? $(nproc) / 2 : 1 ))
    step_aside signoff signoff run signoff/pse.toml -j "$cores" "${release[@]}"
    step_aside signoff_140 signoff run signoff/pse_140.toml -j "$cores" "${release[@]}"
    join_steps
    step power_groups make clock-power
    ;;
  *)
    echo "unknown profile $1" >&2
    exit 2
    ;;
esac

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
