#!/usr/bin/env bash
# ============================================================================
# netlist_sim.sh -- one netlist simulation in Icarus
# ============================================================================

# scripts/netlist_sim.sh BENCH     (scan_shift, power_sequence or bist_gate)
#
# NETLIST and ODB name the netlist and its database, SIM_DIR the run folder.
# Bad-input runs set SIM_CELLS_EDIT (an OpenROAD script that edits the
# switched cell list), SIM_MODEL (a model file that replaces the kit's file
# of the same name) or SIM_RULE (a copy of tb/netlist/ple_lookup_rule.svh).

set -euo pipefail

bench=${1:-}
case $bench in
    scan_shift|power_sequence|bist_gate) ;;
    *) echo "usage: $0 scan_shift|power_sequence|bist_gate"; exit 2 ;;
esac

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${NETLIST:-}
odb=${ODB:-}
run_dir=${SIM_DIR:-build/netlist_sims/$bench}
openroad=${OPENROAD:-openroad}
export FLOW_CONFIG=${FLOW_CONFIG:-$root/flow/config.tcl}

fail() {
    echo "$bench: FAIL, $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in iverilog vvp tclsh "$openroad"; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
[[ -n $netlist && -f $netlist ]] || fail "netlist '$netlist' not found, set NETLIST"
[[ -n $odb && -f $odb ]] || fail "database '$odb' not found, set ODB"
echo "$bench: $(iverilog -V 2>/dev/null | head -1)"
echo "$bench: netlist $netlist, database $odb"

cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rm -rf "${run_dir:?}"
mkdir -p "$run_dir"
start=$(date +%s)

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Flop and latch outputs get 100 ps in a run-time copy of the kit's models.
# With a zero-delay Q, a flop whose clock passes more buffers or the clock
# gate takes the new value of a flop clocked a delta earlier.
sed -E 's/^([[:space:]]*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' "$cell_dir/sg13g2_stdcell.v" \
    > "$run_dir/sg13g2_stdcell.v"
delayed=$(grep -c 'buf #(0.1) (Q' "$run_dir/sg13g2_stdcell.v" || true)
(( delayed >= 14 )) || fail "only $delayed flop outputs delayed in the cell models"

models=("$cell_dir/sg13g2_udp.v" "$run_dir/sg13g2_stdcell.v")
for macro in 512x64 512x16 256x64 512x32; do
    model=$sram_dir/RM_IHPSG13_1P_${macro}_c2_bm_bist.v
    if [[ -n ${SIM_MODEL:-} && $(basename "$SIM_MODEL") == $(basename "$model") ]]; then
        model=$SIM_MODEL
        echo "$bench: $(basename "$model") replaced by $SIM_MODEL"
    fi
    models+=("$model")
done
models+=("$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for model in "${models[@]}"; do
    [[ -f $model ]] || fail "model $model not found"
done

# ----------------------------------------------------------------------------
# Lookup rule against the reference model
# ----------------------------------------------------------------------------

# The reference model needs unpacked structs, which Icarus lacks, so the
# benches use their own statement of the rule. Verilator runs both on random
# tables first.
rule_dir=$root/tb/netlist
if [[ -n ${SIM_RULE:-} ]]; then
    [[ $(basename "$SIM_RULE") == ple_lookup_rule.svh && -f $SIM_RULE ]] || fail "SIM_RULE '$SIM_RULE' unusable"
    rule_dir=$(cd "$(dirname "$SIM_RULE")" && pwd)
    echo "$bench: lookup rule replaced by $SIM_RULE"
fi
if [[ $bench != scan_shift ]]; then
    command -v verilator > /dev/null || fail "verilator not found"
    verilator --binary -j 1 -Wno-fatal -Wno-lint -Wno-style --top-module lookup_rule_tb -I"$rule_dir" \
        --Mdir "$run_dir/lookup_rule" "$root/tb/ple_model_pkg.sv" "$root/tb/netlist/lookup_rule_tb.sv" \
        > "$run_dir/lookup_rule_build.log" 2>&1 \
        || { grep -E '%Error' "$run_dir/lookup_rule_build.log" | head -10; fail "lookup rule build"; }
    "$run_dir/lookup_rule/Vlookup_rule_tb" > "$run_dir/lookup_rule.log" 2>&1 || true
    grep -E '^(FAIL|lookup rule)' "$run_dir/lookup_rule.log" | head -12
    grep -q '^lookup rule: PASS' "$run_dir/lookup_rule.log" || fail "lookup rule differs from the reference model"
fi

# ----------------------------------------------------------------------------
# Switched cells and chains from the database
# ----------------------------------------------------------------------------

SIM_DB=$odb SIM_CELLS=$run_dir/pbb_cells.txt SIM_MACROS=$run_dir/macros.txt \
    "$openroad" -no_init -exit -threads 1 "$root/scripts/pbb_cells.tcl" > "$run_dir/pbb_cells.log" 2>&1 \
    || { tail -5 "$run_dir/pbb_cells.log"; fail "switched cell list"; }
grep -E '^(FAIL|switched cells|macros)' "$run_dir/pbb_cells.log"
if [[ -n ${SIM_CELLS_EDIT:-} ]]; then
    SIM_DB=$odb SIM_CELLS=$run_dir/pbb_cells.txt \
        "$openroad" -no_init -exit -threads 1 "$SIM_CELLS_EDIT" > "$run_dir/cells_edit.log" 2>&1 \
        || { tail -5 "$run_dir/cells_edit.log"; fail "edit of the switched cell list"; }
    grep -E '^(FAIL|case)' "$run_dir/cells_edit.log" || true
fi
tclsh "$root/scripts/pbb_forces.tcl" "$run_dir/pbb_cells.txt" "$run_dir/pbb_rail.svh" \
    "$run_dir/macros.txt" "$run_dir/macro_pins.svh" || fail "rail forces"

plusargs=()
if [[ $bench == scan_shift ]]; then
    SIM_DB=$odb SIM_CHAINS=$run_dir/chains.txt \
        "$openroad" -no_init -exit -threads 1 "$root/scripts/scan_chains.tcl" > "$run_dir/scan_chains.log" 2>&1 \
        || { grep -E '^FAIL' "$run_dir/scan_chains.log" | head -20; fail "scan chain trace"; }
    sed -n '/^chain /,/^scan chains:/p' "$run_dir/scan_chains.log"
    plusargs+=("+chains=$run_dir/chains.txt")
fi

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

benches=("$root/tb/netlist/${bench}_tb.sv")
if [[ $bench != scan_shift ]]; then
    benches=("$root/tb/netlist/ple_netlist_harness.sv" "${benches[@]}")
fi
iverilog -g2012 -DFUNCTIONAL -I "$run_dir" -I "$rule_dir" -s "${bench}_tb" -o "$run_dir/sim.vvp" \
    "${models[@]}" "$netlist" "${benches[@]}" > "$run_dir/compile.log" 2>&1 \
    || { grep -v 'sorry: ifnone' "$run_dir/compile.log" | tail -20; fail "compile"; }

status=0
timeout "${SIM_TIMEOUT:-900}" vvp -n "$run_dir/sim.vvp" "${plusargs[@]}" > "$run_dir/sim.log" 2>&1 || status=$?
grep -E "^(FAIL|note|rail|$bench)" "$run_dir/sim.log" | head -80
echo "$bench: $(( $(date +%s) - start )) s"
(( status == 0 )) || fail "simulator exit $status"
! grep -q '^FAIL' "$run_dir/sim.log" || fail "see $run_dir/sim.log"
grep "^$bench: " "$run_dir/sim.log" | tail -1 | grep -q "^$bench: PASS" || fail "no PASS line, see $run_dir/sim.log"
