.. ===========================================================================
.. integration.rst -- notes for chip integration
.. ===========================================================================

==============================
Brolga-PLE integration notes
==============================

1 Design
========

Brolga-PLE is a flat IHP SG13G2 block with about 31,000 cells and 11 SRAM
macros. It runs at 125 MHz on ``clk`` and carries APB on its own 50 MHz
``pclk``. The hash tables, searches, learning and aging sit in the switched
domain VDD_PBB, and the ports, flood list, APB and sequencers are always on
(VDD). Release 1.0 is commit 67d7846 (section 10).

Every figure below names its run. The tables of sections 2 and 3 are
generated from run 26's final database (the make signoff run of a clean
checkout of 67d7846, the release, runs/closure.rst, section 12.13; runs 21,
22 and 24 gave the same tables) by scripts/integration_tables.tcl
(make integration-tables) and are generated again, never edited.

2 Pins
======

Descriptor and result ports are on the west edge, and APB, power control and
test ports on the south edge. Their functions are given in the interface
datasheet (section 1).

.. include:: integration_tables.rst
   :start-after: .. pins
   :end-before: .. taps

3 Supplies and power sequence
=============================

The block has three supply nets: VDD (always on), VDD_PBB (switched by the
board regulator) and VSS. Each is 1.08 to 1.32 V against VSS when on. The
block contains no power switch, and nothing of it is drawn on TopMetal2. The
chip's TopMetal2 must land on every one of the TopMetal1 taps that the
following table lists.

.. include:: integration_tables.rst
   :start-after: .. taps

The static IR drop limit of 2% per rail (at 1.25 times the peak workload)
counts from these taps, so the chip's own drop to them must be budgeted
separately. On run 26's database the workload's capacity phase read 0.63%
on VDD, 0.84% on VDD_PBB and 0.70% on VSS at 126.2 mW (sign-off's power
and ir checks, typical corner; runs 21 and 24 read the same, and run 16 0.65%,
0.80% and 0.78% at 124.7 mW). On run 6's database the peak phase read
0.45%, 0.74% and 0.59% at 104.3 mW, against 0.47%, 0.80% and 0.64% at
120.1 mW in its capacity phase.

The regulator is driven by ``pwr_pbb_en`` and reports ``pwr_pbb_good``. The
power-up and power-down sequence, as the chip sees it, is given in the
following table (specification, section 8.2).

====  ==========================================================================
Step  Power-up
====  ==========================================================================
1     Software writes PWR_CTRL.power_on = 1.
2     The block waits for ``pwr_pbb_good`` to be low, then raises ``pwr_pbb_en``.
3     The regulator raises VDD_PBB and then ``pwr_pbb_good``, within PWR_TIMEOUT
      (reset value 50,000 ``pclk`` cycles, 1 ms).
4     The block starts the switched clock, releases its reset, clears both
      tables and releases the clamps. PWR_STATUS then shows ON with pbb_ready.
====  ==========================================================================

For power-down, software writes power_on = 0. The block clamps the switched
outputs, resets and stops the switched domain, and lowers ``pwr_pbb_en``,
after which the regulator may remove VDD_PBB. ``pwr_pbb_good`` must fall while
the rail is off and rise only once VDD_PBB is within its tolerance. A fall of
``pwr_pbb_good`` during STARTING or ON is a fault (rail_lost), and the block
clamps within 4 ``pclk`` and 4 ``clk`` cycles.

4 Clocks
========

``clk`` (125 MHz) and ``pclk`` (50 MHz) are asynchronous. In scan shift both
carry a 20 MHz shift clock. The clk tree inside the block is built for an
insertion delay of 2.4 to 3.0 ns at every flip-flop and macro clock pin at
the slow corner, with at most 0.6 ns of skew, to match the classifier and
forwarding pipeline. The chip's clock tree therefore ends at the block's
``clk`` pin. The figures measured on the final database are given in the
following table.

