#!/usr/bin/env bash
# ============================================================================
# netlist_sim_bad.sh -- a netlist simulation that must fail
# ============================================================================

# scripts/netlist_sim_bad.sh BENCH     (scan_shift, power_sequence or bist_gate)
#
# Runs scripts/netlist_sim.sh on the bad input of tests/cases/ for the bench.
# It passes only when the simulation fails with the expected message.

set -uo pipefail

bench=${1:-}
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${NETLIST:-}
run_dir=${SIM_DIR:-build/netlist_sims/${bench}_bad}
[[ -n $netlist && -f $netlist ]] || { echo "$bench bad: netlist '$netlist' not found, set NETLIST"; exit 1; }
mkdir -p "$run_dir"

case $bench in
    scan_shift)
        tclsh "$root/tests/cases/scan_swap.tcl" "$netlist" "$run_dir/scan_swap.v" || exit 1
        export NETLIST=$run_dir/scan_swap.v
        expected='^FAIL rail on chain'
        ;;
    power_sequence)
        export SIM_CELLS_EDIT=$root/tests/cases/unclamped_output.tcl
        expected='^FAIL .*unknown res_data'
        ;;
    bist_gate)
        model=RM_IHPSG13_1P_512x32_c2_bm_bist.v
        sed -f "$root/tests/cases/sram_stuck_bit.sed" "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$model" \
            > "$run_dir/$model"
        grep -q 'dout_core' "$run_dir/$model" || { echo "$bench bad: the stuck bit was not inserted"; exit 1; }
        export SIM_MODEL=$run_dir/$model
        expected='^FAIL .*BIST_FAIL reads'
        ;;
    *)
        echo "usage: $0 scan_shift|power_sequence|bist_gate"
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
if ! cat "$run_dir/run.log" "$run_dir/sim/sim.log" 2> /dev/null | grep -q -E "$expected"; then
    echo "$bench bad: failed, but without a line matching '$expected'"
    exit 1
fi
echo "$bench bad: failed as it must"
