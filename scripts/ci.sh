#!/usr/bin/env bash
# function checks beside the flow at full size, then the flow's gate, the early constraint run and the own checks
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

record() {
  if [ "$2" -eq 0 ]; then
    echo "pass  $1"
    passed=$((passed + 1))
  else
    echo "FAIL  $1 (exit $2, log $3)"
    failed=$((failed + 1))
    failures+=("$1")
  fi
}

run() {
  local name=$1
  shift
  echo "=== $name: $*"
  "$@" > "build/ci/$name.log" 2>&1
  local status=$?
  tail -15 "build/ci/$name.log"
  record "$name" $status "build/ci/$name.log"
  return $status
}

has_target() {
  make -n "$1" > /dev/null 2>&1
}

# function checks run beside the flow
signoff run signoff/nie.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function > build/ci/function.log 2>&1 &
function_job=$!

run gate-check make gate-check

# the flow at full size, as far as it goes
stage=""
for target in synth place cts route; do
  has_target "$target" || break
  if run "flow-$target" make "$target"; then
    stage=$target
  else
    break
  fi
done

case $stage in
  place) check_stage=place_repair ;;
  cts) check_stage=cts ;;
  route) check_stage=final ;;
  *) check_stage="" ;;
esac

if [ -n "$check_stage" ]; then
  run flow-gate make flow-check CHECK_STAGE=$check_stage
  run floorplan-check make check-floorplan
  run early signoff run signoff/nie.toml --early build/nie/place_repair.def --out build/signoff/ci-early
  run scan-sim make scan-sim CHECK_STAGE=$check_stage
fi
if [ "$stage" = route ]; then
  run xprop make xprop XPROP_NETLIST=build/nie/final.v
  run bus-tracks make bus-tracks
  run views make views
  run model-check make model-check
  run clock-tree make clock-tree
  run networks make networks
  if has_target equiv; then
    run equivalence make equiv
  fi
elif [ -n "$stage" ]; then
  run xprop make xprop
fi

wait $function_job
function_status=$?
tail -25 build/ci/function.log
record function $function_status build/ci/function.log

echo "flow reached: ${stage:-nothing}"
[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
