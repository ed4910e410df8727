# ============================================================================
# config.tcl -- implementation flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Common
# ----------------------------------------------------------------------------

set design_top             brolga_ple
set platform_dir           $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir               $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef               $platform_dir/lef/sg13g2_tech.lef
set cell_lef               $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib_slow          $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib_fast          $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

set macro_masters          {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_512x16_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
}
set macro_lefs             {}
set macro_libs_slow        {}
set macro_libs_fast        {}
foreach master $macro_masters {
    lappend macro_lefs      $sram_dir/lef/$master.lef
    lappend macro_libs_slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
    lappend macro_libs_fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# Kit cells that mapping and repair must never pick
set dont_use_cells         {
    sg13g2_sighold
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_dfrbp_2
}

# Sign-off times the slow corner at maximum RC and the fast corner at
# minimum RC, with the nominal extraction's capacitance scaled by these
# factors. Estimates and extracted parasitics in the flow are scaled alike.
set rc_cap_scale           {slow 1.12 fast 0.88}

set switched_pattern       {u_pbb.*}
set clamp_pattern          {u_clamp.*}
set supply_always_on       VDD
set supply_switched        VDD_PBB
set supply_ground          VSS

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set synth_clock_ps         8000
set synth_driver_cell      sg13g2_buf_4
set synth_load_ff          6.0
set synth_tie_high         {sg13g2_tiehi L_HI}
set synth_tie_low          {sg13g2_tielo L_LO}

# Delay-oriented ABC script, since the default one gives slow logic on this
# kit
set synth_abc_script       {+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c}

# Mapped as separate modules and flattened last. This keeps the u_pbb prefix
# on every switched cell and stops logic from merging across the domain edge
# or into the clamps. The seven unit reset stages are alike and would
# otherwise merge into one flop that drives every unit.
set synth_keep_modules     {ple_pbb_core ple_clamp ple_reset_stage}

# The data clamp enable is where the switched scan chains get their clamp.
set synth_keep_nets        {ple_clamp data_clamp}

# Port registers that every way loads alike stay one set a way. Merged, one
# set drives the address and write data of all eight customer macros from
# one place, and its clock arrival cannot lead the four result macros by
# 0.3 to 0.5 ns ("Outline and closure runs", section 12.2).
set synth_keep_registers   {
    ple_ctable {index_q ren_q result_din_q}
    ple_btable {index_q ren_q}
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_twins             {
    sg13g2_dfrbp_1    sg13g2_sdfrbp_1
    sg13g2_dfrbp_2    sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1   sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2   sg13g2_sdfrbpq_2
}
set scan_chain_count       16
set scan_enable_port       scan_en
set scan_in_port           scan_in
set scan_out_port          scan_out

# The rail enable must hold its value through shift.
set scan_exclude           {u_power_seq.rail_enable_q_reg}

# First stages of synchronizers may sit inside a chain but never at its end.
set scan_sync_first        {*.stage1_q_reg}

# Switched chains end in a clamp, data AND NOT clamp: cell, clamp pin,
# data pin and output pin, and the data clamp net of the clamp unit.
set scan_clamp_cell        {sg13g2_nor2b_1 A B_N Y}
set scan_clamp_enable      {u_clamp.data_clamp}

# Every scan output is ANDed with test mode: cell, test pin, data pin,
# output pin.
set scan_out_gate_cell     {sg13g2_and2_1 A B X}
set scan_test_port         test_mode
set scan_band              40.0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set fp_site                CoreSite
# 53% keeps the die within the outline goal of 3.6 mm2 once the core is
# rounded up to whole row pairs and sites. With the customer ways' port
# registers kept apart, 52.5% gives a die just over 3.6 mm2.
set fp_utilization         0.53
set fp_aspect              1.5
set fp_margin              {10.08 11.34}

# Growth of the synthesized and scan-replaced cell area through the clock
# tree, timing repair and the hold cells at the macro inputs
set fp_cell_growth         1.22

# Stacking from south to north (um). The backbone channel takes what
# remains above its minimum.
set fp_south_band          280.0
set fp_customer_chan       400.0
set fp_backbone_chan       200.0

# The west column holds the always-on port logic of the descriptor and
# result ports, their clamps and buffers. At 80 um the column is about a
# third full and still takes two 16 um TopMetal1 straps. At 140 um the
# column alone sets the core width above the 52% outline.
set fp_west_column         80.0
set fp_way_channel         140.0
set fp_way_gap             10.0
# Room between the backbone row and the result macros above it, whose pins
# face each other
set fp_result_clearance    100.0
set fp_macro_halo          5.0

# Sites left empty between the domains at the region's west edge. With two
# (0.96 um) the NWells of the two sides stand 0.48 um apart, under NW.b's
# 0.62 um, and NWells of different nets need 1.8 um (NW.b1).
set fp_domain_gap          6

# Macros by master and instance pattern
set fp_flood_macro         {RM_IHPSG13_1P_512x32_c2_bm_bist u_flood.*u_macro}
set fp_backbone_macro      {RM_IHPSG13_1P_256x64_c2_bm_bist u_pbb.u_btable.g_way*u_macro}
set fp_key_macro           {RM_IHPSG13_1P_512x64_c2_bm_bist u_pbb.u_ctable.g_way*u_key.u_macro}
set fp_result_macro        {RM_IHPSG13_1P_512x16_c2_bm_bist u_pbb.u_ctable.g_way*u_result.u_macro}

# Pins by side
set fp_pins_west           {clk rst_n desc_* res_*}
set fp_pins_south          {pclk presetn p* pwr_pbb_* test_mode scan_*}
set fp_pin_layer_h         Metal3
set fp_pin_layer_v         Metal2

# Routing tracks on the cell grid (x and y pitch), since the kit's miss it
set fp_tracks              {
    Metal1 0.48 0.42
    Metal2 0.48 0.42
    Metal3 0.48 0.42
    Metal4 0.48 0.42
    Metal5 0.48 0.42
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Peak estimate at the typical corner, 125 MHz, from the macros' Liberty read
# energies: four 512x64 reads a cycle at 69 pJ, four 512x16 at 20 pJ and one
# 256x64 at 50 pJ make 57 mW, and the switched cells about 15 mW, so 72 mW or
# 60 mA on VDD_PBB. The always-on side (flood list at 36 pJ every other
# cycle, ports, APB, counters) is about 8 mW on VDD. The limit is 1.6% of
# 1.2 V, 19 mV, at the peak workload.
#
# TopMetal1: five 16 um straps a net, each fed at both ends over 1,540 um,
# 0.021 ohm/sq, so 2.0 ohm. 12 mA a strap with a uniform load drops
# 12 mA x 2.0 / 8 = 3.0 mV.
# Metal5 over a 512x64 macro: 3 um straps at an 18 um pitch a net, ten a
# macro, carry 7.2 mA / 10 = 0.72 mA each to the TopMetal1 strap over the
# macro, at most 390 um away (VDD_PBB) or 650 um (VSS). At 0.034 ohm/um that
# is 0.72 mA x 0.034 x 390 / 2 = 4.8 mV, and 8.0 mV on VSS.
# Rails: 0.44 um Metal1, 0.31 ohm/um, join TopMetal1 at most 300 um from any
# cell and carry under 0.1 uA/um, so under 2 mV.
# Current density stays below 2 mA/um on Metal5 and 15 mA/um on TopMetal1.
set pdn_rail_width         0.44
set pdn_tm1_width          16.0
set pdn_tm1_taps           5
set pdn_tm1_pin_length     5.0
set pdn_ground_gap_max     500.0
set pdn_macro_m5_width     3.0
set pdn_macro_m5_pitch     18.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density          0.55
set place_pad_global       1
set place_pad_detail       0
set place_max_displacement {600 400}

# Setup repair after buffering; the placement estimate reads about 0.6 ns
# better than global route, so a margin is kept.
set place_setup_margin     0.3
set place_repair_tns       100

# Each digital port's own buffer (place.tcl)
set place_port_buffer      sg13g2_buf_2

# Spare cell groups for a metal-only ECO, by master and count. The XOR
# serves the hash and compare logic, which two NANDs cannot rebuild.
set spare_cells            {
    sg13g2_inv_1     2
    sg13g2_nand2_1   2
    sg13g2_nor2_1    2
    sg13g2_a21oi_1   1
    sg13g2_xor2_1    1
    sg13g2_mux2_1    1
    sg13g2_buf_2     1
    sg13g2_dfrbp_1   1
}

# Inputs tied high. Every other input is tied low, so that each gate works
# as an inverter or buffer of any one input that an ECO takes over. RESET_B
# is tied low too, which holds the spare flop in reset with a known output
# through every power-up of its domain.
set spare_tie_high         {
    sg13g2_nand2_1   {A B}
    sg13g2_a21oi_1   {A1 A2}
}
set spare_tie_fanout       8

set spare_pattern          {spare_* u_pbb.spare_*}
set spare_group_rows       2

# Logic lies within the reach of a group of its own domain. A grid of
# 210 um leaves at most 145 um in open rows, and the rows beside macros and
# blockages get groups of their own.
set spare_pitch            210.0
set spare_reach            150.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree as well.
set cts_buffers            {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer        sg13g2_buf_16
set cts_cluster_size       8
set cts_cluster_diameter   80
set cts_buffer_distance    200
set cts_max_fanout         8
set cts_wire_layer         Metal4
set cts_trunk_step         450
set cts_clock_gate         u_pbb_clock_gate.u_cell

# Wire delay of a tree buffer's own net, on the estimate, beyond which the
# buffer is moved to the centre of its loads (ns). The limit lies between
# a misplaced buffer's net and the longest net of the rest of the tree.
set cts_branch_wire_ns     0.045

# Long tree nets route with spacing_factor times the layers' spacing
# (OpenROAD create_ndr -spacing). Nets above cts_spaced_min_um of
# half-perimeter whose driver's name matches cts_spaced_drivers get the
# rule; cts.tcl, Trunk spacing.
set cts_spacing_rule       clock_trunk_spacing
set cts_spacing_factor     2
set cts_spaced_min_um      150
set cts_spaced_drivers     {clkbuf_[0-3]_|_repeater_[0-9]+$|_delay_[0-9]+$|_buffer$|pbb_clk_driver$|_root_buffer$}

# Insertion window 2.4 to 3.0 ns, built to 2.45 to 2.95 ns once extracted.
# The tree is measured as the clock window check reads it, by the mean of
# early and late arrival, so the derate cancels. The latest flop of each
# arm and band is aimed at 2.92 ns, which leaves room for the routing's
# spread of up to 0.025 ns between routes of the same tree and for the
# trim's 0.01 ns. A group aimed by its mean arrival can end with its latest
# flop over 2.95 ns.
set cts_flop_ceiling       2.92

# Extracted minus estimated clock arrival of each group of flops at the
# slow corner (ns): the always-on arms and the two bands of the switched
# arm. The estimate is the placed one of 5_cts and the extraction that of
# 7_route, with the spacing rule on the long tree nets from the tree stage
# on ("Outline and closure runs", sections 14.5 and 14.6). The arm
# correction is taken on the mean arrival and predicts single registers
# (the macros' input and read registers). The ceiling correction is taken
# on the latest flop and places each group's latest flop.
set cts_arm_correction     {switched_north -0.132 switched_south -0.075 south -0.234 west -0.056}
set cts_ceiling_correction {switched_north -0.138 switched_south -0.033 south -0.222 west -0.077}
set cts_chain_buffer       sg13g2_buf_2
set cts_chain_stage_ns     0.10
set cts_chain_rounds       4

# A chain stage of sg13g2_buf_4 runs 0.024 to 0.027 ns slower than one of
# sg13g2_buf_2 (its larger input and intrinsic delay), which trims a chain
# finer than a whole stage.
set cts_trim_buffer        sg13g2_buf_4
set cts_chain_trim_ns      0.025

# The last stage drives a root buffer. There sg13g2_buf_4 gains nothing,
# while sg13g2_buf_8 drives it faster than sg13g2_buf_2, net of its larger
# input (0.029 ns in the south band's chain).
set cts_fast_buffer        sg13g2_buf_8

# Macro taps are measured by the mean of early and late arrival, so these
# figures are the specification's own. Each macro leads its input
# registers by 0.3 to 0.5 ns. The floor lies 20 ps above the 2.45 ns built
# edge, since routing moves a tap's extracted arrival by about 0.02 ns from
# one route to the next.
set cts_macro_clock_pins   {A_CLK A_BIST_CLK}
set cts_shared_registers   {u_bist_ctrl.*}
set cts_macro_floor        2.47
set cts_macro_lead_min     0.3
set cts_macro_lead_max     0.5

# An input register more than this ahead of the median of its macro's
# input registers, predicted once extracted, gets its own delay chain (ns)
set cts_register_early     0.08

# An input register predicted below the macro floor plus the least lead and
# this margin gets one as well (ns)
set cts_register_margin    0.05

# A tap drives both clock pins of its macro over up to 500 um. With
# sg13g2_buf_8 the pins saw 0.78 ns of slew at the slow corner, over the
# macros' 0.595 ns limit (0.38 ns at the fast corner).
set cts_tap_buffer         sg13g2_buf_16

# Tap delay on the estimate: the tap buffer, the chain stages ahead of it
# (the first, which drives the tap, and each further one), and the wire,
# which grows with the square of the distance (ns per mm squared), fitted
# to taps of 180 to 1,070 um. A net farther than the reach is taken only
# when it comes over the penalty closer to the target. The penalty is
# small, since a large one keeps a macro late rather than tap it beyond
# the reach.
set cts_tap_stage_ns       0.115
set cts_tap_chain_ns       {0.15 0.10}
set cts_tap_wire_ns        0.18
set cts_tap_chain_max      3
set cts_tap_reach          600
set cts_tap_reach_penalty  0.1

# No tap is fed over more than this (um). From a net about 1.6 mm away, a
# tap puts the slew at its macro's clock pins over the macro's 0.38 ns at
# the fast corner.
set cts_tap_reach_max      1200

# Extracted over estimated delay of the tap wires. Once extracted, a tap
# comes out at its arm's correction less about 0.7 of its estimated wire
# delay. The placement estimate gives a tap net the signal wire's values
# (0.194 fF/um and 2.07 ohm/um, one lumped resistance), while the routed
# wire has about 0.6 ohm/um on Metal3 to Metal5.
set cts_tap_wire_scale     0.3

# Extracted minus estimated tap arrival, less the wire term above, by the
# group of the net that feeds the tap (ns). A tap shares only the part of
# its arm above the net it is fed from, so it differs from the flops'
# correction. The figures are measured on the routed tree (7_route)
# ("Outline and closure runs", section 14.6). The west arm has no measured
# tap and keeps its flops' figure.
set cts_tap_correction     {switched_north -0.142 switched_south -0.076 south -0.216 west -0.056}
set cts_tap_rounds         3
set cts_tap_trials         4
set cts_tap_tolerance      0.02

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals route on Metal2 to Metal5, as the specification requires (signals
# on Metal1 to Metal5, the grid on Metal5 and TopMetal1). Over the macros
# Metal1 to Metal4 are blocked and Metal5 runs horizontally, so a net that
# crosses a macro row goes through the channels ("Outline and closure runs",
# section 9.1). Clock nets stay on Metal4 and Metal5, whose resistance the
# tree was built with.
set route_min_layer        Metal2
set route_max_layer        Metal5
set route_clock_min_layer  Metal4
set route_clock_max_layer  Metal5
set route_adjustment       {Metal2 0.5 Metal3 0.4 Metal4 0.1 Metal5 0.1}
set route_iterations       50

# Repair from the tree on, at the slow and fast corners. Routed hold reads
# about 0.07 ns worse than global route, so the hold margin covers that.
set route_setup_margin     0.05
set route_hold_margin      0.08
set route_hold_buffer_percent 25

# Electrical repair on the global routes keeps a margin, since the routed
# loads come out above the global-route estimate.
set route_slew_margin      20
set route_cap_margin       20

# Minimum delay between the domains' registers: the difference by which
# hold across the domains reads worse with the launching domain's cells at
# 1.35 V than with both rails at 1.08 V (about 0.6 ns in either direction
# in make cross-rail-timing), and 0.1 ns to spare.
set route_cross_rail_hold  0.70

# Antennas. A macro input driven from over the reach gets a diode beside its
# pin; 200 um of Metal2 on a 0.2 um2 SRAM input is the rule's ratio of 200.
set route_diode            sg13g2_antennanp
set route_macro_diode_reach 100.0
# Diode rounds on the global routes, before the last repair. A gate within
# the margin (percent of the rule) of its ratio gets a diode, so that the
# detailed route's own layer choice rarely takes it over.
set route_antenna_iterations 2
set route_antenna_margin   30
set route_antenna_margin_last 0
# Liberty's default_max_fanout, which the diodes count against
set route_max_fanout       8

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set droute_iterations      64

# Decaps take every gap of four sites or more. The fill pass picks the
# widest master first, so sg13g2_fill_8 and sg13g2_fill_4 stay out, since
# they would take the gaps ahead of the decaps. Beside any kit cell the
# decaps keep the 0.18 um of Metal1 space that M1.b asks for.
set decap_prefix           DECAP_
set decap_cells            {sg13g2_decap_8 sg13g2_decap_4}
set fill_prefix            FILLER_
set fill_cells             {sg13g2_fill_2 sg13g2_fill_1}
set extract_rules          $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------

# The antenna stage after this one costs up to 0.15 ns of setup, so the
# repair aims above zero.
set eco_setup_margin       0.15
set eco_hold_margin        0.02

# The antenna stage's diodes and routes come after this repair and add
# load, which can take a flop output just over its 300 fF limit.
set eco_slew_margin        10
set eco_cap_margin         10

# Buffers beside the drivers of long wires in slow stages of failing paths,
# ahead of the resizer. Clock nets are passed by, since a buffer behind the
# tree's own sg13g2_buf_16 makes its stage slower.
set eco_wire_reach         150.0
set eco_wire_stage         0.6
set eco_wire_buffer        sg13g2_buf_8
set eco_wire_paths         1000
# The repair's diode rounds on the routed database stay off. The router
# keeps its diodes by their first names, so a diode inside the region that is
# renamed into u_pbb, or made again under that name, stops the next detailed
# route (DRT-0297). Routed diodes go in at the antenna stage.
set eco_antenna_rounds     0
# The last repair, after the diode rounds (8_fix), routes the nets over
# their ratio afresh with the nets that it changes, and the diode rounds
# then run once more (8_fix_antenna). Jumper rounds in the same session
# stop the second detailed route on a filler of the first (DRT-0297).
set fix_antenna_rounds     0
set eco_fanout_buffer      sg13g2_buf_4

# Clock pins moved by the routed repair (clock_eco.tcl), on the routed
# stage's extraction at the slow corner. The floor lies 15 ps above the
# 2.45 ns built edge, since the final database reads every clock pin about
# 0.01 ns earlier than its route. The leads keep 10 ps inside 0.3 to
# 0.5 ns, and a moved register stays 5 ps under the window's 2.95 ns
# ceiling, for the routing's shift of the pins that are not moved. A stage
# is one sg13g2_buf_2 at the pin, and its delay range is the one measured
# ahead of registers and of macros on a routed database ("Outline and
# closure runs", section 14.8).
set eco_clock_moves          1
set eco_clock_floor          2.465
set eco_clock_ceiling        2.945
set eco_clock_lead           {0.31 0.49}
set eco_clock_buffer         sg13g2_buf_2
set eco_clock_register_stage {0.085 0.125}
set eco_clock_macro_stage    {0.12 0.17}
# A macro below the floor first gets slower tap cells (the tap buffer and
# the chain stages that feed only it), measured on the routed parasitics:
# its nets route again, so the measured arrival is taken within this error
# (ns). The slew at the macro's clock pin stays under the limit, the
# fast corner's 0.38 ns less margin, read at the slow corner where it is
# larger.
set eco_clock_tap_sizes      {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set eco_clock_resize_error   0.01
set eco_clock_slew_max       0.30
# Groups of the tree, each by the root buffer that its delay chain drives.
# A group whose latest clk pin reads over eco_clock_ceiling loses chain
# stages until its latest pin lies at or under the aim (clock_eco.tcl,
# Group shifts); the aim keeps 25 ps under the ceiling for the routing of
# the nets that change.
set eco_clock_groups         {west clk_west_buffer south clk_south_buffer
                              switched_south u_pbb.pbb_clk_south_buffer
                              switched_north u_pbb.pbb_clk_north_buffer}
set eco_clock_group_aim      2.92

# ----------------------------------------------------------------------------
# Routed antennas
# ----------------------------------------------------------------------------

# The global-route diodes leave a few nets to these rounds, and each round
# mends every gate of its nets at once, so two rounds are expected. The
# third covers a new violator that a round's reroute can still make.
set antenna_rounds         3
# A diode within this distance of a gate pin, on the gate's net, is taken
# to be beside the gate (um).
set antenna_diode_reach    15.0

# Timing repair on the extracted routed database
set eco_timing_repair      1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set check_utilization      {0.45 0.60}
set check_aspect           {1.45 1.55}
set check_pin_reach        50.0
set check_chain_spread     0.15
