#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_shift.sh  Scan shift simulation through every chain of a database
# ---------------------------------------------------------------------------
# The chain file is the delivered one, by default $FLOW_DIR/views/
# render_engine.chains. With --bad the chain lengths are changed as
# tests/cases/scan_bad/length_changes.tsv says, and the run must fail on
# exactly those chains and find their real lengths. With --bad-order two flops
# are swapped as order_swaps.tsv says, and the run must find both at their real
# positions. With --bad-clock the clocks of clock_changes.tsv are stated, and
# the run must find every flop of those chains on its real clock.

set -uo pipefail
cd "$(dirname "$0")/.."

mode=normal
database=$FLOW_DIR/6_final.odb
chain_file=$FLOW_DIR/views/render_engine.chains
positional=0
for argument in "$@"; do
  case "$argument" in
    --bad)       mode=bad ;;
    --bad-order) mode=bad_order ;;
    --bad-clock) mode=bad_clock ;;
    -*)          echo "usage: $0 [--bad | --bad-order | --bad-clock] [DATABASE [CHAIN_FILE]]"; exit 2 ;;
    *)
      case $positional in
        0) database=$argument ;;
        1) chain_file=$argument ;;
        *) echo "usage: $0 [--bad | --bad-order | --bad-clock] [DATABASE [CHAIN_FILE]]"; exit 2 ;;
      esac
      positional=$((positional + 1))
      ;;
  esac
done

BUILD=${CHECK_BUILD:-build/ownchecks}/scan
CASES=tests/cases/scan_bad
LIBRARY=$FLOW_HOME/platforms/asap7/lib/NLDM
CLOCK_GATE_MODEL=tests/models/ICGx1_ASAP7_75t_R.sv
RAM_MODEL=tb/models/fakeregfile_128x64.sv
BENCH=tests/scan/scan_shift_tb.sv
CHAINS=16
THREADS=${THREADS:-8}
start=$SECONDS

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

