#!/usr/bin/env bash
set -u -o pipefail
CHECK_NAME=gray_bounds
CALLER_DIR=$PWD
cd "$(dirname "$0")/../.." || exit 1
source checks/lib.sh

parse_common "$@"
corner=SS
set -- "${EXTRA_ARGS[@]}"
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "$1 needs a value"
  case "$1" in
    --corner) corner="$2"; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done
need openroad python3 timeout
prepare_parasitics

rm -f "$CHECK_OUT/bounds.tsv"
CHECK_CORNER=$corner openroad_script "$CHECK_OUT/gray_bounds.log" 1800 checks/gray_bounds/gray_bounds.tcl
[ -s "$CHECK_OUT/bounds.tsv" ] || fail "no bounds written"

judge "$CHECK_OUT" "$corner" <<'PY'
import csv, json, sys
out, corner = sys.argv[1], sys.argv[2]
rows, misses, unparsed = [], [], 0
for row in csv.DictReader(open(f"{out}/bounds.tsv"), delimiter="\t"):
    if row.get("slack_ps") is None:
        misses.append(f"{row['pin']}: {row['launch_clock']}")
        unparsed += 1
        continue
    limit = min(float(row["launch_period_ps"]), float(row["capture_period_ps"]))
    bound, slack = float(row["bound_ps"]), float(row["slack_ps"])
    rows.append({**row, "limit_ps": limit})
    print(f"{row['pin']:56s} {row['launch_clock']:>8s} -> {row['capture_clock']:8s} "
          f"delay {float(row['arrival_ps']):6.1f}  bound {bound:6.1f}  limit {limit:6.1f} ps")
    if bound > limit:
        misses.append(f"{row['pin']} is bounded at {bound:.1f} ps, over the {limit:g} ps of the shorter period")
    if slack < 0:
        misses.append(f"{row['pin']} misses its bound by {-slack:.1f} ps")
if len(rows) + unparsed != 16:
    misses.append(f"{len(rows)} pointer bits timed, 16 expected")
json.dump({"check": "gray_bounds", "pass": not misses, "corner": corner, "bits": rows, "misses": misses},
          open(f"{out}/result.json", "w"), indent=1)
if misses:
    print(f"CHECK FAIL gray_bounds: {len(misses)} misses, first: {misses[0]}")
    sys.exit(1)
print("CHECK PASS gray_bounds")
PY
