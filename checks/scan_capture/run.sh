#!/usr/bin/env bash
set -u -o pipefail
CHECK_NAME=scan_capture
CALLER_DIR=$PWD
cd "$(dirname "$0")/../.." || exit 1
source checks/lib.sh

parse_common "$@"
synchronizers=build/flow/synchronizers.txt
rtl_files=""
netlist=""
patterns=32
seed=1
mutate=()
set -- "${EXTRA_ARGS[@]}"
while [ $# -gt 0 ]; do
  case "$1" in
    --mutate-chain-map) mutate=(--mutate-chain-map); shift; continue ;;
  esac
  [ $# -ge 2 ] || fail "$1 needs a value"
  case "$1" in
    --netlist) netlist=$(absolute "$2"); shift 2 ;;
    --synchronizers) synchronizers=$(absolute "$2"); shift 2 ;;
    --rtl-files) rtl_files=$(absolute "$2"); shift 2 ;;
    --patterns) patterns="$2"; shift 2 ;;
    --seed) seed="$2"; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done
[[ "$patterns" =~ ^[0-9]+$ ]] && [ "$patterns" -ge 1 ] || fail "--patterns needs a whole number of 1 or more, not $patterns"
[[ "$seed" =~ ^[0-9]+$ ]] || fail "--seed needs a whole number, not $seed"
[ -f "$synchronizers" ] || fail "synchronizer list $synchronizers not found"
need openroad verilator yosys python3 timeout

# The RTL is the source copy beside the database, which carries the ECO's patches.
if [ -z "$rtl_files" ]; then
  rtl_files=$(dirname "$CHECK_DB")/src/rtl_files.txt
fi
[ -f "$rtl_files" ] || fail "RTL file list $rtl_files not found (--rtl-files names another)"
for file in $(cat "$rtl_files"); do
  [ -f "$file" ] || fail "RTL file $file not found"
done

kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_models=("$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$kit"/dff.v "$kit"/empty.v)
for file in "${kit_models[@]}" tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv tb/macros/fakeram7_64x28.sv; do
  [ -f "$file" ] || fail "$file not found"
done

# RTL REFERENCE
# Yosys takes the longest, so it runs beside the netlist steps.
wait_reference() {
  wait "$reference_job"
  local status=$?
  reference_job=""
  [ $status -ne 124 ] || fail "yosys did not finish within 1800 s (log $CHECK_OUT/reference.log)"
  if [ $status -ne 0 ]; then
    tail -n 15 "$CHECK_OUT/reference.log"
    fail "yosys exit status $status (log $CHECK_OUT/reference.log)"
  fi
  for file in reference.v reference_high.v reference.json aliases.json used.json fsm_codes.txt; do
    [ -f "$CHECK_OUT/$file" ] || fail "the reference build wrote no $file"
  done
}

rm -f "$CHECK_OUT"/{reference.v,reference_high.v,reference.json,aliases.json,used.json,fsm_codes.txt}
REFERENCE_FILES=$rtl_files timeout 1800 yosys -q -l "$CHECK_OUT/yosys.log" -c checks/scan_capture/reference.tcl \
  > "$CHECK_OUT/reference.log" 2>&1 &
reference_job=$!
trap '[ -z "${reference_job:-}" ] || kill "$reference_job" 2>/dev/null' EXIT

# NETLIST
# The shift check's export writes the netlist and clock domains; a given
# netlist replaces the written one.
openroad_script "$CHECK_OUT/export.log" 1800 checks/scan_shift/export.tcl
[ -s "$CHECK_OUT/netlist.v" ] || fail "no netlist written"
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "netlist $netlist not found"
  cp "$netlist" "$CHECK_OUT/netlist.v" || fail "cannot copy $netlist"
fi
run_logged "$CHECK_OUT/netlist.log" 600 python3 checks/gates/netlist.py "$CHECK_OUT/netlist.v" \
  --gates "$CHECK_OUT/gates.v" --wrapper "$CHECK_OUT/wrapper.sv"
python3 checks/scan_shift/trace.py "$CHECK_OUT/netlist.v" --domains "$CHECK_OUT/domains.tsv" \
  --synchronizers "$synchronizers" --out "$CHECK_OUT/chains.json" > "$CHECK_OUT/trace.log"
status=$?
if [ "$status" -ne 0 ]; then
  problem=$(grep -m1 "^ERROR" "$CHECK_OUT/trace.log" | sed 's/^ERROR //')
  fail "chain tracing: ${problem:-status $status}"
fi

wait_reference

# FLOP MAP AND PATTERNS
# Pattern 0 holds 1 in every flop, the others are random.
run_logged "$CHECK_OUT/map.log" 600 python3 checks/scan_capture/capture_map.py "$CHECK_OUT/netlist.v" \
  --synchronizers "$synchronizers" --reference "$CHECK_OUT" --patterns $((patterns + 1)) --seed "$seed" \
  "${mutate[@]}" --out "$CHECK_OUT"
cat "$CHECK_OUT/map.log"

# SIMULATION BUILD
rm -rf "$CHECK_OUT/sim"
run_logged "$CHECK_OUT/build.log" 3600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module scan_capture_tb -Mdir "$CHECK_OUT/sim" -o scan_capture \
  -j "$CHECK_THREADS" --build-jobs "$CHECK_THREADS" --output-split-cfuncs 2000 --x-assign 0 --x-initial 0 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" -I"$CHECK_OUT" \
  checks/scan_capture/scan_capture_tb.sv "$CHECK_OUT/wrapper.sv" "$CHECK_OUT/gates.v" \
  "$CHECK_OUT/reference.v" "$CHECK_OUT/reference_high.v" \
  tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv tb/macros/fakeram7_64x28.sv \
  checks/gates/cells.v "${kit_models[@]}"

# CAPTURE
rm -f "$CHECK_OUT/capture.txt"
run_logged "$CHECK_OUT/capture.log" 3600 "$CHECK_OUT/sim/scan_capture" +data="$CHECK_OUT"
grep "^CAPTURE" "$CHECK_OUT/capture.log"

# JUDGEMENT
judge "$CHECK_OUT" <<'EOF'
import sys
sys.dont_write_bytecode = True
sys.path.insert(0, "checks/scan_capture")
import compare
sys.argv = ["compare.py", sys.argv[1]]
sys.exit(compare.main())
EOF
