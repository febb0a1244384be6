#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check_shift_sdc.sh  Scan chains timed by the delivered shift SDCs
# ---------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

views=${FLOW_DIR:-build/flow}/views
netlist=$views/render_engine.v
sdcs=()
case "${1:-}" in
  -*) echo "usage: $0 [NETLIST SHIFT_SDC ...]"; exit 2 ;;
  "") sdcs=("$views"/render_engine_shift_{slow,typical,fast}.sdc) ;;
  *)  netlist=$1; shift; sdcs=("$@") ;;
esac
if [ ${#sdcs[@]} -eq 0 ]; then
  echo "usage: $0 [NETLIST SHIFT_SDC ...]"
  exit 2
fi

work=${CHECK_BUILD:-build/ownchecks}/shift_sdc
rm -rf "$work"
mkdir -p "$work"
failures=0

fail() {
  echo "SHIFT SDC FAIL: $*"
  failures=$((failures + 1))
}

# One sta session on one thread. Its log ends in the summary line only when
# every step ran.
check() {
  local log=$1 sdc=$2 design_netlist=$3 corner=$4 design=$5
  SHIFT_SDC=$sdc NETLIST=$design_netlist CORNER=$corner DESIGN=$design \
    sta -no_init -no_splash -threads 1 -exit scripts/check_shift_sdc.tcl > "$log" 2>&1
  local status=$?
  grep -E "^(PASS|FAIL|count) |^check_shift_sdc: " "$log"
  grep -qE "^check_shift_sdc: [0-9]+ passed, [0-9]+ failed$" "$log" || status=3
  return $status
}

# ---------------------------------------------------------------------------
# Small case
# ---------------------------------------------------------------------------
# gated_0 and gated_1 are clocked through the kit's clock gate, whose SE is
# scan_en, and ungated from clk itself. Held at the port, scan_en stops every
# rising edge at the gate, so the bad SDC must fail on exactly the two gated
# flops and on nothing before the timing. The good SDC holds the flops' SE
# pins instead and must pass.
case_dir=tests/cases/shift_sdc_bad

echo "== case: shift_bad.sdc"
check "$work/case_bad.log" $case_dir/shift_bad.sdc $case_dir/chain.v slow shift_chain
status=$?
[ $status -eq 1 ] || fail "the bad case ended with status $status, not 1 (see $work/case_bad.log)"
grep -qE "^FAIL  scan/clock  1 of 3 .*without: gated_0, gated_1$" "$work/case_bad.log" \
  || fail "the bad case did not name exactly gated_0 and gated_1 as unclocked"
grep -qE "^FAIL  (inputs|liberty|netlist|sdc/)" "$work/case_bad.log" \
  && fail "the bad case failed before its timing was checked"

echo "== case: shift_good.sdc"
check "$work/case_good.log" $case_dir/shift_good.sdc $case_dir/chain.v slow shift_chain
status=$?
[ $status -eq 0 ] || fail "the good case ended with status $status, not 0 (see $work/case_good.log)"

# ---------------------------------------------------------------------------
# Delivered SDCs
# ---------------------------------------------------------------------------
# Each file is timed at the corner in its name.
for sdc in "${sdcs[@]}"; do
  echo "== $sdc on $netlist"
  if [[ ! "$(basename "$sdc")" =~ _shift_(slow|typical|fast)\.sdc$ ]]; then
    fail "$sdc does not name its corner"
    continue
  fi
  corner=${BASH_REMATCH[1]}
  log=$work/$(echo "$sdc" | tr / _).log
  check "$log" "$sdc" "$netlist" "$corner" render_engine
  status=$?
  [ $status -eq 0 ] || fail "$sdc ended with status $status (see $log)"
done

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
if [ $failures -gt 0 ]; then
  echo "SHIFT SDC FAIL: $failures failures"
  exit 1
fi
echo "SHIFT SDC PASS"
