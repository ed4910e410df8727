.. ===========================================================================
.. rtl_timing.rst -- RTL changes for the worst routed timing paths
.. ===========================================================================

=================
RTL timing fixes
=================

1 Report
========

The sign-off run on the routed database of run 4 (slow corner, 1.08 V and
125 C, mode func_on, clk 8 ns) left four groups of paths that no placement
or repair step can close, because their logic depth or fanout is set by the
RTL. They are given in the following table.

=====  =========  ==========  =============================================================
Path   Check      Slack (ns)  Worst path
=====  =========  ==========  =============================================================
1      setup      -1.51       ``u_pbb.u_cust_engine.operation[4]_reg`` to
                              ``u_pbb.u_ctable.g_way[1].key_din_q[59]_reg``, 755 endpoints
2      max delay  -1.06       ``u_apb.tbl_way_q[0]_reg`` (pclk) to ``u_pbb.tbl_rdata[3]_reg``
3      max delay  -0.56       ``u_apb.tbl_table_q_reg`` to
                              ``u_pbb.u_ctable.g_way[*].key_din_q``
4      recovery   -0.29       ``u_power_seq.pbb_reset_n_q_reg`` to
                              ``u_pbb.u_cust_engine.key_mask[3]_reg``, 24 endpoints
=====  =========  ==========  =============================================================

Path 1 has ten levels of logic from the engine's operation register through
``update_mode`` to the load enable and the purge or aging select of the
256 key write data flops of the four ways, which sit beside macros 784 um
wide in two rows about 400 um apart. Paths 2 and 3 start at the held APB
table command at the south edge and end at the read data mux and the write
word in the customer channel, inside the 8 ns bound of the crossing. Path 4
is the switched reset, one always-on register driving the asynchronous reset
of several thousand flops under ``u_pbb``.

2 Changes
=========

Path 1. Each customer way has its own register ``update_q`` and ``purge_q``,
loaded from ``sample_tag`` and ``update_mode`` one edge before the read
register cycle, and these drive that way's ``key_din_q`` load enable and
purge select. ``operation`` now reaches eight flops, and the 256 flops are
driven from registers inside their own way. The copy is exact only while
``update_mode`` is the same in the cycle of ``sample_tag`` and the next
cycle, which holds because the engine changes its operation only in its
idle state and stays in READ_WAIT from the grant until the compare.

Paths 2 and 3. ``u_pbb`` takes its own copy of the table command
(``command_index``, ``command_way``, ``command_table``, ``command_write``,
``command_wdata``) at the first clk edge at which ``tbl_req`` is 1, and the
access opens one cycle later (``command_loaded``). The engines, the write
word, the arbiter and the ``tbl_rdata`` mux use the copy, so the u_apb
registers end only at the copy registers. A table access takes one more clk
cycle. The interface datasheet gives no cycle count for a table access, and
the bench's window for the starved access (2 to 2 + 24 cycles over twice
TBL_WAIT_LIMIT) still holds. The crossing entries of the sign-off
configuration name the u_apb registers, which keep their names.

Path 4. Each unit of ``u_pbb`` (core and arbiter, customer and backbone
table, both engines, both learn queues) takes the switched reset through a
``ple_reset_stage`` of its own: asserted asynchronously, released one edge
later, and bypassed in test mode as in ``ple_reset_sync``. The switched
reset now drives seven flops. To keep the units' release at the edge of the
clear start, ``ple_power_seq`` releases ``pbb_reset_n_q`` one edge earlier
than before (one cycle after the clock starts, no longer two), so the
sequence seen by the units is unchanged. The copy registers of path 2 and
``purge_q`` have no reset, since they are read only when a loaded flag or
``update_q`` qualifies them.

3 Copy check
============

An immediate assertion in each way of ``ple_ctable`` requires ``update_q``
to equal the decision from ``stage_read_tag`` and ``update_mode`` in every
cycle out of reset, and ``purge_q`` to equal the purge mode whenever
``update_q`` is 1. It sits in the RTL and not in the bench, because the
design check refuses a bench that reaches inside the design (``fail
bench/inside: 13 places where the bench reaches inside the design`` on a
first attempt with hierarchical references). Synthesis reads the RTL with
``--ignore-assertions``.

