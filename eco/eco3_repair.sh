#!/usr/bin/env bash
# ECO 3 timing repair on the routed database, in func, shift and capture.
# Each mode is timed in a session of its own, which extracts and writes its
# SPEF. Where a mode misses, the repair sessions read those SPEFs and never
# extract (see eco/capture_repair.tcl): func (setup and hold), then shift and
# capture (hold), every unchanged cell locked. The changed nets are routed
# again and all three modes timed once more. The repaired database is kept
# only if its worst slack is better.
set -euo pipefail

out=$FLOW_OUT
openroad="openroad -no_init -no_splash -threads $NUM_THREADS -exit"
report=$out/reports/eco.txt
work=$out/eco
modes="func shift capture"
rm -rf "$work"
mkdir -p "$work" "$out/reports"
: > "$report"

# The repair session is ECO 2's wrapper of the release's ECO script
# (eco/capture_repair.tcl) with two changes for ECO 3's cells, as in the
# repair before routing (eco/eco3_place.tcl): the resizer's buffer removal is
# left out, since it crashed with signal 11 in UnbufferMove on ECO 3's
# database, and SLVT cells are free, except the small, sequential and clock
# gate ones.
cat > "$work/repair.tcl" <<'TCL'
rename repair_timing release_repair_timing
proc repair_timing {args} {
  if {"-setup" in $args} {
    lappend args -skip_buffer_removal
  }
  release_repair_timing {*}$args
}
rename set_dont_use release_set_dont_use
proc set_dont_use {cells} {
  release_set_dont_use $cells
  release_unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  release_set_dont_use {*x1p*_ASAP7_75t_SL *xp*_ASAP7_75t_SL DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
}
source eco/capture_repair.tcl
TCL

time_modes() {
  local db=$1 label=$2 pids=()
  for mode in $modes; do
    ECO_MODE=$mode ECO_INPUT=$db ECO_OUTPUT= ECO_REPORT=$work/$label.$mode.txt \
      $openroad flow/eco.tcl > "$work/$label.$mode.log" 2>&1 &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || { echo "eco3: timing session failed, logs $work/$label.*.log"; exit 1; }
  done
  for mode in $modes; do
    sed "s/before/$label/" "$work/$label.$mode.txt" >> "$report"
  done
}

# Worst setup and hold over the three modes and both corners of a label
worst() {
  python3 - "$report" "$1" <<'PY'
import re, sys
lines = [l for l in open(sys.argv[1]) if l.split()[1:2] == [sys.argv[2]]]
if len(lines) != 3:
    sys.exit(f"eco3: expected 3 lines for {sys.argv[2]}, found {len(lines)}")
values = [float(v) for l in lines for v in re.findall(r"(?:setup|hold)\s+(-?[0-9.]+)", l)]
if len(values) != 12:
    sys.exit(f"eco3: unparsed slack line in {sys.argv[1]}")
print(min(values))
PY
}

# The routed database, or the one that ECO_REPAIR_INPUT names (release 1.5's
# with its patches)
start=${ECO_REPAIR_INPUT:-$out/detail_route.odb}
time_modes "$start" pass0
before=$(worst pass0)
echo "eco3: routed database worst slack $before ps" | tee -a "$report"
current=$start

if python3 -c "import sys; sys.exit(0 if float('$before') < 0 else 1)"; then
  input=$start
  for mode in $modes; do
    ECO_MODE=$mode ECO_SPEF=$work/pass0.$mode.$mode.spef ECO_INPUT=$input ECO_OUTPUT=$work/pass1.$mode.odb ECO_REPORT=$report \
      $openroad "$work/repair.tcl" > "$work/pass1.$mode.log" 2>&1 \
      || { echo "eco3: $mode repair failed, log $work/pass1.$mode.log" | tee -a "$report"; exit 1; }
    input=$work/pass1.$mode.odb
  done
  # The route after repair. Routed only where the repair changed nets, the
  # router stopped on a scan flop's pin without an access point (DRT-1231), on
  # a net that the repair had not changed, in each of eco/route.sh's three
  # attempts, and again with the nets on scan enable pins unrouted as well
  # (run eco3-2). The whole-block route before the repair met none. So every
  # wire is destroyed and the block is routed again from the global-route
  # guides (eco/eco3_unroute.tcl), with route.sh's loop run here with six
  # attempts, each from that database with the wires of every pin's net that
  # the router stopped on destroyed as well (eco/route.tcl, ECO_EXTRA_PINS).
  ECO_INPUT=$input ECO_OUTPUT=$work/pass1.open.odb $openroad eco/eco3_unroute.tcl > "$work/pass1.unroute.log" 2>&1 \
    || { echo "eco3: unroute failed, log $work/pass1.unroute.log" | tee -a "$report"; exit 1; }
  pins=$work/pass1.pins.txt
  : > "$pins"
  routed=0
  for attempt in 1 2 3 4 5 6; do
    log=$work/pass1.route$attempt.log
    if ECO_INPUT=$work/pass1.open.odb ECO_OUTPUT=$work/pass1.odb ECO_DRC=$out/reports/eco_drc.rpt ECO_EXTRA_PINS=$pins \
      $openroad eco/route.tcl > "$log" 2>&1; then
      routed=1
      break
    fi
    new=$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$log" | sort -u)
    [ -n "$new" ] || break
    echo "eco3: route attempt $attempt stopped with DRT-1231 on: $new" | tee -a "$report"
    printf '%s\n' $new >> "$pins"
    sort -u -o "$pins" "$pins"
  done
  [ $routed -eq 1 ] || { echo "eco3: route after repair failed, log $log" | tee -a "$report"; exit 1; }
  grep -h "router violations" "$log" | tee -a "$report"
  time_modes "$work/pass1.odb" pass1
  after=$(worst pass1)
  echo "eco3: repaired database worst slack $after ps" | tee -a "$report"
  if python3 -c "import sys; sys.exit(0 if float('$after') > float('$before') else 1)"; then
    current=$work/pass1.odb
  else
    echo "eco3: repair gained nothing, kept the routed database" | tee -a "$report"
  fi
fi

echo "eco3: kept $current" | tee -a "$report"
cp "$current" "$out/eco.odb.tmp"
mv "$out/eco.odb.tmp" "$out/eco.odb"
