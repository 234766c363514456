#!/usr/bin/env bash
# Underflows with a fabric delay of 30 to 50 cycles per cell, one run per seed, in the sources of a tree
# (the project root by default, or build/eco after make eco-sources)
set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
tree="$(cd "${1:-$root}" && pwd)"
seeds="${SEEDS:-1 2 3 4 5 6 7 8}"

runs=()
for seed in $seeds; do
  runs+=("fabric_delay,seed=$seed,fabric_delay=30,fabric_spread=20,settle_frames=8,frames=80")
done

cd "$tree"
status=0
tests/run_bench.sh "${runs[@]}" || status=$?
for seed in $seeds; do
  grep -h '^fabric delay' "build/tb/logs/fabric_delay_seed_${seed}_fabric_delay_30_fabric_spread_20_settle_frames_8_frames_80.log" ||
    echo "seed $seed: no result"
done
exit $status
