#!/usr/bin/env bash
# every bench run on the RTL, as signoff's bench check runs them
set -euo pipefail
cd "$(dirname "$0")/.."
signoff run signoff/sargasso_mje.toml --only lock,design,bench -v --out build/bench_rtl
