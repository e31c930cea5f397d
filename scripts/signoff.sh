#!/usr/bin/env bash
# ============================================================================
# signoff.sh
# Sign-off of both levels and the project's own checks
# ============================================================================
set -u -o pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
BUILD_DIR="${BUILD_DIR:-build}"
SIGNOFF_JOBS="${SIGNOFF_JOBS:-4}"
LOG_DIR="$BUILD_DIR/signoff_logs"
mkdir -p "$LOG_DIR"

passed=0
open=0
failed=0
summary=()

# A step's log is kept whole; its last lines go to the summary.
run_step() {
  local name="$1" log="$LOG_DIR/$1.log" start status verdict
  shift
  start=$(date +%s)
  echo "=== $name: $*"
  "$@" > "$log" 2>&1
  status=$?
  verdict="pass"
  if grep -q '^SIGNOFF ' "$log"; then
    case "$(grep '^SIGNOFF ' "$log" | tail -n 1 | cut -d' ' -f2)" in
      PASS) verdict="pass" ;;
      OPEN) verdict="open" ;;
      *)    verdict="FAIL" ;;
    esac
  elif [ "$status" -ne 0 ]; then
    verdict="FAIL"
  fi
  tail -n 4 "$log" | cut -c1-200
  case "$verdict" in
    pass) passed=$((passed + 1)) ;;
    open) open=$((open + 1)) ;;
    *)    failed=$((failed + 1)) ;;
  esac
  summary+=("$(printf '%-14s %-5s %5d s' "$name" "$verdict" $(( $(date +%s) - start )))")
}

# ---------------------------------------------------------------- sign-off
# The bank goes first: the top's levels check reads the bank's run.
run_step bank_signoff signoff run signoff/sue_bank.toml -j "$SIGNOFF_JOBS"
run_step top_signoff  signoff run signoff/sue_engine.toml -j "$SIGNOFF_JOBS"

# ---------------------------------------------------------------- own checks
run_step scan_bank   tclsh tests/scan/run_scan.tcl sue_bank
run_step scan_top    tclsh tests/scan/run_scan.tcl sue_engine
run_step xcheck      tclsh tests/xcheck/run_xcheck.tcl
run_step bist_gate   tclsh tests/bist/run_bist.tcl --netlist "$BUILD_DIR/sue_engine/6_final.v" \
                       --bank-netlist "$BUILD_DIR/sue_bank/6_final.v" --build "$BUILD_DIR/bist"
run_step flat_timing sta -no_init -no_splash -exit scripts/flat_timing.tcl
run_step physical    openroad -no_init -no_splash -exit scripts/physical_metrics.tcl
run_step power       python3 scripts/power/power_checks.py idle ir --build-dir "$BUILD_DIR"

echo
printf '%s\n' "${summary[@]}"
echo "$passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
