#!/usr/bin/env bash
# every check of a landing; independent steps run side by side on the machine's 15 cores
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
source scripts/steps.sh

# cores of each job
function_jobs_stripe=6
function_jobs_engine=3
# the flows run at the sign-off's thread count, so that CI builds the released layouts
flow_cores=8
check_cores=2

# the sign-off's function checks on the RTL and benches, at each level
function_checks() {
  local level=$1 jobs=$2
  signoff run signoff/$level.toml --only lock,design,bench,mutants,coverage -j $jobs --out build/signoff/$level.function
}

# the sign-off's early checks on the placed DEF: constraints, constrained endpoints, exceptions and taps
early() {
  local level=$1
  signoff run signoff/$level.toml --early build/$level/place.def -j $check_cores --out build/signoff/$level.early
}

# the committed feed points must be those of the top's floorplan
power_sources() {
  make sources-dof_engine POWER_SOURCES=$logs/dof_engine.power.toml &&
    cmp signoff/dof_engine.power.toml $logs/dof_engine.power.toml
}

# the checks of a routed level: router violations, supply connections and slack, the sign-off's
# early run, floorplan and scan targets with the SLVT share, equivalence of the final netlist, and
# the outline and pins of release 1.3
level_checks() {
  local level=$1
  after flow_$level route_$level make NUM_CORES=$check_cores route-check-$level &
  after flow_$level early_$level early $level &
  after flow_$level check_$level make check-$level &
  after flow_$level equiv_$level make NUM_CORES=$check_cores equiv-$level &
  after flow_$level pins_$level make pins-$level &
}

# The top reads the partition's final LEF and Liberty views, which come from its final database.
# Its final stage and GDS take under a minute more than routing, and views written from the routed
# database would differ from the ones that the sign-off reads, so the partition is built to its views.
flow() {
  step flow_dof_stripe make NUM_CORES=$flow_cores views-dof_stripe
  level_checks dof_stripe
  after flow_dof_stripe flow_dof_engine make NUM_CORES=$flow_cores final-dof_engine
  after flow_dof_engine power_sources power_sources &
  level_checks dof_engine
  wait
}

step model python3 -m unittest discover -s model &
step function_dof_stripe function_checks dof_stripe $function_jobs_stripe &
# the proofs run once the engine's bench has been timed, whatever its result
{ step function_dof_engine function_checks dof_engine $function_jobs_engine; step mutant_proofs make mutant-proofs; } &
flow &
wait

summary
