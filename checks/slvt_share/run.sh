#!/usr/bin/env bash
set -u -o pipefail
CHECK_NAME=slvt_share
CALLER_DIR=$PWD
cd "$(dirname "$0")/../.." || exit 1
source checks/lib.sh

parse_common "$@"
limit=28
set -- "${EXTRA_ARGS[@]}"
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "$1 needs a value"
  case "$1" in
    --limit) limit="$2"; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done
need openroad python3 timeout

rm -f "$CHECK_OUT/counts.tsv"
openroad_script "$CHECK_OUT/slvt_share.log" 1800 checks/slvt_share/slvt_share.tcl
[ -s "$CHECK_OUT/counts.tsv" ] || fail "no cell counts written"

judge "$CHECK_OUT" "$limit" <<'PY'
import json, sys
out, limit = sys.argv[1], float(sys.argv[2])
counts = {}
for line in open(f"{out}/counts.tsv"):
    flavour, count = line.split()
    counts[flavour] = int(count)
total = sum(counts.values())
if total == 0:
    print("CHECK FAIL slvt_share: no standard cells found")
    sys.exit(1)
share = 100.0 * counts["SL"] / total
print(f"standard cells {total}: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}")
print(f"SLVT share {share:.2f} % of cells, limit {limit:g} %")
json.dump({"check": "slvt_share", "pass": share <= limit, "cells": total, "rvt": counts["R"], "lvt": counts["L"],
           "slvt": counts["SL"], "slvt_share_pct": round(share, 2), "limit_pct": limit},
          open(f"{out}/result.json", "w"), indent=1)
if share > limit:
    print(f"CHECK FAIL slvt_share: {share:.2f} % of cells are SLVT, limit {limit:g} %")
    sys.exit(1)
print("CHECK PASS slvt_share")
PY
