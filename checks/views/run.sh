#!/usr/bin/env bash
set -u -o pipefail
CHECK_NAME=views
CALLER_DIR=$PWD
cd "$(dirname "$0")/../.." || exit 1
source checks/lib.sh

views=build/flow/views
netlist=""
modes="func shift"
CHECK_OUT=""
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "$1 needs a value"
  case "$1" in
    --views) views=$(absolute "$2"); shift 2 ;;
    --netlist) netlist=$(absolute "$2"); shift 2 ;;
    --modes) modes="$2"; shift 2 ;;
    --out) CHECK_OUT=$(absolute "$2"); shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done
[ -n "$CHECK_OUT" ] || fail "no --out folder"
mkdir -p "$CHECK_OUT" || fail "cannot create $CHECK_OUT"
rm -f "$CHECK_OUT/result.json" "$CHECK_OUT/report.txt" "$CHECK_OUT/arcs.tsv" "$CHECK_OUT"/ports.*
export CHECK_NAME CHECK_OUT
need python3 sta timeout
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -d "$views" ] || fail "views folder $views not found"
views=$(cd "$views" && pwd) || fail "cannot enter $views"
# Netlist of the views folder unless one is given
[ -n "$netlist" ] || netlist="$views/borneo_djr.v"
[ -f "$netlist" ] || fail "netlist $netlist not found"

# PORTS THAT REGISTERS LAUNCH OR CAPTURE
# One timer session for each mode on the hand-off netlist, SPEF and SDC, side by side
[ -f "$views/borneo_djr.spef" ] || fail "SPEF $views/borneo_djr.spef not found"
pids=()
for mode in $modes; do
  [ -f "$views/$mode.sdc" ] || fail "SDC $views/$mode.sdc not found"
  CHECK_MODE=$mode CHECK_VIEWS=$views timeout 3600 sta -no_init -no_splash -exit checks/views/ports.tcl \
    > "$CHECK_OUT/ports.$mode.log" 2>&1 &
  pids+=($!)
done
index=0
for mode in $modes; do
  wait "${pids[$index]}" || fail "port session for $mode failed or timed out (log $CHECK_OUT/ports.$mode.log)"
  index=$((index + 1))
done

# READING THE VIEWS
judge "$views" "$netlist" "$CHECK_OUT" --modes "$modes" --ports "$CHECK_OUT" < checks/views/read_views.py