=============================  ============  ===========================
Figure                         Target        Run 26 (make clock-window)
=============================  ============  ===========================
clk insertion, slow corner     2.4 to 3.0    2.420 to 2.995 ns
clk skew, slow corner          at most 0.6   0.575 ns
macro lead on inputs           0.3 to 0.5    0.332 to 0.550 ns
fast corner                    as above      passes (skew 0.295 ns)
=============================  ============  ===========================

The macros' clock pins read 2.420 to 2.564 ns, the switched flip-flops
2.711 to 2.936 ns and the always-on ones 2.814 to 2.995 ns (slow corner,
mean of early and late arrival). The lead's upper bound applies to each
macro's own input registers (at most 0.464 ns), not to the BIST
controller's registers, which drive every macro and read 0.550 ns.

These rest on the extracted SPEF with its capacitance scaled by 1.12, so they
are estimates.

5 Resets
========

Both resets are asserted asynchronously and released through a synchronizer
in their own domain. The minimum lengths are given in the following table
(specification, section 7.3). Both clocks must run during a reset.

=========  ==========  ========================  ==============================================
Reset      Domain      Minimum length            After release
=========  ==========  ========================  ==============================================
rst_n      clk         4 ``clk`` cycles          flood list cleared, ``desc_ready`` in the
                                                 520th cycle
presetn    pclk        4 ``pclk`` cycles         APB registers at reset values, switched
                                                 domain powered down
=========  ==========  ========================  ==============================================

6 Scan
======

The block is fully scanned with 16 chains, each within one supply domain and
one clock, so the always-on chains can be tested with VDD_PBB off. The scan
ports and modes are given in the following table.

============  ======  =============================================================
Port          Width   Use
============  ======  =============================================================
test_mode     1       1 in every test mode; the internal resets follow ``rst_n``
                      and ``presetn``, and the clamps follow ``pwr_pbb_good``
scan_en       1       1 shifts the chains, 0 captures
scan_in       16      chain inputs, bit N feeds chain N
scan_out      16      chain outputs; switched chains pass a clamp
============  ======  =============================================================

In shift both clocks run at 20 MHz (SDC mode shift). The ``pwr_pbb_en``
register is the only flip-flop outside the chains, so scan moves neither the
clamps nor the rail. In functional operation ``test_mode`` and ``scan_en``
must be tied to 0.

7 BIST
======

Memory BIST runs March C- on all 11 macros through APB. The registers are
given in the following table (interface datasheet, section 4).

=======  ===========  ===========================================================
Offset   Register     Use
=======  ===========  ===========================================================
0x0C0    BIST_CTRL    write 1 to bit 0 to start
0x0C4    BIST_STATUS  bit 0 busy, bit 1 done
0x0C8    BIST_FAIL    bits 10:0, one per macro, set for a failing tested macro
0x0CC    BIST_TESTED  bits 10:0, the macros that the last run tested
=======  ===========  ===========================================================

The bit order is customer key ways 0 to 3, customer result ways 0 to 3,
backbone ways 0 and 1, and the flood list (bit 10). The switched macros are
tested only when the switched domain is ON for the whole run.

8 Software
==========

After ``rst_n`` the flood list is cleared, so software must load all 512
entries before lookups flood where they should. After ``presetn`` the
switched domain is off. Power-up is requested through PWR_CTRL and is complete
when PWR_STATUS shows ON with pbb_ready, after which both tables are empty and
must be loaded with any static entries. A fault clears the request, so
software must clear PWR_FAULT and request power-up again. After BIST the flood
list and the tables are cleared, and software must reload the flood list and
set CTRL.lookup_enable again.

9 Views
=======

``make views`` builds the views from the final database into build/views,
one openroad session a step, and reads each one back. The views and their
checks are given in the following table.

=============================  =========================================================
View                           Read back by
=============================  =========================================================
brolga_ple.gds                 copied from the final GDS, which sign-off's DRC and LVS read
brolga_ple.lef                 read with the technology LEF, pins equal to the netlist's
                               ports, supply pins on TopMetal1, obstructions on Metal1 to
                               TopMetal1 and none on TopMetal2
brolga_ple_MODE_CORNER.lib     func_on and func_off at slow, typ and fast; each read with
                               the LEF's pins and three supply pins, and timed against
                               the block by ``make views-models`` (below)
