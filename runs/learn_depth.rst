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

3 Decision
==========

LEARN_DEPTH is set to 15, whose 31,085 logic cells lie nearest the planned
31,000. A burst of 15 new addresses is then learned without loss. The chip
area reported by Yosys at depth 15 is 1,637,013 um2 with the macros
(1,048,000 um2), so the cells take about 0.59 mm2 before scan, clock tree and
repair.
