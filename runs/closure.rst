.. ===========================================================================
.. closure.rst -- outline and closure runs 5 and 6
.. ===========================================================================

==========================
Outline and closure runs
==========================

1 Flow against sign-off parasitics
==================================

On run 4's final database the flow's own timing read a worst setup slack of
-0.88 ns where the sign-off run read -1.51 ns. The database, the SDC and the
extraction rules were the same. The sign-off run's SPEF of the slow corner
carries a scaled capacitance unit, and that of the fast corner the inverse
(maximum and minimum RC), as its first lines show.

.. code-block:: text

   build/flow/9_final.spef                  *C_UNIT 1 PF
   parasitics/slow_1p08V_125C.spef          *C_UNIT 1.12 PF
   parasitics/fast_1p32V_m40C.spef          *C_UNIT 0.88 PF

The worst path's slowest stage shows it (``u_pbb._45894_/Y``, sg13g2_nand2_2):

=====================  ============  ==========  ==========
SPEF read              Load (fF)     Slew (ns)   Delay (ns)
=====================  ============  ==========  ==========
flow, nominal          372           1.816       1.319
sign-off, slow         416           2.028       1.466
=====================  ============  ==========  ==========

Every repair of runs 3 and 4 therefore worked on 12% too little capacitance
at the slow corner. The flow now scales its wire estimates and its extracted
SPEF by the same factors (``rc_cap_scale`` in flow/config.tcl; the stages
read a copy of the SPEF per corner). Read so, run 4's final database gives
-1.51 ns in the flow as well. The placed slack of the same RTL fell from
+0.30 ns (place-6) to -0.43 ns.

2 Outline
=========

The locked outline goal is a die of at most 3.6 mm2 at an aspect between
1.45 and 1.55. Run 4's die was 3.779 mm2, because the customer row with the
140 um always-on column set the core width at 2,349 um. The column held
34,000 um2 of cells in run 4, about 19% of its area. At 80 um and 52.5%
utilization the core is 2,289.12 x 1,527.12 um and the die 2,309.28 x
1,549.80 um, 3.579 mm2 (aspect 1.499). At 52% the core came out 2,292.96 x
1,534.68 um and the die 3.602 mm2, just over the goal, since the core is
rounded up to whole row pairs.

3 Run 5, stopped at global route
================================

Run 5 (clean clone of 2de2fe2 with the RTL of bdbed2c) placed at +0.21 ns.
Its first global route read -5.81 ns of setup with 31 overflow, all at the
middle of the backbone channel (x 994 to 1015 um, y 490 to 756 um), on the
read data and write data nets of the table command and the backbone queue:

.. code-block:: text

   Metal2  ...  0 /  1 /  9
   Metal3  ...  1 /  0 /  2
   Metal4  ...  0 /  1 / 16
   Total   ...  2 /  2 / 31

No signal crosses a macro row, and the backbone macros stood side by side
from the west, so the south band reached the channels only through the
80 um always-on column and the east end of the row. The run was stopped
there. The backbone row is now split under the way channel, with 247 um
free at each end, and soft blockages keep logic out of the gap. Run 4's
first global route had read -10.32 ns and was repaired to -1.32 ns, so the
slack alone did not decide it; the overflow at the channel's middle did.

The split left islands of rows beside the backbone macros that no VDD_PBB
strap crossed, and pdngen stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (89.7600, 293.9200) - (336.9600, 431.1400) on Metal1 for nets: VDD_PBB
   [ERROR PDN-0179] Unable to repair all channels.

Such an island now gets an untapped strap of the missing net in its widest
free span. A strap 3.3 um from the ground strap was dropped by pdngen
without a message, and one at 54 um served.

4 Other changes of run 6
========================

Clock arms. Run 4's extraction put the switched flops 0.175 ns later than
the tree step's estimate and the always-on flops 0.12 to 0.16 ns earlier,
so the clock window check failed with a skew of 0.870 ns. Each arm is now
aimed at the target less that difference (``cts_arm_correction``).

Cross-rail hold. Run 4's ``make cross-rail-timing`` read hold into the
switched domain 0.58 ns worse with the always-on cells at 1.35 V than with
both rails at 1.08 V (+0.136 to -0.441 ns). The 63 switched registers fed
from always-on ones are repaired for hold with 0.65 ns of clock uncertainty
in the flow's repair steps only.

Antennas. A diode is placed beside each macro input driven from over 100 um
before the antenna repair, named into the macro's domain at once; run 6
placed 397. The repair then runs one iteration a round with the region
open, since its own legalization stops with DPL-0036 where a diode finds
no site, and each round ends with a full legalization.

Run 6's global route first ran the antenna rounds with a full route after
each. That route dropped the repair's jumpers, so each round found the
violations again (272, 186, 154 and 133 before the jumpers), and the stage
then stopped in its region check: 34 claimed diodes lay outside the region.
The stage was resumed from its saved repaired database
(6_groute_repaired.odb) with the rounds of 809ef7f, in which the router
stays in incremental mode through each round's legalization and diodes
that the legalization put across the region edge are taken out:

.. code-block:: text

   [INFO GRT-0012] Found 283 antenna violations.
   [INFO GRT-0302] Inserted 156 jumpers for 137 nets.
   [INFO GRT-0012] Found 154 antenna violations.
   antenna: 14 diodes across the region edge taken out
   antenna: round 1 stopped, DPL-0036
   [INFO GRT-0012] Found 17 antenna violations.
   [INFO GRT-0302] Inserted 2 jumpers for 2 nets.
   [INFO GRT-0012] Found 15 antenna violations.
   antenna: round 2 repaired every net of the estimate

