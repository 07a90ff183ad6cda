#!/usr/bin/env bash
set -u -o pipefail
CHECK_NAME=utilization
CALLER_DIR=$PWD
cd "$(dirname "$0")/../.." || exit 1
source checks/lib.sh

parse_common "$@"
floorplan=build/flow/floorplan.odb
halo=$(sed -n 's/^MACRO_HALO *:\?= *\([0-9.]*\).*/\1/p' flow/flow.mk)
target=54
tolerance=0.5
set -- "${EXTRA_ARGS[@]}"
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "$1 needs a value"
  case "$1" in
    --floorplan) floorplan=$(absolute "$2"); shift 2 ;;
    --halo) halo="$2"; shift 2 ;;
    --target) target="$2"; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done
[ -f "$floorplan" ] || fail "floorplan database $floorplan not found"
[ -n "$halo" ] || fail "no macro halo given or found in flow/flow.mk"
need openroad python3 timeout

rm -f "$CHECK_OUT/areas.tsv"
CHECK_FLOORPLAN=$floorplan CHECK_HALO=$halo openroad_script "$CHECK_OUT/utilization.log" 1800 checks/utilization/utilization.tcl
[ -s "$CHECK_OUT/areas.tsv" ] || fail "no areas written"

judge "$CHECK_OUT" "$target" "$tolerance" "$halo" <<'PY'
import csv, json, sys
out, target, tolerance, halo = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), float(sys.argv[4])
stages = {row["stage"]: {key: float(value) for key, value in row.items() if key != "stage"}
          for row in csv.DictReader(open(f"{out}/areas.tsv"), delimiter="\t")}
start, final = stages["floorplan"], stages["final"]
starting = 100.0 * (start["cell_um2"] + start["macro_um2"]) / start["core_um2"]
free = final["core_um2"] - final["macro_halo_um2"]
cell_utilization = 100.0 * final["cell_um2"] / free
print(f"floorplan: core {start['core_um2']:.1f} um2, cells {start['cell_um2']:.1f} um2, macros {start['macro_um2']:.1f} um2")
print(f"starting utilization {starting:.2f} % (cells and macros over the core), target {target:g} %")
print(f"final: core {final['core_um2']:.1f} um2, macros with {halo:g} um halos {final['macro_halo_um2']:.1f} um2, "
      f"cells {final['cell_um2']:.1f} um2")
print(f"final standard-cell utilization {cell_utilization:.2f} % of the core left by macros and halos")
ok = abs(starting - target) <= tolerance
json.dump({"check": "utilization", "pass": ok, "starting_utilization_pct": round(starting, 2), "target_pct": target,
           "tolerance_pct": tolerance, "final_cell_utilization_pct": round(cell_utilization, 2),
           "halo_um": halo, "areas_um2": stages}, open(f"{out}/result.json", "w"), indent=1)
if not ok:
    print(f"CHECK FAIL utilization: starting utilization {starting:.2f} %, target {target:g} % within {tolerance:g}")
    sys.exit(1)
print("CHECK PASS utilization")
PY
