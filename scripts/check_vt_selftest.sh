#!/usr/bin/env bash
# check_vt.py on tests/cases/timing/vt_mix.def and on bad copies of it: check_vt_selftest.sh WORK_DIR LIMIT
set -u
work=$1
limit=$2
source_def=tests/cases/timing/vt_mix.def
mkdir -p "$work"
passed=0
failed=0

# Bad copies, made at run time
sed -E 's/_ASAP7_75t_R( |$)/_ASAP7_75t_SL\1/' "$source_def" >"$work/renamed_slvt.def"
sed '/^COMPONENTS/,/^END COMPONENTS/c\COMPONENTS 0 ;\nEND COMPONENTS' "$source_def" >"$work/no_cells.def"
sed -E 's/^COMPONENTS [0-9]+ ;/COMPONENTS 99 ;/' "$source_def" >"$work/count_off.def"
rm -f "$work/missing.def"

# case | expected text of the failure, empty for a pass
cases=(
  "$source_def|"
  "$work/renamed_slvt.def|SLVT share 70.00% is over"
  "$work/missing.def|No such file"
  "$work/no_cells.def|no standard cell to count"
  "$work/count_off.def|COMPONENTS declares 99 cells and lists 21"
)

for entry in "${cases[@]}"; do
  def=${entry%%|*}
  expected=${entry#*|}
  output=$(python3 scripts/check_vt.py "$def" --limit "$limit" --name case 2>&1)
  status=$?
  if [[ -z $expected ]]; then
    [[ $status -eq 0 ]] && verdict=ok || verdict=wrong
    expected_text="passes"
  else
    [[ $status -ne 0 ]] && grep -qF "FAIL case: " <<<"$output" && grep -qF "$expected" <<<"$output" &&
      verdict=ok || verdict=wrong
    expected_text="fails with '$expected'"
  fi
  if [[ $verdict == ok ]]; then
    passed=$((passed + 1))
    echo "ok   $def $expected_text"
  else
    failed=$((failed + 1))
    echo "FAIL $def should have $expected_text:"
    echo "$output" | sed 's/^/     /'
  fi
done

echo "SLVT self-test: $passed cases as expected, $failed not"
[[ $failed -eq 0 && $passed -gt 0 ]]
