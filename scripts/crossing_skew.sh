#!/usr/bin/env bash
# ============================================================================
# crossing_skew.sh -- Icarus simulation of crossings with bit skew
# ============================================================================

# scripts/crossing_skew.sh [CASE.sed] [CHECKS]
# A case file edits a copy of one RTL file, the one named on its usage line
# ("# sed -f tests/cases/CASE.sed rtl/FILE.sv"). CHECKS is flood, bist or
# flood,bist (the default).

set -u -o pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "crossing_skew: FAIL $*"
    exit 1
}

case_file=${1:-}
checks=${2:-flood,bist}
build=build/crossing_skew
if [[ -n $case_file ]]; then
    [[ -f $case_file ]] || fail "case file $case_file not found"
    build=$build/$(basename "$case_file" .sed)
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

# The edited file replaces its original in the source list
edited=""
if [[ -n $case_file ]]; then
    edited=$(sed -n 's/^# sed -f [^ ]* \(rtl\/[A-Za-z0-9_]*\.sv\)$/\1/p' "$case_file" | head -1)
    [[ -n $edited && -f $edited ]] || fail "no RTL file named on the usage line of $case_file"
    mkdir -p "$build/rtl"
    sed -f "$case_file" "$edited" > "$build/$edited" || fail "sed -f $case_file $edited"
    cmp -s "$edited" "$build/$edited" && fail "$case_file changed nothing in $edited"
    echo "case: $case_file applied to $edited"
fi

sources=(tb/crossing_skew_tb.sv)
for file in $rtl_files; do
    if [[ $file == "$edited" ]]; then
        sources+=("$build/$file")
    else
        sources+=("$file")
    fi
done
for macro in $macros; do
    sources+=("$sram_dir/$macro.v")
done
sources+=("$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "${sources[@]}"; do
    [[ -f $file ]] || fail "source $file not found"
done

libraries=(-l "$cell_dir/sg13g2_udp.v" -l "$cell_dir/sg13g2_stdcell.v")

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

# The SRAM models need FUNCTIONAL, since their timing view takes its
# delayed pins from specify blocks that Icarus leaves undriven.
iverilog -g2012 -DFUNCTIONAL -o "$build/sim.vvp" -s crossing_skew_tb "${libraries[@]}" "${sources[@]}" \
    > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; fail "compile, see $build/compile.log"; }
unsupported=$(grep -c "sorry:" "$build/compile.log")
echo "compile: iverilog $(iverilog -V 2>&1 | head -1 | awk '{print $4}'), $unsupported 'sorry' notes in $build/compile.log"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

timeout 900 vvp -n "$build/sim.vvp" "+checks=$checks" > "$build/sim.log" 2>&1
status=$?
[[ $status -eq 124 ]] && fail "vvp time-out after 900 s"
grep -E "^\[.*\] (ERROR|flood list|BIST_STATUS|BIST_TESTED)" "$build/sim.log" | head -20

result=$(grep "^crossing_skew: " "$build/sim.log")
[[ $(grep -c "^crossing_skew: " "$build/sim.log") -eq 1 ]] || fail "no single result line in $build/sim.log (vvp exit $status)"
[[ $status -eq 0 ]] || fail "vvp exit $status"
echo "$result"
[[ $result == "crossing_skew: PASS"* ]]
