#!/usr/bin/env bash
# ============================================================================
# trial_combiner.sh
# Bank synthesis at several combiner sizes
# ============================================================================
# usage: scripts/trial_combiner.sh 8 16 24
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
lib_dir="${ASAP7_LIB_DIR:-/opt/orfs/flow/platforms/asap7/lib/NLDM}"

for entries in "$@"; do
  work="$root/build/trial/entries_$entries"
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$root/rtl" "$root/flow" "$work/"
  sed -i -E "s/(COMBINER_ENTRIES += )[0-9]+;/\1$entries;/" "$work/rtl/sue_pkg.sv"
  grep -q "COMBINER_ENTRIES  = $entries;" "$work/rtl/sue_pkg.sv"
  (cd "$work" && BLOCK=sue_bank ASAP7_LIB_DIR="$lib_dir" TMPDIR=/tmp SYNTH_DIR="$work/out" \
     yosys -q -l "$work/synth.log" -c flow/stages/synth.tcl)
  cells=$(awk '/ cells$/ {print $1; exit}' "$work/out/synth_stat.txt")
  flops=$(grep -E 'DFFHQN' "$work/out/synth_stat.txt" | awk '{n += $1} END {print n}')
  area=$(awk '/Chip area for module/ {print $NF; exit}' "$work/out/synth_stat.txt")
  echo "entries $entries cells $cells flops $flops area_um2 $area"
done
