.. ===========================================================================
.. integration.rst -- notes for chip integration
.. ===========================================================================

==============================
Brolga-PLE integration notes
==============================

1 Views
=======

The block is handed over as GDS, LEF, Liberty for the func_on and func_off
rail states at each corner, a netlist, SPEF, SDC for the four modes and UPF.
``make views`` builds them from the final database into build/views, and the
following table lists them.

==============================  =================================================
File                            Contents
==============================  =================================================
brolga_ple.gds                  the final layout, streamed from the final DEF
brolga_ple.lef                  abstract with pins, TopMetal1 supply pins and
                                obstructions on Metal1 to TopMetal1
brolga_ple_MODE_CORNER.lib      timing models for func_on and func_off at the
                                slow, fast and typical corners
brolga_ple.v                    netlist without supply pins and without filler
                                cells, for simulation and timing
brolga_ple.pg.v                 netlist with VDD, VDD_PBB and VSS and every cell,
                                for LVS
brolga_ple_CORNER.spef          parasitics of the final layout
MODE.sdc and the files they     the committed constraints, unchanged
source
brolga_ple.upf                  the supply domains
==============================  =================================================

The platform has one extraction rule set, at nominal RC. The slow and fast
SPEF are therefore the nominal extraction with resistance and capacitance
scaled by 1.17 and 1.11 (slow) and by 0.83 and 0.89 (fast). The timing
models are written one mode and corner per session, from a copy of the SDC
without ``set_driving_cell``, so that the model's arcs do not include the
port driver. The SRAMs keep their own Liberty views in every model. The UPF
has been read by no tool, since OpenROAD's ``read_upf`` does not accept UPF
2.1.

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