brolga_ple.v                   linked against the kit, every corner's SPEF read onto it,
                               and each mode's SDC read onto it with check_setup clean
brolga_ple.pg.v                linked against the kit, and every instance's supply pins
                               compared with the database
brolga_ple_CORNER.spef         slow, typ and fast, read onto brolga_ple.v with every
                               loaded driver annotated
MODE.sdc and its Tcl files     func_on, func_off, shift and bist, the committed files
brolga_ple.upf                 read by the views script's own reader of its commands,
                               domains compared with the supplies of brolga_ple.pg.v;
                               its subset constraints/brolga_ple_openroad.upf is read
                               by OpenROAD's read_upf and checked against the final
                               database by make upf-check
=============================  =========================================================

The slow and fast SPEF are the nominal extraction with its capacitance scaled
by 1.12 and 0.88, as sign-off's timing reads them. Every figure that rests on
them, and on the SRAMs' own Liberty, is an estimate. The timing models are
written from a copy of the SDC without ``set_driving_cell``, so that their
arcs leave out the port driver.

The block's derate (0.95 early, 1.05 late on cell and net delays) is carried
by the models' setup and hold arcs but not by their delay arcs.
write_timing_model takes no derate, and a chip's cell and net derate never
reaches a setup or hold arc, so a plain model would hide the block's own
variation on every path into it. The views script therefore raises each
setup and hold arc by what the derates add to the block's own path at that
port and data edge, measured by the timer with and without them. The
clock-to-output and clock tree arcs stay plain, and the chip must apply its
own derate to them. The six setup arcs of ``rst_n``, ``presetn`` and
``pwr_pbb_good`` are left as written, because the SDC times these
asynchronous inputs as a maximum delay that ignores clock latency. Their
arcs carry no derate.

``make views-models`` compares each model with the block's own timing at the
same corner and mode, with the extracted SPEF, on four inputs and five
outputs (setup and hold at ``desc_valid``, ``desc_data[0]``, ``paddr[2]`` and
``pwdata[0]``, and clock to output at ``desc_ready``, ``res_valid``,
``res_data[0]``, ``prdata[0]`` and ``pready``). Both are timed with zero
outside delay, propagated clocks and the SDC's derates, the model as a cell
in a wrapper. A difference over 0.05 ns fails. ``make views-models-bad``
cuts the setup of ``desc_valid`` in the slow func_on model to zero and must
fail at that arc alone. The result on run 4 is given in the following table
(largest difference, model minus block, over both modes).

======  ==============================  =====================  =====================
Corner  Setup and hold, plain model     Setup and hold, now    Clock to output
======  ==============================  =====================  =====================
slow    -0.48 ns (``paddr[2]`` setup)   0.000 ns               +0.050 ns
typ     -0.28 ns                        0.000 ns               +0.033 ns
fast    -0.17 ns                        0.000 ns               +0.022 ns
======  ==============================  =====================  =====================

The clock-to-output arcs of those models were too long by the delay that
the SDC's output load adds to each driver, because write_timing_model takes
an output's arrival at that load and subtracts the driver's delay at the
block's own net capacitance only. The models are now written with the
outputs unloaded, and the block is measured after its port loads are set.
On a copy of run 6's database every arc of all six models then agreed with
the block within 0.001 ns, and the views of runs 16 and 26 passed make
views-models (0.05 ns). The models are safe for the chip only when its
timing applies a derate of at least the block's to their delay arcs and
none to their setup and hold arcs.

10 Open items
=============

Run 26, the make signoff run of a clean checkout of 67d7846
(runs/closure.rst, section 12.13), printed SIGNOFF PASS and passed every
project check, and ``signoff run --release`` on its build printed SIGNOFF
PASS, so 67d7846 is release 1.0. The views handed over are that run's. The
margins that remain are the clock window's (5 ps at its upper edge, 20 ps
at its lower edge and 25 ps of skew, slow corner), hold at the fast corner
(+0.035 ns) and the slowest slew (13 ps inside its limit). Figures that
rest on the scaled SPEF or on an SRAM's abstract are estimates, as marked
above.
