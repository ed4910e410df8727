#!/usr/bin/env bash
# ============================================================================
# reset_four_state.sh -- Icarus four-state reset simulation of brolga_ple
# ============================================================================

# scripts/reset_four_state.sh [CASE.sv]
# A case file is compiled beside the bench and its module is a second top.

set -u -o pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "reset_four_state: FAIL $*"
    exit 1
}

case_file=${1:-}
build=build/reset_four_state
if [[ -n $case_file ]]; then
    [[ -f $case_file ]] || fail "case file $case_file not found"
    build=$build/$(basename "$case_file" .sv)
fi
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"

sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "design.json has no file list"
macros=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))') \
    || fail "design.json has no macro list"

sources=(tb/reset_four_state_tb.sv $rtl_files)
for macro in $macros; do
    sources+=("$sram_dir/$macro.v")
done
sources+=("$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "${sources[@]}"; do
    [[ -f $file ]] || fail "source $file not found"
done

# The clock gate cell comes from the kit's library, read as a library so
# that only the cells in use are elaborated.
libraries=(-l "$cell_dir/sg13g2_udp.v" -l "$cell_dir/sg13g2_stdcell.v")

tops=(-s reset_four_state_tb)
if [[ -n $case_file ]]; then
    case_module=$(sed -n 's/^module[[:space:]]\+\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$case_file" | head -1)
    [[ -n $case_module ]] || fail "no module in $case_file"
    sources+=("$case_file")
    tops+=(-s "$case_module")
fi

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

# The SRAM models need FUNCTIONAL, since their timing view takes its
# delayed pins from specify blocks that Icarus leaves undriven.
iverilog -g2012 -DFUNCTIONAL -o "$build/sim.vvp" "${tops[@]}" "${libraries[@]}" "${sources[@]}" \
    > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; fail "compile, see $build/compile.log"; }
unsupported=$(grep -c "sorry:" "$build/compile.log")
echo "compile: iverilog $(iverilog -V 2>&1 | head -1 | awk '{print $4}'), $unsupported 'sorry' notes in $build/compile.log"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

timeout 900 vvp -n "$build/sim.vvp" > "$build/sim.log" 2>&1
status=$?
[[ $status -eq 124 ]] && fail "vvp time-out after 900 s"
grep -E "^\[.*\] (ERROR|resets|desc_ready|switched)|^checked:" "$build/sim.log" | head -20

result=$(grep "^reset_four_state: " "$build/sim.log")
[[ $(grep -c "^reset_four_state: " "$build/sim.log") -eq 1 ]] || fail "no single result line in $build/sim.log (vvp exit $status)"
[[ $status -eq 0 ]] || fail "vvp exit $status"
echo "$result"
[[ $result == "reset_four_state: PASS"* ]]
