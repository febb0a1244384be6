#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check_vt.sh  SLVT share of the standard cells
# ---------------------------------------------------------------------------
# With --bad the netlist in tests/cases/vt_bad must fail with exactly 7 SLVT
# cells of 20. Its 12 tie, tap, fill, decap and macro instances would bring the
# share under the limit if they were counted.

set -uo pipefail
cd "$(dirname "$0")/.."

LIMIT_PCT=32
mode=normal
design=$FLOW_DIR/6_final.odb
for argument in "$@"; do
  case "$argument" in
    --bad) mode=bad; design=tests/cases/vt_bad/cells.v ;;
    -*)    echo "usage: $0 [--bad] [DATABASE.odb | NETLIST.v]"; exit 2 ;;
    *)     design=$argument ;;
  esac
done

BUILD=${CHECK_BUILD:-build/ownchecks}/vt_$mode
rm -rf "$BUILD"
mkdir -p "$BUILD"

if [ ! -f "$design" ]; then
  echo "VT FAIL: $design does not exist"
  exit 1
fi

# ---------------------------------------------------------------------------
# Instances by master
# ---------------------------------------------------------------------------
# A netlist is linked against the kit's LEF views alone, which give the master
# types that a database holds.
LEF=$FLOW_HOME/platforms/asap7/lef
case "$design" in
  *.odb)
    load="read_db $design"
    ;;
  *.v)
    top=$(awk '$1 == "module" { sub(/[ (;].*/, "", $2); print $2; exit }' "$design")
    load="read_lef $LEF/asap7_tech_1x_201209.lef
foreach flavor {L R SL} { read_lef $LEF/asap7sc7p5t_28_\${flavor}_1x_220121a.lef }
read_lef $LEF/fakeregfile_128x64.lef
read_verilog $design
link_design $top"
    ;;
  *)
    echo "VT FAIL: $design is neither a database (.odb) nor a netlist (.v)"
    exit 1
    ;;
esac

cat > "$BUILD/masters.tcl" <<EOF
$load
set table [open $BUILD/masters.tsv w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [\$inst getMaster]
  puts \$table "[\$master getName]\t[\$master getType]"
}
close \$table
EOF

if ! openroad -no_init -no_splash -exit "$BUILD/masters.tcl" > "$BUILD/openroad.log" 2>&1 \
   || [ ! -s "$BUILD/masters.tsv" ]; then
  grep -E "ERROR|Error" "$BUILD/openroad.log" | head -10
  echo "VT FAIL: no instances read from $design"
  exit 1
fi

# ---------------------------------------------------------------------------
# Count
# ---------------------------------------------------------------------------
# Only plain core cells count. Ties, taps, fill, decap and macros are left
# out, and a core cell without a known Vt suffix fails the check.
awk -F'\t' -v limit="$LIMIT_PCT" -v design="$design" '
  $2 == "BLOCK"                     { ignored["macro"]++; next }
  $2 ~ /^CORE_TIE(HIGH|LOW)$/       { ignored["tie"]++; next }
  $2 == "CORE_WELLTAP"              { ignored["tap"]++; next }
  $2 == "CORE_SPACER"               { ignored["fill and decap"]++; next }
  $2 == "CORE_ANTENNACELL"          { ignored["antenna"]++; next }
  $2 != "CORE"                      { unknown[$1 " (" $2 ")"]++; next }
  $1 ~ /_ASAP7_75t_SL$/             { count["SLVT"]++; next }
  $1 ~ /_ASAP7_75t_L$/              { count["LVT"]++; next }
  $1 ~ /_ASAP7_75t_R$/              { count["RVT"]++; next }
                                    { unknown[$1]++ }
  END {
    total = count["SLVT"] + count["LVT"] + count["RVT"]
    printf "check_vt: %s\n\n", design
    printf "%-6s %8s %7s\n", "Vt", "cells", "share"
    split("SLVT LVT RVT", flavors, " ")
    for (i = 1; i <= 3; i++)
      printf "%-6s %8d %6.1f%%\n", flavors[i], count[flavors[i]], total ? 100 * count[flavors[i]] / total : 0
    printf "%-6s %8d\n\n", "total", total
    split("tie|tap|fill and decap|antenna|macro", kinds, "|")
    for (i = 1; i <= 5; i++)
      if (kinds[i] in ignored)
        printf "ignored %-15s %6d\n", kinds[i], ignored[kinds[i]]
    failed = 0
    for (name in unknown) {
      printf "ERROR %d instances of %s have no known Vt\n", unknown[name], name
      failed = 1
    }
    if (total == 0) {
      print "VT FAIL: no standard cells counted"
      exit 1
    }
    share = 100 * count["SLVT"] / total
    if (100 * count["SLVT"] > limit * total) {
      printf "VT FAIL: SLVT %d of %d cells (%.1f%%), over %d%%\n", count["SLVT"], total, share, limit
      exit 1
    }
    if (failed) {
      print "VT FAIL: unclassified cells"
      exit 1
    }
    printf "VT PASS: SLVT %d of %d cells (%.1f%%), at most %d%%\n", count["SLVT"], total, share, limit
  }
' "$BUILD/masters.tsv" | tee "$BUILD/report.txt"
result=$?

# ---------------------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------------------
if [ "$mode" = bad ]; then
  if [ "$result" -ne 0 ] && grep -q "^VT FAIL: SLVT 7 of 20 cells" "$BUILD/report.txt"; then
    echo "VT BAD PASS: the netlist over the SLVT limit was rejected"
    exit 0
  fi
  echo "VT BAD FAIL: the netlist over the SLVT limit was not rejected as expected"
  exit 1
fi
exit "$result"