5 Run 6
=======

5.1 Flow
--------

Run 6 is a clean clone of 0a4f1d0 (the RTL of bdbed2c), built with
``make gds THREADS=8`` and then ``make signoff``; its global route was
resumed as above, with the global-route stage of 809ef7f. The flow figures
are given in the following table (slow corner, func_on, 5% derates,
capacitance scaled by 1.12; estimates up to global route, extracted after).

=============  ==========  ===========  ========  ========  ==================
Stage          WNS (ns)    TNS (ns)     Hold      Overflow  Area, utilization
=============  ==========  ===========  ========  ========  ==================
placement      +0.15       0                                1,739,909 um2, 50%
clock tree     -0.88       -128.8       -2.76               flops 2.57 to 3.16
global route   -2.49       -968.0       +0.03     0         1,834,285 um2, 52%
routed         -3.26       -368.7       +0.06     0         router clean
routed repair  -2.38       -301.4       +0.06     0         1,838,792 um2, 53%
=============  ==========  ===========  ========  ========  ==================

The router's antenna check counted 61 nets after routing and 78 after the
routed repair (279 in run 4). The global route left 95 slew, capacitance
and fanout violators and the final database 49.

The worst routed paths, from the flow's report of the routed stage:

.. code-block:: text

   u_bist_ctrl.expect_q_reg -> u_pbb.u_ctable.g_way[2].u_key_compare.fail_reg   -3.26
   u_pbb.command_way[0]_reg -> u_pbb.tbl_rdata[7]_reg                            -2.13
   u_pbb.stage5_decap_reg   -> u_pbb.stage6_sa_hit_reg                           -1.75
   u_pbb.stage5_service[5]_reg -> u_pbb.stage6_learn_dropped_reg                 -1.24
   u_pbb.u_rst_bb_queue.release_q_reg -> u_pbb.stage5_sa[3]_reg (recovery)       -0.78

The first is the BIST compare: one expected-bit register at the south edge
feeds eleven compares, and each reduces its read register in the same cycle
over a macro 784 um wide. The second is the table read data mux over the
ways. The recovery path shows that synthesis merged the seven alike reset
stages into one flop that drove every unit (one ``release_q_reg`` in the
netlist); 681d61d keeps them apart.

The routed repair of run 6 worked without parasitics: after the router's
incremental mode started, the timer warned ``[WARNING EST-0027] no
estimated parasitics. Using wire load models.`` Its electrical repair put in
74 buffers sized on wire-load models, and its setup repair resized 744 cells
and inserted no buffer, since every buffering move failed (1,001 RSZ-0075
warnings). Its own estimate read -0.88 ns, the extraction after it -2.38 ns.
Two of its buffers are the sign-off run's worst electrical pins and sit on
its worst setup path (``u_pbb.fanout33252``, sg13g2_buf_1 driving 487 fF,
and ``u_pbb.wire33249``); neither is in the routed database.

5.2 Sign-off
------------

``make signoff`` in the clone (views, then ``signoff run --record -j 10``,
then the project checks) ended SIGNOFF OPEN: 25 checks passed, and setup
slack, slew and load, and antennas are open, each in signoff/pending.

=========================  ====================================  ====================================
Figure                     Run 4                                 Run 6
=========================  ====================================  ====================================
die area                   3.779 mm2                             3.579 mm2 (goal at most 3.6, met)
setup, slow                -1.51 ns, 755 endpoints               -2.38 ns, 545 endpoints
recovery                   -0.29 ns, 24 endpoints                -1.21 ns in shift (rst_n direct)
hold, fast                 -0.085 ns                             +0.083 ns, met at every corner
slew, load (slow)          185, 93                               21, 28
antenna nets               279                                   78
IR drop                    0.42 / 0.94 / 0.51 % (whole run)      0.45 / 0.74 / 0.59 % (peak phase)
power                      80.0 mW (whole run)                   104.3 mW (peak phase)
DRC, LVS                   clean (GDS streamed again)            clean
=========================  ====================================  ====================================

The IR drop is given for VDD, VDD_PBB and VSS. The power and IR figures of
run 6 are windowed on the workload run's peak phase (39.8 to 75.2 us); the
capacity phase was not windowed for comparison.

Project checks: floorplan, four-state reset, scan shift, power sequence,
BIST and each bad variant pass. ``make clock-window`` fails: the slow-corner
insertion is 2.009 to 3.022 ns with a skew of 1.012 ns, the switched flops
at 2.648 ns mean against 2.957 ns for the always-on ones, and the macro pins
at 2.0 to 2.5 ns. Run 4's arm corrections were taken without the
capacitance scale; run 6's own are now in flow/config.tcl (switched -0.055,
south -0.145, west -0.08 ns). ``make cross-rail-timing`` now passes hold
into the switched domain (+0.134 ns) and fails setup there (-0.892 ns, from
the routed setup miss) and hold out of it with the switched cells at 1.35 V
(-0.325 ns). ``make views-models`` fails on 4 clock-to-output arcs of the
slow models, 0.050 to 0.056 ns over the 0.05 ns tolerance, and so its bad
input cannot fail on the edited arc alone.

