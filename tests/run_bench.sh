#!/usr/bin/env bash
# Build the testbench with Verilator and run every test, or the tests named on the command line
set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
cd "$root"

if [ -z "${PDK_ROOT:-}" ]; then
  echo "PDK_ROOT is not set" >&2
  exit 1
fi
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
kit_models=(
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
)
for model in "${kit_models[@]}"; do
  if [ ! -f "$model" ]; then
    echo "missing kit model $model" >&2
    exit 1
  fi
done

period_ns=8.333
tests=(workload justify alarms resets j0move stall_under stall_over store paths96 ahb_inflight collision offset15)
if [ $# -gt 0 ]; then
  tests=("$@")
fi

build=build/tb
logs="$build/logs"
mkdir -p "$logs"
warnings=(-Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD)

# Last line that the bench printed itself, past the simulator's closing notices
last_line() {
  grep -v '^- ' "$1" | tail -n 1
}

# Model self-check
echo "building the model check"
verilator --binary --timing -j 4 "${warnings[@]}" --top-module sar_model_check \
  -Mdir "$build/model" -o sar_model_check \
  model/sar_model_pkg.sv model/sar_model_check.sv > "$logs/model_build.log" 2>&1 || {
  tail -n 30 "$logs/model_build.log"
  echo "model check did not build"
  exit 1
}
"$build/model/sar_model_check" > "$logs/model.log" 2>&1 || true
if [ "$(last_line "$logs/model.log")" != "MODEL PASS" ]; then
  cat "$logs/model.log"
  echo "model check failed"
  exit 1
fi
echo "model check passed"

# Bench against the design
echo "building the bench"
mapfile -t bench_files < <(grep -v '^\s*$' tb/files.f)
verilator --binary --timing -j 4 "${warnings[@]}" --timescale 1ns/1ps \
  +define+FUNCTIONAL --top-module tb_mudbanker_sar -Mdir "$build/obj" -o tb_mudbanker_sar \
  "${kit_models[@]}" rtl/*.sv "${bench_files[@]}" > "$logs/build.log" 2>&1 || {
  grep -m 30 '%Error' "$logs/build.log" || tail -n 30 "$logs/build.log"
  echo "bench did not build"
  exit 1
}

failed=0
total_start=$(date +%s%N)
# A test may carry plusargs after commas, for example fabric_delay,seed=3
for test in "${tests[@]}"; do
  IFS=, read -r -a words <<< "$test"
  plusargs=("+test=${words[0]}")
  for word in "${words[@]:1}"; do
    plusargs+=("+$word")
  done
  log="$logs/${test//[,=]/_}.log"
  start=$(date +%s%N)
  timeout 300 "$build/obj/tb_mudbanker_sar" "${plusargs[@]}" "+period_ns=$period_ns" > "$log" 2>&1 || true
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  last="$(last_line "$log")"
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    printf '%-14s pass  %6d ms\n' "$test" "$milliseconds"
  else
    printf '%-14s FAIL  %6d ms  (%s)\n' "$test" "$milliseconds" "$last"
    grep -m 12 'CHECK FAILED\|EGRESS ERROR\|MODEL ERROR\|%Error\|Assertion' "$log" | sed 's/^/    /' || true
    failed=$((failed + 1))
  fi
done
printf 'all runs: %d ms\n' "$(( ($(date +%s%N) - total_start) / 1000000 ))"
grep -h '^FIGURE' "$logs"/*.log 2>/dev/null || true

if [ "$failed" -ne 0 ]; then
  echo "$failed of ${#tests[@]} runs failed"
  exit 1
fi
echo "${#tests[@]} passed, 0 failed"
