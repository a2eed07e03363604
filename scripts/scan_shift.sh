#!/bin/bash
# usage: scan_shift.sh OUT TOP_NETLIST PARTITION_NETLIST TOP_CHAINS PARTITION_CHAINS CELL_MODELS [sim|verilator]...
# SIM, SIM_FLAGS, VERILATOR and THREADS come from the environment
set -u
out=$1
top_netlist=$2
partition_netlist=$3
top_chains=$4
partition_chains=$5
cell_models=$6
shift 6
simulators=${*:-sim verilator}
seed=${SEED:-1}
bench=tb/mcp_scan_shift_tb.sv

for file in "$top_netlist" "$partition_netlist" "$top_chains" "$partition_chains" "$bench"; do
    if [[ ! -s $file ]]; then
        echo "scan shift: cannot run, $file is missing or empty"
        exit 1
    fi
done
mkdir -p "$out/cells"

# kit cell models, one copy for each threshold flavour
models=()
for library in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
    source_file=$cell_models/asap7sc7p5t_$library.v
    if [[ ! -s $source_file ]]; then
        echo "scan shift: cannot run, no cell models in $source_file"
        exit 1
    fi
    for flavour in R L SL; do
        copy=$out/cells/${library/RVT/${flavour}VT}.v
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$source_file" > "$copy"
        models+=("$copy")
    done
done

# netlists without fill, decap and tap cells, which have no ports and no function
sed -E '/^\s*(FILLER|DECAP|TAPCELL)[A-Za-z0-9_]* \S+ \(\);$/d' "$partition_netlist" > "$out/partition.v"
sed -E '/^\s*(FILLER|DECAP|TAPCELL)[A-Za-z0-9_]* \S+ \(\);$/d' "$top_netlist" > "$out/top.v"

# chain lengths: the top's chains 0 to 7, then chain c of u_chank as 8 + 8k + c
if ! awk -F'\t' '
    FNR == 1 { file++; next }
    file == 1 { top[$1]++ }
    file == 2 { partition[$1]++ }
    END {
        for (chain = 0; chain < 8; chain++) {
            if (!(chain in top) || !(chain in partition)) exit 1
        }
        if (length(top) != 8 || length(partition) != 8) exit 1
        for (chain = 0; chain < 8; chain++) print chain, top[chain]
        for (copy = 0; copy < 4; copy++)
            for (chain = 0; chain < 8; chain++) print 8 + 8 * copy + chain, partition[chain]
    }' "$top_chains" "$partition_chains" > "$out/chains.txt"; then
    echo "scan shift: cannot run, the chain maps do not hold chains 0 to 7 at each level"
    exit 1
fi

sources=("${models[@]}" rtl/macros/*.v "$out/partition.v" "$out/top.v" "$bench")
failed=0
for simulator in $simulators; do
    log=$out/$simulator.log
    case $simulator in
        sim)
            $SIM $SIM_FLAGS --timescale 1ns/1ps -nospecify "${sources[@]}" --top mcp_scan_shift_tb \
                +chains="$out/chains.txt" +seed="$seed" > "$log" 2>&1
            status=$?
            ;;
        verilator)
            $VERILATOR --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$THREADS" \
                --top-module mcp_scan_shift_tb -Mdir "$out/verilated" -o scan_shift "${sources[@]}" \
                > "$out/verilator_build.log" 2>&1 \
                && "$out/verilated/scan_shift" +chains="$out/chains.txt" +seed="$seed" > "$log" 2>&1
            status=$?
            ;;
        *)
            echo "scan shift: unknown simulator $simulator"
            exit 1
            ;;
    esac
    verdict=$(grep -E '^SCAN (PASS|FAIL)' "$log" 2>/dev/null | tail -n 1)
    if [[ $status -ne 0 || $verdict != "SCAN PASS"* ]]; then
        failed=1
        grep -E '^chain .*(FAIL|mismatch)' "$log" 2>/dev/null | head -n 8
        echo "scan shift, $simulator: FAIL (exit $status) ${verdict:-no verdict}, log in $log"
    else
        echo "scan shift, $simulator: $verdict"
    fi
done
exit $failed
