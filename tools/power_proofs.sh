#!/usr/bin/env bash
# outputs of release 1.6's units against release 1.7's from reset: usage power_proofs.sh BASE_RTL NEW_RTL FOLDER [UNIT..]
set -euo pipefail

base=$(realpath "$1")
new=$(realpath "$2")
folder=$(realpath -m "$3")
shift 3
tools=$(dirname "$(realpath "$0")")
jobs=$tools/power_jobs
wrappers=$(realpath "$tools/../tests/power")
units=${*:-deskew pixel_map lane_rx position_gen config_regs position_history vector_stats traj_parser}
threads=${THREADS:-2}

libs=$(printf -- '--lib %s ' $SLOW_LIB_FILES)
libs_list=$(printf "'%s', " $SLOW_LIB_FILES)

# sources of a unit's top in one release, base or new
sources() {
    local rtl=$1 release=$2
    case $unit/$release in
        deskew/*)           echo "$rtl/clock_gate.v $rtl/deskew.v" ;;
        pixel_map/base)     echo "$rtl/clock_gate.v $rtl/pixel_map.v $wrappers/pixel_map_valid_base.v" ;;
        pixel_map/new)      echo "$rtl/clock_gate.v $rtl/pixel_map.v $wrappers/pixel_map_valid.v" ;;
        lane_rx/*)          echo "$rtl/clock_gate.v $rtl/sync_2ff.v $rtl/reset_sync.v $rtl/lane_rx.v" ;;
        position_gen/base)  echo "$rtl/position_gen.v $wrappers/position_gen_ports.v" ;;
        position_gen/new)   echo "$rtl/clock_gate.v $rtl/position_gen.v" ;;
        config_regs/base)   echo "$rtl/config_regs.v $wrappers/config_regs_ports.v" ;;
        config_regs/new)    echo "$rtl/clock_gate.v $rtl/config_regs.v" ;;
        position_history/*) echo "$rtl/clock_gate.v $rtl/position_history.v" ;;
        vector_stats/base)  echo "$rtl/clock_gate.v $rtl/vector_stats.v $wrappers/sram_1p_512x64_before.v $wrappers/stats_table_pins.v" ;;
        vector_stats/new)   echo "$rtl/clock_gate.v $rtl/vector_stats.v $wrappers/sram_1p_512x64_after.v $wrappers/stats_table_pins.v" ;;
        traj_parser/*)      echo "$rtl/clock_gate.v $rtl/small_fifo.v $rtl/traj_parser.v" ;;
        *)                  echo "unknown unit $unit" >&2; exit 1 ;;
    esac
}

# the block's history depth where a unit takes it, and the limits table
# cut out at its pins, where its read data is the same free value in both
# releases (its wrapper's read register is compared on the macro models)
parameters() {
    case $unit in
        config_regs|position_history) echo "-G HISTORY_DEPTH=16" ;;
        vector_stats) echo "--blackbox stats_table_pins" ;;
    esac
}

# the unit's job with the inputs of one comparison, golden first
write_job() {
    local name=$1 golden=$2 golden_top=$3
    {
        grep -v "^verilog_design1_top:" "$jobs/$unit.yaml"
        echo "verilog_design1_top: '$golden_top'"
        echo "input_paths:"
        echo "  - ['in/$golden.v', 'in/$golden.v.boxes']"
        echo "  - ['in/net.v', 'in/$golden.v.boxes']"
        echo "liberty_files: [${libs_list%, }]"
        echo "hints: ['in/stages']"
        echo "threads: $threads"
        echo "report_json: $name.json"
        echo "log_file: $name.log"
    } > "$work/$name.yaml"
}

status=0
for unit in $units; do
    # the checker refuses linked paths and inputs in its own folder
    work=$folder/$unit
    rm -rf "$work"
    mkdir -p "$work/in"
    base_top=$(sed -n "s/^verilog_design1_top: '\(.*\)'$/\1/p" "$jobs/$unit.yaml")
    new_top=$(sed -n "s/^verilog_design2_top: '\(.*\)'$/\1/p" "$jobs/$unit.yaml")
    start=$(date +%s)

    gatesyn ref --top "$base_top" $libs $(parameters) -o "$work/in/base.v" --findings "$work/in/base.findings" \
        $(sources "$base" base) > "$work/ref_base.log" 2>&1
    gatesyn ref --top "$new_top" $libs $(parameters) -o "$work/in/new.v" --findings "$work/in/new.findings" \
        $(sources "$new" new) > "$work/ref_new.log" 2>&1
    gatesyn --top "$new_top" $libs $(parameters) --same-polarity --registers keep --threads "$threads" \
        --stages "$work/in/stages" -o "$work/in/net.v" $(sources "$new" new) > "$work/synth.log" 2>&1

    # the netlist must be release 1.7's unit, and then that must equal release 1.6's
    write_job netlist new "$new_top"
    write_job proof base "$base_top"
    verdict=0
    (cd "$work" && eqcheck --config netlist.yaml > netlist.out 2>&1) || verdict=$?
    if [ $verdict -ne 0 ]; then
        echo "FAIL $unit: the netlist is not proved equal to release 1.7's RTL (exit $verdict, $work/netlist.out)"
        status=1
        continue
    fi
    (cd "$work" && eqcheck --config proof.yaml > proof.out 2>&1) || verdict=$?
    seconds=$(( $(date +%s) - start ))
    case $verdict in
        0) echo "PASS $unit: release 1.7 equals release 1.6 at the outputs ($seconds s)" ;;
        1) echo "FAIL $unit: release 1.7 differs from release 1.6 ($seconds s, $work/proof.out)"; status=1 ;;
        *) echo "FAIL $unit: no answer (exit $verdict, $seconds s, $work/proof.out)"; status=1 ;;
    esac
    grep -o "Verdict: .*" "$work/proof.out" | head -1 | sed 's/^/  /' || true
done
exit $status
