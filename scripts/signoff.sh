#!/usr/bin/env bash
# the sign-off of the design from a clean checkout; every step runs, whatever failed before it
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff/steps
source scripts/steps.sh

cores=14

# the layout repeats exactly only at a fixed thread count, that of the recorded runs
flow_cores=8

# a run stands for a commit, so the checkout must hold no change
clean_checkout() {
  git status --porcelain
  [ -z "$(git status --porcelain)" ]
}

# the full sign-off of a level, with its figures written to runs/signoff.csv
full_signoff() {
  signoff run signoff/$1.toml -j $cores --record --out build/signoff/$1
}

step checkout clean_checkout

# both levels to GDS, the partition's views before the top, with the top's own views for the hand-off set
step flow_dof_stripe make NUM_CORES=$flow_cores gds-dof_stripe views-dof_stripe
step flow_dof_engine make NUM_CORES=$flow_cores gds-dof_engine

# one level at a time, since the top's run reads the partition's report
step signoff_dof_stripe full_signoff dof_stripe
step signoff_dof_engine full_signoff dof_engine

# own checks
for level in dof_stripe dof_engine; do
  step scan_$level make scan-$level
done
for level in dof_stripe dof_engine; do
  step xcheck_$level make xcheck-$level
done
step flat_dof_engine make flat-dof_engine
step flat_ports_dof_engine make flat-ports-dof_engine
after flat_ports_dof_engine port_terms_dof_engine make port-terms-dof_engine
step clock_tree_dof_engine make clock-tree-dof_engine
step ir_sum_dof_engine make ir-sum-dof_engine
step arrivals_dof_engine make arrivals-dof_engine
for level in dof_stripe dof_engine; do
  step pins_$level make pins-$level
done
for level in dof_stripe dof_engine; do
  step check_$level make check-$level
done

# each final netlist against rtl/
for level in dof_stripe dof_engine; do
  step equiv_$level make NUM_CORES=$cores equiv-$level
done

summary
result=$?
if [ "$result" -eq 0 ] && [ "$listed_misses" -eq 0 ] &&
  grep -q '^SIGNOFF PASS' "$logs/signoff_dof_stripe.log" && grep -q '^SIGNOFF PASS' "$logs/signoff_dof_engine.log"; then
  echo "the design is signed off"
else
  echo "the design is not signed off"
fi
exit "$result"
