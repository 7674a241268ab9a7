#!/usr/bin/env bash
# The flat timing check on its own inputs and on bad copies of them, made at run time:
# flat_timing_selftest.sh WORK_DIR PARTITION_NETLIST PARTITION_SPEF SDC [MAKE_VARIABLE=VALUE ...]
set -u
work=$1
partition_netlist=$2
partition_spef=$3
sdc=$(realpath "$4")
shift 4
settings=("$@")
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# run NAME [VARIABLE=VALUE ...]: one slow-corner session, its summary in WORK_DIR/NAME.out
run() {
  local name=$1
  shift
  make --no-print-directory timing-flat FLAT_CORNER=slow FLAT_REPORT_DIR="$work/$name" "${settings[@]}" "$@" \
    >"$work/$name.out" 2>&1
}

# figure NAME PREFIX: the first number after PREFIX at the start of a line of NAME's summary
figure() {
  sed -nE "s/^$2 (-?[0-9.]+) .*/\1/p" "$work/$1.out" | head -1
}

# verdict NAME TEXT CONDITION: NAME must fail, print TEXT, and meet CONDITION (an awk expression, or 1)
verdict() {
  local name=$1 text=$2 condition=$3 status
  status=$(sed -nE 's/^exit ([0-9]+)$/\1/p' "$work/$name.status")
  if [[ $status -ne 0 ]] && grep -qF -- "$text" "$work/$name.out" && awk "BEGIN { exit !($condition) }"; then
    passed=$((passed + 1))
    echo "ok   $name fails with '$text'"
  else
    failed=$((failed + 1))
    echo "FAIL $name should fail with '$text' (exit $status, $condition):"
    sed 's/^/     /' "$work/$name.out"
  fi
}

# case NAME TEXT CONDITION [VARIABLE=VALUE ...]
case_run() {
  local name=$1 text=$2 condition=$3
  shift 3
  run "$name" "$@"
  echo "exit $?" >"$work/$name.status"
}

# Own inputs: the session must run to its end, pass or fail, so that its figures can be compared
run base
echo "exit $?" >"$work/base.status"
base_setup=$(figure base "setup WNS")
base_hold=$(figure base "hold WNS")
base_skew=$(figure base "skew across the hierarchy")
base_spef=$(sed -nE 's/^FAIL: ([0-9]+) SPEF pins, nodes or nets.*/\1/p' "$work/base.out")
base_undriven=$(sed -nE 's/^FAIL: ([0-9]+) nets are read and driven by nothing.*/\1/p' "$work/base.out")
if grep -q "^flat timing slow" "$work/base.out" && [[ -n $base_setup && -n $base_hold && -n $base_skew ]]; then
  echo "own inputs: setup WNS $base_setup ps, hold WNS $base_hold ps, skew $base_skew ps ($(cat "$work/base.status"))"
else
  failed=$((failed + 1))
  echo "FAIL own inputs did not run to the end:"
  sed 's/^/     /' "$work/base.out"
  echo "flat timing self-test: $passed cases as expected, $failed not"
  exit 1
fi

# Missing SPEF
case_run missing_spef "FAIL: PARTITION_SPEF $work/missing.spef is missing" 1 FLAT_PARTITION_SPEF="$work/missing.spef"
verdict missing_spef "FAIL: PARTITION_SPEF $work/missing.spef is missing" 1

# Partition module that the top cannot find
sed -E 's/^module rxe_scan\b/module rxe_scan_renamed/' "$partition_netlist" >"$work/renamed_module.v"
case_run unresolved "FAIL: link of rxe_cluster" 1 FLAT_PARTITION_NETLIST="$work/renamed_module.v"
verdict unresolved "FAIL: link of rxe_cluster" 1

# Partition SPEF cut after its first 100 nets
awk '/^\*D_NET/ { nets++ } nets > 100 { exit } { print }' "$partition_spef" >"$work/cut.spef"
case_run cut_spef "has no parasitics" 1 FLAT_PARTITION_SPEF="$work/cut.spef"
verdict cut_spef "has no parasitics" 1

# Partition SPEF naming a pin that its cell lacks
sed -E '0,/^\*I (\S+):[A-Z0-9]+ I /s//*I \1:NOPIN I /' "$partition_spef" >"$work/wrong_pin.spef"
case_run wrong_pin "SPEF pins, nodes or nets that the netlists lack" 1 FLAT_PARTITION_SPEF="$work/wrong_pin.spef"
faults=$(sed -nE 's/^FAIL: ([0-9]+) SPEF pins, nodes or nets.*/\1/p' "$work/wrong_pin.out")
verdict wrong_pin "SPEF pins, nodes or nets that the netlists lack" "${faults:-0} > ${base_spef:-0}"

# Partition netlist with one more buffer, whose input net has no driver
sed '0,/^endmodule/s//  BUFx2_ASAP7_75t_R selftest_buffer (.A(selftest_open), .Y(selftest_out));\nendmodule/' \
  "$partition_netlist" >"$work/undriven.v"
case_run undriven "nets are read and driven by nothing" 1 FLAT_PARTITION_NETLIST="$work/undriven.v"
faults=$(sed -nE 's/^FAIL: ([0-9]+) nets are read and driven by nothing.*/\1/p' "$work/undriven.out")
verdict undriven "nets are read and driven by nothing" "${faults:-0} > ${base_undriven:-0}"

# One register of u_scan1 clocked 100 ns late
cat >"$work/late_register.sdc" <<EOF
source $sdc
set_propagated_clock [all_clocks]
set_clock_latency 100000 [lindex [get_pins -of_objects [get_cells u_scan1/*] -filter "is_register_clock == 1"] 0]
EOF
case_run late_register "FAIL: skew" 1 FLAT_SDC="$work/late_register.sdc"
late_skew=$(figure late_register "skew across the hierarchy")
verdict late_register "FAIL: skew" "${late_skew:-0} >= 50000 && $(grep -c '^late latency .* to u_scan1/' "$work/late_register.out") == 1"

# Setup and hold each 2 ns short
for check in setup hold; do
  printf 'source %s\nset_clock_uncertainty -%s 2000 [get_clocks core_clk]\n' "$sdc" "$check" >"$work/short_$check.sdc"
  case_run "short_$check" "FAIL: $check WNS" 1 FLAT_SDC="$work/short_$check.sdc"
  short=$(figure "short_$check" "$check WNS")
  base=$([[ $check == setup ]] && echo "$base_setup" || echo "$base_hold")
  verdict "short_$check" "FAIL: $check WNS" "${short:-0} <= $base - 1000"
done

echo "flat timing self-test: $passed cases as expected, $failed not"
[[ $failed -eq 0 && $passed -gt 0 ]]