A ``make final-image THREADS=4`` in the clone while the project checks ran
restarted the flow stages, since the thread count is part of every stage's
stamp, and the project checks' own make then rebuilt them too. Both were
stopped before the global route wrote anything; the final database, its SPEF
and GDS and the views were not touched. The UPF, power-source and
timing-model checks were then run by hand on the final database with the
Makefile's targets and their database variables. The picture was made with
flow/image.tcl directly.

6 Changes for run 7
===================

6.1 Test-mode paths in the flow
-------------------------------

Both of run 6's shift-mode misses run through a bypass that test_mode
selects: ``rst_n`` through the unit reset stages to the switched registers
(recovery -1.21 ns) and ``pwr_pbb_good`` through the clamp bypass to
``scan_out`` (-0.42 ns). The flow read func_on.sdc, which holds test_mode
at 0, so the repair never saw them. constraints/flow.sdc leaves test_mode
free and bounds it like the asynchronous inputs; scan_en stays at 0, since
left free it reached the scan enable of 6,700 registers without a delay.
Read on run 6's final database it showed both paths (-1.21 and -0.42 ns)
and the clamp enable tree that feeds them, and check_setup was clean.

6.2 Chained repair buffers
--------------------------

Run 7's first placement read -1.04 ns on a path into
``u_pbb.u_cust_engine.state[3]`` that passed 35 buffers in series, each
driving only the next, all within 10 um. repair_timing had built the chain
on a side path. flow/repair.tcl's ``remove_buffer_chains`` takes out repair
buffers that drive only another one (71 at that placement); placement then
repairs the paths by sizing alone, and global route removes chains before
each of its first two re-routes. On run 7's placement the removal gave
-0.27 ns and the sizing repair -0.07 ns.

6.3 Cross-rail hold in both directions
--------------------------------------

The flow-only hold uncertainty of 0.65 ns now covers the always-on
registers fed from switched ones (57 on run 6's database) as well as the
switched registers fed from always-on ones (63), since run 6 read hold
-0.325 ns out of the switched domain with the switched cells at 1.35 V
against +0.269 ns with both rails at 1.08 V.

6.4 Routed antennas
-------------------

repair_antennas on a routed database crashed in its diode placement
(``Signal 11`` in ``RepairAntennas::setDiodeLoc``, run 6's 8_eco.odb), with
the fillers removed in the same session or in an earlier one, and with the
router's incremental mode started or not. The antenna stage
(flow/antenna.tcl, ``8_antenna.odb``) puts its own diode on each gate that
check_antennas reports, named into the gate's domain when it is made, so
that no name changes after the router has read the design. It legalizes,
routes incrementally and checks again, one openroad session a round: a
second detailed route in one session stopped with ``[ERROR DRT-0297] inst
FILLER_75_166 not found in db``, a filler of the round before. On run 6's
routed database the rounds gave the following counts, with no router
marker after either.

=======  ======================  ===================
Round    Nets over the ratio     Diodes
=======  ======================  ===================
before   78
1        8                       82
2        2                       8
=======  ======================  ===================

6.5 Routed repair with parasitics, not adopted
----------------------------------------------

Three ways of giving the routed repair parasitics for its new nets were
tried on run 6's routed database. None is in the flow, which keeps run 6's
routed repair.

- ``estimate_parasitics -global_routing`` after the router's incremental
  start: ``[ERROR RSZ-0074] Failed to build tree from global routes ...
  found route to 2 pins, expected 3``.
- The extracted SPEF, with the placement estimate for changed nets
  (``est::set_parasitics_src placement``) and the router's incremental mode
  started after the repair: the repair read -3.263 to -0.254 ns, the router
  then left 198 nets without wires, and the extraction read -2.941 ns.
- Sizing only (``-sequence unbuffer,sizeup,swap``) without repair_design:
  ``[ERROR RSZ-0074]`` in repair_timing.

6.6 Timing models
-----------------

write_timing_model takes an output's arrival at the SDC's load and
subtracts the driver's delay at the block's own net capacitance only, so
every output table carried the SDC load on top of the chip's load (0.044 to
0.136 ns in the slow func_on model). The models are now written with the
outputs unloaded, and the block is measured after its port loads are set,
since a set_load after read_spef keeps the old load until the parasitics
are read again (run 6 timed res_data at 25 fF). On a copy of run 6's views
``make views-models`` passes all six models with 0.001 ns at most, and
``make views-models-bad`` fails at the edited desc_valid arc alone.

7 Run 7
=======

Run 7 is a clean clone of 3916348, pulled forward before each stage that
the later commits changed (flow SDC 1c3f0f2, buffer chains 94c7724,
cross-rail margin a126981, antenna stage 529724a), so that every stage was
built from the content of the commit that it names in the following table.
It runs ``make gds THREADS=8`` with the RTL of 0087cc5 and the unit reset
stages kept apart (681d61d). The figures are the flow's own (slow corner,
func_on constraints with test_mode free, capacitance scaled by 1.12).

======================  =======  ==========  ==========  =========  ===========================
Stage                   Commit   WNS (ns)    TNS (ns)    Overflow   Notes
======================  =======  ==========  ==========  =========  ===========================
placement, first        1c3f0f2  -1.04       -3.36                  35 chained buffers on the
                                                                    worst path, stopped
placement               a126981  -0.07       -0.10                  1,768,083 um2, 50%; 0
                                                                    electrical violators
