#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# xcheck.sh  Four-state reset simulation of render_engine in Icarus
# ---------------------------------------------------------------------------
# With --bad the patches in tests/cases/xcheck_bad are applied to a copy of the
# RTL, and the run must then find voxel_tready unknown.

set -uo pipefail
cd "$(dirname "$0")/.."

mode=${1:-}
KIT_CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LIBRARY=$FLOW_HOME/platforms/asap7/lib/NLDM
BENCH=(tb/models/fakeregfile_128x64.sv "$KIT_CELLS" tests/xcheck/xcheck_tb.sv)

case "$mode" in
  "")    BUILD=${CHECK_BUILD:-build/checks}/xcheck/good ;;
  --bad) BUILD=${CHECK_BUILD:-build/checks}/xcheck/bad ;;
  *)     echo "usage: $0 [--bad]"; exit 2 ;;
esac
rm -rf "$BUILD"
mkdir -p "$BUILD"

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
RTL=${RTL_DIR:-rtl}
if [ "$mode" = "--bad" ]; then
  cp -r "$RTL" "$BUILD/rtl"
  RTL=$BUILD/rtl
  for patch in tests/cases/xcheck_bad/*.patch; do
    if ! patch -s -p2 -d "$RTL" < "$patch"; then
      echo "XCHECK BAD FAIL: $patch does not apply to the RTL"
      exit 1
    fi
  done
fi
SOURCES=("$RTL/render_pkg.sv" $(ls "$RTL"/*.sv | grep -v render_pkg.sv))

# ---------------------------------------------------------------------------
# Target
# ---------------------------------------------------------------------------
# The RTL is simulated where Icarus can parse it. Otherwise the same bench runs
# on a generic gate netlist from yosys, with yosys's own cell models and the
# kit's clock gate model.
if iverilog -g2012 -o "$BUILD/xcheck.vvp" -s xcheck_tb "${SOURCES[@]}" "${BENCH[@]}" > "$BUILD/iverilog_rtl.log" 2>&1; then
  echo "xcheck: target is the RTL"
else
  reason=$(grep -m1 -E "error|sorry: (packed|.*not supported)" "$BUILD/iverilog_rtl.log" | grep -v ifnone)
  echo "xcheck: Icarus cannot parse the RTL (${reason:-see $BUILD/iverilog_rtl.log})"
  echo "xcheck: target is the synthesized generic netlist"

  if ! yosys -q -l "$BUILD/yosys.log" -p "
    read_liberty -lib $LIBRARY/fakeregfile_128x64.lib
    read_liberty -lib $LIBRARY/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
    read_slang --top render_engine ${SOURCES[*]}
    hierarchy -check -top render_engine
    synth -flatten -top render_engine
    chformal -remove
    write_verilog -noattr -noexpr $BUILD/render_engine_generic.v
  " > /dev/null 2>&1; then
    grep -iE "error" "$BUILD/yosys.log" | head -20
    echo "XCHECK FAIL: synthesis"
    exit 1
  fi

  if ! iverilog -g2012 -o "$BUILD/xcheck.vvp" -s xcheck_tb "$(yosys-config --datdir)/simcells.v" \
       "$BUILD/render_engine_generic.v" "${BENCH[@]}" > "$BUILD/iverilog_netlist.log" 2>&1; then
    grep -v "sorry: ifnone" "$BUILD/iverilog_netlist.log" | head -20
    echo "XCHECK FAIL: the netlist does not compile"
    exit 1
  fi
fi

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
timeout 900 vvp -n "$BUILD/xcheck.vvp" > "$BUILD/simulation.log" 2>&1
simulation=$?
grep -E "^(ERROR|RUN|BENCH|\[)" "$BUILD/simulation.log" | head -40

if [ "$mode" = "--bad" ]; then
  if grep -q "^BENCH FAIL" "$BUILD/simulation.log" && grep -q "ERROR .* voxel_tready is unknown" "$BUILD/simulation.log"; then
    echo "XCHECK BAD PASS: the flop without reset was found"
    exit 0
  fi
  echo "XCHECK BAD FAIL: the flop without reset was not found"
  exit 1
fi

if [ "$simulation" -ne 0 ] || ! grep -q "^BENCH PASS" "$BUILD/simulation.log"; then
  echo "XCHECK FAIL (exit $simulation)"
  exit 1
fi
echo "XCHECK PASS"
