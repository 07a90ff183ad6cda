#!/usr/bin/env bash
set -u -o pipefail
CHECK_NAME=idle_power
CALLER_DIR=$PWD
cd "$(dirname "$0")/../.." || exit 1
source checks/lib.sh

parse_common "$@"
netlist=""
bench=tb/borneo_djr_tb.sv
design=design.json
limit=15
min_annotated=90
export CHECK_CORNER=TT
set -- "${EXTRA_ARGS[@]}"
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "$1 needs a value"
  case "$1" in
    --netlist) netlist=$(absolute "$2"); shift 2 ;;
    --bench) bench=$(absolute "$2"); shift 2 ;;
    --design) design=$(absolute "$2"); shift 2 ;;
    --limit) limit="$2"; shift 2 ;;
    --min-annotated) min_annotated="$2"; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done
need openroad verilator python3 timeout
[ -f "$design" ] || fail "$design not found"
mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read the RTL files from $design"
case "${rtl_files[0]:-}" in
  rtl/djr_pkg.sv|*/rtl/djr_pkg.sv) ;;
  *) fail "$design does not list rtl/djr_pkg.sv first" ;;
esac
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_models=("$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$kit"/dff.v "$kit"/empty.v)
macros=(tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv tb/macros/fakeram7_64x28.sv)
for file in "${rtl_files[@]}" "${kit_models[@]}" "${macros[@]}" "$bench"; do
  [ -f "$file" ] || fail "$file not found"
done
runs=(idle workload)
verilate=(verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module power_top
  -j "$CHECK_THREADS" --build-jobs "$CHECK_THREADS" --output-split-cfuncs 2000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0")

# LINK TRAFFIC ON THE RTL
# The RTL runs pass or fail as the bench says, and give the span of link
# traffic that sets each run's window.
rm -rf "$CHECK_OUT/rtl"
run_logged "$CHECK_OUT/rtl_build.log" 3600 "${verilate[@]}" -Mdir "$CHECK_OUT/rtl" -o bench \
  checks/idle_power/power_top.sv "$bench" "${rtl_files[@]}" "${macros[@]}" checks/gates/cells.v "${kit_models[@]}"
declare -A window_from window_to
for run in "${runs[@]}"; do
  run_logged "$CHECK_OUT/rtl_$run.log" 600 "$CHECK_OUT/rtl/bench" +test="$run"
  grep -q "^BENCH PASS" "$CHECK_OUT/rtl_$run.log" || fail "the bench's $run run does not pass on the RTL (log $CHECK_OUT/rtl_$run.log)"
  span=$(sed -n 's/^POWER_TOP end .* link A beats [0-9]* from \([0-9.]*\) to \([0-9.]*\) ns.*/\1 \2/p' "$CHECK_OUT/rtl_$run.log")
  read -r window_from[$run] window_to[$run] <<< "$span"
  [ -n "${window_to[$run]:-}" ] || fail "no link traffic found in the $run run"
  echo "$run: links busy from ${window_from[$run]} to ${window_to[$run]} ns"
done

# NETLIST
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "netlist $netlist not found"
  cp "$netlist" "$CHECK_OUT/netlist.v" || fail "cannot copy $netlist"
else
  openroad_script "$CHECK_OUT/netlist.log" 1800 checks/gates/write_netlist.tcl
fi
run_logged "$CHECK_OUT/wrapper.log" 600 python3 checks/gates/netlist.py "$CHECK_OUT/netlist.v" \
  --gates "$CHECK_OUT/gates.v" --wrapper "$CHECK_OUT/wrapper.sv"

# GATE-LEVEL ACTIVITY
# Signals whose names start with an underscore are traced only with
# --trace-underscore, and the depth stops at the netlist's own nets.
rm -rf "$CHECK_OUT/gates"
run_logged "$CHECK_OUT/gates_build.log" 3600 "${verilate[@]}" -Mdir "$CHECK_OUT/gates" -o bench \
  --trace-saif --trace-underscore --trace-depth 4 \
  "${rtl_files[0]}" checks/idle_power/power_top.sv "$bench" "$CHECK_OUT/wrapper.sv" "$CHECK_OUT/gates.v" \
  "${macros[@]}" checks/gates/cells.v "${kit_models[@]}"
prepare_parasitics
for run in "${runs[@]}"; do
  rm -f "$CHECK_OUT/$run.raw.saif" "$CHECK_OUT/$run.saif" "$CHECK_OUT/$run.power.json" "$CHECK_OUT/$run.detail.txt"
  run_logged "$CHECK_OUT/gates_$run.log" 3600 "$CHECK_OUT/gates/bench" +test="$run" \
    +from_ns="${window_from[$run]}" +to_ns="${window_to[$run]}" +dump="$CHECK_OUT/$run.raw.saif"
  if grep -q "BENCH FAIL" "$CHECK_OUT/gates_$run.log"; then
    fail "the bench's $run run fails on the netlist: $(grep -m1 'BENCH FAIL' "$CHECK_OUT/gates_$run.log")"
  fi
  grep "^POWER_TOP end" "$CHECK_OUT/gates_$run.log"
  end_ns=$(sed -n 's/^POWER_TOP end \([0-9.]*\) ns.*/\1/p' "$CHECK_OUT/gates_$run.log")
  python3 -c 'import sys; sys.exit(float(sys.argv[1]) < float(sys.argv[2]) - 1.0)' "${end_ns:-0}" "${window_to[$run]}" \
    || fail "the $run run on the netlist ended at ${end_ns:-an unknown time} ns, before its window ends at ${window_to[$run]} ns"
  start_ps=$(python3 -c "print(round(${window_from[$run]} * 1000))")
  run_logged "$CHECK_OUT/window_$run.log" 600 python3 checks/idle_power/window.py \
    "$CHECK_OUT/$run.raw.saif" "$CHECK_OUT/$run.saif" "$start_ps" power_top
  CHECK_RUN=$run openroad_script "$CHECK_OUT/power_$run.log" 3600 checks/idle_power/power.tcl
  [ -s "$CHECK_OUT/$run.power.json" ] || fail "no power report for the $run run"
  [ -s "$CHECK_OUT/$run.detail.txt" ] || fail "no power detail for the $run run"
  rm -f "$CHECK_OUT/$run.raw.saif"
done

# JUDGEMENT
rm -f "$CHECK_OUT/report.rst"
judge "$CHECK_OUT" "$limit" "$min_annotated" "$CHECK_PARASITICS" "$CHECK_DB" "${CHECK_SPEF:-none}" \
  < checks/idle_power/report.py
