#!/usr/bin/env bash
# Runs check_floorplan.py on the cases in tests/cases/floorplan: each bad case must fail on its own rule.
set -u
cases=tests/cases/floorplan
passed=0
failed=0

while IFS='|' read -r level config placed rule; do
  level=$(echo "$level" | xargs)
  [[ -z "$level" || "$level" == \#* ]] && continue
  config=$(echo "$config" | xargs)
  placed=$(echo "$placed" | xargs)
  rule=$(echo "$rule" | xargs)
  partition=()
  [[ $level == rxe_cluster ]] && partition=(--partition-def "$cases/scan_good.def")
  output=$(python3 scripts/check_floorplan.py "$level" --config "$cases/$config" --def "$cases/$placed" \
    --lef "$cases/rxe_scan_abstract.lef" "${partition[@]}" 2>&1)
  status=$?
  if [[ -z "$rule" ]]; then
    verdict=$([[ $status -eq 0 ]] && echo ok || echo wrong)
    expected="passes"
  else
    verdict=$([[ $status -ne 0 ]] && grep -qF "FAIL $rule:" <<<"$output" && echo ok || echo wrong)
    expected="fails on '$rule'"
  fi
  if [[ $verdict == ok ]]; then
    passed=$((passed + 1))
    echo "ok   $level $config $placed $expected"
  else
    failed=$((failed + 1))
    echo "FAIL $level $config $placed should have $expected:"
    echo "$output" | sed 's/^/     /'
  fi
done <"$cases/cases.txt"

echo "floorplan self-test: $passed cases as expected, $failed not"
[[ $failed -eq 0 && $passed -gt 0 ]]
