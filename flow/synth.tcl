# ============================================================================
# synth.tcl -- flat Yosys synthesis to the slow-corner cells
# ============================================================================

yosys -import
source $::env(FLOW_CONFIG)

set build_dir $::env(FLOW_BUILD)
set rtl_files $::env(FLOW_RTL)

# ----------------------------------------------------------------------------
# Libraries and RTL
# ----------------------------------------------------------------------------

read_liberty -lib $cell_lib_slow
foreach lib $macro_libs_slow {
    read_liberty -lib $lib
}

read_slang --top $design_top --keep-hierarchy -D SYNTHESIS --ignore-assertions {*}$rtl_files
hierarchy -check -top $design_top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# read_slang names a module after its instance (ple_clamp$brolga_ple.u_clamp).
foreach module $synth_keep_modules {
    set pattern "$module ${module}\$*"
    select -assert-any {*}$pattern
    setattr -mod -set keep_hierarchy 1 {*}$pattern
}

set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
# Nets that later stages find by name keep their driver and their name.
foreach {module wire} $synth_keep_nets {
    set pattern [list $module/w:$wire ${module}\$*/w:$wire]
    select -assert-any {*}$pattern
    setattr -set keep 1 {*}$pattern
}

# Kept registers need their cells before the first merge
yosys proc
foreach {module wires} $synth_keep_registers {
    foreach wire $wires {
        set pattern "${module}\$*/w:g_way*.$wire %ci1 ${module}\$*/t:\$dff %i"
        select -assert-min 2 {*}$pattern
        setattr -set keep 1 {*}$pattern
    }
}

synth -top $design_top -flatten -extra-map $adder_map -run :fine
synth -top $design_top -extra-map $adder_map -run fine:check
chformal -remove
delete t:\$print

# Registers take the names of the wires they drive.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------

set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $cell_lib_slow {*}$dont_use_args
opt
setundef -zero

set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $synth_driver_cell"
puts $channel "set_load $synth_load_ff"
close $channel

set macro_lib_args {}
foreach lib $macro_libs_slow {
    lappend macro_lib_args -liberty $lib
}
abc -script $synth_abc_script -liberty $cell_lib_slow {*}$dont_use_args \
    -constr $constraint_file -D $synth_clock_ps

splitnets
opt_clean -purge
hilomap -hicell {*}$synth_tie_high -locell {*}$synth_tie_low

# ----------------------------------------------------------------------------
# Flatten kept modules
# ----------------------------------------------------------------------------

# Mapped cells get public names first, so that flattening puts the instance
# path in front of them.
yosys rename -enumerate
foreach module $synth_keep_modules {
    setattr -mod -unset keep_hierarchy $module ${module}\$*
}
flatten
opt_clean -purge
hierarchy -check -top $design_top
check -assert -mapped

# ----------------------------------------------------------------------------
# Netlist and reports
# ----------------------------------------------------------------------------

# Written under a temporary name first, so that an interrupted run leaves no
# netlist that make would take as current.
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v.tmp
tee -o $build_dir/reports/synth_stat.txt stat -liberty $cell_lib_slow {*}$macro_lib_args
tee -o $build_dir/reports/synth_check.txt check

# Logic cells leave out buffers, ties and macros.
set cells [llength [tee -q -s result.string select -list t:sg13g2_*]]
set buffers [llength [tee -q -s result.string select -list t:sg13g2_buf_*]]
set ties [llength [tee -q -s result.string select -list t:sg13g2_tie*]]
set flops [llength [tee -q -s result.string select -list t:sg13g2_df*]]
set macros [llength [tee -q -s result.string select -list t:RM_IHPSG13_*]]
set logic [expr {$cells - $buffers - $ties}]
set channel [open $build_dir/reports/synth_cells.txt w]
puts $channel [format "%-16s %8d" "logic cells" $logic]
puts $channel [format "%-16s %8d" "flip-flops" $flops]
puts $channel [format "%-16s %8d" "buffers" $buffers]
puts $channel [format "%-16s %8d" "tie cells" $ties]
puts $channel [format "%-16s %8d" "macros" $macros]
close $channel
file rename -force $build_dir/1_synth.v.tmp $build_dir/1_synth.v
