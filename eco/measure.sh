#!/usr/bin/env bash
set -u -o pipefail
CHECK_NAME=measure
CALLER_DIR=$PWD
cd "$(dirname "$0")/.." || exit 1
source checks/lib.sh

parse_common "$@"
signoff_report=""
idle_result=""
hold_result=""
set -- "${EXTRA_ARGS[@]}"
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "$1 needs a value"
  case "$1" in
    --signoff-report) signoff_report=$(absolute "$2"); shift 2 ;;
    --idle-result) idle_result=$(absolute "$2"); shift 2 ;;
    --hold-result) hold_result=$(absolute "$2"); shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done
[ -n "$signoff_report" ] || fail "no --signoff-report"
[ -n "$idle_result" ] || fail "no --idle-result"
[ -n "$hold_result" ] || fail "no --hold-result"
need openroad python3 timeout
modes="func shift capture"
for mode in $modes; do
  [ -f "constraints/$mode.sdc" ] || fail "no constraints for mode $mode"
done

# INPUT REPORTS
# Read before the sessions, so a bad report fails at once.
rm -f "$CHECK_OUT/measure.json" "$CHECK_OUT/measure.txt"
collect=(python3 eco/measure.py --out "$CHECK_OUT" --signoff-report "$signoff_report" --idle-result "$idle_result"
  --hold-result "$hold_result" --db "$CHECK_DB" --parasitics "$CHECK_PARASITICS")
reason=$("${collect[@]}" --inputs-only 2>&1) || fail "$reason"
prepare_parasitics

# MODES AND CORNERS
# Two sessions at a time, each lane taking every other mode and corner, to
# leave memory for other jobs on the machine.
sessions=()
for mode in $modes; do
  for corner in SS TT FF; do
    sessions+=("$mode.$corner")
    rm -f "$CHECK_OUT/$mode.$corner.txt" "$CHECK_OUT/$mode.$corner.endpoints.tsv" "$CHECK_OUT/$mode.$corner.power.json"
  done
done

run_lane() {
  local index mode corner
  for ((index = $1; index < ${#sessions[@]}; index += 2)); do
    mode=${sessions[index]%.*}
    corner=${sessions[index]#*.}
    echo "session $mode $corner"
    CHECK_MODE=$mode CHECK_CORNER=$corner openroad_script "$CHECK_OUT/$mode.$corner.log" 1800 eco/measure.tcl
    [ -s "$CHECK_OUT/$mode.$corner.txt" ] || fail "no figures written for $mode $corner"
  done
}

run_lane 0 &
first_lane=$!
run_lane 1 &
second_lane=$!
wait $first_lane
first_status=$?
wait $second_lane
second_status=$?
[ $first_status -eq 0 ] && [ $second_status -eq 0 ] || fail "a session failed, see the messages above"

# TABLE
# The table goes to the terminal, and a reason for failure to the message.
{ reason=$("${collect[@]}" --spef "${CHECK_SPEF:-}" 2>&1 >&3); } 3>&1 || fail "$reason"
echo "figures in $CHECK_OUT/measure.json and $CHECK_OUT/measure.txt"
