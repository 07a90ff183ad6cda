#!/usr/bin/env bash
set -u -o pipefail
CHECK_NAME=clock_tree
CALLER_DIR=$PWD
cd "$(dirname "$0")/../.." || exit 1
source checks/lib.sh

parse_common "$@"
skew_limit=80
insertion_limit=350
CHECK_CONSTRAINTS=constraints
set -- "${EXTRA_ARGS[@]}"
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "$1 needs a value"
  case "$1" in
    --skew-limit) skew_limit="$2"; shift 2 ;;
    --insertion-limit) insertion_limit="$2"; shift 2 ;;
    --constraints) CHECK_CONSTRAINTS=$(absolute "$2"); shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done
need openroad python3 timeout
modes="func shift capture"
for mode in $modes; do
  [ -f "$CHECK_CONSTRAINTS/$mode.sdc" ] || fail "no constraints $CHECK_CONSTRAINTS/$mode.sdc"
done
export CHECK_CONSTRAINTS
prepare_parasitics

# MODES AND CORNERS
# One session for each, because a session holding several would mix them.
for mode in $modes; do
  for corner in SS TT FF; do
    rm -f "$CHECK_OUT/$mode.$corner.tsv"
    CHECK_MODE=$mode CHECK_CORNER=$corner openroad_script "$CHECK_OUT/$mode.$corner.log" 3600 \
      checks/clock_tree/clock_tree.tcl
    [ -s "$CHECK_OUT/$mode.$corner.tsv" ] || fail "no arrivals written for $mode $corner"
  done
done

# JUDGEMENT
judge "$CHECK_OUT" "$skew_limit" "$insertion_limit" "$CHECK_PARASITICS" <<'EOF'
import csv, json, sys
out, skew_limit, insertion_limit, parasitics = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
domains = {"func": ["clk_core", "rx_clk_a", "rx_clk_b", "pclk"], "shift": ["scan_clk"], "capture": ["scan_clk"]}
rows, misses, sinks = [], [], []
for mode in domains:
    for corner in ["SS", "TT", "FF"]:
        found, unclocked, total = {}, 0, None
        for row in csv.reader(open(f"{out}/{mode}.{corner}.tsv"), delimiter="\t"):
            if row[0] == "mode":
                continue
            if row[2] == "unclocked":
                unclocked += 1
                misses.append(f"{mode} {corner}: sink {row[3]} has no single clock")
            elif row[2] == "all":
                total, macro_total = int(row[3]), int(row[4])
            else:
                found[row[2]] = row
        for domain in domains[mode]:
            if domain not in found:
                misses.append(f"{mode} {corner} {domain}: no sinks found")
                continue
            _, _, _, count, macros, low, high, low_pin, high_pin, port = found[domain]
            skew = float(high) - float(low)
            insertion = float(high) - float(port)
            rows.append({"mode": mode, "corner": corner, "domain": domain, "sinks": int(count), "macro_sinks": int(macros),
                         "skew_ps": round(skew, 1), "insertion_ps": round(insertion, 1), "latest_ps": float(high),
                         "port_ps": float(port), "earliest_ps": float(low),
                         "earliest_pin": low_pin, "latest_pin": high_pin})
            print(f"{mode:7s} {corner} {domain:9s} {int(count):6d} sinks ({int(macros)} macro)  skew {skew:7.1f} ps  "
                  f"insertion {insertion:7.1f} ps (port at {float(port):.1f})  earliest {low_pin}  latest {high_pin}")
            if skew > skew_limit:
                misses.append(f"{mode} {corner} {domain} skew {skew:.1f} ps over {skew_limit:g}")
            if insertion > insertion_limit:
                misses.append(f"{mode} {corner} {domain} insertion {insertion:.1f} ps over {insertion_limit:g}")
        extra = sorted(set(found) - set(domains[mode]))
        if extra:
            misses.append(f"{mode} {corner}: sinks on unexpected clocks {', '.join(extra)}")
        if total is None:
            misses.append(f"{mode} {corner}: no sink count")
            continue
        clocked = sum(int(found[domain][3]) for domain in domains[mode] if domain in found)
        sinks.append({"mode": mode, "corner": corner, "sinks": total, "macro_sinks": macro_total,
                      "on_mode_clocks": clocked, "unclocked": unclocked})
        print(f"{mode:7s} {corner} {clocked} of {total} sinks ({macro_total} macro) on {' '.join(domains[mode])}, "
              f"{unclocked} without a single clock")

# Every mode and corner must take the same register and macro clock pins.
for entry in sinks[1:]:
    if entry["sinks"] != sinks[0]["sinks"]:
        misses.append(f"{entry['mode']} {entry['corner']}: {entry['sinks']} sinks, "
                      f"{sinks[0]['mode']} {sinks[0]['corner']} has {sinks[0]['sinks']}")

worst = {}
for mode in domains:
    mode_rows = [row for row in rows if row["mode"] == mode]
    if mode_rows:
        worst[mode] = {"skew_ps": max(row["skew_ps"] for row in mode_rows),
                       "insertion_ps": max(row["insertion_ps"] for row in mode_rows)}
        print(f"{mode:7s} worst skew {worst[mode]['skew_ps']} ps, worst insertion {worst[mode]['insertion_ps']} ps")
worst_skew = max((row["skew_ps"] for row in rows), default=None)
worst_insertion = max((row["insertion_ps"] for row in rows), default=None)
result = {"check": "clock_tree", "pass": not misses, "parasitics": parasitics,
          "skew_limit_ps": skew_limit, "insertion_limit_ps": insertion_limit,
          "worst_skew_ps": worst_skew, "worst_insertion_ps": worst_insertion, "worst_by_mode": worst,
          "sinks": sinks, "domains": rows, "misses": misses}
json.dump(result, open(f"{out}/result.json", "w"), indent=1)
note = " (placement parasitics)" if parasitics == "placement" else ""
for miss in misses[:20]:
    print(f"miss: {miss}")
if len(misses) > 20:
    print(f"{len(misses) - 20} more misses in {out}/result.json")
if misses:
    print(f"CHECK FAIL clock_tree: {len(misses)} misses, first: {misses[0]}{note}")
    sys.exit(1)
print(f"worst skew {worst_skew} ps, worst insertion {worst_insertion} ps{note}")
print("CHECK PASS clock_tree")
EOF
