#!/usr/bin/env bash
# every check of a landing, in order; prints one line a step and a count
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
logs=$build/ci
mkdir -p "$logs"
passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), log in $logs/$name.log"
    tail -n 15 "$logs/$name.log" | sed 's/^/    /'
  fi
}

function_checks() {
  local level=$1
  signoff run signoff/$level.toml --only lock,design,bench,mutants -j 4 --out $build/signoff/ci_function_$level
}

early_checks() {
  local level=$1
  signoff run signoff/$level.toml --early $build/$level/place.def --out $build/signoff/ci_early_$level
}

# the sign-off's function checks run beside the flow
(function_checks dof_stripe > "$logs/function_dof_stripe.out" 2>&1; echo $? > "$logs/function_dof_stripe.rc") &
function_pid=$!

step model python3 -m unittest discover -s model
step flow make BUILD=$build place abstract-dof_stripe timing-dof_stripe timing-dof_engine
step floorplan_dof_stripe make BUILD=$build check-dof_stripe
step floorplan_dof_engine make BUILD=$build check-dof_engine
step slack_dof_stripe python3 scripts/check_slack.py $build/dof_stripe/place_timing.rpt dof_stripe
step slack_dof_engine python3 scripts/check_slack.py $build/dof_engine/place_timing.rpt dof_engine
step early_dof_stripe early_checks dof_stripe
step early_dof_engine early_checks dof_engine
step equiv_dof_stripe make BUILD=$build equiv-dof_stripe
step equiv_dof_engine make BUILD=$build equiv-dof_engine
step xcheck_dof_stripe make BUILD=$build xcheck-dof_stripe
step xcheck_dof_engine make BUILD=$build xcheck-dof_engine

wait $function_pid
step function_dof_stripe bash -c "cat $logs/function_dof_stripe.out; exit \$(cat $logs/function_dof_stripe.rc)"
step function_dof_engine function_checks dof_engine

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
