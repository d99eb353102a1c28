#!/usr/bin/env bash
# function checks beside the flows of the levels, then each level's gate, early constraint run and own checks
#
# The levels run in chains side by side: a level that starts from another's routed database (LEVEL_BASE in its
# level.mk) follows that level in its chain, and every other level has a chain of its own. Each chain writes its own
# log, printed whole when all have ended, and its results, one line per check with its exit and seconds. A check that
# did not run counts as failed.
set -u
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci
ci_start=$SECONDS
chain=main

record() {
  if [ "$2" = 0 ]; then
    echo "pass  $1 ($3 s)"
  else
    echo "FAIL  $1 (exit $2 after $3 s, log build/ci/$1.log)"
  fi
  printf '%s\t%s\t%s\n' "$1" "$2" "$3" >> "build/ci/results_$chain.tsv"
}

run() {
  local name=$1
  shift
  local begin=$SECONDS
  echo "=== $name: $*"
  "$@" > "build/ci/$name.log" 2>&1
  local status=$?
  tail -15 "build/ci/$name.log"
  record "$name" $status $((SECONDS - begin))
  return $status
}

# a check that the flow did not reach fails
not_run() {
  echo "FAIL  $1 (not run: $2)"
  printf '%s\t%s\t%s\n' "$1" "not-run" 0 >> "build/ci/results_$chain.tsv"
}

# Every level's pin order is compared with level nie's hand-off LEF, so a chain without nie waits for nie's views.
wait_for_nie_views() {
  local waited=0
  while [ ! -f build/ci/nie-views.status ] && [ $waited -lt 1800 ]; do
    sleep 5
    waited=$((waited + 5))
  done
  [ -f build/ci/nie-views.status ] || echo "level nie's views did not end within $waited s"
}

level_checks() {
  local level=$1
  local stage=""
  # a level that starts from another's routed database has its own synthesis and its stages, and no placement
  local base
  base=$(make -s --no-print-directory LEVEL=$level level-base) || base=""
  local targets="synth place cts route"
  [ -n "$base" ] && targets="synth route"
  for target in $targets; do
    if run "$level-flow-$target" make LEVEL=$level "$target"; then
      stage=$target
    else
      break
    fi
  done

  local check_stage=""
  case $stage in
    place) check_stage=place_repair ;;
    cts) check_stage=cts ;;
    route) check_stage=final ;;
  esac

  if [ -n "$check_stage" ]; then
    run "$level-flow-gate" make LEVEL=$level flow-check CHECK_STAGE=$check_stage
    run "$level-floorplan-check" make LEVEL=$level check-floorplan
    if [ -n "$base" ]; then
      echo "skip  $level-early: the level has no placement of its own; level $base's early run covers the same placement"
    else
      run "$level-early" signoff run signoff/$level.toml --early build/$level/place_repair.def --out build/signoff/ci-early-$level
    fi
    run "$level-scan-sim" make LEVEL=$level scan-sim CHECK_STAGE=$check_stage
  else
    for check in flow-gate floorplan-check early scan-sim; do
      not_run "$level-$check" "the flow stopped before placement"
    done
  fi
  local extra
  extra=$(make -s --no-print-directory LEVEL=$level level-checks level-fault-checks | tr '\n' ' ') \
    || { not_run "$level-level-checks" "make level-checks failed"; extra=""; }
  if [ "$stage" = route ]; then
    run "$level-xprop" make LEVEL=$level xprop XPROP_NETLIST=build/$level/final.v
    run "$level-bus-tracks" make LEVEL=$level bus-tracks
    run "$level-views" make LEVEL=$level views
    [ "$level" = nie ] && echo "$?" > build/ci/nie-views.status
    run "$level-model-check" make LEVEL=$level model-check
    run "$level-clock-tree" make LEVEL=$level clock-tree
    run "$level-networks" make LEVEL=$level networks
    run "$level-equivalence" make LEVEL=$level equiv
    [ "$level" = nie ] || wait_for_nie_views
    run "$level-pin-order" make LEVEL=$level pin-order
    for check in $extra; do
      run "$level-$check" make LEVEL=$level $check
    done
  else
    [ -n "$stage" ] && run "$level-xprop" make LEVEL=$level xprop
    for check in bus-tracks views model-check clock-tree networks equivalence pin-order $extra; do
      not_run "$level-$check" "the flow stopped after ${stage:-nothing}"
    done
  fi
  [ "$level" = nie ] && [ ! -f build/ci/nie-views.status ] && echo 1 > build/ci/nie-views.status
  echo "$level: flow reached ${stage:-nothing}"
}

