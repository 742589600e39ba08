#!/bin/bash
# Four-state simulation of a netlist after reset
set -uo pipefail

usage="usage: scripts/four_state.sh LEVEL OUT_DIR NETLIST [PARTITION_NETLIST]"
level="${1:?$usage}"
out_dir="${2:?$usage}"
netlist="${3:?$usage}"
partition_netlist="${4:-}"

platform="${PLATFORM:-build/platform/asap7}"
run_cycles="${FOUR_STATE_CYCLES:-400}"
time_limit="${FOUR_STATE_TIMEOUT:-3600}"
python="${PYTHON:-python3}"
macro_model="${MACRO_MODEL:-sim/fakeram_256x64.v}"

# Give the verdict on the terminal and in result.txt
case "$out_dir" in
    build/?*) ;;
    *) echo "four_state: FAIL OUT_DIR must be a folder under build/, not $out_dir"; exit 1 ;;
esac
rm -rf "$out_dir"
mkdir -p "$out_dir"
fail() {
    echo "four_state: FAIL $*" | tee "$out_dir/result.txt"
    exit 1
}

# Level, sources and the outputs to check
case "$level" in
    vnm_partition)
        chains=2
        sources=("$netlist")
        controls=tx_lk0_credit,tx_lk1_credit,tx_rsp_valid,tx_upd_rsp_valid
        controls=$controls,rx_lk0_credit,rx_lk1_credit,rx_rsp_valid,rx_upd_rsp_valid
        rising=""
        apb=""
        consumers=""
        level_define=FOUR_STATE_PARTITION
        lookup_lines=14
        ;;
    bhangra_vnm)
        chains=17
        [ -n "$partition_netlist" ] || fail "the top needs the partition netlist as its fourth argument"
        sources=("$partition_netlist" "$netlist")
        rising=tx0_req_ready,tx1_req_ready,rx0_req_ready,rx1_req_ready
        apb=apb_pready,apb_pslverr
        consumers=tx0_rsp_ready,tx1_rsp_ready,rx0_rsp_ready,rx1_rsp_ready
        controls=$rising,tx0_rsp_valid,tx1_rsp_valid,rx0_rsp_valid,rx1_rsp_valid,$apb
        level_define=FOUR_STATE_TOP
        lookup_lines=12
        ;;
    *)
        fail "unknown level $level"
        ;;
esac
for file in "${sources[@]}" "$macro_model" tb/four_state_tb.v; do
    [ -s "$file" ] || fail "missing file $file"
done
[ -d "$platform/verilog/stdcell" ] || fail "no cell models in $platform (run make platform)"
count=$(echo "$controls" | tr ',' '\n' | wc -l)
echo "four_state: $level, $count outputs and $lookup_lines lookup checks, $run_cycles clk cycles after rst_n rises"
echo "four_state: macro model $macro_model"

# Cell models and the hookup, with every other input at 0 except the
# response consumers, which are ready
"$python" scripts/gate_sim.py cells --simulator icarus --platform "$platform" \
    --out "$out_dir/cells.v" || fail "no cell models"
"$python" scripts/gate_sim.py hookup --netlist "$netlist" --module "$level" \
    --driven clk,rst_n,apb_pclk,apb_presetn,scan_en,test_mode,scan_in --optional apb_pclk,apb_presetn \
    --high "$consumers" \
    --controls "$controls" --rising "$rising" --apb "$apb" --out "$out_dir/hookup.vh" || fail "no hookup"

# Compile
echo "four_state: compiling $(date +%T)"
start=$(date +%s)
timeout "$time_limit" iverilog -g2005 -s four_state_tb -D "$level_define" -P four_state_tb.CHAINS="$chains" \
    -P four_state_tb.RUN_CYCLES="$run_cycles" -I "$out_dir" -o "$out_dir/four_state.vvp" \
    tb/four_state_tb.v "$out_dir/cells.v" "$macro_model" "${sources[@]}" > "$out_dir/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "compile timed out after $time_limit s"
[ $status -eq 0 ] || fail "compile failed (status $status), see $out_dir/compile.log"
echo "four_state: compiled in $(( $(date +%s) - start )) s"

# Reset and run
start=$(date +%s)
timeout "$time_limit" vvp -n "$out_dir/four_state.vvp" > "$out_dir/run.log" 2>&1 &
simulation=$!
tail -n +1 --pid=$simulation -f "$out_dir/run.log" | grep --line-buffered -E '^(four_state:|output |lookup |clear )'
wait $simulation
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "simulation timed out after $time_limit s"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $out_dir/run.log"

# Verdict, from the lines of the run alone
passed=$(grep -cE '^output \S+ .* pass$' "$out_dir/run.log")
reported=$(grep -cE '^output ' "$out_dir/run.log")
lookups_passed=$(grep -cE '^(lookup|clear) \S+ .* pass$' "$out_dir/run.log")
lookups_reported=$(grep -cE '^(lookup|clear) ' "$out_dir/run.log")
grep -qE '^four_state: PASS ' "$out_dir/run.log" \
    || fail "the testbench did not pass ($passed of $count outputs, $lookups_passed of $lookup_lines lookup checks)"
[ "$reported" -eq "$count" ] || fail "$reported output lines for $count outputs"
[ "$passed" -eq "$count" ] || fail "$passed of $count outputs passed"
[ "$lookups_reported" -eq "$lookup_lines" ] || fail "$lookups_reported lookup lines for $lookup_lines"
[ "$lookups_passed" -eq "$lookup_lines" ] || fail "$lookups_passed of $lookup_lines lookup checks passed"
echo "four_state: PASS $level, $count outputs known after reset, $lookup_lines lookup checks on the cleared tables, run took $seconds s" \
    | tee "$out_dir/result.txt"
