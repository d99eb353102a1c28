#!/usr/bin/env bash
# function checks beside the flows of both levels, then each level's gate, early constraint run and own checks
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

# a check that the flow did not reach fails
not_run() {
  echo "FAIL  $1 (not run: $2)"
  failed=$((failed + 1))
  failures+=("$1")
}

# cell models, shared by every simulation below
run cell-models make build/cells/asap7_cells.v

# function checks and the memory clock enable check
# Both levels share the RTL and the bench, so these run once, beside the flows.
signoff run signoff/nie.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function > build/ci/function.log 2>&1 &
function_job=$!
make gate-check > build/ci/gate-check.log 2>&1 &
gate_job=$!

# each level's flow through detailed routing, one level at a time because each takes 8 threads
levels=$(make -s --no-print-directory levels) || levels=""
[ -n "$levels" ] || not_run levels "make levels named none"
for level in $levels; do
  stage=""
  # the metal-only level starts from nie's routed database, so its flow is the patched RTL's synthesis and its own stages
  targets="synth place cts route"
  [ "$level" = nie_eco2 ] && targets="synth route"
  for target in $targets; do
    if run "$level-flow-$target" make LEVEL=$level "$target"; then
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
    run "$level-flow-gate" make LEVEL=$level flow-check CHECK_STAGE=$check_stage
    run "$level-floorplan-check" make LEVEL=$level check-floorplan
    if [ "$level" = nie_eco2 ]; then
      echo "skip  $level-early: the level has no placement of its own; nie's early run covers the same placement"
    else
      run "$level-early" signoff run signoff/$level.toml --early build/$level/place_repair.def --out build/signoff/ci-early-$level
    fi
    run "$level-scan-sim" make LEVEL=$level scan-sim CHECK_STAGE=$check_stage
  else
    for check in flow-gate floorplan-check early scan-sim; do
      not_run "$level-$check" "the flow stopped before placement"
    done
  fi
  if [ "$stage" = route ]; then
    run "$level-xprop" make LEVEL=$level xprop XPROP_NETLIST=build/$level/final.v
    run "$level-bus-tracks" make LEVEL=$level bus-tracks
    run "$level-views" make LEVEL=$level views
    run "$level-pin-order" make LEVEL=$level pin-order
    run "$level-model-check" make LEVEL=$level model-check
    run "$level-clock-tree" make LEVEL=$level clock-tree
    run "$level-networks" make LEVEL=$level networks
    run "$level-equivalence" make LEVEL=$level equiv
    if [ "$level" = nie_eco2 ]; then
      run "$level-masks" make eco-masks
      run "$level-masks-fault" make eco-masks-fault
    fi
  else
    [ -n "$stage" ] && run "$level-xprop" make LEVEL=$level xprop
    for check in bus-tracks views pin-order model-check clock-tree networks equivalence; do
      not_run "$level-$check" "the flow stopped after ${stage:-nothing}"
    done
  fi
  echo "$level: flow reached ${stage:-nothing}"
done

wait $gate_job
gate_status=$?
tail -8 build/ci/gate-check.log
record gate-check $gate_status build/ci/gate-check.log

wait $function_job
function_status=$?
tail -25 build/ci/function.log
record function $function_status build/ci/function.log

[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