# cell models, shared by every simulation below
run cell-models make build/cells/asap7_cells.v

# function checks and the memory clock enable check
# The levels share the locked RTL and bench, so these run once, beside the flows.
# Each writes its own seconds, since the script collects it only after the chains.
timed() {
  local name=$1
  shift
  local begin=$SECONDS
  "$@" > "build/ci/$name.log" 2>&1
  local status=$?
  echo $((SECONDS - begin)) > "build/ci/$name.seconds"
  return $status
}
timed function signoff run signoff/nie.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function &
function_job=$!
timed gate-check make gate-check &
gate_job=$!

# A level with a design description of its own (LEVEL_FUNCTION in its level.mk) also has its own function checks.
levels=$(make -s --no-print-directory levels) || levels=""
level_function_names=()
level_function_jobs=()
for level in $levels; do
  groups=$(make -s --no-print-directory LEVEL=$level level-function) || groups="unknown"
  [ -n "$groups" ] || continue
  make -s --no-print-directory LEVEL=$level constraints > "build/ci/constraints-$level.log" 2>&1 \
    || { not_run "function-$level" "its constraints were not built"; continue; }
  timed "function-$level" signoff run signoff/$level.toml --only "$groups" --out "build/signoff/ci-function-$level" &
  level_function_jobs+=($!)
  level_function_names+=("function-$level")
done

# the chains
[ -n "$levels" ] || not_run levels "make levels named none"
chains=()
for level in $levels; do
  base=$(make -s --no-print-directory LEVEL=$level level-base) || base=""
  if [ -z "$base" ]; then
    chains+=("$level")
  fi
done
for level in $levels; do
  base=$(make -s --no-print-directory LEVEL=$level level-base) || base=""
  if [ -n "$base" ]; then
    found=0
    for index in "${!chains[@]}"; do
      case " ${chains[$index]} " in
        *" $base "*) chains[$index]="${chains[$index]} $level"; found=1 ;;
      esac
    done
    [ $found = 1 ] || not_run "$level-chain" "its base level $base is not among the levels"
  fi
done

chain_jobs=()
for index in "${!chains[@]}"; do
  (
    chain=$index
    : > "build/ci/results_$chain.tsv"
    for level in ${chains[$index]}; do
      level_checks "$level"
    done
  ) > "build/ci/chain_$index.log" 2>&1 &
  chain_jobs+=($!)
done
for job in "${chain_jobs[@]}"; do
  wait "$job"
done
for index in "${!chains[@]}"; do
  echo "##### chain $index: ${chains[$index]}"
  cat "build/ci/chain_$index.log"
done

wait $gate_job
gate_status=$?
tail -8 build/ci/gate-check.log
record gate-check $gate_status "$(cat build/ci/gate-check.seconds 2>/dev/null || echo unknown)"

wait $function_job
function_status=$?
tail -25 build/ci/function.log
record function $function_status "$(cat build/ci/function.seconds 2>/dev/null || echo unknown)"

for index in "${!level_function_jobs[@]}"; do
  name=${level_function_names[$index]}
  wait "${level_function_jobs[$index]}"
  status=$?
  tail -25 "build/ci/$name.log"
  record "$name" $status "$(cat build/ci/$name.seconds 2>/dev/null || echo unknown)"
done

# the released levels' final DEFs, once every chain has ended, and the comparison on a changed DEF
run def-compare make def-compare
run def-compare-fault make def-compare-fault

# the sum of every chain's results
cat build/ci/results_*.tsv > build/ci/results.tsv
passed=$(awk -F '\t' '$2 == "0"' build/ci/results.tsv | wc -l)
failed=$(awk -F '\t' '$2 != "0"' build/ci/results.tsv | wc -l)
failures=$(awk -F '\t' '$2 != "0" { printf "%s ", $1 }' build/ci/results.tsv)
[ "$failed" -eq 0 ] || echo "failed: $failures"
echo "$passed passed, $failed failed, $((SECONDS - ci_start)) s in all"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
