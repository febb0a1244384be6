#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# lanes4.sh  Simulation and synthesis of render_engine at LANES = 4
# ---------------------------------------------------------------------------
# With --bad the bench runs against tests/cases/lanes4_bad, whose expected ray
# (20, 12) of brick 0 has one bit flipped, and must report exactly that ray.

set -uo pipefail
cd "$(dirname "$0")/.."

mode=${1:-}
BUILD=${CHECK_BUILD:-build/checks}/lanes4
LIBRARY=$FLOW_HOME/platforms/asap7/lib/NLDM
RTL=${RTL_DIR:-rtl}
SOURCES=("$RTL/render_pkg.sv" $(ls "$RTL"/*.sv | grep -v render_pkg.sv))
CASES=(lanes4_small lanes4_signed)
failures=()

rm -rf "$BUILD"
mkdir -p "$BUILD"

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
# The bench drives its ports from initial blocks with nonblocking assignments
# on purpose, so that warning alone is off.
if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-INITIALDLY -j 4 \
     --top-module lanes4_tb --Mdir "$BUILD/obj" -o lanes4_tb \
     "${SOURCES[@]}" tb/models/fakeregfile_128x64.sv tests/models/ICGx1_ASAP7_75t_R.sv tests/lanes4/lanes4_tb.sv \
     > "$BUILD/verilator.log" 2>&1; then
  grep -E "^%(Error|Warning)" "$BUILD/verilator.log" | head -20
  echo "LANES4 FAIL: the bench does not build"
  exit 1
fi

if [ "$mode" = "--bad" ]; then
  timeout 600 "$BUILD/obj/lanes4_tb" +cases=tests/cases/lanes4_bad > "$BUILD/simulation_bad.log" 2>&1
  grep -E "^(ERROR|RUN|BENCH)" "$BUILD/simulation_bad.log" | head -20
  if grep -q "^BENCH FAIL" "$BUILD/simulation_bad.log" \
     && [ "$(grep -c "^ERROR" "$BUILD/simulation_bad.log")" -eq 1 ] \
     && grep -q "^ERROR .* brick 0 ray (20, 12)" "$BUILD/simulation_bad.log"; then
    echo "LANES4 BAD PASS: the flipped ray was reported alone"
    exit 0
  fi
  echo "LANES4 BAD FAIL: the flipped ray was not reported alone"
  exit 1
fi

for name in "${CASES[@]}"; do
  simulation=0
  timeout 600 "$BUILD/obj/lanes4_tb" +cases=tests/cases/$name > "$BUILD/simulation_$name.log" 2>&1 || simulation=$?
  grep -E "^(ERROR|RUN|BENCH|case |%Error|%Warning)" "$BUILD/simulation_$name.log" | head -40
  if [ "$simulation" -ne 0 ] || ! grep -q "^BENCH PASS" "$BUILD/simulation_$name.log"; then
    failures+=("simulation of $name")
  fi
done

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# The macro and the clock gate come in as Liberty blackboxes. Four lanes must
# give eight macros.
yosys -q -l "$BUILD/yosys.log" -p "
  read_liberty -lib $LIBRARY/fakeregfile_128x64.lib
  read_liberty -lib $LIBRARY/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
  read_slang -G LANES=4 --top render_engine ${SOURCES[*]}
  hierarchy -check -top render_engine
  synth -flatten -top render_engine
  tee -o $BUILD/stat.txt stat
" > /dev/null 2>&1
synthesis=$?

cells=$(awk '/ cells$/ { print $1; exit }' "$BUILD/stat.txt" 2>/dev/null)
macros=$(awk '$2 == "fakeregfile_128x64" { print $1; exit }' "$BUILD/stat.txt" 2>/dev/null)
echo "synthesis at LANES = 4: exit $synthesis, ${cells:-no} generic cells, ${macros:-no} fakeregfile_128x64"
if [ "$synthesis" -ne 0 ]; then
  grep -iE "error" "$BUILD/yosys.log" | head -20
fi
if [ "$synthesis" -ne 0 ] || [ -z "$cells" ] || [ "${macros:-0}" != 8 ]; then
  failures+=("synthesis")
fi

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
if [ ${#failures[@]} -ne 0 ]; then
  echo "LANES4 FAIL: ${failures[*]}"
  exit 1
fi
echo "LANES4 PASS"
