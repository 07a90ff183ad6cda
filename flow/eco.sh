#!/usr/bin/env bash
# Timing ECO on the routed database, one mode per session: a session with both
# modes' constraints loaded cannot repair them, so each pass repairs func, then
# shift, routes the changed nets, and times both modes again.
set -euo pipefail

out=$FLOW_OUT
openroad="openroad -no_init -no_splash -threads $NUM_THREADS -exit"
report=$out/reports/eco.txt
work=$out/eco
rm -rf "$work"
mkdir -p "$work" "$out/reports"
: > "$report"

slacks() {
  # worst of both scenes and both modes, setup and hold
  python3 - "$report" "$1" <<'PY'
import re, sys
lines = [l for l in open(sys.argv[1]) if l.split()[1:2] == [sys.argv[2]]]
if len(lines) != 2:
    sys.exit(f"eco: expected 2 lines for {sys.argv[2]}, found {len(lines)}")
values = [float(v) for l in lines for v in re.findall(r"(?:setup|hold)\s+(-?[0-9.]+)", l)]
if len(values) != 8:
    sys.exit(f"eco: unparsed slack line in {sys.argv[1]}")
print(min(values))
PY
}

# Both modes are timed side by side, each in its own session
time_both() {
  local db=$1 label=$2 pids=()
  for mode in func shift; do
    ECO_MODE=$mode ECO_INPUT=$db ECO_OUTPUT= ECO_REPORT=$work/$label.$mode.txt \
      $openroad flow/eco.tcl > "$work/$label.$mode.log" 2>&1 &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid"
  done
  cat "$work/$label.func.txt" "$work/$label.shift.txt" | sed "s/before/$label/" >> "$report"
}

current=$out/detail_route.odb
time_both "$current" pass0
worst=$(slacks pass0)
echo "eco: pass 0 worst slack $worst ps"

# A pass whose repair or routing session fails is written into the report as a
# failure, and the database before it is kept.
run_session() {
  local log=$1
  shift
  if ! env "$@" > "$log" 2>&1; then
    echo "eco: session failed, log $log:" | tee -a "$report"
    tail -n 5 "$log" | sed 's/^/  /' | tee -a "$report"
    return 1
  fi
}

for pass in $(seq 1 "$ECO_PASSES"); do
  if python3 -c "import sys; sys.exit(0 if float('$worst') >= 0 else 1)"; then
    break
  fi
  if ! run_session "$work/pass$pass.func.log" ECO_MODE=func ECO_INPUT=$current ECO_OUTPUT=$work/pass$pass.func.odb ECO_REPORT=$report \
         $openroad flow/eco.tcl ||
     ! run_session "$work/pass$pass.shift.log" ECO_MODE=shift ECO_INPUT=$work/pass$pass.func.odb ECO_OUTPUT=$work/pass$pass.shift.odb ECO_REPORT=$report \
         $openroad flow/eco.tcl ||
     ! run_session "$work/pass$pass.route.log" ECO_INPUT=$work/pass$pass.shift.odb ECO_OUTPUT=$work/pass$pass.odb ECO_DRC=$out/reports/eco_drc.rpt \
         $openroad flow/eco_route.tcl; then
    echo "eco: pass $pass failed, kept the database before it" | tee -a "$report"
    break
  fi
  time_both "$work/pass$pass.odb" pass$pass
  gained=$(slacks pass$pass)
  echo "eco: pass $pass worst slack $gained ps"
  if python3 -c "import sys; sys.exit(0 if float('$gained') > float('$worst') else 1)"; then
    current=$work/pass$pass.odb
    worst=$gained
  else
    echo "eco: pass $pass gained nothing, kept the database before it" | tee -a "$report"
    break
  fi
done

echo "eco: kept $current, worst slack $worst ps" | tee -a "$report"
cp "$current" "$out/eco.odb.tmp"
mv "$out/eco.odb.tmp" "$out/eco.odb"
