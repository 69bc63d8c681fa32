#!/usr/bin/env bash
# Runs every test target and prints one closing tally.
set -uo pipefail
cd "$(dirname "$0")/.."

# The reduced stack and the planted bugs run beside the others, because the
# first mostly waits on single-threaded routing and the second on two jobs.
# Their output is shown when they end.
background=(${BACKGROUND_TARGETS:-ci-stack mutants})
targets=(${TEST_TARGETS:-d2dplan-test d2dcheck-test tcl-test plan-test die-test clock-test drop-test flow-block-test ir-test power-test equiv-test rtl-test spec-check})
logs=build/logs/tests
mkdir -p "$logs"
passed=0
failed=0
failures=()

declare -A pids starts
# each background target writes its own end time, so that its duration is
# not the time the foreground targets took
for target in "${background[@]}"; do
  echo "=== make $target started in the background"
  starts[$target]=$(date +%s)
  rm -f "$logs/$target.end"
  ( make --no-print-directory "$target" > "$logs/$target.log" 2>&1
    status=$?
    date +%s > "$logs/$target.end"
    exit $status ) &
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
  end=$(cat "$logs/$target.end" 2>/dev/null || date +%s)
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $target passed in $(( end - ${starts[$target]} )) s"
  else
    failed=$((failed + 1))
    failures+=("$target")
    echo "=== $target FAILED in $(( end - ${starts[$target]} )) s"
  fi
done

[ ${#failures[@]} -eq 0 ] || echo "failed targets: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
