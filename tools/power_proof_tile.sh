#!/usr/bin/env bash
# release 1.7's tile accumulator against release 1.6's, outputs qualified by their valids
# usage: power_proof_tile.sh BEFORE_RTL AFTER_RTL FOLDER
set -euo pipefail

tools=$(dirname "$(realpath "$0")")
wrappers=$(realpath "$tools/../tests/power")
before=$(realpath "$1")
after=$(realpath "$2")
folder=$(realpath -m "$3")
threads=${THREADS:-2}
budget=${PROOF_BUDGET_S:-3600}
liberty=${PROOF_LIB:-${PLATFORM_DIR:-/opt/orfs/flow/platforms/ihp-sg13g2}/lib/sg13g2_stdcell_slow_1p08V_125C.lib}

# the checker refuses linked paths and inputs in its own folder
rm -rf "$folder"
mkdir -p "$folder/in"

# The bank wrappers are cut out at their pins in both releases, with address
# and data zeroed while their enable is low. Their read data is then the
# same free value in both.
unit="tile_accumulator.v image_accumulator.v event_counter.v small_fifo.v clock_gate.v"
before_files="$(for file in $unit; do printf '%s ' "$before/$file"; done) $wrappers/sram_2p_512x32_before.v"
after_files="$(for file in $unit; do printf '%s ' "$after/$file"; done) $wrappers/sram_2p_512x32_after.v"
common="$wrappers/tile_bank_pins.v $wrappers/tile_accumulator_qualified.v"
options="--top tile_accumulator_qualified --lib $liberty --blackbox tile_bank_pins"

gatesyn ref $options --findings "$folder/in/before.findings" -o "$folder/in/before.v" $before_files $common \
    > "$folder/ref_before.log" 2>&1
gatesyn ref $options --findings "$folder/in/after.findings" -o "$folder/in/after.v" $after_files $common \
    > "$folder/ref_after.log" 2>&1

# release 1.7 as a netlist, registers kept one to one
gatesyn $options --same-polarity --registers keep --threads "$threads" --stages "$folder/in/stages" \
    -o "$folder/in/after_net.v" $after_files $common > "$folder/synth.log" 2>&1

for job in tile_netlist tile_proof; do
    sed -e "s#LIBERTY#'$liberty'#" -e "s#BUDGET#$budget#" -e "s#THREADS#$threads#" \
        "$tools/power_jobs/$job.yaml" > "$folder/$job.yaml"
done
cd "$folder"

# the netlist must be release 1.7's RTL, and then it must act as release 1.6's
status=0
eqcheck --config tile_netlist.yaml > tile_netlist.out 2>&1 || status=$?
if [ $status -ne 0 ]; then
    echo "FAIL tile proof: the netlist is not proved equal to release 1.7's RTL (exit $status)"
    grep -o "Verdict: .*" tile_netlist.out | head -1
    exit 1
fi

start=$(date +%s)
status=0
eqcheck --config tile_proof.yaml > tile_proof.out 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
case $status in
    0) echo "PASS tile proof: release 1.7 equals release 1.6 at the qualified outputs ($seconds s)" ;;
    1) echo "FAIL tile proof: release 1.7 differs from release 1.6 ($seconds s)" ;;
    *) echo "FAIL tile proof: no answer (exit $status, $seconds s)" ;;
esac
grep -o "Verdict: .*" tile_proof.out | head -1 | sed 's/^/  /'
exit $status
