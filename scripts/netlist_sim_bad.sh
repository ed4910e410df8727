#!/usr/bin/env bash
# ============================================================================
# netlist_sim_bad.sh -- a netlist simulation that must fail
# ============================================================================

# scripts/netlist_sim_bad.sh BENCH [CASE]
#
#   scan_shift
#   power_sequence [unclamped|rule]
#   bist_gate [stuck_512x64|stuck_512x16|stuck_256x64|stuck_512x32|men_high]
#
# Runs scripts/netlist_sim.sh on a bad input of tests/cases/. It passes only
# when the simulation fails with the message expected for that input.

set -uo pipefail

bench=${1:-}
case_name=${2:-}
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${NETLIST:-}
run_dir=${SIM_DIR:-build/netlist_sims/${bench}_bad}
sram_dir=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[[ -n $netlist && -f $netlist ]] || { echo "$bench bad: netlist '$netlist' not found, set NETLIST"; exit 1; }
mkdir -p "$run_dir"

# Stuck bit in every macro of one type, and the BIST_FAIL flags it must set
stuck_model() {
    local macro=$1
    local edit=$2
    local model=RM_IHPSG13_1P_${macro}_c2_bm_bist.v
    sed -f "$root/tests/cases/$edit" "$sram_dir/$model" > "$run_dir/$model"
    grep -q 'dout_core' "$run_dir/$model" || { echo "$bench bad: the stuck bit was not inserted"; exit 1; }
    export SIM_MODEL=$run_dir/$model
}

case $bench:$case_name in
    scan_shift:)
        tclsh "$root/tests/cases/scan_swap.tcl" "$netlist" "$run_dir/scan_swap.v" || exit 1
        export NETLIST=$run_dir/scan_swap.v
        expected='^FAIL rail on chain'
        ;;
    power_sequence:|power_sequence:unclamped)
        export SIM_CELLS_EDIT=$root/tests/cases/unclamped_output.tcl
        expected='^FAIL .*unknown res_data'
        ;;
    power_sequence:rule)
        sed -f "$root/tests/cases/lookup_rule_uplink_swap.sed" "$root/tb/netlist/ple_lookup_rule.svh" \
            > "$run_dir/ple_lookup_rule.svh"
        cmp -s "$run_dir/ple_lookup_rule.svh" "$root/tb/netlist/ple_lookup_rule.svh" \
            && { echo "$bench bad: the rule was not changed"; exit 1; }
        export SIM_RULE=$run_dir/ple_lookup_rule.svh
        expected='^FAIL lookup rule: .*rule [0-9a-f]+, model'
        ;;
    bist_gate:stuck_512x64)
        stuck_model 512x64 sram_stuck_bit_512x64.sed
        expected='^FAIL .*rail on: BIST_FAIL reads 00f \(customer key way 0, customer key way 1, customer key way 2, customer key way 3\)'
        ;;
    bist_gate:stuck_512x16)
        stuck_model 512x16 sram_stuck_bit_512x16.sed
        expected='^FAIL .*rail on: BIST_FAIL reads 0f0 \(customer result way 0, customer result way 1, customer result way 2, customer result way 3\)'
        ;;
    bist_gate:stuck_256x64)
        stuck_model 256x64 sram_stuck_bit_256x64.sed
        expected='^FAIL .*rail on: BIST_FAIL reads 300 \(backbone way 0, backbone way 1\)'
        ;;
    bist_gate:|bist_gate:stuck_512x32)
        stuck_model 512x32 sram_stuck_bit.sed
        expected='^FAIL .*rail on: BIST_FAIL reads 400 \(flood list\)'
        ;;
    bist_gate:men_high)
        tclsh "$root/tests/cases/macro_men_high.tcl" "$netlist" "$run_dir/men_high.v" || exit 1
        export NETLIST=$run_dir/men_high.v
        expected='^FAIL .*A_MEN or A_BIST_MEN high at the edge before A_BIST_EN went to 1'
        ;;
    *)
        sed -n '/^# scripts/,/^# Runs/p' "$0" | sed 's/^# \{0,1\}//' | head -6
        exit 2
        ;;
esac

SIM_DIR=$run_dir/sim "$root/scripts/netlist_sim.sh" "$bench" > "$run_dir/run.log" 2>&1
status=$?
grep -E '^(FAIL|case|.*: FAIL|.*replaced)' "$run_dir/run.log" | head -12
if (( status == 0 )); then
    echo "$bench bad: the simulation passed a bad input"
    exit 1
fi
if ! grep -q -s -E "$expected" "$run_dir/run.log" "$run_dir/sim/sim.log" "$run_dir/sim/lookup_rule.log"; then
    echo "$bench bad: failed, but without a line matching '$expected'"
    exit 1
fi
echo "$bench bad${case_name:+ ($case_name)}: failed as it must"
