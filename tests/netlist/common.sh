# Kit models, the simulator command and the netlist for the netlist checks
# Sourced with fail() already defined.

if [ -z "${PDK_ROOT:-}" ]; then
  fail "PDK_ROOT is not set"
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
  [ -f "$model" ] || fail "missing kit model $model"
done

# Four-state simulator, from the tools layer
if [ -z "${SIMULATOR:-}" ]; then
  fail "SIMULATOR is not set"
fi
read -r -a simulator <<< "$SIMULATOR"
command -v "${simulator[0]}" > /dev/null || fail "simulator command ${simulator[0]} not found"

# Netlist from the flow
netlist="${NETLIST:-build/flow/7_detail_place.v}"
[ -s "$netlist" ] || fail "missing netlist $netlist"
grep -q '^module mudbanker_sar ' "$netlist" || fail "$netlist has no module mudbanker_sar"

# Zero-delay run of the kit models, specify blocks off
simulate() {
  local log="$1" top="$2" bench="$3"
  shift 3
  timeout 180 "${simulator[@]}" +nospecify +define+FUNCTIONAL --top "$top" \
    "${kit_models[@]}" "$netlist" "$bench" "$@" > "$log" 2>&1
}