With the copy loaded from ``port_tag`` instead of ``sample_tag`` (two edges
early) the bench failed in three runs, and the RTL was then restored:

    FAIL  bench        12 of 15 items passed, 18 s
    [11156000] %Error: ple_ctable.sv:170: Assertion failed in brolga_ple_tb.dut.u_pbb.u_ctable.g_way[0]: 'assert' failed.

The failing runs were test=workload, test=learning and test=aging.

4 Results
=========

``signoff run --only lock,design,bench,mutants,coverage`` passed on the
changed RTL with the figures of the following table.

=========  ============================================================
Check      Result
=========  ============================================================
lock       2 of 2 items passed
design     14 of 14 items passed
bench      15 of 15 items passed, 62.5 descriptors per us, latency 8
coverage   lines 97.59% (1458 of 1494), branches 96.04% (606 of 631)
mutants    27 of 30 caught, 17 of 20 in control logic
=========  ============================================================

Two survivors concern the test-mode input, which the bench holds at 0: its
inversion at the switched clock gate, and its inversion at the bypass of a
reset stage, which releases the units one edge early in a cycle without a
clear start. The Icarus four-state reset simulation also passed (1656 clk
cycles, control outputs known at every clock edge).

Synthesis of the RTL before and after the change gave the figures in the
following table.

===========  ========  ========
Figure       Before    After
===========  ========  ========
logic cells  31,659    30,623
flip-flops   6,152     6,249
buffers      4,219     4,288
===========  ========  ========

The 97 added flip-flops are the command copy, the way copies and the reset
stages. The fall in logic cells is spread over the two-input gates (NOR2
-1,153, A21OI -724, O21AI +931, NAND2 +542) and was not traced to one unit.
The effect on placement, routed timing, recovery and the crossings check has
not been measured yet. Gate simulation, equivalence and the crossings check
were not run.

5 Surviving mutants
===================

Survivor 16 inverts ``test_mode`` at the SCE pin of ``u_pbb_clock_gate``.
With the bench's ``test_mode`` at 0 the switched clock then never stops, and
the switched logic is in reset whenever the clock would be stopped, so no
functional run can see it. The power test now ends with a power-down in test
mode with the rail on. The clamps follow rail-good and the switched reset
follows ``rst_n``, so the switched logic stays out of reset, and under
traffic every lookup after the clk side has stopped must miss. With the
mutant the switched clock stops and the hit registers keep the last hits.
Run by hand on a copy of the RTL with SCE inverted, the power test failed:

    [70128.0 ns] ERROR result differs from the model: descriptor tag 92 decap port 12 service 42 ...

The same test left survivor 20 alive, and no port test is expected to catch
it. It changes only the reset of the backbone learn queue, which then follows
the switched reset directly in functional mode and leaves reset one edge
before the other units, or one edge after them in test mode. In both cases
``ready`` is 0 in that cycle, so the queue is flushed and ends in its reset
state. The other survivors were read against the interface datasheet and no
test was added:

======  ==========================================================================
Mutant  Reason
======  ==========================================================================
7       ``tbl_req`` into ``u_pbb`` falls during an access only when ``ready``
        falls, and the abort then ends the access, so ``apb_orphan`` is never 1
        while a request is up
90      ``apb_alive`` is 0 for two clk cycles after every ``rst_n`` release and
        clears ``table_ack_q`` on its own
107     swaps the turn of learning and aging in the backbone table, whose order
        the datasheet leaves free
111     lets a table read that timed out fill TBL_DATA when it is carried out
        later. The datasheet does not say whether it may, so no test can judge it
======  ==========================================================================

``signoff run --only lock,design,bench,mutants,coverage`` gave the figures of
the following table before and after the test.

=========  ================================  ================================
Check      Before                            After
=========  ================================  ================================
bench      15 of 15 items passed             15 of 15 items passed
coverage   lines 97.59%, branches 96.04%     lines 97.59%, branches 96.99%
mutants    27 of 30 caught, 17 of 20 in      28 of 30 caught, 17 of 20 in
           control logic                     control logic
=========  ================================  ================================

Mutant 16 was caught by test=power. The control draw was the same in both
runs, except that mutant 108 (``u_bist_ctrl.table_clear_q`` never reset),
proved equivalent before, was set aside by rule in the second run.

6 RTL timing fixes, second set
==============================

6.1 Report
----------

