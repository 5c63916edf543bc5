#!/usr/bin/env bash
# the test command of the README: model tests, the bench with coverage and
# mutants at both levels, the four-state check, the bank through placement
# with its floorplan and scan checks, and the early constraint checks
set -euo pipefail
cd "$(dirname "$0")/.."

cores=8

python3 -m pytest -q model

for level in sargasso_mje mje_bank; do
  signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants -j $cores --out build/ci/$level
done

make -f scripts/checks.mk xcheck CHECKS_DIR=build/ci/checks

make THREADS=$cores mje_bank-place mje_bank-checks
signoff run signoff/mje_bank.toml --early build/mje_bank/place.odb -j $cores --out build/ci/mje_bank.early

make THREADS=$cores sargasso_mje-synth
signoff run signoff/sargasso_mje.toml --early build/sargasso_mje/synth.v -j $cores --out build/ci/sargasso_mje.early
