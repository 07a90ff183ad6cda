#!/usr/bin/env bash
set -u -o pipefail
CHECK_NAME=hold_buffers
CALLER_DIR=$PWD
cd "$(dirname "$0")/../.." || exit 1
source checks/lib.sh

parse_common "$@"
limit=10
modes="func shift"
set -- "${EXTRA_ARGS[@]}"
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "$1 needs a value"
  case "$1" in
    --limit) limit="$2"; shift 2 ;;
    --modes) modes="$2"; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done
need openroad python3 timeout
for mode in $modes; do
  [ -f "constraints/$mode.sdc" ] || fail "no constraints for mode $mode"
done
prepare_parasitics

# MODES AND CORNERS
rm -f "$CHECK_OUT/cell_area.txt"
for mode in $modes; do
  for corner in SS TT FF; do
    rm -f "$CHECK_OUT/$mode.$corner.tsv"
    CHECK_MODE=$mode CHECK_CORNER=$corner openroad_script "$CHECK_OUT/$mode.$corner.log" 3600 \
      checks/hold_buffers/hold_buffers.tcl
    [ -s "$CHECK_OUT/$mode.$corner.tsv" ] || fail "no hold buffers written for $mode $corner"
  done
done
[ -s "$CHECK_OUT/cell_area.txt" ] || fail "no cell area written"

# JUDGEMENT
judge "$CHECK_OUT" "$limit" "$CHECK_PARASITICS" "$modes" <<'PY'
import csv, json, sys
out, limit, parasitics, modes = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4].split()
cell_area = float(open(f"{out}/cell_area.txt").read())
if cell_area <= 0:
    print("CHECK FAIL hold_buffers: no standard-cell area")
    sys.exit(1)

def needed_in(rows):
    # A chain of hold buffers is followed from its first buffer. Buffers are taken
    # out, shortest delay first, while the slack at the chain's end stays positive.
    fed = {row["next"] for row in rows.values()}
    needed = set()
    for head in (name for name in rows if name not in fed):
        chain = [head]
        while rows[chain[-1]]["next"] in rows:
            chain.append(rows[chain[-1]]["next"])
        slack = float(rows[chain[-1]]["slack_ps"])
        removed = 0.0
        for name in sorted(chain, key=lambda name: float(rows[name]["delay_ps"])):
            delay = float(rows[name]["delay_ps"])
            if removed + delay <= slack:
                removed += delay
            else:
                needed.add(name)
    return needed

figures, total_area, masters = [], None, {}
for mode in modes:
    for corner in ("SS", "TT", "FF"):
        rows = {row["buffer"]: row for row in csv.DictReader(open(f"{out}/{mode}.{corner}.tsv"), delimiter="\t")}
        area = {name: float(row["area_um2"]) for name, row in rows.items()}
        if total_area is None:
            total_area = sum(area.values())
            for row in rows.values():
                masters[row["master"]] = masters.get(row["master"], 0) + 1
        needed = needed_in(rows)
        needed_area = sum(area[name] for name in needed)
        figures.append({"mode": mode, "corner": corner, "buffers": len(needed), "area_um2": round(needed_area, 3),
                        "share_pct": round(100.0 * needed_area / cell_area, 3)})
        print(f"{mode:7s} {corner}: {len(needed):5d} of {len(rows)} hold buffers needed, {needed_area:8.2f} um2, "
              f"{100.0 * needed_area / cell_area:.2f} % of cell area")
share = 100.0 * total_area / cell_area
print(f"hold buffers by cell: {', '.join(f'{master} {count}' for master, count in sorted(masters.items())) or 'none'}")
print(f"all hold buffers {total_area:.2f} um2 of {cell_area:.1f} um2 standard cells, {share:.2f} %, limit {limit:g} %")
note = " (placement parasitics)" if parasitics == "placement" else ""
json.dump({"check": "hold_buffers", "pass": share <= limit, "parasitics": parasitics, "cell_area_um2": cell_area,
           "hold_buffer_area_um2": round(total_area, 3), "share_pct": round(share, 3), "limit_pct": limit,
           "masters": masters, "needed": figures}, open(f"{out}/result.json", "w"), indent=1)
if share > limit:
    print(f"CHECK FAIL hold_buffers: {total_area:.2f} um2 is {share:.2f} % of cell area, limit {limit:g} %{note}")
    sys.exit(1)
print("CHECK PASS hold_buffers")
PY
