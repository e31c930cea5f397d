#!/usr/bin/env bash
# ============================================================================
# signoff.sh [bank|top|all]
# Sign-off of both levels and the project's own checks
#
#   bank  the bank's sign-off run, its scan shift and clock slew; needs only
#         the bank's build, so make signoff runs it while the top is built
#   top   the top's sign-off run, with the own checks of the top and of the
#         whole design beside it; then the summary of both phases
#   all   bank, then top (the default)
#
# Each step keeps its whole log and a verdict file in build/signoff_logs;
# the summary reads the verdict of every step of both phases, and a step
# with no verdict file counts as failed. With SIGNOFF_RECORD=1 both levels'
# sign-off runs write their figures to runs/signoff.csv (--record).
# ============================================================================
set -u -o pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
BUILD_DIR="${BUILD_DIR:-build}"
BANK_SIGNOFF_JOBS="${BANK_SIGNOFF_JOBS:-1}"
TOP_SIGNOFF_JOBS="${TOP_SIGNOFF_JOBS:-12}"
LOG_DIR="$BUILD_DIR/signoff_logs"
RECORD=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  RECORD=(--record)
fi
PHASE="${1:-all}"
mkdir -p "$LOG_DIR"

BANK_STEPS="bank_signoff scan_bank clock_slew_bank"
TOP_STEPS="top_signoff scan_top xcheck bist_gate flat_timing physical clock_slew_top power"

# A step's log is kept whole; its verdict and time go to NAME.verdict.
run_step() {
  local name="$1" log="$LOG_DIR/$1.log" start status verdict
  shift
  rm -f "$LOG_DIR/$name.verdict"
  start=$(date +%s)
  echo "=== $name started $(date -u +%H:%M:%S): $*"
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
  printf '%-14s %-5s %5d s  exit %d\n' "$name" "$verdict" $(( $(date +%s) - start )) "$status" \
    > "$LOG_DIR/$name.verdict"
  echo "=== $name ended $(date -u +%H:%M:%S): $verdict"
  tail -n 4 "$log" | cut -c1-200
}

bank_phase() {
  run_step bank_signoff signoff run signoff/sue_bank.toml -j "$BANK_SIGNOFF_JOBS" "${RECORD[@]}"
  run_step scan_bank    tclsh tests/scan/run_scan.tcl sue_bank
  run_step clock_slew_bank env BUILD_DIR="$BUILD_DIR" CLOCK_SLEW_LEVELS=bank \
                           openroad -no_init -no_splash -exit scripts/clock_slew.tcl
}

# The top's levels check reads the bank's run, so the bank phase ends first.
# The own checks use one thread each (the power check two) beside the run.
top_phase() {
  run_step top_signoff signoff run signoff/sue_engine.toml -j "$TOP_SIGNOFF_JOBS" "${RECORD[@]}" &
  local signoff_pid=$!
  (
    run_step scan_top    tclsh tests/scan/run_scan.tcl sue_engine
    run_step xcheck      tclsh tests/xcheck/run_xcheck.tcl
    run_step bist_gate   tclsh tests/bist/run_bist.tcl --netlist "$BUILD_DIR/sue_engine/6_final.v" \
                           --bank-netlist "$BUILD_DIR/sue_bank/6_final.v" --build "$BUILD_DIR/bist"
    run_step flat_timing sta -no_init -no_splash -exit scripts/flat_timing.tcl
    run_step physical    openroad -no_init -no_splash -exit scripts/physical_metrics.tcl
    run_step clock_slew_top env BUILD_DIR="$BUILD_DIR" CLOCK_SLEW_LEVELS=top \
                          openroad -no_init -no_splash -exit scripts/clock_slew.tcl
  ) &
  local checks_pid=$!
  run_step power python3 scripts/power/power_checks.py idle ir --build-dir "$BUILD_DIR"
  wait "$checks_pid"
  wait "$signoff_pid"
}

summary() {
  local passed=0 open=0 failed=0 step line
  echo
  for step in $BANK_STEPS $TOP_STEPS; do
    if [ -f "$LOG_DIR/$step.verdict" ]; then
      line="$(cat "$LOG_DIR/$step.verdict")"
    else
      line="$(printf '%-14s %-5s not run' "$step" FAIL)"
    fi
    echo "$line"
    case "$(echo "$line" | awk '{print $2}')" in
      pass) passed=$((passed + 1)) ;;
      open) open=$((open + 1)) ;;
      *)    failed=$((failed + 1)) ;;
    esac
  done
  echo "$passed passed, $open open, $failed failed"
  [ "$failed" -eq 0 ]
}

case "$PHASE" in
  bank)
    bank_phase
    status=0
    for step in $BANK_STEPS; do
      if [ -f "$LOG_DIR/$step.verdict" ]; then
        cat "$LOG_DIR/$step.verdict"
        grep -q '^[^ ]* *FAIL ' "$LOG_DIR/$step.verdict" && status=1
      else
        printf '%-14s %-5s not run\n' "$step" FAIL
        status=1
      fi
    done
    exit "$status"
    ;;
  top)
    top_phase
    summary
    ;;
  all)
    bank_phase
    top_phase
    summary
    ;;
  *)
    echo "signoff.sh: unknown phase '$PHASE' (bank, top or all)"
    exit 2
    ;;
esac