clock tree              a126981  -1.90       -29.53                 flops 2.79 to 3.08 ns,
                                                                    macros 2.46 to 2.64 ns
global route, first     a126981  -6.64                   501        hold -0.99 ns
global route, repaired  a126981  -1.45                   480        hold +0.05 ns
global route, second    a126981                          496
======================  =======  ==========  ==========  =========  ===========================

The shift-mode bypass of the reset stages, which failed sign-off by
-1.21 ns in run 6, read +0.20 ns on run 7's tree with the placement
estimate, and the clock tree left the worst func_on path at -0.30 ns with
that estimate (``u_pbb.u_cust_engine.state[4]`` to
``u_pbb.u_arbiter.pairs_waited[7]``). After the global route's first repair
the slack was -1.45 ns, against -2.32 ns at the same point of run 6.

Every overflow of the first global route lies over the first way row (y
756 to 951 um, the four macros of customer ways 0 and 1), on the vertical
layers, where the macros leave no capacity (``capacity:0 usage:1``). 45
nets cross the row over the macros instead of through the 151 um way
channel or past its west end: 54 gcells are held by ``u_pbb.command_wdata``
bits, 37 by ``lookup_service`` bits and 27 by each of a dozen buffered
nets. Run 6's global route, with the same floorplan, had no overflow. Each
global route now took 14 minutes with 50 congestion iterations, and the
antenna repair's reroutes at global route took over an hour.

The nets with pins both south and north of that row were counted on the
repaired global-route databases of both runs (6_groute_repaired.odb): 400 in
run 6 and 529 in run 7. The new per-way APB word registers of 0087cc5
(``u_pbb.u_ctable.g_way[2..3].apb_word_q``) sit beside the north ways'
macros, and their 160 outputs cross the row to the OR that loads
``tbl_rdata`` in the south, where run 6 carried only the ORed
``pbb_tbl_rdata`` (16 crossing nets, 5 now). The cells in the way channel
were about the same (2,980 and 3,038, 50,000 and 52,000 um2 of its
141,000 um2). Combining the two north ways' words before they cross, or
placing the OR beside them, would take about 80 nets off the row; neither
was tried in this run.

Run 7 was stopped in its global route's antenna repair, which had been
rerouting 808 nets in the congested row for over an hour, once run 8 had
shown the cause. Its databases up to 6_groute_repaired.odb were kept.

8 Run 8
=======

Run 8 is a clean clone of 3dbe227, which gives each macro row of the
customer table one APB word register set (runs/rtl_timing.rst, section 8),
built with ``make groute THREADS=8`` and then ``make gds THREADS=8``.

======================  ==========  ==========  =========  ================================
Stage                   WNS (ns)    TNS (ns)    Overflow   Notes
======================  ==========  ==========  =========  ================================
placement               -0.04       -0.04                  1,770,977 um2, 50%; 3
                                                           electrical violators
clock tree              -2.24       -37.54                 flops 2.76 to 3.15 ns, macros
                                                           2.55 to 2.66 ns (estimate)
global route, first     -7.67                   1          hold -0.83 ns
======================  ==========  ==========  =========  ================================

The first global route had one overflowing gcell where run 7's had 501,
and took 6 minutes 20 seconds against 14 minutes. The repair on its
estimate then stopped after 2,500 iterations at -2.69 ns with 5,459
failing endpoints, almost all into the customer queue's entries:

.. code-block:: text

   [INFO RSZ-0094] Found 5526 endpoints with setup violations.
        0* | ... |   -4.546 |  -416.9 |  -7915.9 |   5526 | u_pbb.u_cust_queue.entry_data[532]_reg/D
     final | ... |   -2.694 |  -350.8 |  -4957.5 |   5459 | u_pbb.u_cust_queue.entry_data[548]_reg/D

Run 7's repair at the same point reached -0.53 ns from -3.32 ns on the same
class of endpoints (``entry_data[906]``). Read on run 8's tree with the placement estimate, the path to
``entry_data[548]`` (-0.17 ns there) starts at the always-on
``u_power_seq.ready_q_reg`` and passes 14 logic levels to one NAND2
(``u_pbb._43947_``, 0.10 pF) whose output, through a five-level buffer tree,
is the load select of the queue entries' data multiplexers. A control
signal derived from the rail's ready status thus reaches every entry bit in
the same cycle. Why the repair gave up earlier in run 8 than in run 7 was
not read from its paths. The run was still in its global route when the work was landed,
and its stage databases are kept in the build cache.

9 Runs 9 and 10 and the signal layers
=====================================

Run 9 is a clean clone of 640910c (learn-queue storage enables,
runs/rtl_timing.rst section 9), built with ``make gds THREADS=8``.

======================  ==========  ==========  =========  ================================
Stage                   WNS (ns)    TNS (ns)    Overflow   Notes
======================  ==========  ==========  =========  ================================
synthesis                                                  31,000 logic cells, 6,553
                                                           flip-flops
placement               -0.94       -47.59                 u_pbb.u_cust_queue.g_wait
                                                           .entry_wait[47]
clock tree              -2.36       -91.51                 flops 2.89 to 3.16 ns, macros
                                                           2.51 to 2.67 ns (estimate)
global route, first     -8.14                   69         hold -1.43 ns
global route, repaired  -1.65       -129.1                 after the first setup repair,
                                                           1,197 endpoints
======================  ==========  ==========  =========  ================================

