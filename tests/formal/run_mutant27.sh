#!/usr/bin/env bash
# ============================================================================
# run_mutant27.sh
# Proof that top mutant 27 reaches no output
# ============================================================================

# Usage: bash tests/formal/run_mutant27.sh [--demo]
# --demo also runs the miter where it must fail: with bank 4's fail bits
# compared, without the invariant, and with a visible change of the same
# register. The exit status is 0 only when every run gives the verdict that
# it must.

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${FORMAL27_BUILD:-$root/build/formal27}
demo=0
if [ "${1:-}" = "--demo" ]; then
  demo=1
fi

fail() {
  echo "MUTANT27 FAIL: $*"
  exit 1
}

for tool in yosys sby z3 python3 timeout diff; do
  command -v "$tool" > /dev/null 2>&1 || fail "missing tool $tool"
done

rm -rf "$build/rtl_mutant27" "$build/rtl_visible" "$build/cut" "$build/proof" "$build/visible"
mkdir -p "$build/cut" "$build/proof" "$build/visible" || fail "cannot make $build"

# ---------------------------------------------------------------- mutated copies
# Mutant 27 as sign-off reports it: in the clear branch of the D stage,
# bit 0 of the constant for bist_queue_d inverted.
mutate() {
  local target=$1 number=$2 context=$3 before=$4 after=$5
  cp -r "$root/rtl" "$target" || return 1
  python3 - "$target/sue_bank_table.sv" "$number" "$context" "$before" "$after" <<'EOF'
import sys
path, number, context, before, after = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4], sys.argv[5]
lines = open(path).read().split('\n')
if lines[number - 1].strip() != before:
    sys.exit('line %d is "%s", not "%s"' % (number, lines[number - 1].strip(), before))
if context not in [line.strip() for line in lines[number - 7:number - 1]]:
    sys.exit('no "%s" above line %d' % (context, number))
lines[number - 1] = lines[number - 1].replace(before, after)
open(path, 'w').write('\n'.join(lines))
EOF
}

mutate "$build/rtl_mutant27" 176 "if (clear) begin" "bist_queue_d <= 1'b0;" "bist_queue_d <= 1'b1;" \
  || fail "mutant 27 could not be applied"
changed=$(diff "$root/rtl" "$build/rtl_mutant27" | grep -c '^[<>]')
[ "$changed" -eq 2 ] || fail "the mutated copy differs from the RTL in $changed lines, not one"
diff "$root/rtl" "$build/rtl_mutant27"

# For the demo, a change of the same register that a full BIST run carries to
# mbist_fail: the queue macro is compared at every row that it lacks.
mutate "$build/rtl_visible" 182 "end else begin" "bist_queue_d <= bist_queue_r;" "bist_queue_d <= ~bist_queue_r;" \
  || fail "the visible mutant could not be applied"

# ---------------------------------------------------------------- cuts
cut() {
  local rtl=$1 name=$2 stem=$3 cone=$4
  CUT_RTL=$rtl CUT_NAME=$name CUT_OUT=$stem CUT_CONE=$cone \
    yosys -q -l "$stem.log" -c "$here/sue_cut27.tcl" > "$stem.out" 2>&1
  local status=$?
  grep -h '^CONE:\|^CUT FAIL' "$stem.out"
  [ $status -eq 0 ] && [ -s "$stem.v" ]
}

cut "$root/rtl" sue_cut27_rtl "$build/cut/rtl" 1 || fail "cut of the RTL, see $build/cut/rtl.out"
cut "$build/rtl_mutant27" sue_cut27_mutant "$build/cut/mutant27" 0 || fail "cut of mutant 27, see $build/cut/mutant27.out"
cut "$build/rtl_visible" sue_cut27_mutant "$build/cut/visible" 0 || fail "cut of the visible mutant, see $build/cut/visible.out"

# Both cuts must have the same ports and registers, and the mutant must sit
# in bank 4's mux for bist_queue_d.
for list in ports registers; do
  diff <(sed 's/.*\///' "$build/cut/rtl.$list" | sort) <(sed 's/.*\///' "$build/cut/mutant27.$list" | sort) > /dev/null \
    || fail "the cuts have different $list"
done
mux() {
  echo "\\u_bank4.clear  ? 1'h$1 : \\u_bank4.u_table.bist_queue_r ;"
}
[ "$(grep -cF "$(mux 0)" "$build/cut/rtl.v")" -eq 1 ] || fail "no mux for bist_queue_d in the RTL's cut"
[ "$(grep -cF "$(mux 1)" "$build/cut/mutant27.v")" -eq 1 ] || fail "no mutated mux in mutant 27's cut"
[ "$(grep -cF "$(mux 0)" "$build/cut/mutant27.v")" -eq 0 ] || fail "mutant 27's cut keeps the original mux"
grep -hF "$(mux 0)" "$build/cut/rtl.v"
grep -hF "$(mux 1)" "$build/cut/mutant27.v"

# Every register of the cut must be paired in the miter, or the equal start
# would leave it free.
for register in $(sed 's/.*\///' "$build/cut/rtl.registers"); do
  grep -qF "original.\\$register " "$here/sue_mutant27_miter.sv" \
    || grep -qF "original.$register" "$here/sue_mutant27_miter.sv" \
    || fail "register $register of the cut is not paired in the miter"
done

echo "cut ports: $(sed 's/.*\///' "$build/cut/rtl.ports" | sort | tr '\n' ' ')"
echo "cut registers: $(grep -c . "$build/cut/rtl.registers") in each copy"

# ---------------------------------------------------------------- proof
# Runs one task in a folder with the miter and two cuts; prints its summary
# and sets verdict to PASS, FAIL, UNKNOWN, TIMEOUT or ERROR.
run_task() {
  local folder=$1 task=$2 mutant=$3
  cp "$here/mutant27.sby" "$here/sue_mutant27_miter.sv" "$folder/"
  cp "$build/cut/rtl.v" "$folder/sue_cut27_rtl.v"
  cp "$mutant" "$folder/sue_cut27_mutant.v"
  local start=$(date +%s)
  (cd "$folder" && timeout 4000 sby -f mutant27.sby "$task") > "$folder/$task.log" 2>&1
  local seconds=$(( $(date +%s) - start ))
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' "$folder/$task.log" | tail -1)
  [ -n "$verdict" ] || verdict=ERROR
  grep 'summary:' "$folder/$task.log" | sed 's/^SBY [0-9:]* //'
  echo "$task: $verdict in $seconds s"
}

run_task "$build/proof" prove "$build/cut/mutant27.v"
proof=$verdict

status=0
[ "$proof" = PASS ] || status=1

if [ $demo -eq 1 ]; then
  run_task "$build/proof" exposed "$build/cut/mutant27.v"
  [ "$verdict" = FAIL ] || { echo "demo: exposed bank bits gave $verdict, not FAIL"; status=1; }
  run_task "$build/proof" no_invariant "$build/cut/mutant27.v"
  [ "$verdict" != PASS ] || { echo "demo: the proof without the invariant passed"; status=1; }
  run_task "$build/visible" visible "$build/cut/visible.v"
  [ "$verdict" = FAIL ] || { echo "demo: the visible mutant gave $verdict, not FAIL"; status=1; }
fi

if [ $status -eq 0 ]; then
  echo "MUTANT27 PASS: mutant 27 changes no output of the cut (proof $proof)"
else
  echo "MUTANT27 FAIL: proof $proof"
fi
exit $status
