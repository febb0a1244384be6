#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_shift.sh  Scan shift simulation through every chain of a database
# ---------------------------------------------------------------------------
# With --bad the chain lengths are changed as tests/cases/scan_bad says, and
# the run must fail on exactly those chains and find their real lengths.

set -uo pipefail
cd "$(dirname "$0")/.."

mode=normal
database=build/flow/6_final.odb
for argument in "$@"; do
  case "$argument" in
    --bad) mode=bad ;;
    -*)    echo "usage: $0 [--bad] [DATABASE]"; exit 2 ;;
    *)     database=$argument ;;
  esac
done

BUILD=build/ownchecks/scan
CHAIN_LIST=build/flow/scan_chains.tsv
CHANGES=tests/cases/scan_bad/length_changes.tsv
LIBRARY=$FLOW_HOME/platforms/asap7/lib/NLDM
CLOCK_GATE_MODEL=tests/models/ICGx1_ASAP7_75t_R.sv
RAM_MODEL=tb/models/fakeregfile_128x64.sv
BENCH=tests/scan/scan_shift_tb.sv
CHAINS=16
start=$SECONDS

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

mkdir -p "$BUILD"
rm -f "$BUILD"/run_*.log "$BUILD"/lengths_*.tsv

for file in "$database" "$CHAIN_LIST"; do
  [ -f "$file" ] || fail "$file does not exist"
done

# ---------------------------------------------------------------------------
# Chain list
# ---------------------------------------------------------------------------
# Every line other than comments and the header must be one chain, and the
# chains must be numbered 0 to 15 once each.
awk -F'\t' -v chains="$CHAINS" '
  /^#/ || $0 == "chain\tclock\tlength\tfirst\tlast" { next }
  NF != 5 || $1 !~ /^[0-9]+$/ || $2 !~ /^(clk|reg_clk)$/ || $3 !~ /^[1-9][0-9]*$/ || $1 >= chains || ($1 in seen) {
    printf "unparsed line %d: %s\n", NR, $0
    bad = 1
    next
  }
  { seen[$1] = 1; print $1 "\t" $3 "\t" $4 "\t" $5 }
  END {
    for (i = 0; i < chains; i++)
      if (!(i in seen)) { printf "chain %d missing\n", i; bad = 1 }
    exit bad
  }
' "$CHAIN_LIST" > "$BUILD/chains.tsv" || { cat "$BUILD/chains.tsv"; fail "$CHAIN_LIST is not a list of $CHAINS chains"; }