The learn queues' storage enables left the failing endpoints: the first
setup repair at global route started at -8.27 ns with 3,647 violating
endpoints and ended at -1.65 ns with 1,197 (run 8: -4.55 ns, 5,526, ended
at -2.69 ns with 5,459 after 2,500 iterations). The run then stopped with a
segmentation fault in ``remove_buffer_chains`` after that repair:

.. code-block:: text

   2# grt::GlobalRouter::removeNet(odb::dbNet*)
   3# odb::dbNet::destroy(odb::dbNet*)
   4# odb::dbNet::mergeNet(odb::dbNet*)
   5# rsz::UnbufferMove::removeBuffer(sta::Instance*)

Removing a buffer that the repair had inserted after the route destroys a
net that the router does not know. The flow no longer removes buffer chains
after the global route (b9c3491); the removal before it stays.

9.1 Nets across the macro rows
------------------------------

The placement estimate and the first global route differ by 5 to 7 ns in
runs 5, 8 and 9 (runs/index.rst). Run 9's clock-tree database was routed
again in a separate session with the stage's own script up to the first
route (4 threads), and its worst paths were read with loads:

.. code-block:: text

   Fanout  Cap   Slew  Delay   Time
     2    0.58  5.46   3.35  15.42 v u_pbb._41654_/Y (sg13g2_nand2_1)
     6    0.63  3.92   2.91  10.07 ^ u_pbb.fanout24888/X (sg13g2_buf_1)
     4    1.07  0.42   0.48   6.48 ^ u_pbb.wire27021/X (sg13g2_buf_8)

