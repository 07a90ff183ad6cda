#!/usr/bin/env bash
set -u -o pipefail
CHECK_NAME=clock_tree
CALLER_DIR=$PWD
cd "$(dirname "$0")/../.." || exit 1
source checks/lib.sh

parse_common "$@"
skew_limit=80
insertion_limit=350
set -- "${EXTRA_ARGS[@]}"
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "$1 needs a value"
  case "$1" in
    --skew-limit) skew_limit="$2"; shift 2 ;;
    --insertion-limit) insertion_limit="$2"; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done
need openroad python3 timeout
prepare_parasitics

# CORNERS
for corner in SS TT FF; do
  rm -f "$CHECK_OUT/$corner.tsv"
  CHECK_CORNER=$corner openroad_script "$CHECK_OUT/$corner.log" 3600 checks/clock_tree/clock_tree.tcl
  [ -s "$CHECK_OUT/$corner.tsv" ] || fail "no arrivals written for $corner"
done

# JUDGEMENT
judge "$CHECK_OUT" "$skew_limit" "$insertion_limit" "$CHECK_PARASITICS" <<'EOF'
import csv, json, sys
out, skew_limit, insertion_limit, parasitics = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
domains = ["clk_core", "rx_clk_a", "rx_clk_b", "pclk"]
rows, misses = [], []
for corner in ["SS", "TT", "FF"]:
    found = {}
    for row in csv.reader(open(f"{out}/{corner}.tsv"), delimiter="\t"):
        if row[0] == "corner":
            continue
        if row[1] == "unclocked":
            misses.append(f"{corner}: sink {row[2]} has no single clock")
            continue
        found[row[1]] = row
    for domain in domains:
        if domain not in found:
            misses.append(f"{corner} {domain}: no sinks found")
            continue
        _, _, sinks, macros, low, high, low_pin, high_pin, port = found[domain]
        skew = float(high) - float(low)
        insertion = float(high) - float(port)
        rows.append({"corner": corner, "domain": domain, "sinks": int(sinks), "macro_sinks": int(macros),
                     "skew_ps": round(skew, 1), "insertion_ps": round(insertion, 1), "latest_ps": float(high),
                     "port_ps": float(port), "earliest_ps": float(low),
                     "earliest_pin": low_pin, "latest_pin": high_pin})
        print(f"{corner} {domain:9s} {int(sinks):6d} sinks ({int(macros)} macro)  skew {skew:7.1f} ps  "
              f"insertion {insertion:7.1f} ps (port at {float(port):.1f})  earliest {low_pin}  latest {high_pin}")
        if skew > skew_limit:
            misses.append(f"{corner} {domain} skew {skew:.1f} ps over {skew_limit:g}")
        if insertion > insertion_limit:
            misses.append(f"{corner} {domain} insertion {insertion:.1f} ps over {insertion_limit:g}")
    extra = sorted(set(found) - set(domains))
    if extra:
        misses.append(f"{corner}: sinks on unexpected clocks {', '.join(extra)}")
worst_skew = max((r["skew_ps"] for r in rows), default=None)
worst_insertion = max((r["insertion_ps"] for r in rows), default=None)
result = {"check": "clock_tree", "pass": not misses, "parasitics": parasitics,
          "skew_limit_ps": skew_limit, "insertion_limit_ps": insertion_limit,
          "worst_skew_ps": worst_skew, "worst_insertion_ps": worst_insertion, "domains": rows, "misses": misses}
json.dump(result, open(f"{out}/result.json", "w"), indent=1)
note = " (placement parasitics)" if parasitics == "placement" else ""
if misses:
    print(f"CHECK FAIL clock_tree: {len(misses)} misses, first: {misses[0]}{note}")
    sys.exit(1)
print(f"worst skew {worst_skew} ps, worst insertion {worst_insertion} ps{note}")
print("CHECK PASS clock_tree")
EOF
