#!/usr/bin/env bash
set -u -o pipefail

fail() {
  echo "RESET_X FAIL: $*"
  exit 1
}

cd "$(dirname "$0")/../.." || fail "cannot enter the repository"

# ARGUMENTS
replacements=()
plusargs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --replace)
      [ $# -ge 2 ] || fail "--replace needs a file"
      [ -f "$2" ] || fail "replacement $2 not found"
      replacements+=("$2")
      shift 2
      ;;
    +*)
      plusargs+=("$1")
      shift
      ;;
    *)
      fail "unknown argument $1"
      ;;
  esac
done

# TOOLS AND KIT MODELS
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -1)
[ -n "$version" ] || fail "cannot read the iverilog version"
[ "$version" -ge 13 ] || fail "iverilog $version is too old, 13 or later is needed"
command -v python3 >/dev/null || fail "python3 not found"
command -v timeout >/dev/null || fail "timeout not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_dir="$FLOW_HOME/platforms/asap7/verilog/stdcell"
cell_libs=()
for model in "$cell_dir"/asap7sc7p5t_*.v; do
  [ -f "$model" ] || fail "no kit cell models in $cell_dir"
  cell_libs+=(-l "$model")
done

# RTL FILE LIST
# design.json names only the package and the top, so the units are taken
# from rtl/ unless the list grows to name them.
[ -f design.json ] || fail "design.json not found"
mapfile -t rtl_files < <(python3 - <<'EOF'
import glob, json
files = json.load(open("design.json"))["files"]
units = [f for f in files if f not in ("rtl/djr_pkg.sv", "rtl/borneo_djr.sv")]
if not units:
    rest = sorted(f for f in glob.glob("rtl/*.sv") if f != "rtl/djr_pkg.sv")
    files = ["rtl/djr_pkg.sv"] + rest
print("\n".join(files))
EOF
) || fail "cannot read the file list from design.json"
[ ${#rtl_files[@]} -gt 1 ] || fail "empty RTL file list"

sources=()
for file in "${rtl_files[@]}"; do
  [ -f "$file" ] || fail "$file not found"
  for replacement in "${replacements[@]}"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      echo "NOTE $file replaced by $replacement"
      file="$replacement"
    fi
  done
  sources+=("$file")
done
for replacement in "${replacements[@]}"; do
  found=0
  for file in "${rtl_files[@]}"; do
    [ "$(basename "$replacement")" = "$(basename "$file")" ] && found=1
  done
  [ $found -eq 1 ] || fail "$replacement matches no RTL file"
done

macros=(tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv tb/macros/fakeram7_64x28.sv)
bench=tests/reset_x/reset_x_tb.sv
for file in "${macros[@]}" "$bench"; do
  [ -f "$file" ] || fail "$file not found"
done

# BUILD
build=build/reset_x
mkdir -p "$build" || fail "cannot create $build"
rm -f "$build/reset_x.vvp" "$build/compile.log" "$build/sim.log"

# The package goes first and the bench before the RTL, so the RTL takes the
# bench's timescale.
iverilog -g2012 -s reset_x_tb -o "$build/reset_x.vvp" \
  "${sources[0]}" "$bench" "${sources[@]:1}" "${macros[@]}" "${cell_libs[@]}" \
  > "$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -f "$build/reset_x.vvp" ]; then
  grep -v "sorry: constant selects in always_\|sorry: ifnone with an edge-sensitive" \
    "$build/compile.log" | head -40
  fail "compile error (see $build/compile.log)"
fi

# RUN
# The bench ends itself at 200 us of simulated time. The wall-clock limit
# catches a loop of zero-delay events, which unknown values can cause.
timeout 900 vvp -n "$build/reset_x.vvp" "${plusargs[@]}" 2>&1 | tee "$build/sim.log"
status=${PIPESTATUS[0]}
[ $status -ne 124 ] || fail "simulation did not end within 900 s"
[ $status -eq 0 ] || fail "simulator exit status $status"
grep -q "^RESET_X FAIL" "$build/sim.log" && exit 1
grep -q "^RESET_X PASS$" "$build/sim.log" || fail "no result line in $build/sim.log"
exit 0