Flow timing on the routed database of run 6 (slow corner, 1.08 V and 125 C,
capacitance x1.12, mode func_on, clk 8 ns) left the two setup paths of the
following table, whose depth is again set by the RTL.

=====  ==========  ==============================================================
Path   Slack (ns)  Worst path
=====  ==========  ==============================================================
1      -3.26       ``u_bist_ctrl.expect_q_reg`` to
                   ``u_pbb.u_ctable.g_way[2].u_key_compare.fail_reg``
2      -2.13       ``u_pbb.command_way[0]_reg`` to ``u_pbb.tbl_rdata[7]_reg``
=====  ==========  ==============================================================

On path 1 the expected bit leaves its register at 0.41 ns and reaches the key
compare after wire and fanout buffers at 3.3 ns. The XOR and reduction of the
64 read register bits follow in the same cycle, and their last gate
(``nand4_1``) drives a 2.74 ns wire to ``fail_reg``, which it reaches at
12.40 ns. The check enable and expected bit are single registers at the south
edge, broadcast to all eleven compares beside the macros. Path 2 is the table
read data mux, which picks one of the four customer ways (64 key and 16 result
bits, each beside its own macro) or one of the backbone ways by the way and
table of the command, in one cycle.

6.2 Changes
-----------

Path 1. ``ple_bist_ctrl`` exports its stage registers ``check_stage_q`` and
``expect_stage_q`` in place of ``check_q`` and ``expect_q``, and each
``ple_bist_compare`` loads its own ``check_q`` and ``expected_q`` from them.
The copies are the same registers, duplicated: they have the same D input
and the same reset value (0), and the compare of the flood list has the same
clock and reset as the sequencer. The compares under ``u_pbb`` use the
switched clock and reset. There the copies differ from the sequencer's
registers only while the switched domain is in reset and for the first edge
after its release, and a BIST run over such a time reports the switched
macros as not tested, because ``pbb_ready`` is then 0. The backbone table
masks the upper half of the March on the check stage with
``bist_upper_sampled`` (``bist_upper_read`` is gone), which gives the same
check as before in every cycle. The fail flag sets at the same edge as before.
The ports of ``ple_flood`` were renamed to match.

Path 2. Each customer way and each backbone way has a registered select
``apb_select_q``, loaded from the decode of the command copy (loaded, a read,
its table and its way), and a word register ``apb_word_q`` beside its macros
that takes the way's read registers when the select is 1 and zero otherwise.
``tbl_rdata`` takes the OR of the six words one edge after the capture, on
``apb_capture_q``. The select is exact at the capture, because the command
copy holds from the first clk edge of ``tbl_req`` until it falls, and the
capture comes at least three edges after the access opens. After an APB
time-out the select is 0 and ``tbl_rdata`` takes zero, but such an access
ends without an acknowledge, so no read sees it. The acknowledge
comes from ``apb_done``, two edges after the capture, and was not changed, so
``tbl_rdata`` is in place one edge before ``tbl_ack`` rises and a table access
takes exactly as many cycles as before. The interface datasheet gives no cycle
count for a table access, and the bench's starved accesses closed their slot
pair after 42, 18 and 11 cycles, as before (windows 32 to 56, 8 to 32 and 0
to 24 cycles).

6.3 Copy check
--------------

A second bench build with a bound checker module (hierarchical references,
not part of the project, because the design check refuses a bench that reaches
inside the design) compared, in all eleven runs, every compare's copies with a
model of the old ``check_q`` and ``expect_q`` at every clk edge out of reset,
and ``tbl_rdata`` at every acknowledged read with the old single-cycle mux.
It found no difference: 2,362,732 copy checks (28,160 of them with the check
set, in test=bist) and 261 acknowledged reads. With the stages exported one
edge early (``bist_ren`` and ``read_value_q``) the checker reported 45,076
differences and the bench failed (``BIST_FAIL reads 000007ff``). With
``tbl_rdata`` loaded on the capture itself, from word registers not yet
loaded, the bench failed in test=apb (``customer way 2 index 77 reads
0000000000000000/0000``).

6.4 Results
-----------

``signoff run --only lock,design,bench,mutants,coverage`` passed on the
changed RTL with the figures of the following table. The bench gained table
reads of learned entries under traffic with gaps of one to three cycles
between descriptors (test=apb).

