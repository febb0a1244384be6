#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# delivered_sdc_slack.sh  Sign-off slack with the delivered SDC
# ---------------------------------------------------------------------------
# The sign-off slack check runs on a copy of the project whose modes read the
# delivered SDC of the corner being timed in place of constraints/*.sdc. Every
# slack item must equal that of the project's own sign-off run
# ($SIGNOFF_DIR/report.json). With --bad the delivered SDCs are first edited
# as tests/cases/sdc_slack_bad.sed says, and the comparison must fail on
# exactly the items that the edit moves.

set -uo pipefail
cd "$(dirname "$0")/.."

mode=normal
views=$FLOW_DIR/views
for argument in "$@"; do
  case "$argument" in
    --bad) mode=bad ;;
    -*)    echo "usage: $0 [--bad] [VIEWS_FOLDER]"; exit 2 ;;
    *)     views=$argument ;;
  esac
done

root=$PWD
build=$(readlink -f build)
report=$SIGNOFF_DIR/report.json
work=${CHECK_BUILD:-build/ownchecks}/delivered_sdc_$mode
rm -rf "$work"
mkdir -p "$work"
log=$work/compare.log

fail() { echo "DELIVERED SDC FAIL: $*" | tee -a "$log"; exit 1; }

[ -f "$report" ] || fail "$report does not exist: run make signoff first"
for mode_name in func shift; do
  for corner in slow typical fast; do
    [ -f "$views/render_engine_${mode_name}_${corner}.sdc" ] \
      || fail "$views/render_engine_${mode_name}_${corner}.sdc does not exist"
  done
done

# Project copy
# The copy lives outside build/, because sign-off copies the build folder and
# the copy links back to it.
project=$(mktemp -d "${TMPDIR:-/tmp}/render_engine_sdc_$mode.XXXXXX")
trap 'rm -rf "$project"' EXIT
git ls-files -z | rsync -a --from0 --files-from=- . "$project/"
ln -s "$build" "$project/build"
mkdir -p "$project/delivered"
cp "$views"/render_engine_func_*.sdc "$views"/render_engine_shift_*.sdc "$project/delivered/"
if [ "$mode" = bad ]; then
  sed -i -f tests/cases/sdc_slack_bad.sed "$project"/delivered/render_engine_func_slow.sdc
  cmp -s "$views/render_engine_func_slow.sdc" "$project/delivered/render_engine_func_slow.sdc" \
    && fail "tests/cases/sdc_slack_bad.sed changed nothing"
fi

# Corner switch
# Sign-off sets SIGNOFF_ROLE to slow, typical or fast in each timing session.
# The delivered SDCs cannot enable the timer's preset and clear arcs, which the
# reset bound in func follows, so the chip sets them as constraints/func.sdc does.
for mode_name in func shift; do
  echo "read_sdc $project/delivered/render_engine_${mode_name}_\$::env(SIGNOFF_ROLE).sdc" \
    > "$project/delivered/${mode_name}_by_corner.sdc"
done
sed -i '1i set ::sta_preset_clear_arcs_enabled 1' "$project/delivered/func_by_corner.sdc"
toml=$project/$SIGNOFF_CONFIG
sed -i -e 's#^sdc  = \["constraints/func.sdc"\]#sdc  = ["delivered/func_by_corner.sdc"]#' \
       -e 's#^sdc  = \["constraints/shift.sdc"\]#sdc  = ["delivered/shift_by_corner.sdc"]#' "$toml"
[ "$(grep -c '_by_corner.sdc' "$toml")" -eq 2 ] || fail "the modes' SDC lines of $toml were not found"

# Slack check
( cd "$project" && signoff run "$SIGNOFF_CONFIG" --only slack -j "${THREADS:-4}" \
    --out "$project/out" ) > "$work/signoff.log" 2>&1
cp "$project/out/report.json" "$work/report.json" 2>/dev/null \
  || fail "the slack run wrote no report (see $work/signoff.log)"

# Comparison
python3 - "$report" "$work/report.json" "$mode" <<'EOF' | tee -a "$log"
import json, re, sys

project_report, delivered_report, mode = sys.argv[1:4]
number = re.compile(r"^(-?[0-9.]+(?:e-?[0-9]+)?) ns")

def slack(path):
    checks = json.load(open(path))["checks"]
    if "slack" not in checks:
        print(f"DELIVERED SDC FAIL: {path} has no slack check")
        sys.exit(1)
    items = {}
    for item in checks["slack"]["items"]:
        found = number.match(item["text"])
        if not found:
            print(f"DELIVERED SDC FAIL: unparsed item {item['name']}: {item['text']}")
            sys.exit(1)
        items[item["name"]] = float(found.group(1))
    return items

project, delivered = slack(project_report), slack(delivered_report)
differing = []
for name, value in project.items():
    if name not in delivered:
        print(f"FAIL  {name}  missing in the delivered SDC's run")
        differing.append(name)
    elif abs(delivered[name] - value) > 5e-7:
        print(f"FAIL  {name}  project {value:.6f} ns, delivered {delivered[name]:.6f} ns")
        differing.append(name)
    else:
        print(f"pass  {name}  {value:.6f} ns")
for name in delivered.keys() - project.keys():
    print(f"FAIL  {name}  only in the delivered SDC's run")
    differing.append(name)

if mode == "bad":
    # The edit removes both clocks' hold uncertainty at the slow corner only,
    # which moves the register and output hold items of func at SS.
    expected = {"hold/func/SS", "output_hold/func/SS"}
    if set(differing) == expected:
        print(f"DELIVERED SDC BAD PASS: the comparison fails on {', '.join(sorted(expected))} alone")
        sys.exit(0)
    print(f"DELIVERED SDC BAD FAIL: differing items {sorted(differing)}, expected {sorted(expected)}")
    sys.exit(1)
if differing:
    print(f"DELIVERED SDC FAIL: {len(differing)} of {len(project)} slack items differ")
    sys.exit(1)
print(f"DELIVERED SDC PASS: {len(project)} of {len(project)} slack items equal")
EOF
exit "${PIPESTATUS[0]}"
