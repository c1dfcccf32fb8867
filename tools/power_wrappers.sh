#!/usr/bin/env bash
# release 1.7's memory wrappers against release 1.6's on the kit's macro models, random traffic
# usage: power_wrappers.sh BEFORE_RTL AFTER_RTL FOLDER
set -euo pipefail

tools=$(dirname "$(realpath "$0")")
wrappers=$(realpath "$tools/../tests/power")
before=$(realpath "$1")
after=$(realpath "$2")
folder=$(realpath -m "$3")
kit=${KIT_DIR:-/opt/pdk/ihp-sg13g2/libs.ref}
rm -rf "$folder"
mkdir -p "$folder"

# release 1.6's wrappers under names of their own
for wrapper in sram_1p_256x32 sram_1p_512x64 sram_2p_512x32; do
    sed "s/^module $wrapper /module ${wrapper}_before /" "$before/$wrapper.v" > "$folder/${wrapper}_before.v"
done

models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for macro in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
             RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    models="$models $kit/sg13g2_sram/verilog/$macro.v"
done

poppy sim -DFUNCTIONAL -nospecify --threads "${THREADS:-2}" --top wrapper_compare_tb --seed 1 $models \
    "$after/clock_gate.v" "$after/sram_1p_256x32.v" "$after/sram_1p_512x64.v" "$after/sram_2p_512x32.v" \
    "$folder"/*_before.v "$wrappers/wrapper_compare_tb.sv" > "$folder/sim.log" 2>&1 || true
grep "^compared" "$folder/sim.log" || true
if grep -q "^WRAPPER PASS" "$folder/sim.log"; then
    echo "PASS wrapper check"
else
    echo "FAIL wrapper check ($folder/sim.log)"
    exit 1
fi
