#!/usr/bin/env bash
# the release bars of both levels, on the layout and sign-off runs of the last make signoff in this
# checkout, where nothing may stand open; each level's run has its own folder
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/release/steps
source scripts/steps.sh

# cores of each level's run; the top's is mostly its DRC
cores_stripe=4
cores_engine=10

# a release stands for a commit, so the checkout must hold no change but the figures that make
# signoff has just recorded in runs/signoff.csv, and make signoff must have run here: the top's run
# reads the partition's sign-off report
ready() {
  git status --porcelain
  [ -z "$(git status --porcelain -- . ':(exclude)runs/signoff.csv')" ] &&
    python3 -c "import json, sys; sys.exit(json.load(open('build/signoff/dof_stripe/report.json'))['verdict'] != 'PASS')"
}

# the run's verdict, and the checks that it did not pass, judged against the tool rows
release() {
  signoff run signoff/$1.toml --release -j $2 --out build/release/$1
  python3 scripts/release_items.py $1 build/release/$1/report.json
}

step checkout ready
if passed checkout; then
  step release_dof_stripe release dof_stripe $cores_stripe &
  step release_dof_engine release dof_engine $cores_engine &
  wait
else
  not_run release_dof_stripe checkout
  not_run release_dof_engine checkout
fi

summary