``u_pbb._41654_`` drives two pins 238 um north of it (y 744.7 to 982.8 um
at x 1,742 um), across the south customer row (y 759.8 to 951.1 um), and
its route carried 0.58 pF, the load of about 3 mm of wire. The macros block
Metal1 to Metal4 (their LEF obstructions) and Metal5 runs horizontally
(the kit's technology LEF), so with signals on Metal2 to Metal5 a net
crosses a row only in the 95 um west column, the 149 um channel at x 1,127
to 1,275 um or the 10 um gaps between key and result macros. The overflow
of the first route lay at exactly those mouths (y 914 to 957 um at x 0 to
115 um and 1,123 to 1,300 um). The placement estimate ignores the macros,
so neither placement nor its repair saw the detours.

TopMetal1 runs vertically and carries only the supply straps (16 um wide,
five a net), so most of its tracks over the rows are free. The same session
with signals up to TopMetal1 gave:

======================  ===================  ===================
First global route      Metal2 to Metal5     Metal2 to TopMetal1
======================  ===================  ===================
setup WNS (ns)          -8.14                -3.02
hold WNS (ns)           -1.43                -0.04
overflow (gcells)       69                   0
wirelength (um)         5,850,835            5,416,272
TopMetal1 usage                              6.94% of its capacity
router run time         6 min 42 s           57 s
======================  ===================  ===================

The flow took signals up to TopMetal1 in 97fdcfb, and run 10 (run 9's
stages up to the clock tree, whose input hashes are the same, with the
global route of b9c3491) reached its detailed route with it:

======================  ==========  ==========  =========  ================================
Run 10, global route    WNS (ns)    TNS (ns)    Overflow   Notes
======================  ==========  ==========  =========  ================================
first route             -4.43                   0          hold -0.21 ns
after the first repair  -1.01       -72.4                  138 endpoints
repaired route          -1.58                   0          hold +0.08 ns
after the second        -1.02       -67.6                  247 endpoints
repair
after the antenna       -2.71                   0          76 electrical violators; worst
rounds                                                     path through u_pbb._36394_
                                                           (sg13g2_nor4_1, slew 5.96 ns)
======================  ==========  ==========  =========  ================================

This is against the specification, which puts signals on Metal1 to Metal5
and the grid on Metal5 and TopMetal1 (the locked limits' ``top_layer`` is
Metal5), so run 10 was stopped in its detailed route and the flow went back
to Metal2 to Metal5 (cb0b726). Run 11, a clean clone of 663f6c7 with the
same layers, was started beside it and stopped in its global route with
it; it decided nothing. The trial stays on record as the measure of
what the detours cost. A crossing within Metal5 needs the channels, so the
remedies left are on the placement side (keeping each unit's cells on one
side of a row, or repairing on a global-route estimate before the clock
tree) or in the RTL, where the customer queue's wait value depends on the
backbone queue's duplicate check in the same cycle.

The timing after run 10's antenna rounds fell by 1.7 ns, and no repair runs
between those rounds and the detailed route; the routed repair (eco.tcl)
is the next to see it. This was not changed in this session.

9.2 Hold repair against setup
-----------------------------

With TopMetal1 the worst first-route path (-3.02 ns, into
``u_pbb.u_cust_queue.g_wait.entry_wait[38]``) passed three delay cells
(``hold31201`` to ``hold31203``, 0.75, 0.80 and 0.74 ns) that the hold
repair before the route had put on it, and the worst recovery path
(-2.86 ns, ``u_power_seq.pbb_reset_n_q`` to the customer table's
``compare_key`` registers) two (``hold30883``, ``hold30884``, 1.31 ns).
Both end at registers fed from the other domain, whose every hold path
carries the cross-rail margin of 0.65 ns as clock uncertainty, and the
repair ran with setup violations allowed. The hold repairs of the global
route now keep setup (55269c7); the routed repair still allows setup
violations, so that hold is met at the end.

10 Runs 12 and 13
=================

Run 12 takes run 9's stages up to the clock tree (the same input hashes)
and runs the global route of cb0b726: signals on Metal2 to Metal5, hold
repair before and after the route without setup violations allowed
(55269c7), and no buffer-chain removal after the route (b9c3491). Run 13
is a clean clone of 3e15e49, whose learn queues compare their keys one
cycle ahead (runs/rtl_timing.rst, section 10), built with ``make gds
THREADS=8``. Both ran side by side at 8 threads each.

======================  =========  ==========  ==========  =========  ==============================
Stage                   Run        WNS (ns)    TNS (ns)    Overflow   Notes
======================  =========  ==========  ==========  =========  ==============================
placement               13         -0.39       -0.59                  1,748,796 um2, 50%
clock tree              13         -2.31       -33.77                 flops 2.87 to 3.11 ns, macros
                                                                      2.46 to 2.68 ns (estimate)
global route, first     12         -8.26                   70         hold -0.32 ns (run 9: -1.43)
global route, first     13         -4.60                   303        hold -0.59 ns
first repair            12         -2.82       -135.7                 457 endpoints, from -6.08
                                                                      after repair_design
global route, repaired  12         -5.01                   65         hold +0.07 ns
second repair           12         -2.74       -183.8                 489 endpoints
global route, second    12                                 47
global route, diodes    12                                 61         378 macro-input diodes
first repair            13         -1.45       -62.7                  1,630 endpoints, from -3.74
global route, repaired  13         -2.86                   295        hold -0.03 ns
======================  =========  ==========  ==========  =========  ==============================

Neither run converged: run 12's overflow went 70, 65, 47 and 61 over its
routes and run 13's 303 and 295, and the stage stops on any overflow left
(FLW 72). Both were stopped in their global route (run 12 in its antenna
rounds, run 13 in its second repair) when the work was landed; their
databases up to the clock tree and run 12's ``6_groute_repaired.odb`` are
kept in the build cache.

The duplicate check one cycle ahead took the wait counters off the top of
the placed paths (run 13's worst placed path runs from
``u_pbb.u_cust_engine.state[4]`` to ``u_pbb.u_arbiter.pairs_waited[6]``)
and halved the first route's setup miss, but that route overflowed in 303
gcells, again at the mouths of the channels across the south customer row
(x 0 to 200 um and 1,100 to 1,300 um, y 700 to 950 um) and over the east
way's macros (x 1,500 um). The nets named most often in the congestion
report are ``u_pbb.command_wdata`` (355 gcells), ``lookup_service`` (69),
``desc_data`` (53) and ``u_pbb.ct_compare_result`` (35): the table
command's write data and the lookup keys on their way north to the
customer channel, and the table's compare result on its way south.

Every customer macro's pins face the customer channel, and the APB unit,
the descriptor ports' west column and the backbone channel lie south of the
south row, so these nets must cross that row, and below TopMetal1 they can
do so only in the 95 um west column, the 149 um channel and the 10 um gaps
between key and result macros. In runs 9, 12 and 13 the repairs on the
global-route estimate left -1.45 to -2.82 ns after their first round and
the overflow stayed; the next step is on the floorplan (more or wider
passages across the south row, or the crossing logic kept on one side of
it), judged at the first global route. Widening the gaps between key and
result macros was weighed and not tried: at the present outline each 30 um
taken there comes out of the 149 um channel, whose minimum the floorplan
holds at 140 um.

10.1 Descriptor pins beside the customer channel, not adopted
-------------------------------------------------------------

The descriptor ports' pins lay on the west edge from y 214 to 1,192 um in
run 13, partly south of the south customer row (y 760 to 951 um), and
``lookup_service``, ``lookup_da`` and ``desc_data`` were among the nets
named most often at the west passage. As a trial, a clone of 3e15e49 with
run 13's stages up to the power grid constrained the ``desc_*`` pins to the
west edge beside the customer channel (y 944 to 1,346 um) and the other west
pins below it, in place.tcl only (not committed), and was run to its first
global route at 8 threads:

======================  ===================  ===================
Figure                  Run 13               Trial
======================  ===================  ===================
placed WNS (ns)         -0.39 (TNS -0.59)    +0.21 (TNS 0)
clock tree WNS (ns)     -2.31                -2.23
first route WNS (ns)    -4.60                -5.59
first route overflow    303                  3,197
======================  ===================  ===================

The overflow moved onto the vertical layers over the south row's macros at
every x (y 800 um), and the nets named most often were
``u_pbb.command_wdata`` (815 gcells), ``desc_data`` (565), ``lookup_bsa``
(204) and ``pbb_tbl_rdata`` (136): the backbone lookup key and the
descriptor data now crossed the row southwards to the backbone channel. The
descriptor logic serves both channels, so moving its pins north only moved
the crossing. The trial was stopped after its first route, and the pins
stay where placement puts them.

11 Result macros out of the south row
=====================================

In run 13's placement 500 nets had pins on both sides of the south customer
row (a count over the placed database of every signal net with a pin below
y 752 um and one above y 944 um), most of them at x 800 to 1,600 um, and the
row left only 247 um open for them. The row's two result macros were
therefore taken out of it and put into the backbone channel beneath, so
that their places became passages. Three placements of them were tried
from run 13's synthesis (the same input hashes), each in a clone of main
with the floorplan change applied in the working copy, at 8 threads. Run 16
is a clone of 3b85424, which committed the third.

===========  =====================================  =========  ==========  ===============================
Run          Result macros of ways 0 and 1          Placed     Clock tree  First global route
===========  =====================================  =========  ==========  ===============================
14a          straight down, MX, passages blocked    -0.51      -2.26       stopped before its end
14b          straight down, MX, passages open       0.00       -2.22       stopped before its end
15a          under the key macros' inner (east)     0.00       -1.99       -24.52 ns, 64 gcells
             ends, R0, passages blocked
15b          the same, passages open                0.00       -2.40       -22.52 ns, 126 gcells
16           under the key macros' outer ends, R0,  0.00       -2.22       -3.42 ns, 0 gcells
             passages blocked
===========  =====================================  =========  ==========  ===============================

Run 14 kept the macros' x and moved them down by their height. The review
of the change (doc/design_review.rst, G1) showed that a net from the
backbone channel to the customer channel then still passes the result
macros' level, which is open at the same 247 um as before, so both runs
were stopped in their first global route.

Run 15 put the result macros under the east ends of their key macros,
which opens 720 um of the row through both levels. The first route's
overflow fell from 303 gcells (run 13) to 64, but the worst path read
-24.52 ns. Its nets were short in placement and long in the route: a net
of ``u_pbb.u_bb_queue``'s key compare from x 626 to x 1,248 um at y 660 um
ran on either side of result macro 0 (x 642.7 to 879.5 um, y 559.4 to
750.8 um), and its guides spanned x 194 to 2,138 um and y 151 to 1,202 um.

.. code-block:: text

   Fanout  Cap   Slew   Delay   Time
     1    1.11  15.11   9.26   20.11 v u_pbb._32138_/Y (sg13g2_nand3_1)
     1    0.65  11.62   9.08   34.98 v u_pbb._32162_/Y (sg13g2_nand4_1)
   -29.37 slack, endpoint u_pbb.u_bb_queue.key_match_q[1]_reg (first route
   of run 15a's clock-tree database without the stage's repair)

The overflow had moved to the 138 um strip between backbone macro 0 and
result macro 0 (horizontal, x 806 to 936 um, y 424 to 561 um), where the
backbone read words, the table command's data and the backbone queue's keys
run east and west. A count over run 15a's placement of the nets with pins on
both sides of a vertical line within the backbone channel gave 520 at
x 760 um (under result macro 0), 271 at x 214 um and 148 at x 1,934 um.
Repair brought run 15a to -4.00 ns with 3,849 failing endpoints after
repair_design, and its setup repair had not passed its first iteration after
25 minutes, so it was stopped. With the passages open (15b) the overflow
doubled.

Run 16 puts result macro 0 under the west end of key macro 0 and result
macro 1 under the east end of key macro 1, where the fewest nets run east
and west (149 and 127 in run 16's placement), and keeps the passages
blocked.

Run 16's global route converged:

======================  ==========  =========  ========  ====================================
Run 16, global route    WNS (ns)    Overflow   Hold      Notes
======================  ==========  =========  ========  ====================================
first route             -3.42       0          -0.40     run 13: -4.60 ns, 303 gcells
first repair                                             1,047 endpoints, 76 buffers
repaired route          -0.54       0          -0.06
second repair           +0.05                  +0.08     estimate, 52 endpoints repaired
macro-input diodes                  0                    366 diodes
======================  ==========  =========  ========  ====================================

The stage then stopped in its first antenna round. The repair stopped on a
diode that it could not legalize (DPL-0036), as in earlier runs, and the
incremental route after it failed:

.. code-block:: text

   [ERROR GRT-0183] Net pbb_tbl_rdata\[19\]: heap underflow during 3D maze routing.
   Error: groute.tcl, 165 GRT-0183

The rounds on the global routes are now off (47faa1a): run 10's rounds had
also cost 1.7 ns of setup with no repair after them (section 9.1), and the
antenna stage repairs on the detailed routes, which sign-off reads. The
macro-input diodes stay. Run 16's global route was run again from its
clock-tree database with that change.

11.1 Run 16 to the final database
---------------------------------

Run 16's global route was run again from its clock-tree database (the same
input hashes) with the rounds off, and ``make gds THREADS=8`` went on to the
final database. The figures of the stages are given in the following table
(slow corner, func_on with the flow's SDC; from the route on, extracted
parasitics).

======================  ==========  ==========  ========  ==============================
Run 16                  WNS (ns)    TNS (ns)    Hold      Notes
======================  ==========  ==========  ========  ==============================
global route, end       -0.07       -0.29       +0.08     overflow 0, 71 electrical
                                                          violators (estimate)
detailed route          -0.59       -4.56       +0.01     0 router violations, 297
                                                          antenna nets
routed repair           -0.19       -0.28       +0.03     299 nets routed again
antenna stage                                             301 nets, then 28, 4 and 2 after
                                                          three rounds of 330, 24 and 4
                                                          diodes
final                   -0.34       -1.13       +0.02     36 electrical violators;
                                                          1,838,275 um2, 53%
======================  ==========  ==========  ========  ==============================

Against run 13, the same RTL with the result macros in the south row, the
first global route went from -4.60 ns with 303 overflowing gcells to
-3.42 ns with none, and the stage ended with a routed estimate of -0.07 ns
where run 13 was stopped at -2.86 ns with 295. The antenna diodes cost
0.15 ns after the routed repair. The worst final path runs from
``u_apb.age_copy_q[1]`` (the clk-side copy of AGE_INTERVAL) into
``u_pbb.u_arbiter.customer_age_due``, and carries a hold cell of the routed
repair (``u_pbb.hold28401``, 0.20 ns):

.. code-block:: text

   0.20    9.06 v u_pbb.hold28401/X (sg13g2_buf_2)
   1.10   10.16 ^ u_pbb._43339_/Y (sg13g2_a21oi_2)
  -0.34   slack (VIOLATED)

The 36 electrical violators of the final report are 13 fanouts of 9 to 12
against the limit of 8, most of them on nets that the antenna stage's
diodes joined, 11 slews (seven of 3.8 ns at the inputs of fanout buffers,
four of 0.64 ns on macro BIST inputs against their limit of 0.60 ns) and 12
loads up to 0.02 pF over, among them backbone macro outputs. The antenna
stage has no repair after its diodes.

11.2 Run 16's sign-off
----------------------

``make signoff THREADS=8`` on run 16's final database (views, the sign-off
run and the project checks) ended SIGNOFF FAIL with 24 checks passed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1920 s
         fail rule/NW.b1: 136 of '5.1.NW.b1 : Min. PWell width between NWell
         regions (different net) is 1.8 um' at (2051.77, 751.50) ...
   OPEN  slack        78 of 81 items passed
         fail setup/func_on/slow_1p08V_125C: -0.34316 ns (at least 0),
         u_apb.age_copy_q[1]_reg/Q to u_pbb.u_arbiter.customer_age_due_reg/D;
         6 of 14371 endpoints miss, by 1.125 ns in all
   SIGNOFF FAIL brolga_ple (not signed off): 24 passed; failed: drc, record;
   open: antenna, slack, electrical

