.. ===========================================================================
.. full_pass.rst -- make signoff from clean checkouts
.. ===========================================================================

==================================
Sign-off runs from clean checkouts
==================================

1 Runs
======

Both runs were made with ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a
fresh clone with an empty HOME, so that make rebuilt every stage from
synthesis to GDS and the views before it ran ``signoff run`` and the project
checks. Run 3 is the clone of fec2bbe, and it is the complete run from a
clean checkout. Run 4 is the clone of 28ff410. Its first attempt ran the
routed repair of 178673c (pulled into the clone during global route) and
stopped in the views' read-back (section 4.1). make was then run again in
the same clone at 8bfeaa9, which switches that repair off, so the stages
from the routed repair on were rebuilt. Runs 1 and 2 are described in
runs/signoff.rst. In a clone outside the working tree the lock check finds
no reference copy and reports N/A.

2 Run 3 (fec2bbe)
=================

2.1 Flow
--------

The flow figures of run 3 are given in the following table (slow corner,
func_on, 5% derates; estimates up to global route, extracted after).

=============  ==========  ===========  ========  ========  ==================
Stage          WNS (ns)    TNS (ns)     Hold      Overflow  Area, utilization
=============  ==========  ===========  ========  ========  ==================
placement      +0.30       0                                1,738,914 um2, 47%
clock tree     -0.45                    -2.54               flops 2.68 to 2.92
global route   -0.29       -10.44       -0.21     0         1,814,834 um2, 49%
routed         -2.62       -1,412       -0.41     0         router clean
=============  ==========  ===========  ========  ========  ==================

The routed repair stage had timing repair switched off, so the final
database is the routed one.

2.2 Sign-off
------------

The verdict was ``SIGNOFF FAIL brolga_ple (not signed off): 22 passed;
failed: ir, drc; open: antenna, slack, clocks, electrical``. The failing and
open checks are given in the following table.

==========  ========  =======================================================
Check       Result    Figure or cause
==========  ========  =======================================================
ir          stale     VDD 0.41%, VDD_PBB 0.97%, VSS 0.51% (limit 1.6%); the
                      pending row for VSS no longer fails
drc         stale     no marker; the pending row for NW.b no longer fails
antenna     open      281 nets, worst ratio 426.9 on Metal3 at a scan-out
                      clamp, 290.6 on Metal4 at a key macro's A_DIN
electrical  open      658 pins over the slew limit at the slow corner (worst
                      5.74 ns), 231 over 300 fF (worst 690 fF)
slack       open      setup -3.58 ns (1,655 endpoints), recovery -2.75 ns
                      (1,779 endpoints), hold -0.35 ns and output hold
                      -0.16 ns at the fast corner
clocks      open      port registers 0.733 ns from their mean at the slow
                      corner (limit 0.5)
==========  ========  =======================================================

The bench, gatesim on both netlists, equivalence, crossings, LVS, routing,
grid, power (79.9 mW) and the constraint checks passed. The worst paths are:

    setup     u_apb.tbl_table_q_reg/Q -> u_pbb.u_cust_engine.index[4]_reg/D              -3.58
    recovery  u_power_seq.pbb_reset_n_q_reg/Q -> u_pbb.u_bb_queue.entry_key[449]_reg/RESET_B  -2.75
    hold      u_desc_in.desc_q[169]_reg/Q -> u_pbb.stage1_bsa[35]_reg/D                  -0.35 (fast)

2.3 Project checks
------------------

check-floorplan, reset-four-state, scan-shift (16 chains, longest 398 flops,
rail on and off), power-sequence and bist-gate passed, and every bad-input
variant failed as it must. clock-window failed: insertion 2.727 to 3.677 ns
at the slow corner, skew 0.951 ns (slow) and 0.847 ns (fast), port registers
0.320 and 0.334 ns from their mean, macro lead -0.015 to 0.798 ns.
cross-rail-timing failed into the switched domain: setup -2.462 ns and hold
-0.706 ns with the always-on cells at 1.35 V, setup -0.412 ns with the
switched cells at 1.35 V.