=========  ===============================  ===============================
Check      Before                           After
=========  ===============================  ===============================
bench      15 of 15 items passed            15 of 15 items passed, 62.5
                                            descriptors per us, latency 8
coverage   lines 97.59%, branches 96.99%    lines 97.62% (1478 of 1514),
                                            branches 97.04% (623 of 642)
mutants    28 of 30 caught, 17 of 20 in     28 of 30 caught, 17 of 20 in
           control logic                    control logic
=========  ===============================  ===============================

Survivor 3 is in the new code: ``apb_capture_q`` inverted as the load enable
of ``tbl_rdata``. ``tbl_rdata`` then follows the addressed way's word register
in every cycle but one, and ``u_apb`` takes it one edge after ``tbl_ack``
rises, when it holds the read register of the cycle after the capture. That
differs from the captured word only if the slot after the engine's read
carries a read. In test=apb, test=learning and test=random (88 captures) that
slot never did, and the table reads under gapped traffic did not change this,
so the mutant still survives and no test catches it yet. Survivors 20, 90,
107 and 111 are the ones of section 5. Survivor 7 of the earlier draw was not
drawn this time.

The Icarus four-state reset simulation passed on the changed RTL (1656 clk
cycles, control outputs known at every clock edge). Synthesis gave the figures of the following table. The before column is
the first synthesis of section 4, made before the synthesis script kept the
unit reset stages apart, so part of the difference is not from this change.

===========  ========  ========
Figure       Before    After
===========  ========  ========
logic cells  30,623    30,573
flip-flops   6,249     6,713
buffers      4,288     4,262
===========  ========  ========

Path 1 adds 22 copy flip-flops and removes three (``check_q``, ``expect_q``
and ``bist_upper_read``). Path 2 adds 448 word flip-flops, six selects and
``apb_capture_q``. The placed and routed effect of both changes is not yet
measured. Gate simulation, equivalence and the crossings check were not run.

7 Test for survivor 3
=====================

Survivor 3 of section 6.4 needed a read in the slot after the engine's APB
read. A probe of the bench (kept out of the repository) counted 0 of 79 APB
reads in test=apb with such a slot. test=apb now reads entries at a free
backbone index (180) while decapsulation searches run back to back, which
puts a search of another index after every engine read, and entries at a
free customer index (300) while one descriptor arrives every four cycles,
which does so for about a third of the reads. Every word is compared with
the model, and each part fails the bench if the traffic pattern that it
needs is not there (seen once: a copy without the traffic restart printed
``129 descriptors accepted in 149 slot pairs, 0 pairs closed``).

On a copy of the RTL with the mutant's edit (``else if (!apb_capture_q)``)
test=apb failed with 12 errors, the first
``backbone read beside searches: backbone way 0 index 180 reads
0102001b21000101, model holds 5502001b21006000``. The real RTL passed.
``signoff run --only lock,design,bench,mutants,coverage`` then gave the
following figures. The RTL did not change.

=========  ===============================  ===============================
Check      Before                           After
=========  ===============================  ===============================
bench      15 of 15 items passed            15 of 15 items passed
coverage   lines 97.62%, branches 97.04%    lines 97.62%, branches 97.04%
mutants    28 of 30 caught, 17 of 20 in     29 of 30 caught, 17 of 20 in
           control logic                    control logic
=========  ===============================  ===============================

Mutant 3 is caught by test=apb. Survivors 20, 90, 107 and 111 are those of
section 5. The customer part catches the mutant only when the engine's read
starts in the odd free slot, so it depends on timing, and the backbone part
carries the check. A weakness of the bench was found on the way:
``stop_traffic`` leaves the source's clock at the last offer of the cancelled
traffic, so traffic that a test starts after it can begin hundreds of cycles
late. The new reads set the clock before their traffic; the other tests that
restart traffic were not changed.

8 APB word registers per macro row
==================================

Run 7's first global route overflowed in 501 gcells, all over the first
row of customer ways (runs/closure.rst, section 7). 529 nets crossed that
row against 400 in run 6, and the word registers of section 6 for ways 2
and 3, beside the north row, sent 160 outputs across it to the OR that
loads ``tbl_rdata``. Each macro row now ORs the selected read words of its
two ways into one register set (``row_apb_word_q``), and ``apb_word`` is the
OR of the two rows. The value loaded into ``tbl_rdata`` is the same function
of the same read registers at the same edge, so the far row sends one 80-bit
word across the near row instead of two.

