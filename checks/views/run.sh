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
rm -f "$CHECK_OUT/result.json" "$CHECK_OUT/report.txt" "$CHECK_OUT/arcs.tsv"
export CHECK_NAME CHECK_OUT
need python3
[ -d "$views" ] || fail "views folder $views not found"
views=$(cd "$views" && pwd) || fail "cannot enter $views"
# Netlist of the views folder unless one is given
[ -n "$netlist" ] || netlist="$views/borneo_djr.v"
[ -f "$netlist" ] || fail "netlist $netlist not found"

# READING THE VIEWS
judge "$views" "$netlist" "$CHECK_OUT" --modes "$modes" < checks/views/read_views.py
