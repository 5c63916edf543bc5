#!/usr/bin/env bash
# the test command of the README: model tests, the bench with coverage and
# mutants at both levels, the four-state check, the bank through placement
# with its floorplan and scan checks, and the early constraint checks
set -euo pipefail
cd "$(dirname "$0")/.."

cores=14
mkdir -p build/ci

python3 -m pytest -q model

# both levels side by side, each on half the cores
pids=()
for level in sargasso_mje mje_bank; do
  signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants -j $((cores / 2)) \
    --out build/ci/$level > build/ci/$level.log 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
cat build/ci/sargasso_mje.log build/ci/mje_bank.log
if [ "$status" -ne 0 ]; then
  exit 1
fi

make -f scripts/checks.mk xcheck CHECKS_DIR=build/ci/checks

# the flow runs at its pinned thread count, so results repeat
make mje_bank-place mje_bank-checks
signoff run signoff/mje_bank.toml --early build/mje_bank/place.odb -j $cores --out build/ci/mje_bank.early

make sargasso_mje-synth
signoff run signoff/sargasso_mje.toml --early build/sargasso_mje/synth.v -j $cores --out build/ci/sargasso_mje.early