``signoff run --only lock,design,bench,mutants,coverage`` and the Icarus
four-state reset simulation were run on the changed RTL (3dbe227).

===========  ===============================  ===============================
Check        Before (1526566)                 After (3dbe227)
===========  ===============================  ===============================
bench        15 of 15 items passed            15 of 15 items passed
coverage     lines 97.62%, branches 97.04%    lines 97.63% (1480 of 1516),
                                              branches 97.04% (623 of 642)
mutants      29 of 30 caught, 17 of 20 in     29 of 30 caught, 17 of 20 in
             control logic                    control logic
reset        pass, 1656 clk cycles            pass, 1656 clk cycles
logic cells  30,573                           31,633
flip-flops   6,713                            6,553
===========  ===============================  ===============================

The survivors are 20, 90, 107 and 111 of section 5. Synthesis gave 160
flip-flops fewer and 1,060 logic cells more; ABC's mapping changed across
the design (2-input NOR +952, NAND2 -574, A21OI +699), not only at the word
registers. The placed and routed effect is recorded in runs/closure.rst.
Gate simulation, equivalence and the crossings check were not run.

9 Learn-queue storage enables
=============================

Run 8's first setup repair at global route stopped at -2.69 ns with 5,459
failing endpoints, almost all into ``u_pbb.u_cust_queue.entry_data``
(runs/closure.rst, section 8). Read on run 8's clock-tree database with the
placement estimate, the path to ``entry_data[548]`` started at the always-on
``u_power_seq.ready_q_reg``, passed ``queue_enable``, the customer table's
result (``sa_current``) and the learn request, and reached the storage
enable (``store = request & ~full``) that, through a five-level buffer tree,
selects the load of every entry bit:

.. code-block:: text

     1    0.10    0.51    0.52    7.79 v u_pbb._43947_/Y (sg13g2_nand2_2)
     2    0.22    0.08    0.37    8.16 v u_pbb.fanout24231/X (sg13g2_buf_16)
     ...
     8    0.05    0.15    0.28   10.00 v u_pbb.fanout24186/X (sg13g2_buf_2)
     1    0.00    0.10    0.10   10.21 v u_pbb._43977_/Y (sg13g2_o21ai_1)
                  0.10    0.00   10.21 v u_pbb.u_cust_queue.entry_data[548]_reg/D

The entry at the write pointer is free unless the queue is full, and an
entry that is not valid is never read, so it may take every learn offer.
Each learn queue now has an ``offer`` input (``learn_offer = ~phase_q &
stage5_valid``, which every learn request implies) and stores on ``offer &
~full``; the valid bit, the pointers and the count still follow the request,
the duplicate check and the flush (640910c). The storage enable thus
depends on two pipeline registers and the queue's own count only.

``signoff run --only lock,design,bench,mutants,coverage`` and the Icarus
four-state reset simulation (``make reset-four-state``) were run on the
changed RTL (640910c).

===========  ===============================  ===============================
Check        Before (3dbe227)                 After (640910c)
===========  ===============================  ===============================
bench        15 of 15 items passed            15 of 15 items passed
coverage     lines 97.63%, branches 97.04%    lines 97.63% (1480 of 1516),
                                              branches 97.04% (623 of 642)
mutants      29 of 30 caught, 17 of 20 in     29 of 30 caught, 17 of 20 in
             control logic                    control logic
reset        pass, 1656 clk cycles            pass, 1656 clk cycles
logic cells  31,633                           31,000
flip-flops   6,553                            6,553
===========  ===============================  ===============================

The survivors are 20, 90, 107 and 111 of section 5. The free entry is now
written on every learn offer whether or not a learn is requested, which
adds switching in the queue storage; its share of the power is read in the
sign-off run. Gate simulation, equivalence and the crossings check were not
run here; they run in ``make signoff``.

10 Learn-queue duplicate check one cycle ahead
==============================================

