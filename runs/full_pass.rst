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
checks. Run 3 is the clone of fec2bbe. Run 4 is the clone of 28ff410; commit
178673c, which changes only the routed repair (flow/eco.tcl and one unused
setting), was pulled into that clone while its global route ran, so that
make ran the routed-repair stage with it. Runs 1 and 2 are described in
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

4 Run 4 (28ff410 with 178673c)
==============================

Run 4 had not finished when this record was written.
