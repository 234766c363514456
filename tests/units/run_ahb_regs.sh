#!/usr/bin/env bash
# Unit bench of ahb_regs: run_ahb_regs.sh [base|eco] [ahb_regs source]
#
# The bench was seen to fail on copies of both revisions in which a clear wins
# over an event in the same cycle (five checks each), and on the base source
# run as the ECO revision (18 checks).
set -uo pipefail

fail() {
  echo "AHB REGS UNIT FAIL: $*"
  exit 1
}

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
cd "$root" || fail "no project root"

revision="${1:-base}"
source_file="${2:-rtl/ahb_regs.sv}"
case "$revision" in
  base) sticky_bits=4 ;;
  eco)  sticky_bits=5 ;;
  *)    fail "unknown revision $revision (base or eco)" ;;
esac
[ -f "$source_file" ] || fail "missing $source_file"
command -v verilator > /dev/null || fail "verilator not found"

work="build/units/ahb_regs_$revision"
mkdir -p "$work" || fail "cannot make $work"
source_path="$(cd "$(dirname "$source_file")" && pwd)/$(basename "$source_file")"

# Build
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module ahb_regs_tb \
  -Mdir "$work/obj" -o ahb_regs_tb "$source_path" tests/units/ahb_regs_tb.sv \
  > "$work/build.log" 2>&1 || {
  grep -m 20 '%Error' "$work/build.log" || tail -n 20 "$work/build.log"
  fail "bench did not build"
}

# Run
log="$work/run.log"
timeout 60 "$work/obj/ahb_regs_tb" "+sticky_bits=$sticky_bits" > "$log" 2>&1
status=$?
grep -E 'CHECK FAILED|checks,' "$log"
[ "$status" -eq 0 ] || fail "$revision revision, exit status $status, see $log"
last="$(grep -v '^- ' "$log" | tail -n 1)"
[ "$last" = "UNIT PASS" ] || fail "$revision revision, last line '$last', see $log"
echo "ahb_regs unit bench passed ($revision revision, $source_file)"
