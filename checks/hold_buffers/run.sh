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
rm -f "$CHECK_OUT/cell_area.txt" "$CHECK_OUT/delay_cells.tsv"
for mode in $modes; do
  for corner in SS TT FF; do
    rm -f "$CHECK_OUT/$mode.$corner.tsv" "$CHECK_OUT/$mode.$corner.clocks.txt"
    CHECK_MODE=$mode CHECK_CORNER=$corner openroad_script "$CHECK_OUT/$mode.$corner.log" 3600 \
      checks/hold_buffers/hold_buffers.tcl
    [ -s "$CHECK_OUT/$mode.$corner.tsv" ] || fail "no hold buffers written for $mode $corner"
    [ -s "$CHECK_OUT/$mode.$corner.clocks.txt" ] || fail "no clocked register count written for $mode $corner"
  done
done
[ -s "$CHECK_OUT/cell_area.txt" ] || fail "no cell area written"

# JUDGEMENT
judge "$CHECK_OUT" "$limit" "$CHECK_PARASITICS" "$modes" <<'PY'
import csv, json, re, sys
out, limit, parasitics, modes = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4].split()
corners = ("SS", "TT", "FF")
margins = (0.0, 10.0)
cell_area = float(open(f"{out}/cell_area.txt").read())
if cell_area <= 0:
    print("CHECK FAIL hold_buffers: no standard-cell area")
    sys.exit(1)

def number(text):
    return None if text == "INF" else float(text)

def needed_in(rows, margin):
    # A chain of delay cells is followed from its first cell. Cells are taken
    # out, shortest delay first, while the chain's end keeps the lesser of the
    # margin and its slack before.
    fed = {row["next"] for row in rows.values()}
    needed = set()
    for head in (name for name in rows if name not in fed):
        chain = [head]
        while rows[chain[-1]]["next"] in rows:
            chain.append(rows[chain[-1]]["next"])
        slack = number(rows[chain[-1]]["slack_ps"])
        if slack is None:
            continue
        allowed = max(0.0, slack - min(margin, slack))
        removed = 0.0
        for name in sorted(chain, key=lambda name: float(rows[name]["delay_ps"])):
            delay = float(rows[name]["delay_ps"])
            if removed + delay <= allowed:
                removed += delay
            else:
                needed.add(name)
    return needed

# Every register must see a rising clock edge, or the mode is not fully timed
unclocked = []
for mode in modes:
    for corner in corners:
        head = open(f"{out}/{mode}.{corner}.clocks.txt").readline().split()
        if len(head) != 4 or head[0] != "registers" or head[2] != "without_rising_clock":
            print(f"CHECK FAIL hold_buffers: unparsed clocked register count for {mode} {corner}")
            sys.exit(1)
        if int(head[3]):
            unclocked.append(f"{mode} {corner}: {head[3]} of {head[1]} registers without a rising clock edge")

tables, figures, masters, placed_area, anywhere = {}, [], {}, {}, {margin: set() for margin in margins}
for mode in modes:
    for corner in corners:
        rows = {row["buffer"]: row for row in csv.DictReader(open(f"{out}/{mode}.{corner}.tsv"), delimiter="\t")}
        if not placed_area:
            placed_area = {name: float(row["area_um2"]) for name, row in rows.items()}
            for row in rows.values():
                masters[row["master"]] = masters.get(row["master"], 0) + 1
        elif set(rows) != set(placed_area):
            print(f"CHECK FAIL hold_buffers: {mode} {corner} lists other delay cells than {modes[0]} SS")
            sys.exit(1)
        tables[mode, corner] = rows
        timed = [name for name, row in rows.items() if number(row["slack_ps"]) is not None]
        entry = {"mode": mode, "corner": corner, "placed": len(rows), "placed_area_um2": round(sum(placed_area.values()), 3),
                 "timed": len(timed)}
        for margin in margins:
            needed = needed_in(rows, margin)
            anywhere[margin] |= needed
            area = sum(placed_area[name] for name in needed)
            key = f"needed_{margin:g}ps"
            entry[key] = len(needed)
            entry[key + "_area_um2"] = round(area, 3)
            entry[key + "_share_pct"] = round(100.0 * area / cell_area, 3)
        worst = min((number(rows[name]["slack_ps"]) for name in timed), default=None)
        entry["worst_slack_ps"] = worst
        figures.append(entry)

# Per cell and mode and corner: worst hold slack through it and the slack without it
with open(f"{out}/delay_cells.tsv", "w") as table:
    keys = [(mode, corner) for mode in modes for corner in corners]
    table.write("\t".join(["cell", "master", "area_um2"] + [f"{mode}_{corner}_{field}" for mode, corner in keys
                                                            for field in ("slack_ps", "without_ps")]) + "\n")
    for name in sorted(placed_area, key=lambda name: int(re.sub(r"\D", "", name))):
        row = tables[keys[0]][name]
        values = [name, row["master"], row["area_um2"]]
        for key in keys:
            values += [tables[key][name]["slack_ps"], tables[key][name]["slack_without_ps"]]
        table.write("\t".join(values) + "\n")

total_area = sum(placed_area.values())
print(f"{'mode':8s}{'corner':7s}{'placed':>7s}{'area um2':>10s}{'timed':>7s}{'worst ps':>10s}"
      f"{'need 0ps':>10s}{'area um2':>10s}{'need 10ps':>11s}{'area um2':>10s}")
for entry in figures:
    worst = "-" if entry["worst_slack_ps"] is None else f"{entry['worst_slack_ps']:.2f}"
    print(f"{entry['mode']:8s}{entry['corner']:7s}{entry['placed']:7d}{entry['placed_area_um2']:10.2f}{entry['timed']:7d}{worst:>10s}"
          f"{entry['needed_0ps']:10d}{entry['needed_0ps_area_um2']:10.2f}{entry['needed_10ps']:11d}{entry['needed_10ps_area_um2']:10.2f}")
for margin in margins:
    area = sum(placed_area[name] for name in anywhere[margin])
    print(f"needed in some mode and corner at {margin:g} ps: {len(anywhere[margin])} cells, {area:.2f} um2, "
          f"{100.0 * area / cell_area:.2f} % of cell area")
share = 100.0 * total_area / cell_area
print(f"delay cells by master: {', '.join(f'{master} {count}' for master, count in sorted(masters.items())) or 'none'}")
print(f"all delay cells {total_area:.2f} um2 of {cell_area:.1f} um2 standard cells, {share:.2f} %, limit {limit:g} %")
for line in unclocked:
    print(line)
note = " (placement parasitics)" if parasitics == "placement" else ""
json.dump({"check": "hold_buffers", "pass": share <= limit and not unclocked, "parasitics": parasitics, "cell_area_um2": cell_area,
           "hold_buffer_area_um2": round(total_area, 3), "share_pct": round(share, 3), "limit_pct": limit,
           "masters": masters, "needed": figures, "unclocked": unclocked,
           "needed_anywhere": {f"{margin:g}ps": len(anywhere[margin]) for margin in margins}},
          open(f"{out}/result.json", "w"), indent=1)
if unclocked:
    print(f"CHECK FAIL hold_buffers: registers without a rising clock edge, so the figures are incomplete")
    sys.exit(1)
if share > limit:
    print(f"CHECK FAIL hold_buffers: {total_area:.2f} um2 is {share:.2f} % of cell area, limit {limit:g} %{note}")
    sys.exit(1)
print("CHECK PASS hold_buffers")
PY
