.. ===========================================================================
.. learn_depth.rst -- run record, learn-queue depth from the cell count
.. ===========================================================================

=====================================
Run record: learn-queue depth by size
=====================================

1 Purpose
=========

The planned size is about 31,000 logic cells, and LEARN_DEPTH is the only
setting that moves it (4 to 16 accepted). Each depth was synthesized with the
flow's own synthesis script (flow/synth.tcl) on the RTL of commit c849fbf, with
``read_slang -G LEARN_DEPTH=N`` added, into build/size/dN. Logic cells leave out
buffers, tie cells and the 11 macros, as the script's report counts them. Scan
flip-flops are not in yet.

2 Result
========

The counts from each run's reports/synth_cells.txt are given in the following
table.

===========  ===========  ==========  =======  =========
LEARN_DEPTH  Logic cells  Flip-flops  Buffers  Tie cells
===========  ===========  ==========  =======  =========
8            24,063       5,179       3,033    1,487
12           27,893       5,943       3,933    1,487
14           32,713       6,323       4,386    1,487
15           31,085       6,528       4,509    1,487
16           31,748       6,721       4,800    1,487
===========  ===========  ==========  =======  =========

Each step of depth adds about 190 flip-flops (one customer and one backbone
queue entry) and their duplicate comparators. The count is
not monotonic between 14 and 16, because ABC maps the wider duplicate
comparators and the queue pointers differently at each depth.

3 Second sweep
==============

The RTL fixes of commit 9a52534 (APB responses, learn-queue storage enables)
and the flow's final synthesis settings moved every count, so the sweep was
repeated on that RTL into build/size/eN. The counts are given in the following
table.

===========  ===========  ==========  =======  =========
LEARN_DEPTH  Logic cells  Flip-flops  Buffers  Tie cells
===========  ===========  ==========  =======  =========
12           30,840       5,946       4,182    1,601
13           32,229       6,136       4,242    1,601
14           32,773       6,326       4,302    1,601
15           32,549       6,531       4,544    1,601
16           32,135       6,724       4,816    1,601
===========  ===========  ==========  =======  =========

Between 12 and 16 the count moves by about 1,000 cells from ABC's mapping
alone, which is as much as four steps of depth add.

4 Third sweep
=============

Taking the reset off the 480 SRAM read register bits (commit a96315a) turned
their reset flip-flops into plain ones with a tie cell each and moved the
counts again. The third sweep, into build/size/fN, gave the following counts.

===========  ===========  ==========  =======  =========
LEARN_DEPTH  Logic cells  Flip-flops  Buffers  Tie cells
===========  ===========  ==========  =======  =========
12           29,037       5,946       4,058    2,081
13           30,345       6,136       4,158    2,081
14           32,867       6,326       4,364    2,081
16           33,710       6,724       9,070    2,081
===========  ===========  ==========  =======  =========

5 Decision
==========

LEARN_DEPTH is set to 13, whose 30,345 logic cells lie nearest the planned
31,000 in the third sweep (depth 15 was nearest in the first and 12 in the
second). The spread between sweeps shows that ABC moves the count by about
1,000 cells, as much as four steps of depth, so the depth is fixed again only
at RTL freeze. A burst of 13 new addresses is learned without loss, and bursts
longer than the queue are dropped and counted, as the learning run shows.
