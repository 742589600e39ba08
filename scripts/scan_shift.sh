#!/bin/bash
# Scan shift simulation of a netlist
set -uo pipefail

usage="usage: scripts/scan_shift.sh LEVEL OUT_DIR NETLIST [PARTITION_NETLIST]"
level="${1:?$usage}"
out_dir="${2:?$usage}"
netlist="${3:?$usage}"
partition_netlist="${4:-}"

simulator="${SIMULATOR:-verilator}"
platform="${PLATFORM:-build/platform/asap7}"
threads="${THREADS:-4}"
max_length="${SCAN_MAX_LENGTH:-4096}"
compare_bits="${SCAN_COMPARE_BITS:-512}"
seed="${SCAN_SEED:-1}"
time_limit="${SCAN_TIMEOUT:-3600}"
python="${PYTHON:-python3}"

# Give the verdict on the terminal and in result.txt
case "$out_dir" in
    build/?*) ;;
    *) echo "scan_shift: FAIL OUT_DIR must be a folder under build/, not $out_dir"; exit 1 ;;
esac
rm -rf "$out_dir"
mkdir -p "$out_dir"
fail() {
    echo "scan_shift: FAIL $*" | tee "$out_dir/result.txt"
    exit 1
}

# Level, chains and sources
case "$level" in
    vnm_partition)
        chains=2
        sources=("$netlist")
        probes=""
        ;;
    bhangra_vnm)
        chains=17
        [ -n "$partition_netlist" ] || fail "the top needs the partition netlist as its fourth argument"
        sources=("$partition_netlist" "$netlist")

        # Chain 2n+c passes chain c of partition n first
        probes=$(for chain in $(seq 0 15); do echo "u_part$((chain / 2)).scan_out[$((chain % 2))]"; done | paste -sd,)
        ;;
    *)
        fail "unknown level $level"
        ;;
esac
for file in "${sources[@]}" sim/fakeram_256x64.v sim/asap7_sequential.v tb/scan_shift_tb.v; do
    [ -s "$file" ] || fail "missing file $file"
done
[ -d "$platform/verilog/stdcell" ] || fail "no cell models in $platform (run make platform)"
[ "$threads" -ge 1 ] && [ "$threads" -le 4 ] || fail "THREADS must be 1 to 4, not $threads"

# Count the scan flops that the chains must hold
count_flops() {
    grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_(R|L|SL)\s' "$1"
}
flops=$(count_flops "$netlist")
if [ "$level" = bhangra_vnm ]; then
    partitions=$(grep -cE '^\s*vnm_partition\s' "$netlist")
    flops=$((flops + partitions * $(count_flops "$partition_netlist")))
fi
width=$(grep -oE '^\s*output\s+\[([0-9]+):0\]\s+scan_out;' "$netlist" | grep -oE '[0-9]+' | head -1)
[ "$width" = $((chains - 1)) ] || fail "$netlist has scan_out[${width:-?}:0], expected $chains chains"
echo "scan_shift: $level, $chains chains, $flops scan flops in the netlist, $simulator"

# Cell models and the hookup of the netlist
"$python" scripts/gate_sim.py cells --simulator "$simulator" --platform "$platform" \
    --out "$out_dir/cells.v" || fail "no cell models"
"$python" scripts/gate_sim.py hookup --netlist "$netlist" --module "$level" \
    --driven clk,rst_n,apb_pclk,apb_presetn,scan_en,test_mode,scan_in --optional apb_pclk,apb_presetn \
    --probes "$probes" --out "$out_dir/hookup.vh" || fail "no hookup"

# Compile
echo "scan_shift: compiling $(date +%T)"
start=$(date +%s)
files=(tb/scan_shift_tb.v "$out_dir/cells.v" sim/fakeram_256x64.v "${sources[@]}")
if [ "$simulator" = verilator ]; then
    # Start every flop at a random value, since Verilator has no X
    timeout "$time_limit" verilator --binary -j "$threads" --threads 1 \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
        --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --top-module scan_shift_tb -GCHAINS="$chains" -GMAX_LENGTH="$max_length" \
        -GCOMPARE_BITS="$compare_bits" -GSEED="$seed" -I"$out_dir" --Mdir "$out_dir/obj" \
        -o scan_shift "${files[@]}" > "$out_dir/compile.log" 2>&1
    status=$?
    run=("$out_dir/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+"$seed")
elif [ "$simulator" = icarus ]; then
    timeout "$time_limit" iverilog -g2005 -s scan_shift_tb -P scan_shift_tb.CHAINS="$chains" \
        -P scan_shift_tb.MAX_LENGTH="$max_length" -P scan_shift_tb.COMPARE_BITS="$compare_bits" \
        -P scan_shift_tb.SEED="$seed" -I "$out_dir" -o "$out_dir/scan_shift.vvp" "${files[@]}" \
        > "$out_dir/compile.log" 2>&1
    status=$?
    run=(vvp -n "$out_dir/scan_shift.vvp")
else
    fail "unknown simulator $simulator"
fi
[ $status -eq 124 ] && fail "compile timed out after $time_limit s"
[ $status -eq 0 ] || fail "compile failed (status $status), see $out_dir/compile.log"
echo "scan_shift: compiled in $(( $(date +%s) - start )) s"

# Shift
start=$(date +%s)
timeout "$time_limit" "${run[@]}" > "$out_dir/run.log" 2>&1 &
simulation=$!
tail -n +1 --pid=$simulation -f "$out_dir/run.log" | grep --line-buffered -E '^(scan_shift:|chain |probe )'
wait $simulation
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "simulation timed out after $time_limit s"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $out_dir/run.log"

# Verdict, from the lines of the run alone
passed=$(grep -cE '^chain [0-9]+ length [0-9]+ .* pass$' "$out_dir/run.log")
probes_expected=$(echo "$probes" | tr ',' '\n' | grep -c .)
probes_passed=$(grep -cE '^probe \S+ chain [0-9]+ edges [0-9]+ .* pass$' "$out_dir/run.log")
reported=$(grep -cE '^chain [0-9]+ length ' "$out_dir/run.log")
measured=$(awk '/^chain [0-9]+ length /{sum += $4} END {print sum + 0}' "$out_dir/run.log")
grep -qE '^scan_shift: PASS ' "$out_dir/run.log" || fail "the testbench did not pass ($passed of $chains chains)"
[ "$reported" -eq "$chains" ] || fail "$reported chain lines for $chains chains"
[ "$passed" -eq "$chains" ] || fail "$passed of $chains chains passed"
[ "$probes_passed" -eq "$probes_expected" ] || fail "$probes_passed of $probes_expected partition probes passed"
[ "$measured" -eq "$flops" ] || fail "the chains hold $measured flops, the netlist has $flops scan flops"
echo "scan_shift: PASS $level, $chains chains hold all $flops scan flops, shift took $seconds s" | tee "$out_dir/result.txt"