After the storage enables of section 9, the worst setup path of runs 9, 10
and 12 at global route ended at the customer queue's wait counters
(``u_pbb.u_cust_queue.g_wait.entry_wait``). On run 9's placed database
(-0.94 ns with the placement estimate) it started at ``stage5_bsa``, passed
the backbone queue's 48-bit duplicate comparison over its eight entries
(``sg13g2_nand4_1`` at x 1,269 um, its load at x 646 um, 2.44 ns), the
queue's acceptance and the outstanding count, and reached the wait value
written into the free entry:

.. code-block:: text

   1.05    1.58 ^ u_pbb._29031_/Y (sg13g2_a22oi_1)
   2.44    4.02 v u_pbb._29035_/Y (sg13g2_nand4_1)
   0.56    4.58 ^ u_pbb._29058_/Y (sg13g2_nor4_2)
   1.11    5.68 v u_pbb._29078_/Y (sg13g2_nand3_1)
   ...
   0.11    8.32 v u_pbb.u_cust_queue.g_wait.entry_wait[47]_reg/D
          -0.93   slack (VIOLATED)

The stage 5 registers load from stage 3 at the end of the cycle before
each learn offer, and no entry is stored in that cycle (a store needs an
offer, and offers are never in consecutive cycles). Each learn queue now
compares its stored keys with the next request key (stage 3's) one cycle
ahead into a register per entry, and the duplicate check is that register
ANDed with the entry's valid bit in the cycle of the request, so entries
popped or flushed in between do not count. The function is unchanged and
the duplicate check starts at registers.

``signoff run --only lock,design,bench,mutants,coverage`` and ``make
reset-four-state`` were run on the changed RTL, and synthesis alone with
``make synth BUILD=build/synth_match``. As a probe, the comparison was
pointed at the current request key instead of the next one (a key one slot
stale): the bench failed in 11 of 11 runs (``result differs from the
model``), so it sees a wrong duplicate decision.

===========  ===============================  ===============================
Check        Before (640910c)                 After
===========  ===============================  ===============================
bench        15 of 15 items passed            15 of 15 items passed
coverage     lines 97.63%, branches 97.04%    lines 97.63% (1483 of 1519),
                                              branches 97.05% (625 of 644)
mutants      29 of 30 caught, 17 of 20 in     29 of 30 caught, 17 of 20 in
             control logic                    control logic
reset        pass, 1656 clk cycles            pass, 1656 clk cycles
logic cells  31,000                           29,283
flip-flops   6,553                            6,579
===========  ===============================  ===============================

This RTL has not been through the flow. Gate simulation, equivalence and
the crossings check were not run; they run in ``make signoff``.

11 Aging interval's last count registered
=========================================

The three worst setup paths of runs 16 and 17 ran from the always-on copy
of AGE_INTERVAL into the arbiter's age flags:

.. code-block:: text

   Startpoint: u_apb.age_copy_q[1]_reg
   Endpoint: u_pbb.u_arbiter.customer_age_due_reg
   -0.3432   slack (VIOLATED)      (run 16, sign-off, func_on, slow)

The arbiter decremented the interval and compared it with its 24-bit count
in the same cycle, so the crossing path carried the decrement, the compare
and the flag logic. The last count of the interval (``interval_last``) is
now a register of the arbiter, reset to all ones, and a new interval takes
effect one cycle after its copy reaches the clk side (specification,
section 5.5). ``signoff run --only lock,design,bench,mutants,coverage`` was
run on the changed RTL (270fff9).

===========  ===============================  ===============================
Check        Before (3e15e49)                 After (270fff9)
===========  ===============================  ===============================
bench        15 of 15 items passed            15 of 15 items passed
coverage     lines 97.63%, branches 97.05%    lines 97.64% (1487 of 1523),
                                              branches 96.90% (626 of 646)
mutants      29 of 30 caught, 17 of 20 in     29 of 30 caught, 17 of 20 in
             control logic                    control logic
===========  ===============================  ===============================

The new branch for an interval of 0 is not covered: the APB copy turns 0
into 1, so the arbiter never sees 0, and the bench never writes 0 to
AGE_INTERVAL (the copy's own branch, ``rtl/ple_apb.sv`` line 754, was
already uncovered). Run 18 took this RTL through the flow; its worst path
moved elsewhere (runs/closure.rst, section 12.1).

12 Bench: an interval of 0, and traffic after a stop
=====================================================

Two weaknesses of the bench were closed in 672fe50, with no RTL change.

``stop_traffic`` emptied the source queue and drained, but left the source
clock at the last cancelled offer, up to several hundred cycles ahead, so
the next traffic waited for it. A probe print in a copy of the bench read,
before and after the change:

.. code-block:: text

   stop_traffic ended at edge 1392 with the source clock at 1960; first push at edge 1392 asks for edge 1960, offered for edge 1960 (568 cycles after the push)
   stop_traffic ended at edge 1392 with the source clock at 1392; first push at edge 1392 asks for edge 1392, offered for edge 1394 (2 cycles after the push)

test=apb's check that lookups are refused while disabled had offered its 10
descriptors only after lookups were enabled again, so it checked nothing
before the change. Every first offer after a stop now comes 1 to 2 cycles
after its push.

test=aging now writes 0 to AGE_INTERVAL, reads 0 back, and times two
entries of age 3 half a sweep apart (customer indices 128 and 384) against
the model, whose step period is now the interval or the step's own 6 to 7
cycles, whichever is longer. On the RTL the run printed ``256 steps took
1478 to 1563 cycles, the model gives 1536 to 1792``. Each new check was
seen to fail on a changed copy of the RTL:

=============================  ==================================================
Bad input                      Bench output
=============================  ==================================================
0 reads back as 1              ``register 008 written as 0 reads 00000001``
0 used as 2**24                ``CNT_AGED rose by 0, not 2, within 8192 cycles``
0 used as 8                    ``256 steps took 2001 to 2086 cycles, but the
                               model's steps of 6 to 7 cycles give 1536 to 1792``
=============================  ==================================================

``signoff run --only lock,design,bench,mutants,coverage`` on the changed
bench: bench 15 of 15, mutants 29 of 30 (17 of 20 in control logic, the
same four survivors), lines 97.64% (1487 of 1523), branches 97.06% (627 of
646; the APB copy's branch for 0 is now covered). The workload figures
(descriptor rate, capacity and peak windows, latency) are those of
``runs/signoff.csv``. Still open: an interval of 1 to 7 cannot be told from
0, since a step takes 6 to 7 cycles; aging at such an interval under
traffic is not run; the arbiter's own branch for 0 is unreachable and
stays uncovered. ``signoff run --only lock,design,bench,gatesim`` with this
bench on run 26's build (a clone of 672fe50, where the lock was not
compared) passed the bench 15 of 15 and the gate-level runs 22 of 22. It
has not run inside a full ``make signoff``.

13 The mends of 63bafa7
=======================

Commit 63bafa7 mends six faults of the RTL that release 1.0 and runs 26 to
31 were laid out with. Each mend came with a test that fails on the RTL
before it:

1. Fault: A learn, aging or purge step took the slot pair that the
   starvation hold freed for a waiting APB table access, so a write could
   replace a learn of its index and a read could need three holds.

   Mend: a step still waiting for a slot gives the engine back to a pending
   APB access; the hold fires only while the access itself asks for a slot.

   Test: bench ``+test=apb`` (accesses_beside_engine).

2. Fault: A lowered AGE_INTERVAL stopped aging until the 24-bit count wrapped.

   Mend: the interval ends once the count reaches or passes its last value.

   Test: bench ``+test=aging`` (aging_interval_lowered).

3. Fault: For two pclk cycles after presetn the synchronizers into pclk
   read 0, so flood-list, counter, BIST and snapshot accesses ended with
   pslverr and STATUS read 0.

   Mend: the synchronizers into pclk have no presetn reset.

   Test: bench ``+test=resets`` (accesses_after_presetn).

4. Fault: presetn cleared the held flood-list and table commands while the
   clk side could still read them, so with skew a write reached another
   entry.

   Mend: the held commands are cleared through D at the third pclk edge of
   the reset.

   Test: ``make crossing-skew``, flood-list sweep.

5. Fault: BIST_STATUS could read busy 0 and done 0 at the end of a run.

   Mend: done rises, the results are written eight clk edges later, busy
   falls three edges after that, and the APB side joins done with busy.

   Test: ``make crossing-skew``, BIST sweep.

6. Fault: Counter and BIST result reads took clk registers into prdata with
   no qualifier.

   Mend: no asynchronous reset on the snapshot and results (cleared at the
   first clk edge after rst_n); result reads refused while they may change.

   Test: bench ``+test=resets`` (counter_reads_against_rst_n), ``make
   crossing-skew``.

``make crossing-skew`` (tb/crossing_skew_tb.sv, Icarus) forces the crossing
nets to bit-by-bit delayed copies of their source registers, up to 7.5 ns,
which no zero-delay simulation shows. It passed 774 trials on 63bafa7 and
failed on its two bad inputs (the asynchronous clear restored, and the
clear at the first pclk edge of the reset, which is also the logic of the
sign-off bench's two surviving mutants 27 and 108 there).

14 The pclk period of the reads after rst_n
===========================================

The specification (section 7.1) allowed any ``pclk`` up to 50 MHz. The
counter and BIST result reads that 63bafa7 left without a qualifier other
than the alive level hold only near 50 MHz. The figures, from the RTL and
the constraints:

- ``rst_n`` falls at t0. The alive level (``u_counters.released_q_reg``)
  falls at once, crosses in at most 8 ns (the crossing bound) and passes
  the two stages of ``u_apb.u_sync_alive``, so ``alive_sync`` is 0 at the
  latest 8 ns plus two ``pclk`` periods after t0. A read whose setup phase
  ends at an edge up to then loads ``prdata_q`` from the clk registers.
- The counter snapshot is cleared at the third ``clk`` edge after the
  release of ``rst_n`` (the two stages of ``u_rst_clk``, then the first
  edge with ``released_q`` low). With ``rst_n`` at its minimum of 4
  ``clk`` cycles that is over 48 ns after t0.
- So the read sees the held value or ``pslverr`` when 8 ns plus two
  ``pclk`` periods stays under 48 ns plus the snapshot's clock-to-output
  and the data crossing's own delay: with the 20 ns period that is 48 ns
  against just over 48 ns, and with a 50 ns period (20 MHz) 108 ns, so a
  read at the second ``pclk`` edge after the fall returns the cleared 0
  without ``pslverr``.
- The BIST results are written 8 ``clk`` cycles (64 ns) after done rises,
  and the pclk side refuses result reads once done has passed its
  synchronizer, at most 8 ns and two ``pclk`` periods after the rise, so
  these hold for periods up to 28 ns.

The specification now states ``pclk`` at 50 MHz and no slower; the RTL is
unchanged. No simulation of these windows at 50 MHz with the crossing
delays at their bound has been run for this record.

15 The switched copy of ready
=============================

Run 36's sign-off (run record "Layout closure", section 14.10) failed on
one setup path at the slow corner, the same in func_on, func_off and bist:

.. code-block:: text

   FAIL  slack        78 of 81 items passed
     setup/func_on/slow_1p08V_125C -0.030871 ns (at least 0), u_power_seq.ready_q_reg/Q to
       u_pbb.u_ctable.g_way[2].key_din_q[63]_reg/D; 2 of 14589 endpoints miss

The path starts at the sequencer's ``ready`` register in the always-on
region and runs through the enables of ``u_pbb`` (search, queue and engine
enable, engine abort), the arbiter and the table engine's load decision
into the write data registers of a customer way. Run 20's worst path after
its routed repair (-0.675 ns) started at the same register. The placement
and repair steps buffer this net but cannot move its start, which lies
outside the switched region.

4daad19 gives ``u_pbb`` a register of its own, ``u_pbb.ready_q``, as
db6de3d did for the slot phase. ``u_power_seq`` now gives the next value of
its ``ready_q`` (``ready_next``), and the copy loads it at every edge. The
copy is reset by the core's reset stage, which is asserted only while
``ready`` is 0, so both registers hold the same value in every cycle, and
no behaviour at the ports changes. The enables take the copy.

An immediate assertion in ple_pbb_core compares the copy with the
sequencer's register at every clk edge out of reset. ``signoff run --only
bench`` passed 15 of 15 with it. In a copy of the tree with the copy loaded
from ``ready`` (one edge late), the same run failed in every test:

.. code-block:: text

   FAIL  bench        0 of 15 items passed
   [9108000] %Error: ple_pbb_core.sv:188: Assertion failed in brolga_ple_tb.dut.u_pbb:
     u_pbb.ready_q differs from the sequencer's ready

Synthesis of 4daad19 keeps both registers (``u_pbb.ready_q_reg`` and
``u_power_seq.ready_q_reg``), since their resets differ.