mkdir -p "$BUILD"
rm -f "$BUILD"/run_*.log "$BUILD"/lengths_*.tsv "$BUILD"/*_run.tsv "$BUILD"/positions.txt

for file in "$database" "$chain_file"; do
  [ -f "$file" ] || fail "$file does not exist"
done

# ---------------------------------------------------------------------------
# Chain file
# ---------------------------------------------------------------------------
# Every line other than comments must parse, the chains must be numbered 0 to
# 15 once each, and each must list its flops at positions 0 to length - 1. The
# simulation then checks each chain's length and each flop's position and
# parity, and the netlist step each flop's clock.
awk -v chains="$CHAINS" -v chain_table="$BUILD/chains.tsv" -v flop_table="$BUILD/flops.tsv" '
  function bad(message) {
    printf "line %d: %s: %s\n", FNR, message, $0
    failed = 1
  }
  BEGIN { printf "" > chain_table; printf "" > flop_table }
  /^#/ || NF == 0 { next }
  !open && $1 == "design" && NF == 2 && $2 == "render_engine" { next }
  !open && $1 == "chains" && NF == 2 { if ($2 != chains) bad("not " chains " chains"); next }
  !open && $1 == "flops" && NF == 2 && $2 ~ /^[1-9][0-9]*$/ { stated_flops = $2; next }
  !open && $0 ~ /^shift +scan_en 1 test_mode 1$/ { next }
  !open && $1 == "chain" && NF == 2 && $2 ~ /^[0-9]+$/ && $2 < chains && !($2 in seen) {
    chain = $2; seen[chain] = 1; open = 1; count = 0; parity = ""
    delete field
    next
  }
  open && $1 ~ /^(clock|scan_in|scan_out|length|inversion)$/ && NF == 2 && !($1 in field) && count == 0 {
    field[$1] = $2
    next
  }
  open && $1 == "flop" && NF == 6 && $2 == count && $3 ~ /^SDFH/ && $4 == "inverted" && $5 ~ /^[01]$/ {
    print chain "\t" $2 "\t" $6 "\t" $5 > flop_table
    parity = $5
    count++
    total++
    next
  }
  open && $1 == "end" && NF == 2 && $2 == chain {
    open = 0
    if (field["clock"] !~ /^(clk|reg_clk)$/ || field["scan_in"] != "scan_in[" chain "]" ||
        field["scan_out"] != "scan_out[" chain "]" || field["length"] != count || count == 0 ||
        field["inversion"] != parity) {
      bad("chain " chain " is incomplete or does not match its flops")
      next
    }
    print chain "\t" field["clock"] "\t" count > chain_table
    next
  }
  { bad("unparsed") }
  END {
    if (open) { printf "chain %d has no end\n", chain; failed = 1 }
    for (i = 0; i < chains; i++)
      if (!(i in seen)) { printf "chain %d missing\n", i; failed = 1 }
    if (total != stated_flops) { printf "%d flops listed, %d stated\n", total, stated_flops; failed = 1 }
    exit failed
  }
' "$chain_file" > "$BUILD/chain_file.log" || { head -20 "$BUILD/chain_file.log"; fail "$chain_file does not parse"; }

cp "$BUILD/chains.tsv" "$BUILD/chains_run.tsv"
cp "$BUILD/flops.tsv" "$BUILD/flops_run.tsv"

# Two flops trade places, each given by chain and position.
if [ "$mode" = bad_order ]; then
  awk -F'\t' '
    NR == FNR {
      if ($0 ~ /^#/ || $1 == "chain") next
      if (NF != 4 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ || $3 !~ /^[0-9]+$/ || $4 !~ /^[0-9]+$/) { print "unparsed swap: " $0; exit 1 }
      partner[$1 "\t" $2] = $3 "\t" $4
      partner[$3 "\t" $4] = $1 "\t" $2
      next
    }
    { name[$1 "\t" $2] = $3; line[FNR] = $0 }
    END {
      for (key in partner) if (!(key in name)) { print "no flop at " key; exit 1 }
      for (i = 1; i in line; i++) {
        split(line[i], f, "\t")
        key = f[1] "\t" f[2]
        print key "\t" (key in partner ? name[partner[key]] : f[3]) "\t" f[4]
      }
    }
  ' "$CASES/order_swaps.tsv" "$BUILD/flops.tsv" > "$BUILD/flops_run.tsv" || fail "$CASES/order_swaps.tsv does not apply"
fi

# A chain is stated on another clock.
if [ "$mode" = bad_clock ]; then
  awk -F'\t' '
    NR == FNR {
      if ($0 ~ /^#/ || $1 == "chain") next
      if (NF != 2 || $1 !~ /^[0-9]+$/ || $2 !~ /^(clk|reg_clk)$/) { print "unparsed change: " $0; exit 1 }
      change[$1] = $2
      next
    }
    { print $1 "\t" ($1 in change ? change[$1] : $2) "\t" $3 }
  ' "$CASES/clock_changes.tsv" "$BUILD/chains.tsv" > "$BUILD/chains_run.tsv" || fail "$CASES/clock_changes.tsv does not apply"
fi

cut -f1,3 "$BUILD/chains.tsv" > "$BUILD/lengths_stated.tsv"
if [ "$mode" = bad ]; then
  awk -F'\t' '
    NR == FNR {
      if ($0 ~ /^#/ || $1 == "chain") next
      if (NF != 2 || $1 !~ /^[0-9]+$/ || $2 !~ /^[+-][0-9]+$/) { print "unparsed change: " $0; exit 1 }
      change[$1] = $2
      next
    }
    { print $1 "\t" $2 + change[$1] }
  ' "$CASES/length_changes.tsv" "$BUILD/lengths_stated.tsv" > "$BUILD/lengths_run.tsv" || fail "$CASES/length_changes.tsv does not parse"
else
  cp "$BUILD/lengths_stated.tsv" "$BUILD/lengths_run.tsv"
fi
plusargs=$(awk -F'\t' '{ printf "+length%d=%d ", $1, $2 }' "$BUILD/lengths_run.tsv")

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
# Every flop of the chain file must be a scan flop of the database, listed
# once, and the chains together must hold every scan flop. Each flop's clock
# pin must reach the clock port that its chain states, through the tree's
# buffers and the clock gates, without inversion. Taps, fill and decap have
# no function and stay out of the netlist. An instance that has the name of a
# net, which Verilog does not allow, is renamed in memory before the netlist
# is written.
cat > "$BUILD/netlist.tcl" <<'EOF'
set build $::env(SCAN_BUILD)
read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

proc plain {name} {
  regsub -all {\\(.)} $name {\1}
}

proc clock_root {inst} {
  set net    [[$inst findITerm CLK] getNet]
  set parity 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      set root [[lindex [$net getBTerms] 0] getName]
      return [expr {$parity ? "$root inverted" : $root}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
      if {$kind eq "INV"} { set parity [expr {!$parity}] }
      set net [[$driver findITerm A] getNet]
    } else {
      return "the output of $master"
    }
  }
  return "no port"
}

# Scan flops of the database
set scan [dict create]
set physical {}
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    dict set scan [plain [$inst getName]] $inst
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict set physical [$master getName] 1
    continue
  }
  dict incr masters [$master getName]
}

# Chains, flops and clocks of the chain file
set clocks [dict create]
set table [open $build/chains_run.tsv]
while {[gets $table line] >= 0} {
  lassign [split $line \t] chain clock length
  dict set clocks $chain $clock
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    if {[$block findBTerm $port] eq "NULL"} { error "chain $chain: no port $port in the database" }
  }
}
close $table

set listed [dict create]
set faults 0
set table [open $build/flops_run.tsv]
while {[gets $table line] >= 0} {
  lassign [split $line \t] chain position name parity
  if {![dict exists $scan $name]} {
    error "chain $chain position $position: $name is not a scan flop of the database"
  }
  if {[dict exists $listed $name]} {
    error "chain $chain position $position: $name is listed twice"
  }
  dict set listed $name 1
  set root [clock_root [dict get $scan $name]]
  if {$root ne [dict get $clocks $chain]} {
    puts "scan_shift: clock of chain $chain position $position $name is $root, not [dict get $clocks $chain]"
    incr faults
  }
}
close $table
if {[dict size $listed] != [dict size $scan]} {
  error "the database has [dict size $scan] scan flops and the chains hold [dict size $listed]"
}
if {$faults > 0} {
  error "$faults flops are not on the clock of their chain"
}
puts "scan_shift: [dict size $scan] scan flops in [dict size $clocks] chains, each on its chain's clock"

# The bench reads every scan flop's QN by a hierarchical name, in the order
# of the flops' names, so the simulator depends on the database alone.
set names   [lsort [dict keys $scan]]
set include [open $build/scan_flops.svh w]
set index   [open $build/flop_index.tsv w]
puts $include "// Generated by scripts/scan_shift.sh from $::env(SCAN_DATABASE)"
puts $include "localparam int FLOPS = [llength $names];"
puts $include "logic scan_state \[FLOPS\];"
set number 0
foreach name $names {
  set net [[[dict get $scan $name] findITerm QN] getNet]
  set ports [$net getBTerms]
  set signal [expr {[llength $ports] > 0 ? [[lindex $ports 0] getName] : [plain [$net getName]]}]
  puts $include "assign scan_state\[$number\] = dut.\\$signal ;"
  puts $index "$number\t$name"
  incr number
}
close $include
close $index

set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename "${name}_cell"
    incr renamed
  }
}
puts "scan_shift: $renamed instances renamed apart from nets"

set list [open $build/masters.txt w]
puts $list [join [lsort [dict keys $masters]] \n]
close $list
write_verilog -remove_cells [dict keys $physical] $build/render_engine.v
EOF

rm -f "$BUILD/render_engine.v" "$BUILD/scan_flops.svh"
SCAN_BUILD=$BUILD SCAN_DATABASE=$database \
  openroad -no_init -no_splash -threads "$THREADS" -exit "$BUILD/netlist.tcl" > "$BUILD/netlist.log" 2>&1
grep "^scan_shift: clock" "$BUILD/netlist.log" | head -5

if [ "$mode" = bad_clock ]; then
  paste "$BUILD/chains.tsv" "$BUILD/chains_run.tsv" | awk -F'\t' '$2 != $5 { print $1 }' > "$BUILD/changed_chains.txt"
  expected=$(awk -F'\t' 'NR == FNR { changed[$1] = 1; next } $1 in changed { total += $3 } END { print total + 0 }' \
             "$BUILD/changed_chains.txt" "$BUILD/chains.tsv")
  found=$(grep -c "^scan_shift: clock of chain" "$BUILD/netlist.log")
  outside=$(awk 'NR == FNR { changed[$1] = 1; next } /^scan_shift: clock of chain/ && !($5 in changed) { n++ } END { print n + 0 }' \
            "$BUILD/changed_chains.txt" "$BUILD/netlist.log")
  if [ "$expected" -gt 0 ] && [ "$found" -eq "$expected" ] && [ "$outside" -eq 0 ] &&
     grep -q "$expected flops are not on the clock of their chain" "$BUILD/netlist.log"; then
    echo "SCAN BAD PASS: the $expected flops of the changed chains were found on their real clock ($((SECONDS - start)) s)"
    exit 0
  fi
  echo "SCAN BAD FAIL: $found flops reported off their chain's clock, $expected expected, $outside in unchanged chains"
  exit 1
fi

if ! grep -q "^scan_shift: .* renamed" "$BUILD/netlist.log" || [ ! -s "$BUILD/render_engine.v" ] || [ ! -s "$BUILD/scan_flops.svh" ]; then
  grep -E "ERROR|Error|error" "$BUILD/netlist.log" | head -10
  fail "no netlist written from $database"
fi
grep "^scan_shift:" "$BUILD/netlist.log"

# Flop positions for the bench, by the index of scan_flops.svh
awk -F'\t' '
  NR == FNR { index_of[$2] = $1; next }
  { print index_of[$3], $1, $2, $4 }
' "$BUILD/flop_index.tsv" "$BUILD/flops_run.tsv" > "$BUILD/positions.txt"

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
# Cells come from the kit's Liberty, whose functions need no UDP. Yosys leaves
# out the clock gate, which has the project's own model. Each scan flop of the
# netlist must invert from SI to QN with SE high and from D to QN with SE low,
# which is what the chain file states.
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
# The build is kept while its sources and this script are unchanged, so the
# bad chain files run on the simulator of the good one.
SOURCES=("$BUILD/cells.v" "$CLOCK_GATE_MODEL" "$RAM_MODEL" "$BUILD/render_engine.v" "$BENCH")
sha256sum "${SOURCES[@]}" "$BUILD/scan_flops.svh" scripts/scan_shift.sh > "$BUILD/sources.new"
if cmp -s "$BUILD/sources.new" "$BUILD/sources.sha256" && [ -x "$BUILD/obj/scan_shift_tb" ]; then
  echo "scan_shift: simulator unchanged"
else
  rm -rf "$BUILD/obj" "$BUILD/sources.sha256"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --x-assign unique --x-initial unique -fno-dfg -j "$THREADS" -I"$BUILD" \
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
  timeout 300 "$BUILD/obj/scan_shift_tb" $plusargs +positions="$BUILD/positions.txt" \
    +verilator+rand+reset+2 +verilator+seed+$1 > "$BUILD/run_$1.log" 2>&1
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

# Each swapped flop must be reported out of place, and found at the position
# where the chain file had it before the swap.
if [ "$mode" = bad_order ]; then
  run 1
  grep -E "^(ERROR|BENCH)" "$BUILD/run_1.log"
  expected=$(paste "$BUILD/flops.tsv" "$BUILD/flops_run.tsv" | awk -F'\t' -v OFS='\t' '$3 != $7 { print $7, $6 }' |
             awk -F'\t' 'NR == FNR { real[$3] = $2; next } { print $1, $2, real[$1] }' "$BUILD/flops.tsv" - | sort)
  found=$(awk -F'\t' '
    NR == FNR { name[$1] = $2; next }
    /^ERROR flop [0-9]+ chain/ { stated[$3] = $7; sub(/:$/, "", stated[$3]) }
    /^ERROR flop [0-9]+ is at position/ { print name[$3], stated[$3], $7 }
  ' "$BUILD/flop_index.tsv" FS=' ' "$BUILD/run_1.log" | sort)
  swapped=$(grep -c . <<< "$expected")
  if [ -n "$expected" ] && [ "$found" = "$expected" ] &&
     grep -q "^BENCH FAIL 0 of $CHAINS chains, $swapped of [0-9]* flops out of place" "$BUILD/run_1.log"; then
    echo "SCAN BAD PASS: the $swapped swapped flops were found out of place, at their real positions ($((SECONDS - start)) s)"
    exit 0
  fi
  echo "SCAN BAD FAIL: the swapped flops were not found as expected"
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
