.. ===========================================================================
.. signoff.rst -- first full sign-off runs
.. ===========================================================================

======================
First sign-off runs
======================

1 Runs
======

Two whole runs of ``signoff run signoff/brolga_ple.toml`` were made on the
first routed databases. Run 1 read route-1 (commit 38dd2b4 with the routed
stages as they then stood), and run 2 read route-2 (commit 2d45c0a), which
make had rebuilt from the committed scripts. Run 2 was made with
``--record`` and wrote runs/signoff.csv. Both runs read the same netlist and
placement, so their timing, power and IR figures agree; they differ in the
router's patches (section 3).

2 Results of run 2
==================

The checks and their results are given in the following table. "Stale" marks
a check whose only failing item was a row of signoff/pending that named a
check which now passes. Those rows are removed.

============  ========  =====================================================
Check         Result    Figure or cause
============  ========  =====================================================
lock          pass
design        pass      14 of 14
size          pass
bench         pass      11 runs on the RTL
gatesim       pass      11 runs on the synthesized and on the final netlist
coverage      pass
mutants       pass      29 of 30, control 17 of 20
structure     pass      ``penable`` listed as unread, with its reason
equiv         pass
rtl           pass
crossings     pass
placement     pass
macros        pass
grid          pass
power         pass
routing       pass      router check clean (run 1: 9,895 markers)
lvs           pass
corners       pass
parasitics    pass
constrained   pass
exceptions    pass
sdc           pass
antenna       fail      297 nets, worst ratio 390.7 (limit 200) at a result
                        macro's A_DIN on Metal2
electrical    fail      728 pins over the slew limit at the slow corner
                        (worst 7.92 ns), 268 over 300 fF (worst 740 fF)
slack         fail      setup -4.71 ns, recovery -3.89 ns, hold -0.30 ns
clocks        fail      port registers 0.618 ns from their mean (limit 0.5)
ir            fail      VSS 1.84% (limit 1.6%); VDD 0.44%, VDD_PBB 1.30%
drc           see 4
============  ========  =====================================================

The worst paths of the slack check are:

    setup     u_apb.tbl_way_q[1]_reg/Q -> u_pbb.tbl_rdata[5]_reg/D          -4.71  (1,663 endpoints)
    recovery  u_power_seq.pbb_reset_n_q_reg/Q -> u_pbb.u_cust_queue.entry_key[271]_reg/RESET_B  -3.89
    hold      u_pbb.u_btable.found_expire[1]_reg/Q -> u_pbb.u_btable.found_static[0]_reg/SCD  -0.30 (fast)

3 Causes
========

The setup, recovery and electrical failures have one cause. After the last
repair at global route, legalization moved 150 cells to their own side of
the switched region's edge and left 75 slew, capacitance and fanout
violations, which nothing repaired again, and on the routed database the
repair is switched off (runs/index.rst, sections 4 and 5). The worst slew
(7.92 ns at ``u_pbb.wire24433/A``) sits on such a stretched net, and the
worst setup path is the held APB table command crossing from the south band
into the customer channel through the read mux.

The antenna failures are the macro inputs that diode repair could not serve
(DPL-0036 in the macro halos). The port skew follows from the clk tree: the
extracted tree reads 3.5 to 4.2 ns where the placement estimate read 2.9 to
3.2 ns, and the port registers of the switched arm sit deepest.

The VSS drop peaks at (676.6, 1009.7) in the customer channel, between
TopMetal1 straps, where the switched tree's buffers and the read registers
are densest.

Run 1 had 9,890 Min_Area markers on Metal2 to Metal4 and 5 spacing markers,
because the routed database was written after extraction, which drops the
router's patches. Run 2, with the database written first, has none.

4 DRC
=====

The kit's deck (front end, back end, wells and the extra rules) took 36
minutes. Its only failing rule is NW.b (0.62 um between NWells), with 201
markers, every one at x = 149.3 um on the switched region's west edge
between y = 429 and 1,383 um:

    fail rule/NW.b: 201 of '5.1.NW.b : Min. NWell space or notch (same net) ... 0.62 um'
         at (149.28, 1382.86) in brolga_ple, (149.28, 1338.74) in brolga_ple ...

The rows were split there by a gap of two sites (0.96 um), which left the
NWells of the VDD and VDD_PBB cells 0.48 um apart. NWells of different nets
need 1.8 um of PWell between them (NW.b1). The floorplan now leaves six
sites (2.88 um, flow/config.tcl, fp_domain_gap), which gives 2.40 um; that
change has not been run through the flow yet. Density was not checked, and
the SRAMs are the kit's black boxes.

5 Project checks
================

The project's own checks ran on the final database of run 2, each with its
bad input, and gave the results in the following table.

=====================  ======  ==============================================
Check                  Result  Figure
=====================  ======  ==============================================
check-floorplan        pass    utilization 47.0% at placement, aspect 1.494,
                               16 chains
reset-four-state       pass    1,656 clk cycles, every control output known
clock-window           fail    insertion 2.579 to 4.023 ns (slow), skew 1.444
                               ns (slow) and 0.873 ns (fast), macro lead
                               -0.142 to 1.135 ns; port registers within
                               0.047 ns (slow) of their mean, read registers
                               0.260 ns after their macro
scan-shift             pass    16 chains, rail on and off
power-sequence         pass    no X at any output, lookups correct after the
                               second power-up
bist-gate              pass    BIST_FAIL 0, BIST_TESTED 0x7FF (rail on) and
                               0x400 (rail off)
cross-rail-timing      fail    into the switched domain: setup -4.253 ns and
                               hold -0.293 ns with the always-on cells at
                               1.35 V, setup -1.830 ns with the switched cells
                               at 1.35 V
=====================  ======  ==============================================

Every bad-input variant failed as it must. The extracted clk tree is deeper
than the placement estimate on the switched arm (3.28 to 4.02 ns against
2.91 to 3.22 ns), so the arms no longer align, and the routed timing faults
of section 3 carry into the cross-rail figures.

6 Figures recorded
==================

Run 2 was made with ``--record``, and the sign-off command wrote the
following figures into runs/signoff.csv: 62.5 descriptors per us, latency 8
cycles, 37,960 cells in the synthesized netlist as the command counts them,
die 3.779 mm2, core 3.694 mm2, cell area 0.769 mm2, 4,702 mm of signal wire,
82.0 mW at the workload, setup -4.71 ns and hold -0.303 ns.
