#!/usr/bin/env bash
# the test command of the README: model tests, the bench with coverage and
# mutants at both levels (the top as patched for release 1.1), the four-state check, the bank through placement
# with its floorplan and scan checks, and the early constraint checks
set -euo pipefail
cd "$(dirname "$0")/.."

cores=14
jobs=$((cores / 2))
mkdir -p build/ci

python3 -m pytest -q model

# both levels read the same unzipped liberty, so it is made before they run side by side
make libs

# the flow runs at its pinned thread count, so results repeat
bank_checks() {
  signoff run signoff/mje_bank.toml --only lock,design,bench,coverage,mutants -j $jobs --out build/ci/mje_bank
  make -f scripts/checks.mk xcheck CHECKS_DIR=build/ci/checks
  make mje_bank-place mje_bank-checks
  signoff run signoff/mje_bank.toml --early build/mje_bank/place.odb -j $jobs --out build/ci/mje_bank.early
}

# The released top's RTL and bench are frozen, and make signoff still checks them. The test command
# checks the patched copies of release 1.1 in their place.
top_checks() {
  make eco-counters-sources
  signoff run signoff/sargasso_mje_counters.toml --only lock,design,bench,coverage,mutants -j $jobs \
    --out build/ci/sargasso_mje_counters
  make sargasso_mje-synth
  signoff run signoff/sargasso_mje.toml --early build/sargasso_mje/synth.v -j $jobs --out build/ci/sargasso_mje.early
}

# each level on half the cores; a level stops at its first failure, the other goes on
bank_checks > build/ci/mje_bank.log 2>&1 &
bank_pid=$!
top_checks > build/ci/sargasso_mje.log 2>&1 &
top_pid=$!

status=0
wait "$bank_pid" || status=1
wait "$top_pid" || status=1
cat build/ci/mje_bank.log build/ci/sargasso_mje.log
exit "$status"