2.4 Causes
----------

What had failed in run 2 and was fixed before run 3 is now clean. VSS drops
0.51% with the two untapped ground straps (1.84% before), DRC has no NW.b
marker with the six-site gap, and placement meets timing with the second
repair pass.

The routed timing is worse than the global-route estimate by 2.3 ns. On a
sample of one in 40 signal nets, nets over 50 fF carried 1.33 times the
estimated wire capacitance once extracted (median 1.18), and a net from
``u_pbb._49561_`` (sg13g2_o21ai_1) to a long-wire buffer carried 227 fF
against 129 fF estimated. The platform's wire values give Metal5 half the
capacitance of Metal4. With no repair on the routed database, those nets
kept their slew and setup faults.

The clock tree is also deeper once extracted (up to 3.68 ns against 2.92 ns
estimated), and at the fast corner the arms drift apart: the south arm's
trunk, a single buffer driving 1.4 mm, scales with the wire while the west
arm's delay chain scales with the cells. The worst hold paths are scan
shifts between those arms.

3 Changes for run 4
===================

The changes after run 3, each measured on a working copy before run 4, are
given in the following table.

==================================  ==========================================
Change                              Measured on the working copy
==================================  ==========================================
Metal5 estimated at Metal4's        judged in run 4 (global route and routed
capacitance (read_wire_rc)          figures)
Trunk repeaters every 450 um, the   placement estimate: switched arm spread
clock gate on a trunk of its own,   0.25 ns, flops 2.74 to 2.97 ns (late
band trunks balanced                arrival with derate), macros 2.41 to 2.59
Macro taps sg13g2_buf_16            fixes 0.49 to 0.78 ns of clock slew at
                                    the macro clock pins
Timing repair on the routed         route of fec2bbe's flow: setup -2.63 to
database                            -1.39 ns, TNS -1,327 to -16.8 ns, hold
                                    -0.22 to +0.008 ns
==================================  ==========================================

A first trial of the trunk repeaters at 300 um gave one band three more
repeaters than the other and spread the switched arm over 0.59 ns, so the
band trunks now get the same number. Splitting every clock net longer than
400 um with repair_clock_nets spread it over 0.63 ns and was dropped. A
first routed repair that held the unchanged cells in place stopped with
DPL-0017 at a hold buffer beside a backbone macro, and a second one stopped
in the router (DRT-0206) because resized cells were not rerouted.

4 Run 4 (28ff410, then 8bfeaa9)
================================

4.1 Flow
--------

The flow figures of run 4 are given in the following table.

=============  ==========  ===========  ========  ========  ==================
Stage          WNS (ns)    TNS (ns)     Hold      Overflow  Area, utilization
=============  ==========  ===========  ========  ========  ==================
placement      +0.30       0                                1,738,914 um2, 47%
clock tree     -0.52                    -2.61               flops 2.74 to 2.97
global route   -1.35       -270.1       -0.50     0         1,822,747 um2, 49%
routed         -0.88       -176.5       -0.16     0         router clean
=============  ==========  ===========  ========  ========  ==================

With Metal5 estimated at Metal4's capacitance, global route now reads worse
than the extracted result (-1.35 against -0.88 ns), where run 3 read -0.29
against -2.62 ns. The routed TNS fell from -1,412 to -176.5 ns.

The first attempt's routed repair took setup to -0.66 ns and hold to
+0.02 ns, but the views stopped on its SPEF:

    [ERROR FLW-0109] brolga_ple_slow.spef leaves loaded drivers without
    parasitics: hold30937/X hold30944/X ... u_pbb.wire30863/X

