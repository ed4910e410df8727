.. ===========================================================================
.. clock_tree.rst -- clock tree runs
.. ===========================================================================

====================
Clock tree runs
====================

1 Structure
===========

The clk sinks fall into three groups: the always-on flops in the west column
(331), the always-on flops in the south band (1,101 with the switched clock
gate) and the switched flops behind ``u_pbb_clock_gate`` (4,375). The 11
macros are taken off the clock nets while the trees are built and get a tap
each afterwards. pclk clocks 345 flops, all in the south band.

All runs below were made on the placed database of commit db6de3d and later
(31,659 logic cells), at the slow corner with the placement estimate and
clock wires on Metal4. Figures are the late arrival at the flop clock pins.

2 Runs
======

The runs are given in the following table. Each changed one cause that the
run before showed.

=========  ===========================================  ============  =========  ============
Run        Change                                       Flops (ns)    Skew (ns)  Macros (ns)
=========  ===========================================  ============  =========  ============
cts-1      one tree for clk, macros in it               3.00 to 5.27  2.28
cts-2      each domain built with the other blocked     failed (CTS-0065 in the second pass)
cts-3      always-on L split into west and south arms   1.02 to 4.97  3.95       1.88 to 3.05
cts-4      dummy loads ignored when domains are given   1.02 to 3.39  2.37
cts-5      buffer chains ahead of the early arms        3.03 to 3.37  0.34
cts-6      a tap buffer beside each macro clock pin     3.03 to 3.84  0.81       2.64 to 3.28
cts-7      taps at the tapped net's driver, buf_16      2.92 to 3.23  0.31       2.54 to 2.84
=========  ===========================================  ============  =========  ============

3 Causes and fixes
==================

cts-1. The tree builder drew one H-tree over the bounding box of the
always-on flops. Their L surrounds the switched region, so the branch points
lay inside it, and legalization moved those buffers out by up to 650 um:

    cts: clk flops, tree  5806 pins, min 2.995, mean 3.604, max 5.272 ns

cts-2. Building the always-on trees with the region blocked and the switched
tree with the L blocked needs two calls of clock_tree_synthesis, and the
second stopped with CTS-0065 in its buffer characterization.

cts-3. The clk port now drives a root buffer and one buffer for each arm of
the L, at the centroid of that arm's flops, and the builder gets the arm
nets, the pclk arm and the gated net by name. The arms came out at 1.05 ns
(west), 1.65 ns (south) and 2.35 to 4.97 ns (switched). Of the switched
tree's 1,238 buffers only 550 joined u_pbb, and the rest were pushed out of
the region. The builder's dummy loads drive nothing, so a buffer above one of
them never drove switched cells only.

cts-4. Dummy loads now follow their driver and are left out of the count.
892 buffers joined u_pbb, 43 cells moved at the region edge, and the switched
arm read 3.04 to 3.39 ns.

cts-5. A chain of sg13g2_buf_2 ahead of the west and south arm roots aligns
them with the switched arm. The first stage read 0.15 ns and later ones
0.10 to 0.12 ns, so the chains are measured in up to four rounds.

cts-6. Taps placed beside the macro pins hung 600 to 1,000 um of wire on
upper tree nets and slowed every flop below them.

cts-7. Each tap buffer (sg13g2_buf_8) now sits at the driver of the net it
taps and drives the long wire itself, and two more rounds correct taps that
land more than 0.05 ns from their target. Two trial runs of the tree alone
compared buffer lists and distances: with sg13g2_buf_16 allowed the switched
arm fell to 2.91 to 3.22 ns, and a distance of 100 um between buffers in
place of 200 made it slower (3.25 to 3.58 ns). cts-7 takes the first, and
the arms align at 3.06 ns. Each macro leads its own registers by 0.17 to
0.57 ns, and six of the eleven lie within 0.3 to 0.5 ns for all of them.

4 Open
======

The flops still reach 3.23 ns, over the 3.0 ns end of the insertion window,
because the switched arm alone needs about 2.1 ns below its clock gate and
0.95 ns above it. The figures at each later stage are in index.rst, and the
window is judged on the final database by ``make clock-window``.
