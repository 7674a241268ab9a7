#!/usr/bin/env bash
# Make targets ci-STEP in waves of parallel steps: run_steps.sh LOG_DIR "STEP STEP" "STEP" ...
set -u
logs=$1
shift
mkdir -p "$logs"
passed=0
failed=0
started=$(date +%s)

for wave in "$@"; do
  declare -A jobs=()
  for step in $wave; do
    (
      begun=$(date +%s)
      make --no-print-directory "ci-$step" </dev/null >"$logs/$step.log" 2>&1
      status=$?
      echo "$status $(($(date +%s) - begun))" >"$logs/$step.status"
    ) &
    jobs[$step]=$!
  done
  for step in $wave; do
    wait "${jobs[$step]}"
  done

  # Logs whole and in order, once the wave has ended

  for step in $wave; do
    read -r status seconds <"$logs/$step.status" || { status=1; seconds=0; }
    echo "==== $step"
    cat "$logs/$step.log"
    if [[ $status -eq 0 ]]; then
      passed=$((passed + 1))
      echo "==== $step passed in $seconds s"
    else
      failed=$((failed + 1))
      echo "==== $step FAILED in $seconds s (exit $status)"
    fi
    echo
  done
  unset jobs
done

echo "CI took $(($(date +%s) - started)) s"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