The 191 nets of the new buffers had no wires: the router's incremental mode
was started after the repair and did not route nets that existed before it
started. With the repair switched off (8bfeaa9), make rebuilt the routed
repair, final, view and sign-off stages. A fix (a4738a1) starts the
incremental mode ahead of the repair and opens the switched region while the
resizer legalizes its buffers. On run 4's routed database in a working copy
it took setup from -0.88 to -0.63 ns (TNS -103.3) and hold from -0.16 to
+0.010 ns, with 1,416 nets routed again, the router clean and no net left
without wires. That fix has not yet run through make signoff.

The second make of run 4 did not stream the GDS again, because the DEF
written beside the final database had no recipe of its own, so make never
looked at it again (fixed in 2ef51e6). The sign-off LVS then compared the
first attempt's GDS with the final database (section 4.2).

4.2 Sign-off
------------

The verdict was ``SIGNOFF FAIL``, with the failing and open checks in the
following table.

==========  ========  =======================================================
Check       Result    Figure or cause
==========  ========  =======================================================
slack       open      setup -1.51 ns (755 endpoints), recovery -0.29 ns (24
                      endpoints), hold -0.085 ns and output hold -0.084 ns at
                      the fast corner
electrical  open      185 pins over the slew limit at the slow corner (worst
                      4.69 ns), 93 over their load limit (worst 808 fF
                      against 600 fF)
antenna     open      279 nets, worst ratio 764 on Metal4 at a scan-out clamp
clocks      stale     port skew passes at every corner; the pending row no
                      longer fails
lvs         fail      stale GDS: 4,592 cells and 17,483 Metal5 shapes differ
                      from the database (section 4.1)
==========  ========  =======================================================

IR drop read VDD 0.42%, VDD_PBB 0.94% and VSS 0.51%. The worst paths are:

    setup     u_pbb.u_cust_engine.operation[4]_reg/Q -> u_pbb.u_ctable.g_way[1].key_din_q[59]_reg/D  -1.51
    recovery  u_power_seq.pbb_reset_n_q_reg/Q -> u_pbb.u_cust_engine.key_mask[3]_reg/RESET_B          -0.29
    hold      u_desc_in.desc_q[88]_reg/Q -> u_pbb.stage1_sa[2]_reg/D                                  -0.085 (fast)

The bench, gatesim on both netlists, equivalence, crossings, routing, grid,
IR, power (80.0 mW) and the constraint checks passed, and so did port skew
at every corner (0.733 ns in run 3). The GDS of the final database was then
streamed again with the fixed Makefile in a copy of the clone, and
``signoff run --only lvs,drc --out build/signoff_gds`` read it: LVS passed
(13 of 13 items), and DRC passed (3 of 3 items, no marker;
density not checked, the SRAMs are the kit's black boxes).

4.3 Project checks
------------------

check-floorplan, reset-four-state, scan-shift (16 chains, longest 398 flops,
rail on and off), power-sequence and bist-gate passed, and every bad-input
variant failed as it must. clock-window failed at the slow corner only:
insertion 2.330 to 3.200 ns, skew 0.870 ns, macro lead on inputs 0.011 to
0.714 ns; the fast-corner skew (0.847 ns in run 3), the port registers and
the read-register order now pass. cross-rail-timing failed only with the
always-on cells at 1.35 V and the switched cells at 1.08 V, into the
switched domain: setup -0.698 ns and hold -0.441 ns (run 3: -2.462 and
-0.706 ns). The other seven rows pass.

5 Still open
============

The routed repair of a4738a1 is on at HEAD and has been measured only in a
working copy. Diodes are still not inserted. One diode round on run 4's
routed database (working copy, after the timing repair) placed 538 diodes
before repair_antennas stopped in its own legalization (DPL-0036), even with
the region opened. The design then legalized and routed clean, but the
antenna check stopped with DRT-0297 (ANTENNA_1 not found), since the diodes
inside the region had been renamed into u_pbb after the router had read
them. The extracted clock tree is
deeper than the placement estimate that aligned the arms (up to 3.20 ns at
the slow corner), and the macro taps are chosen on that estimate, so some
macros lead their registers by less than 0.3 ns once extracted.
