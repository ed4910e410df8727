#!/usr/bin/env bash
# ============================================================================
# decap_capacitance.sh -- decap cell capacitance from the kit's SPICE models
# ============================================================================

# scripts/decap_capacitance.sh [CELL ...]
#
# One line a cell goes to $DECAP_DIR/capacitance.txt (build/decap):
#   cell capacitance_fF leakage_nA

set -u -o pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "decap_capacitance: FAIL $*"
    exit 1
}

cells=("$@")
if [[ ${#cells[@]} -eq 0 ]]; then
    cells=(sg13g2_decap_8 sg13g2_decap_4)
fi
run_dir=${DECAP_DIR:-build/decap}
mkdir -p "$run_dir"

# ----------------------------------------------------------------------------
# Kit files
# ----------------------------------------------------------------------------

command -v ngspice > /dev/null || fail "ngspice not found"
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2
models=$kit/libs.tech/ngspice/models/cornerMOSlv.lib
cell_netlist=$kit/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice
osdi_dir=$kit/libs.tech/ngspice/osdi
for file in "$models" "$cell_netlist" "$osdi_dir/psp103.osdi" "$osdi_dir/psp103_nqs.osdi"; do
    [[ -f $file ]] || fail "$file not found"
done

# ----------------------------------------------------------------------------
# One deck a cell
# ----------------------------------------------------------------------------

# The cell is held at 1.2 V and driven with a small signal on VDD. Its
# capacitance is the reactive part of the supply current at 125 MHz.
supply_v=1.2
frequency_hz=125e6
result=$run_dir/capacitance.txt
: > "$result.tmp"
for cell in "${cells[@]}"; do
    grep -qi "^\.subckt $cell VDD VSS" "$cell_netlist" || fail "$cell has no VDD VSS subcircuit in $cell_netlist"
    deck=$run_dir/$cell.cir
    log=$run_dir/$cell.log
    cat > "$deck" <<EOF
$cell between VDD and VSS, typical corner 1.2 V 25 C
.lib $models mos_tt
.include $cell_netlist
.temp 25

vsupply vdd 0 dc $supply_v ac 1
xcell vdd 0 $cell

.control
pre_osdi $osdi_dir/psp103.osdi
pre_osdi $osdi_dir/psp103_nqs.osdi
op
let leakage_na = -i(vsupply) * 1e9
print leakage_na
ac lin 1 $frequency_hz $frequency_hz
let capacitance_ff = -imag(i(vsupply)) / (2 * pi * $frequency_hz) * 1e15
print capacitance_ff
.endc
.end
EOF
    ngspice -b "$deck" > "$log" 2>&1 || fail "ngspice stopped on $deck, see $log"
    leakage=$(awk '$1 == "leakage_na" && $2 == "=" { print $3 }' "$log")
    capacitance=$(awk '$1 == "capacitance_ff" && $2 == "=" { print $3 }' "$log")
    [[ -n $leakage && -n $capacitance ]] || fail "no figures for $cell in $log"
    awk -v c="$capacitance" 'BEGIN { exit !(c > 0) }' || fail "$cell reads $capacitance fF, see $log"
    printf "%-16s %8.2f %8.3f\n" "$cell" "$capacitance" "$leakage" >> "$result.tmp"
done
mv -f "$result.tmp" "$result"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

printf "decap_capacitance: %-16s %8s %8s\n" cell fF nA
while read -r cell capacitance leakage; do
    printf "decap_capacitance: %-16s %8s %8s\n" "$cell" "$capacitance" "$leakage"
done < "$result"
echo "decap_capacitance: written to $result"
