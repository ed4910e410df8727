.. ===========================================================================
.. index.rst -- table of runs
.. ===========================================================================

=================
Brolga-PLE runs
=================

1 Table of runs
===============

Every run that decided something is listed in the following table. Timing is
at the slow corner (1.08 V, 125 C) in func_on, with ideal clocks and the
placement estimate of the parasitics, 5% derates and the clock uncertainties.
Area is the standard-cell area that OpenROAD reports as design area, macros
included. Hold, overflow and DRC are given only where the run reached them.

==========  =======  ===========  ==========  ============  ======  ========  ===  ==========================
Run         Commit   Stage        WNS (ns)    TNS (ns)      Hold    Overflow  DRC  Area (um2), utilization
==========  =======  ===========  ==========  ============  ======  ========  ===  ==========================
size-1      c849fbf  synthesis                                                     see learn_depth.rst
size-2      9a52534  synthesis                                                     see learn_depth.rst
size-3      a96315a  synthesis                                                     see learn_depth.rst
place-1     a96315a  placement    -8.24       -13,137                              1,689,073, 46%
place-2     a96315a  placement    -0.60       -10.3                                1,702,525, 46%
place-3     d1f68ab  placement    -0.17       -1.96                                1,717,267, 46.5%
==========  =======  ===========  ==========  ============  ======  ========  ===  ==========================

place-1 and place-2 ran on the working tree before it was committed as
d1f68ab; place-2 added setup repair after buffering, and place-3 also carried the
registered counter increments. place-3 is the clean-clone run of .ci/run
(make ci), which took 8 minutes at 8 threads.

2 SRAM read margin
==================

The worst setup slack from each macro's A_DOUT to its read register, read on
the place-3 database with the same settings, is given in the following table.
These figures rest on ideal clocks and estimated wires, and the clock tree
must still clock each read register no earlier than its macro.

======================  ==========
Macro group             Slack (ns)
======================  ==========
customer key 512x64     0.686
customer result 512x16  0.861
backbone 256x64         1.885
flood list 512x32       0.722
======================  ==========

3 Notes on place-1 to place-3
=============================

place-1 had no setup repair, and repair_design left chains of sg13g2_buf_1
on high-fanout nets. Its worst paths were the switched reset into the read
registers (recovery, -2.46 ns) and the controls of the learn queues
(u_power_seq.ready_q_reg into every entry's storage enable, -8.24 ns):

    u_power_seq.ready_q_reg  ->  u_pbb.u_cust_queue.entry_data[310]_reg   -8.24 (VIOLATED)

The read registers lost their reset, the flush left the storage enable, and
repair_timing -setup with a 0.3 ns margin followed repair_design. place-2
then missed by 0.60 ns on the 32-bit event counters, whose carry started at
the result register's fan-out:

    u_result.res_valid_reg   ->  u_counters.count_q[94]_reg            -0.60

With the increments registered ahead of the carry, place-3 reached -0.17 ns.
Its worst paths are the switched reset into the learn-queue keys and the
held APB table command into u_pbb, which crosses from the south band to the
customer channel:

    u_power_seq.pbb_reset_n_q_reg -> u_pbb.u_cust_queue.entry_key[322]_reg  -0.17
    u_apb.tbl_way_q[0]_reg        -> u_pbb.tbl_rdata[8]_reg                  0.52

4 Global route
==============

Global route is not part of make ci and was not run on the committed flow.
An earlier run of the flow (RTL before commit 9a52534) routed with no
overflow and read -2.79 ns on the 8 ns bound of the held APB command into
u_pbb. A later run ended with 111,022 overflow (64 horizontal, 93 vertical)
and failed its own check (FLW-0051). Its cause was global placement keeping
its own timing buffers, which know nothing of the switched region and landed
on either side of it, so that moving them into their domain stretched the
wires. A flow change that stops placement keeping those buffers
(``-keep_resize_below_overflow 0``), a wider west column and way channel
(140 um) and lower Metal2 and Metal3 adjustments then routed with no overflow
and -3.00 ns WNS, on paths from the always-on south band into u_pbb (the
switched reset and the APB table command). That change is not committed yet,
so global route stays open.
