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

# steps known to fail, a row each in signoff/pending under the step's name (a key without a
# colon). A listed step that fails is counted as a listed miss; one that passes fails the run
# until its row is removed.
listed=0
listed_reason() {
  awk -v step="$1" '$1 == step { $1 = ""; sub(/^ +/, ""); print; found = 1 } END { exit !found }' signoff/pending
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  local reason
  if "$@" > "$logs/$name.log" 2>&1; then
    if reason=$(listed_reason "$name"); then
      failed=$((failed + 1))
      failed_steps+=("$name")
      echo "FAIL $name ($((SECONDS - start)) s): passes but is listed as a miss in signoff/pending"
    else
      passed=$((passed + 1))
      echo "PASS $name ($((SECONDS - start)) s)"
    fi
  elif reason=$(listed_reason "$name"); then
    listed=$((listed + 1))
    echo "MISS $name ($((SECONDS - start)) s), listed: $reason; log in $logs/$name.log"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), log in $logs/$name.log"
    tail -n 15 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# the sign-off's verdict: PASS, or OPEN with every miss in signoff/pending
signoff_run() {
  local level=$1
  signoff run signoff/$level.toml -j 8 --out $build/signoff/$level
}

# the top's DRC reads about 1,100 windows of the merged GDS and takes hours on eight cores, so CI
# runs every other check of the top; the full runs are in the run records
top_checks=lock,rebuilt,frozen,placement,size,design,structure,grid,crossings,lvs,equiv,coverage,parasitics
top_checks+=,electrical,slack,corners,macros,power,rtl,bench,exceptions,constrained,clocks,sdc,ir,routing
top_checks+=,gatesim,mutants,antenna,levels,goals,faults,record
signoff_top() {
  signoff run signoff/dof_engine.toml -j 8 --only $top_checks --out $build/signoff/dof_engine
}

# the committed feed points must be those of the top's floorplan
power_sources() {
  make BUILD=$build sources-dof_engine && git diff --exit-code signoff/dof_engine.power.toml
}

step model python3 -m unittest discover -s model
step flow make BUILD=$build gds views-dof_stripe
step power_sources power_sources
for level in dof_stripe dof_engine; do
  step check_$level make BUILD=$build check-$level
  step scan_$level make BUILD=$build scan-$level
  step equiv_$level make BUILD=$build equiv-$level
  step xcheck_$level make BUILD=$build xcheck-$level
done
step signoff_dof_stripe signoff_run dof_stripe
step signoff_dof_engine signoff_top
# flat timing of the assembled engine and its clock tree, from the sign-off's netlists and parasitics
step flat_dof_engine make BUILD=$build flat-dof_engine
step clock_tree_dof_engine make BUILD=$build clock-tree-dof_engine

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failed_steps[*]}"
fi
echo "$passed passed, $listed listed misses, $failed failed"
[ "$failed" -eq 0 ]