Against run 6, the last complete sign-off run, setup went from -2.38 ns on
545 endpoints to -0.343 ns on 6, the shift mode's recovery and output setup
misses (-1.21 and -0.42 ns) are gone (shift +0.690 ns), hold stays met
(fast corner +0.015 ns), and the slew and load pins went from 21 and 28 to
11 and 12. Power in the capacity phase is 124.7 mW against 120.1 mW, and
the IR drop 0.80% at most (VDD_PBB).

The NW.b1 markers lie along the two abutments of the south row's result
macros (tops at 750.78 um) with their key macros (bottoms at 752.22 um), at
x 95 to 332 um and 1,815 to 2,052 um. The deck reads the two macros' NWells
as different nets, 1.44 um apart against 1.8 um. HEAD puts the result
macros one row lower, with the macro halo between them (tops at 747.00 um,
a gap of 5.22 um); in a working copy with run 13's synthesis that
floorplan placed with WNS 0 and passed check-floorplan, but it has not been
routed. The record check failed because runs/signoff.csv still held run
6's figures.

A trial ran the routed repair stage (flow/eco.tcl) once more on run 16's
final database, outside the flow (its routed database and SPEF copied in as
the stage's inputs, 6 threads). It read -0.10 ns on the flow's SDC before,
routed 96 nets again and left -2.86 ns and a TNS of -770.7 ns after, with 6
antenna nets. It is not used, and the cause was not looked into.

11.3 Run 17
-----------

Run 17 is a clone of cc68e83, whose floorplan puts the south row's result
macros one row lower (5.22 um below their key macros), built with ``make gds
THREADS=8`` from run 13's synthesis (the same input hashes). It was started
to see that floorplan through the flow; its sign-off (the kit's DRC deck
for NW.b1 among the rest) was not run before the work was landed.

======================  ==========  ==========  ========  ==============================
Run 17                  WNS (ns)    TNS (ns)    Hold      Notes
======================  ==========  ==========  ========  ==============================
placement               0.00        0                     check-floorplan passes in CI
clock tree              -1.95       -26.39      -2.80     before hold repair
first global route      -4.08                   -0.08     overflow 0
repaired route          -1.11                   +0.02     overflow 0
global route, end       -0.54       -0.66       +0.07     overflow 0, 53 electrical
                                                          violators (estimate)
detailed route          -0.92       -5.98       +0.02     0 router violations, 309
                                                          antenna nets
routed repair           -0.27                   -0.088    475 nets routed again
antenna stage                                             318 nets, then 16, 2 and 1 after
                                                          three rounds
final                   -0.33       -1.07       +0.03     45 electrical violators;
                                                          1,837,894 um2, 53%
======================  ==========  ==========  ========  ==============================

The global route again had no overflow at any step. Its end came out
0.47 ns below run 16's on a placement that differs only by the result
macros' row, which is within the spread of the repairs seen so far; the
first route read -4.08 ns against run 16's -3.42 ns. The routed repair left
hold at -0.088 ns on the flow's estimate, where run 16's left +0.03 ns, and
the final report read +0.03 ns after the antenna stage. The run reached its
final database and GDS; the views, the whole sign-off run and the project
checks were not run on it. The sign-off's drc check was started alone on
run 17 (``signoff run ... --only drc``). Its wells deck (the kit's NWell
rules, NW.b1 among them) completed with no marker in ``wells.lyrdb``, where
run 16's held the 136 NW.b1 markers, but the check as a whole had not
finished when the work was landed, so it stands as not run.
