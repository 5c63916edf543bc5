#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module sargasso_mje $files tb/macros/*.v
