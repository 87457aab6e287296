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

# both levels to GDS, the partition's views before the top. The top is built as its base, release
# 1.1's top, whose RTL copy and final DEF must be release 1.1's, and then the functional ECO on the
# base's final database, whose final DEF must be release 1.2's; with the synthesis of rtl/, which the
# top's sign-off and proof read
step flow_dof_stripe make NUM_CORES=$flow_cores gds-dof_stripe views-dof_stripe
step flow_dof_engine_base make NUM_CORES=$flow_cores final-dof_engine_base
step eco_base make eco-base
step flow_dof_engine make NUM_CORES=$flow_cores gds-dof_engine synth-dof_engine
step eco_final make eco-final
step eco_diff_dof_engine make eco-diff-dof_engine

# one level at a time, since the top's run reads the partition's report. The base is not signed off
# here: its sign-off is release 1.1's.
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
for level in dof_stripe dof_engine; do
  step check_$level make check-$level
done

# each final netlist against rtl/, and the base's against its RTL, release 1.1's
for level in dof_stripe dof_engine_base dof_engine; do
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
