#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
out=build/ci
mkdir -p $out
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > $out/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s)"
    tail -40 $out/$name.log
  fi
}

# reference model and reset four-state check
step model python3 model/test_vbs_ref.py
step four-state make four-state-tile four-state-top

# benches and mutants at both levels
step tile-function signoff run -j 8 signoff/vbs_tile.toml --only lock,design,bench,mutants,coverage --out $out/signoff-tile
step top-function signoff run -j 8 signoff/vbs_top.toml --only lock,design,bench,mutants,coverage --out $out/signoff-top

# the tile through global placement, its floorplan and early constraint checks
step tile-place make ci-tile

# the top from its synthesized netlist and its floorplan
step top-early make ci-top ABSTRACT_STAGE=place

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
