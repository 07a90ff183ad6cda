
fail() {
  if [ -n "${CHECK_OUT:-}" ] && [ -d "$CHECK_OUT" ]; then
    python3 -c 'import json, sys; json.dump({"check": sys.argv[1], "pass": False, "reason": sys.argv[2]}, open(sys.argv[3], "w"), indent=1)' \
      "$CHECK_NAME" "$*" "$CHECK_OUT/result.json"
  fi
  echo "CHECK FAIL $CHECK_NAME: $*"
  exit 1
}

need() {
  for tool in "$@"; do
    command -v "$tool" >/dev/null || fail "$tool not found"
  done
}

# Paths on the command line are taken from where the script was called.
absolute() {
  case "$1" in
    /*) echo "$1" ;;
    *) echo "$CALLER_DIR/$1" ;;
  esac
}

# COMMON ARGUMENTS
# --db, --out, --spef and --placement, with the rest left in EXTRA_ARGS
parse_common() {
  CHECK_DB=""
  CHECK_OUT=""
  CHECK_SPEF=""
  CHECK_PARASITICS=extract
  EXTRA_ARGS=()
  while [ $# -gt 0 ]; do
    case "$1" in
      --db) [ $# -ge 2 ] || fail "--db needs a file"; CHECK_DB=$(absolute "$2"); shift 2 ;;
      --out) [ $# -ge 2 ] || fail "--out needs a folder"; CHECK_OUT=$(absolute "$2"); shift 2 ;;
      --spef) [ $# -ge 2 ] || fail "--spef needs a file"; CHECK_SPEF=$(absolute "$2"); CHECK_PARASITICS=spef; shift 2 ;;
      --placement) CHECK_PARASITICS=placement; shift ;;
      *) EXTRA_ARGS+=("$1"); shift ;;
    esac
  done
  [ -n "$CHECK_OUT" ] || fail "no --out folder"
  mkdir -p "$CHECK_OUT" || fail "cannot create $CHECK_OUT"
  rm -f "$CHECK_OUT/result.json"
  [ -n "$CHECK_DB" ] || fail "no --db database"
  [ -f "$CHECK_DB" ] || fail "database $CHECK_DB not found"
  [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
  [ -d "$FLOW_HOME/platforms/asap7" ] || fail "no ASAP7 platform under $FLOW_HOME"
  export CHECK_NAME CHECK_DB CHECK_OUT CHECK_SPEF CHECK_PARASITICS
  export CHECK_THREADS="${CHECK_THREADS:-3}"
}

# Run one tool with its log and a wall-clock limit
run_logged() {
  local log="$1" limit="$2"
  shift 2
  timeout "$limit" "$@" > "$log" 2>&1
  local status=$?
  [ $status -ne 124 ] || fail "$1 did not finish within $limit s (log $log)"
  if [ $status -ne 0 ]; then
    grep -v "STA-1212" "$log" | tail -n 15
    fail "$1 exit status $status (log $log)"
  fi
}

openroad_script() {
  local log="$1" limit="$2" script="$3"
  run_logged "$log" "$limit" openroad -no_init -no_splash -threads "$CHECK_THREADS" -exit "$script"
}

# Parasitics from a given SPEF, the placement estimate, or extraction from the routed database
prepare_parasitics() {
  case "$CHECK_PARASITICS" in
    spef) [ -f "$CHECK_SPEF" ] || fail "SPEF $CHECK_SPEF not found" ;;
    placement) echo "NOTE parasitics from the placement estimate, not from extraction" ;;
    extract)
      CHECK_SPEF="$CHECK_OUT/extracted.spef"
      export CHECK_SPEF
      echo "extracting parasitics from $CHECK_DB"
      openroad_script "$CHECK_OUT/extract.log" 3600 checks/extract.tcl
      [ -s "$CHECK_SPEF" ] || fail "extraction wrote no $CHECK_SPEF"
      ;;
  esac
}

# Python judgement read from stdin, whose last line must be the verdict
judge() {
  python3 - "$@" | tee "$CHECK_OUT/judgement.txt"
  local status=${PIPESTATUS[0]}
  tail -n 1 "$CHECK_OUT/judgement.txt" | grep -q "^CHECK \(PASS\|FAIL\) $CHECK_NAME" || fail "judgement ended without a verdict (status $status)"
  return $status
}
