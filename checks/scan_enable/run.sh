#!/usr/bin/env bash
set -u -o pipefail
CHECK_NAME=scan_enable
CALLER_DIR=$PWD
cd "$(dirname "$0")/../.." || exit 1
source checks/lib.sh

parse_common "$@"
input_max=4000
input_min=1000
set -- "${EXTRA_ARGS[@]}"
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "$1 needs a value"
  case "$1" in
    --input-max) input_max="$2"; shift 2 ;;
    --input-min) input_min="$2"; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done
need openroad python3 timeout
export SCAN_ENABLE_MAX_PS=$input_max SCAN_ENABLE_MIN_PS=$input_min
prepare_parasitics

# CORNERS
for corner in SS TT FF; do
  rm -f "$CHECK_OUT/$corner.tsv"
  CHECK_CORNER=$corner openroad_script "$CHECK_OUT/$corner.log" 3600 checks/scan_enable/scan_enable.tcl
  [ -s "$CHECK_OUT/$corner.tsv" ] || fail "no scan enable endpoints written for $corner"
done

# JUDGEMENT
judge "$CHECK_OUT" "$input_max" "$input_min" <<'PY'
import csv, json, sys
out, input_max, input_min = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
misses, figures = [], {}
for corner in ("SS", "TT", "FF"):
    rows = list(csv.DictReader(open(f"{out}/{corner}.tsv"), delimiter="\t"))
    scan = [row for row in rows if row["cell"].startswith("SDF")]
    gates = [row for row in rows if row["cell"].startswith("ICG")]
    if not scan or not gates:
        misses.append(f"{corner}: {len(scan)} scan flops and {len(gates)} clock gates reached, expected both")
        continue
    try:
        setup = min(rows, key=lambda row: float(row["setup_ps"]))
        hold = min(rows, key=lambda row: float(row["hold_ps"]))
        worst_setup, worst_hold = float(setup["setup_ps"]), float(hold["hold_ps"])
    except ValueError:
        misses.append(f"{corner}: an endpoint has no slack (unconstrained)")
        continue
    figures[corner] = {"scan_flops": len(scan), "clock_gates": len(gates), "setup_ps": round(worst_setup, 3),
                       "setup_pin": setup["pin"], "hold_ps": round(worst_hold, 3), "hold_pin": hold["pin"]}
    print(f"{corner}: {len(scan)} scan flops, {len(gates)} clock gates; setup {worst_setup:.1f} ps at "
          f"{setup['pin']}, hold {worst_hold:.1f} ps at {hold['pin']}")
    if worst_setup < 0:
        misses.append(f"{corner}: setup {worst_setup:.1f} ps at {setup['pin']}")
    if worst_hold < 0:
        misses.append(f"{corner}: hold {worst_hold:.1f} ps at {hold['pin']}")
counts = {(figure["scan_flops"], figure["clock_gates"]) for figure in figures.values()}
if len(counts) > 1:
    misses.append(f"the corners reach different endpoints: {sorted(counts)}")
json.dump({"check": "scan_enable", "pass": not misses, "input_ps": [input_min, input_max], "corners": figures,
           "misses": misses}, open(f"{out}/result.json", "w"), indent=1)
if misses:
    print(f"CHECK FAIL scan_enable: {misses[0]}")
    sys.exit(1)
print("CHECK PASS scan_enable")
PY