cut -f1,2 "$BUILD/chains.tsv" > "$BUILD/lengths_stated.tsv"
if [ "$mode" = bad ]; then
  awk -F'\t' '
    NR == FNR {
      if ($0 ~ /^#/ || $1 == "chain") next
      if (NF != 2 || $1 !~ /^[0-9]+$/ || $2 !~ /^[+-][0-9]+$/) { print "unparsed change: " $0; exit 1 }
      change[$1] = $2
      next
    }
    { print $1 "\t" $2 + change[$1] }
  ' "$CHANGES" "$BUILD/lengths_stated.tsv" > "$BUILD/lengths_run.tsv" || fail "$CHANGES does not parse"
else
  cp "$BUILD/lengths_stated.tsv" "$BUILD/lengths_run.tsv"
fi
plusargs=$(awk -F'\t' '{ printf "+length%d=%d ", $1, $2 }' "$BUILD/lengths_run.tsv")

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
# The first and last flop of each chain must be scan flops of the database,
# and the chains together must hold every scan flop. Taps, fill and decap have
# no function and stay out of the netlist. An instance that has the name of a
# net, which Verilog does not allow, is renamed in memory before the netlist
# is written.
cat > "$BUILD/netlist.tcl" <<EOF
read_db $database
set block [ord::get_db_block]

set stated 0
set table [open $BUILD/chains.tsv]
while {[gets \$table line] >= 0} {
  lassign [split \$line \t] chain length first last
  incr stated \$length
  foreach name [list \$first \$last] {
    set inst [\$block findInst \$name]
    if {\$inst eq "NULL" || ![string match SDFH* [[\$inst getMaster] getName]]} {
      error "chain \$chain: \$name is not a scan flop of the database"
    }
  }
}
close \$table

set scan_flops 0
set physical {}
set masters [dict create]
foreach inst [\$block getInsts] {
  set master [\$inst getMaster]
  if {[string match SDFH* [\$master getName]]} { incr scan_flops }
  if {[\$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict set physical [\$master getName] 1
    continue
  }
  dict incr masters [\$master getName]
}
if {\$scan_flops != \$stated} {
  error "the database has \$scan_flops scan flops and the chains hold \$stated"
}
puts "scan_shift: \$scan_flops scan flops in $CHAINS chains"

set renamed 0
foreach inst [\$block getInsts] {
  set name [\$inst getName]
  if {[\$block findNet \$name] ne "NULL"} {
    \$inst rename "\${name}_cell"
    incr renamed
  }
}
puts "scan_shift: \$renamed instances renamed apart from nets"

set list [open $BUILD/masters.txt w]
puts \$list [join [lsort [dict keys \$masters]] \n]
close \$list
write_verilog -remove_cells [dict keys \$physical] $BUILD/render_engine.v
EOF

openroad -no_init -no_splash -exit "$BUILD/netlist.tcl" > "$BUILD/netlist.log" 2>&1
if ! grep -q "^scan_shift: .* renamed" "$BUILD/netlist.log" || [ ! -s "$BUILD/render_engine.v" ]; then
  grep -E "ERROR|Error|error" "$BUILD/netlist.log" | head -10
  fail "no netlist written from $database"
fi
grep "^scan_shift:" "$BUILD/netlist.log"

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
# Cells come from the kit's Liberty, whose functions need no UDP. Yosys leaves
# out the clock gate, which has the project's own model. Each scan flop of the
# netlist must invert from SI to QN with SE high and from D to QN with SE low,
# which is what the chain list states.
LIBERTY=($(ls "$LIBRARY"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_TT_nldm_*.lib* 2>/dev/null))
[ "${#LIBERTY[@]}" -eq 15 ] || fail "expected 15 Liberty files of the kit, found ${#LIBERTY[@]}"

for master in $(grep -E "^ICG" "$BUILD/masters.txt"); do
  [ "$master" = "$(basename "$CLOCK_GATE_MODEL" .sv)" ] || fail "no model for the clock gate $master"
done

proofs=""
for master in $(grep -E "^SDFH" "$BUILD/masters.txt"); do
  for value in 0 1; do
    inverse=$((1 - value))
    proofs+="sat -seq 2 -set-at 1 SE 1 -set-at 1 SI $value -prove QN $inverse -prove-skip 1 -verify $master
sat -seq 2 -set-at 1 SE 0 -set-at 1 D $value -prove QN $inverse -prove-skip 1 -verify $master
"
  done
done

[ -n "$proofs" ] || fail "the netlist has no scan flop"

yosys -q -l "$BUILD/cells.log" -p "
  $(printf 'read_liberty -ignore_miss_func %s\n' "${LIBERTY[@]}")
  write_verilog -noattr $BUILD/cells.v
  $proofs
" > /dev/null 2>&1 || { grep -iE "error|fail" "$BUILD/cells.log" | head -10; fail "cell models or the scan flop inversion"; }
echo "scan_shift: $(grep -c "^sat" <<< "$proofs") proofs that the scan flops invert"

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
# Verilator's DFG pass and the C++ optimizer are off, because together they
# tripled the build of a 100,000-cell netlist, which then shifts in a second.
# The build is kept while its sources and this script are unchanged.
SOURCES=("$BUILD/cells.v" "$CLOCK_GATE_MODEL" "$RAM_MODEL" "$BUILD/render_engine.v" "$BENCH")
sha256sum "${SOURCES[@]}" scripts/scan_shift.sh > "$BUILD/sources.new"
if cmp -s "$BUILD/sources.new" "$BUILD/sources.sha256" && [ -x "$BUILD/obj/scan_shift_tb" ]; then
  echo "scan_shift: simulator unchanged"
else
  rm -rf "$BUILD/obj" "$BUILD/sources.sha256"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --x-assign unique --x-initial unique -fno-dfg -j 8 \
       -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
       --top-module scan_shift_tb --Mdir "$BUILD/obj" -o scan_shift_tb "${SOURCES[@]}" \
       > "$BUILD/verilator.log" 2>&1; then
    grep -E "^%Error" "$BUILD/verilator.log" | head -20
    fail "the simulator does not build"
  fi
  cp "$BUILD/sources.new" "$BUILD/sources.sha256"
fi
rm -f "$BUILD/sources.new"

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
# Verilator has two states, so every flop, latch and RAM word starts from a
# random value. Three starts must all shift the pattern unchanged.
run() {
  timeout 300 "$BUILD/obj/scan_shift_tb" $plusargs +verilator+rand+reset+2 +verilator+seed+$1 > "$BUILD/run_$1.log" 2>&1
}

if [ "$mode" = bad ]; then
  run 1
  grep -E "^(ERROR|BENCH)" "$BUILD/run_1.log"
  expected=$(awk -F'\t' 'NR == FNR { stated[$1] = $2; next } $2 != stated[$1] { printf "%d %d\n", $1, stated[$1] }' \
             "$BUILD/lengths_stated.tsv" "$BUILD/lengths_run.tsv" | sort -n)
  found=$(sed -n 's/^ERROR chain *\([0-9]*\) shifts as a chain of length \([0-9]*\)$/\1 \2/p' "$BUILD/run_1.log" | sort -n)
  changed=$(grep -c . <<< "$expected")
  if grep -q "^BENCH FAIL $changed of" "$BUILD/run_1.log" && [ -n "$expected" ] && [ "$found" = "$expected" ]; then
    echo "SCAN BAD PASS: the wrong lengths failed, and the real ones were found ($((SECONDS - start)) s)"
    exit 0
  fi
  echo "SCAN BAD FAIL: the wrong lengths were not found as expected"
  exit 1
fi

failures=0
for seed in 1 2 3; do
  run $seed
  status=$?
  if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$BUILD/run_$seed.log"; then
    grep -E "^(ERROR|BENCH|%Error)" "$BUILD/run_$seed.log" | head -20
    echo "scan_shift: start $seed failed (exit $status)"
    failures=$((failures + 1))
  fi
done
grep -E "^RUN" "$BUILD/run_1.log"

if [ "$failures" -ne 0 ]; then
  fail "$failures of 3 starts"
fi
echo "SCAN PASS: $CHAINS chains of $database shift from 3 random starts ($((SECONDS - start)) s)"
