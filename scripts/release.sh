#!/usr/bin/env bash
# ============================================================================
# release.sh
# One release build of the checkout: make signoff, the release runs of both
# levels and make handoff
#
# build/ should be a link to an empty folder, and the checkout a clean clone
# of the commit that is released (make handoff marks a changed tree dirty).
# The steps:
#   - make signoff NUM_CORES (both levels to GDS, scripts/signoff.sh), its
#     log build/release_logs/make_signoff.log with a first line
#     'start YYYY-MM-DD HH:MM:SS' and a last line 'end ...', as
#     scripts/release_record.py reads it;
#   - the bank's release run (signoff run --release, BANK_RELEASE_JOBS),
#     once the bank phase of make signoff has written its last verdict;
#   - the top's release run (TOP_RELEASE_JOBS) and make handoff, once the
#     top phase has begun, that is once the top's GDS is written.
# Each release run has a folder of its own, since a run empties its --out.
# The script ends with the status of make signoff, or 1 where a release
# run or make handoff failed or never started.
# ============================================================================
set -u -o pipefail
cd "$(dirname "$0")/.."

NUM_CORES="${NUM_CORES:-14}"
BANK_RELEASE_JOBS="${BANK_RELEASE_JOBS:-1}"
TOP_RELEASE_JOBS="${TOP_RELEASE_JOBS:-6}"
BUILD_DIR=build
LOG_DIR="$BUILD_DIR/release_logs"
mkdir -p "$LOG_DIR"
if [ -n "$(ls -A "$BUILD_DIR" | grep -v '^release_logs$')" ]; then
  echo "release.sh: $BUILD_DIR is not empty; a release starts from an empty folder"
  exit 2
fi

stamp() { date -u '+%Y-%m-%d %H:%M:%S'; }

# Waits for a file while make signoff runs; fails once make has ended
# without it.
wait_for() {
  local file="$1" make_pid="$2"
  while [ ! -e "$file" ]; do
    if ! kill -0 "$make_pid" 2>/dev/null; then
      [ -e "$file" ] && return 0
      return 1
    fi
    sleep 30
  done
}

{
  echo "start $(stamp)"
  make signoff NUM_CORES="$NUM_CORES"
  status=$?
  echo "end $(stamp)"
  exit $status
} > "$LOG_DIR/make_signoff.log" 2>&1 &
make_pid=$!

# The bank's release run, once the bank phase has ended.
(
  if wait_for "$BUILD_DIR/signoff_logs/clock_slew_bank.verdict" "$make_pid"; then
    echo "started $(stamp)"
    signoff run signoff/sue_bank.toml --release -j "$BANK_RELEASE_JOBS" \
      --out "$BUILD_DIR/signoff/sue_bank_release"
    status=$?
    echo "ended $(stamp), exit $status"
    exit $status
  fi
  echo "not started: the bank phase wrote no verdict"
  exit 1
) > "$LOG_DIR/bank_release.log" 2>&1 &
bank_pid=$!

# The top's release run and the hand-off, once the top phase has begun.
(
  if wait_for "$BUILD_DIR/signoff_logs/top_signoff.log" "$make_pid"; then
    echo "started $(stamp)"
    make handoff > "$LOG_DIR/handoff.log" 2>&1 &
    handoff_pid=$!
    signoff run signoff/sue_engine.toml --release -j "$TOP_RELEASE_JOBS" \
      --out "$BUILD_DIR/signoff/sue_engine_release"
    status=$?
    wait "$handoff_pid"
    handoff_status=$?
    echo "ended $(stamp), release exit $status, make handoff exit $handoff_status"
    [ "$status" -eq 0 ] && [ "$handoff_status" -eq 0 ]
    exit $?
  fi
  echo "not started: the top phase never began"
  exit 1
) > "$LOG_DIR/top_release.log" 2>&1 &
top_pid=$!

wait "$make_pid"; make_status=$?
wait "$bank_pid"; bank_status=$?
wait "$top_pid"; top_status=$?
echo "make signoff exit $make_status; bank release exit $bank_status;" \
     "top release and handoff exit $top_status"
tail -n 12 "$LOG_DIR/make_signoff.log"
[ "$make_status" -eq 0 ] && [ "$bank_status" -eq 0 ] && [ "$top_status" -eq 0 ]
