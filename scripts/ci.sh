#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
out=build/ci
mkdir -p $out
rm -f $out/*.log
: > $out/results

# Three lanes run side by side, each pinned to its own cores because the early
# runs inside make take every core that they are allowed. CI_CORES caps the total.
cpus=($(python3 -c 'import os; print(*sorted(os.sched_getaffinity(0)))'))
cores=${CI_CORES:-14}
((cores > ${#cpus[@]})) && cores=${#cpus[@]}
((cores < 3)) && { echo "CI_CORES must be at least 3"; exit 1; }
mutant_cores=$((cores * 4 / 7))
layout_cores=$((cores / 7 > 0 ? cores / 7 : 1))
function_cores=$((cores - mutant_cores - layout_cores))

cpu_list() {
  local first=$1 count=$2
  local list=${cpus[*]:first:count}
  echo ${list// /,}
}

mutant_cpus=$(cpu_list 0 $mutant_cores)
layout_cpus=$(cpu_list $mutant_cores $layout_cores)
function_cpus=$(cpu_list $((mutant_cores + layout_cores)) $function_cores)
echo "cores: top-mutants $mutant_cpus, layout $layout_cpus, function $function_cpus"

# one result block at a time, whichever lane finishes
step() {
  local name=$1
  shift
  local start=$SECONDS
  local result=pass
  "$@" > $out/$name.log 2>&1 || result=FAIL
  {
    flock 9
    echo "$result $name" >> $out/results
    printf '%-5s %s (%d s)\n' $result $name $((SECONDS - start))
    [ $result = pass ] || tail -40 $out/$name.log
  } 9>> $out/.lock
}

pin() {
  taskset -pc $1 $BASHPID > /dev/null
}

# top mutants
(
  pin $mutant_cpus
  step top-mutants signoff run -j $mutant_cores signoff/vbs_top.toml --only mutants --out $out/signoff-top-mutants
) &
lanes=($!)

# the tile through global placement, then the top on the placed tile's views
(
  pin $layout_cpus
  step tile-place env THREADS=$layout_cores make ci-tile
  step top-early env THREADS=$layout_cores make ci-top ABSTRACT_STAGE=place TOP_THREADS=$layout_cores
) &
lanes+=($!)

# benches, coverage and tile mutants, the longest first
(
  pin $function_cpus
  step top-function signoff run -j $function_cores signoff/vbs_top.toml --only lock,design,bench,coverage \
    --out $out/signoff-top
  step tile-mutants signoff run -j $function_cores signoff/vbs_tile.toml --only mutants --out $out/signoff-tile-mutants
  step tile-function signoff run -j $function_cores signoff/vbs_tile.toml --only lock,design,bench,coverage \
    --out $out/signoff-tile
  step model python3 model/test_vbs_ref.py
  step four-state make four-state-tile four-state-top
) &
lanes+=($!)

# a lane that stops before its last step counts as a failure
stopped=0
for lane in ${lanes[@]}; do
  wait $lane || stopped=$((stopped + 1))
done

passed=$(grep -c '^pass' $out/results)
failed=$(grep -c '^FAIL' $out/results)
((stopped)) && echo "FAIL  $stopped lanes stopped early"
failed=$((failed + stopped))
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
