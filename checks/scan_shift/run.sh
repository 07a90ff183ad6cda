#!/usr/bin/env bash
set -u -o pipefail
CHECK_NAME=scan_shift
CALLER_DIR=$PWD
cd "$(dirname "$0")/../.." || exit 1
source checks/lib.sh

parse_common "$@"
synchronizers=build/flow/synchronizers.txt
netlist=""
check_bits=256
seed=1
set -- "${EXTRA_ARGS[@]}"
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "$1 needs a value"
  case "$1" in
    --netlist) netlist=$(absolute "$2"); shift 2 ;;
    --synchronizers) synchronizers=$(absolute "$2"); shift 2 ;;
    --check-bits) check_bits="$2"; shift 2 ;;
    --seed) seed="$2"; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done
[ -f "$synchronizers" ] || fail "synchronizer list $synchronizers not found"
need openroad verilator python3 timeout

kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_models=("$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$kit"/dff.v "$kit"/empty.v)
for file in "${kit_models[@]}" tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv tb/macros/fakeram7_64x28.sv; do
  [ -f "$file" ] || fail "$file not found"
done

# NETLIST AND CLOCK DOMAINS
# The netlist is written from the database unless one is given.
openroad_script "$CHECK_OUT/export.log" 1800 checks/scan_shift/export.tcl
[ -s "$CHECK_OUT/domains.tsv" ] || fail "no clock domains written"
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "netlist $netlist not found"
  cp "$netlist" "$CHECK_OUT/netlist.v" || fail "cannot copy $netlist"
fi
run_logged "$CHECK_OUT/netlist.log" 600 python3 checks/gates/netlist.py "$CHECK_OUT/netlist.v" \
  --gates "$CHECK_OUT/gates.v" --wrapper "$CHECK_OUT/wrapper.sv"

# CHAINS FROM THE NETLIST
python3 checks/scan_shift/trace.py "$CHECK_OUT/netlist.v" --domains "$CHECK_OUT/domains.tsv" \
  --synchronizers "$synchronizers" --out "$CHECK_OUT/chains.json" | tee "$CHECK_OUT/trace.log"
status=${PIPESTATUS[0]}
[ -s "$CHECK_OUT/chains.json" ] || fail "tracing wrote no chains (status $status)"
if [ "$status" -ne 0 ]; then
  problem=$(grep -m1 "^ERROR" "$CHECK_OUT/trace.log" | sed 's/^ERROR //')
  fail "${problem:-tracing failed with status $status}"
fi
plusargs=$(python3 -c 'import json, sys
for c in json.load(open(sys.argv[1]))["chains"]:
    print("+length%d=%d +invert%d=%d" % (c["chain"], c["length"], c["chain"], c["invert"]))' \
  "$CHECK_OUT/chains.json") || fail "cannot read $CHECK_OUT/chains.json"

# GATE-LEVEL BUILD
# Splitting the large evaluation functions and a light optimization keep
# the C++ build to minutes.
rm -rf "$CHECK_OUT/sim"
run_logged "$CHECK_OUT/build.log" 3600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module scan_shift_tb -Mdir "$CHECK_OUT/sim" -o scan_shift \
  -j "$CHECK_THREADS" --build-jobs "$CHECK_THREADS" --output-split-cfuncs 2000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
  checks/scan_shift/scan_shift_tb.sv "$CHECK_OUT/wrapper.sv" "$CHECK_OUT/gates.v" \
  tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv tb/macros/fakeram7_64x28.sv \
  checks/gates/cells.v "${kit_models[@]}"

# SHIFT
# Flops start from random values, so that nothing passes on a reset state.
# shellcheck disable=SC2086
run_logged "$CHECK_OUT/shift.log" 1800 "$CHECK_OUT/sim/scan_shift" $plusargs \
  +check_bits="$check_bits" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed"
grep "^chain\|edges\|^SHIFT" "$CHECK_OUT/shift.log"

# JUDGEMENT
judge "$CHECK_OUT" <<'EOF'
import json, re, sys
out = sys.argv[1]
chains = json.load(open(f"{out}/chains.json"))["chains"]
log = open(f"{out}/shift.log").read()
results = {}
for match in re.finditer(r"^chain (\d+) length (\d+) invert (\d) checked (\d+) errors (\d+)", log, re.M):
    results[int(match.group(1))] = {"checked": int(match.group(4)), "errors": int(match.group(5))}
misses = []
for chain in chains:
    found = results.get(chain["chain"])
    if found is None:
        misses.append(f"chain {chain['chain']} has no result")
        continue
    chain.update(found)
    if found["errors"] or not found["checked"]:
        misses.append(f"chain {chain['chain']} ({chain['length']} flops) {found['errors']} of {found['checked']} bits wrong")
if not re.search(r"^SHIFT (PASS|FAIL)", log, re.M):
    misses.append("the bench gave no verdict")
elif re.search(r"^SHIFT FAIL", log, re.M) and not misses:
    misses.append("the bench failed")
json.dump({"check": "scan_shift", "pass": not misses, "chains": chains, "misses": misses},
          open(f"{out}/result.json", "w"), indent=1)
print(f"{len(chains)} chains, lengths {', '.join(str(c['length']) for c in chains)}")
if misses:
    print(f"CHECK FAIL scan_shift: {len(misses)} misses, first: {misses[0]}")
    sys.exit(1)
print("CHECK PASS scan_shift")
EOF
