#!/usr/bin/env bash
# Runs every test target and prints one closing tally.
set -uo pipefail
cd "$(dirname "$0")/.."

# The reduced stack runs beside the others, because it is mostly waiting on
# single-threaded routing. Its output is shown when it ends.
background=(${BACKGROUND_TARGETS:-ci-stack})
targets=(${TEST_TARGETS:-d2dplan-test d2dcheck-test tcl-test plan-test die-test clock-test flow-block-test ir-test power-test equiv-test rtl-test spec-check mutants})
logs=build/logs/tests
mkdir -p "$logs"
passed=0
failed=0
failures=()

declare -A pids starts
for target in "${background[@]}"; do
  echo "=== make $target started in the background"
  starts[$target]=$(date +%s)
  make --no-print-directory "$target" > "$logs/$target.log" 2>&1 &
  pids[$target]=$!
done

for target in "${targets[@]}"; do
  echo "=== make $target"
  start=$(date +%s)
  if make --no-print-directory "$target"; then
    passed=$((passed + 1))
    echo "=== $target passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$target")
    echo "=== $target FAILED in $(( $(date +%s) - start )) s"
  fi
done

for target in "${background[@]}"; do
  wait "${pids[$target]}"
  status=$?
  echo "=== make $target (background)"
  cat "$logs/$target.log"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $target passed in $(( $(date +%s) - ${starts[$target]} )) s"
  else
    failed=$((failed + 1))
    failures+=("$target")
    echo "=== $target FAILED in $(( $(date +%s) - ${starts[$target]} )) s"
  fi
done

[ ${#failures[@]} -eq 0 ] || echo "failed targets: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
