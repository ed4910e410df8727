.. ===========================================================================
.. integration.rst -- notes for chip integration
.. ===========================================================================

==============================
Brolga-PLE integration notes
==============================

1 Views
=======

The block is handed over as GDS, LEF, Liberty for the func_on and func_off
rail states at each corner, a netlist, SPEF, SDC for the four modes and UPF
(constraints/brolga_ple.upf). The views other than the SDC and the UPF are
built by make from the routed database and are not yet produced: the flow
ends at global route at present.

2 Supplies
==========

The block has three supply nets: VDD (always on), VDD_PBB (switched by the
board regulator) and VSS. Each has five TopMetal1 taps on the north edge and
five on the south edge, where the chip's TopMetal2 must land. Nothing of the
block is drawn on TopMetal2. The block contains no power switch. VDD_PBB may
only be removed while ``pwr_pbb_en`` is 0, and ``pwr_pbb_good`` must fall
while the rail is off and rise only once VDD_PBB is within its tolerance.

3 Clocks and resets
===================

``clk`` (125 MHz) and ``pclk`` (50 MHz) are asynchronous. The ``clk`` tree
inside the block is built for an insertion delay of 2.4 to 3.0 ns at the slow
corner, to match the classifier and forwarding pipeline, so the chip's tree
ends at the block's ``clk`` pin. ``rst_n`` must be held low for at least 4
``clk`` cycles and ``presetn`` for at least 4 ``pclk`` cycles, with both clocks
running.

4 Software
==========

After ``rst_n`` the flood list is cleared, so software must load all 512
entries before lookups flood where they should. After BIST the flood list and
both tables are cleared, and CTRL.lookup_enable must be set again. Power-up
is requested through PWR_CTRL and is complete when PWR_STATUS shows ON with
pbb_ready. Any fault clears the request, and software must request power-up
again after clearing PWR_FAULT.
