#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# reset_port.sh  Register port accesses met by a core reset
# ---------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

PERIOD=1000
case "${1:-}" in
  "")       ;;
  --period) PERIOD=${2:-} ;;
  *)        PERIOD= ;;
esac
if ! [[ "$PERIOD" =~ ^[1-9][0-9]*$ ]]; then
  echo "usage: $0 [--period PS]"
  exit 2
fi

BUILD=${CHECK_BUILD:-build/checks}/reset_port
RTL=${RTL_DIR:-rtl}
SOURCES=("$RTL/render_pkg.sv" $(ls "$RTL"/*.sv | grep -v render_pkg.sv))
LOG=$BUILD/simulation_${PERIOD}ps.log

rm -rf "$BUILD"
mkdir -p "$BUILD"

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
# The bench's delays follow the clk period given at run time, so that warning
# alone is off.
if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-ZERODLY -j 2 \
     --top-module reset_port_tb --Mdir "$BUILD/obj" -o reset_port_tb \
     "${SOURCES[@]}" tb/models/fakeregfile_128x64.sv tests/models/ICGx1_ASAP7_75t_R.sv \
     tests/reset_port/reset_port_tb.sv > "$BUILD/verilator.log" 2>&1; then
  grep -E "^%(Error|Warning)" "$BUILD/verilator.log" | head -20
  echo "RESET PORT FAIL: the bench does not build"
  exit 1
fi

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
simulation=0
timeout 600 "$BUILD/obj/reset_port_tb" +period_ps="$PERIOD" > "$LOG" 2>&1 || simulation=$?
grep -E "^(ERROR|RUN|BENCH|%Error|%Warning)" "$LOG" | head -200

if [ "$simulation" -ne 0 ] || ! grep -q "^BENCH PASS" "$LOG"; then
  echo "RESET PORT FAIL"
  exit 1
fi
echo "RESET PORT PASS"
