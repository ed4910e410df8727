.. ===========================================================================
.. design_review.rst -- review findings of the plan and their cover
.. ===========================================================================

========================
Brolga-PLE design review
========================

1 Findings
==========

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it, and again after the specification was
written. The change of the south customer row (specification section 10.2)
was reviewed in the same way (G1 and G2). Each finding gives a failing case that can be shown. The findings, the
change that each one caused and the test or run that covers it are listed in
the following table. Severity is high where a frame can be misdelivered or the
block can hang, medium where a target or an operating mode is lost, and low
where only margin or efficiency is lost.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Descriptor n is accepted at E0 and n+1 at E2. The SA address of n is
       sampled at E3 and the DA address of n+1 at E4, so an SA read register
       at E5 captures the row of n+1. Learned SAs miss and queue spurious
       learns.
     - high
     - SA read register at E4, SA compare and learn decision at E5. Every
       read takes one cycle (specification 3.2).
     - bench learning, back-to-back learned SAs with indices that differ
       from the next DA's
   * - R2
     - Backbone hits never refresh or move an entry, so a peer that moves
       from uplink 12 to 13 keeps receiving traffic on 12, and a busy peer
       ages out while customer entries point at it.
     - high
     - The backbone queue also takes hits with an age above 0 or another
       uplink, and updates the entry in place (specification 5.1, 5.3).
     - bench learning, uplink move; bench aging, busy peer with a short
       aging period
   * - R3
     - With aging on and a rule that held ``desc_ready`` low for learning,
       1,000 descriptors offered every cycle measured 62.44 per us or less.
     - medium
     - Learning and aging use free slots only; only a starved APB table
       access holds ``desc_ready`` low. The workload run has a capacity phase
       that prints the figure and a peak phase; power and IR drop are judged
       on the capacity phase, which drew more on run 6's database (120.1
       against 104.3 mW).
     - bench workload, FIGURE descriptors_per_us
   * - R4
     - The flood list was written through the switched table engine, so it
       could not be loaded with the rail off.
     - medium
     - The flood list has its own always-on APB path in the odd slots.
     - bench apb, flood-list write with the rail off
   * - R5
     - Back-to-back frames of one new host queue its key twice, so a burst of
       LEARN_DEPTH new hosts loses its last member.
     - low
     - A request whose key is queued or executing is dropped as a duplicate.
     - bench learning, burst of LEARN_DEPTH new SAs sent twice each
   * - R6
     - With 64 peers in 256 two-way sets, about half of all configurations
       have an index with three peers, and the third is never learned.
     - medium
     - A new peer evicts the older non-static way; a 3-bit generation stored
       with the peer location makes stale customer entries miss.
     - bench learning, three peers on one backbone index
   * - E1
     - The power-up clear ran inside ``u_pbb`` and its done signal passed the
       data clamps, which opened only after the clear, so power-up hung.
     - high
     - The status signals have their own clamp, released with the switched
       reset (specification 8.1).
     - bench power; power-sequence simulation on the final netlist
   * - E2
     - ``rst_n`` released with the rail off waited for a clear that could not
       run; ``presetn`` alone dropped the rail with the clamps open.
     - high
     - Clamp, clock and reset controls reset to clamped, stopped and in
       reset; ``rst_n`` repeats the power-up tail only when the state is on;
       ``presetn`` powers down through the clamps (specification 7.3).
     - bench resets, each reset alone with the rail on and off
   * - E3
     - The clamp enable and ``pwr_pbb_en`` were scan flip-flops, so shift
       moved the clamps and toggled the regulator.
     - high
     - In test mode the clamps follow ``pwr_pbb_good`` and ``pwr_pbb_en``
       holds; its register is left out of the chains.
     - ``make scan-shift`` (all 16 chains on the final netlist, rail on and
       off)
   * - E4
     - A table read with the rail off waited for a completion that came back
       clamped, so ``pready`` stayed low.
     - medium
     - Every such access ends within 64 ``pclk`` cycles with ``pslverr``.
     - bench apb, table reads with the rail off, during ``rst_n`` and
       during the clear; bench reset_cross, resets in every cycle of a
       transfer
   * - E5
     - Customer macros are read in every cycle, so BIST entry broke the
       macro's rule of a quiet cycle around ``A_BIST_EN``.
     - medium
     - BIST entry closes ``desc_ready``, drains, idles the engines and holds
       ``A_MEN`` and ``A_BIST_MEN`` low around the change.
     - bench bist; ``make bist-gate`` (BIST on the final netlist, quiet
       edges at every ``A_BIST_EN`` change of the 11 macros) and
       ``make bist-gate-quiet-bad``
   * - B1
     - No signal can cross a macro row vertically, and the rows left about
       52 um of gaps for 150 to 180 nets.
     - medium
     - Each customer row is split by a vertical channel of at least 100 um.
     - global-route congestion map of the placed floorplan
   * - B2
     - The command's clock figures leave out the macros' clock pins, so an
       insertion outside the window at the SRAMs would pass.
     - medium
     - A project script reads every flip-flop and macro clock pin against
       2.4 to 3.0 ns and 0.6 ns of skew.
     - ``make clock-window`` (scripts/check_clock_window.tcl) on the final
       database
   * - B3
     - The macros' input hold is 1.05 to 1.22 ns at the slow corner, so a
       register clocked before its macro needs up to 1.7 ns of delay cells.
     - low
     - Macro clock pins lead their input and read registers by 0.3 to 0.5 ns;
       unused BIST pins and the bit masks are tied.
     - hold-cell count after the first clock tree (not built yet)
   * - B4
     - The locked cell ceiling lets a netlist pass at up to 93,000 cells.
     - low
     - None: the ceiling is the specification's. The planned 31,000 is met
       through LEARN_DEPTH and reported against 31,000.
     - cell count at the first synthesis, runs/
   * - C1
     - A backbone location that is aged out or deleted keeps its generation,
       so a new peer learned into it matches the customer entries of the old
       one and their frames go to the wrong peer; eight evictions of one
       location wrap the generation likewise.
     - high
     - The generation is kept through invalidation and incremented whenever
       the location receives a different MAC. Each change starts a purge of
       the customer entries that hold the location, and no second change
       starts before the purge ends (specification 5.4).
     - bench learning, peer deleted and its location reused
   * - C2
     - The flood list holds random data after power-on and March data after
       BIST, so lookups after ``rst_n`` flood to random ports.
     - high
     - The flood list is cleared in hardware after every ``rst_n`` and every
       BIST run, before ``desc_ready`` rises. Registers that drive macro
       pins have no asynchronous reset.
     - bench resets, lookups after ``rst_n`` with no reload
   * - C3
     - ``presetn`` closed the clamps asynchronously, so a register could
       capture hit = 1 with some port bits already clamped, a valid unicast to
       a wrong port.
     - high
     - ``presetn`` is synchronized into ``clk`` and the clamps close on a clk
       edge; ``pwr_pbb_en`` falls only once the clamps are on.
     - bench resets, ``presetn`` during traffic with the rail on
   * - C4
     - The rails can differ within their tolerance, but sign-off puts both
       domains at one corner. With VDD_PBB at 1.08 V and VDD high, paths from
       always-on registers into the switched domain launch up to 0.5 ns early
       and can fail hold.
     - medium
     - Paths between the domains are also timed with the rails at opposite
       limits (switched cells at the 1.08 V library and always-on cells at
       the 1.35 V one, both slow at 125 C), and repaired to that result
       with a flow-only minimum delay at global route from the registers of
       one domain to the registers and macro inputs of the other, and
       from the scan inputs to the switched chains' first registers
       (5a721cc).
     - ``make cross-rail-timing`` (scripts/cross_rail_timing.tcl); passes
       in run 23 (hold +0.437 ns into the switched domain, +0.484 ns out of
       it), run 22 (+0.341 ns, +1.201 ns) and run 21, with its bad input
       failing; run 24 failed (-0.022 ns from ``scan_in[9]``, whose budget
       counted from an always-on register's clock, outside the margin then)
       and run 20 failed (-0.231 ns on a macro's BIST inputs, outside the
       margin then); run 25 (5a721cc) passes (+0.792 ns into the switched
       domain, +1.182 ns out of it), and run 26 (67d7846, release 1.0)
       passes (hold +0.833 ns into the switched domain, +1.180 ns out of
       it, setup at least +0.601 ns).
   * - C5
     - A quick power-down and power-up accepts the old rail-good, and a dip of
       rail-good during the table clear goes unnoticed.
     - high
     - The sequencer waits for rail-good low before raising ``pwr_pbb_en``,
       and any loss of rail-good after the power-up wait is a fault.
     - bench power, quick power cycle and a dip during STARTING
   * - D1
     - After stitching, each ``scan_out`` carried the last flop of its chain
       in functional mode. Chains that end on a register without reset (a
       read register, held APB read data) showed X at the port after reset.
     - medium
     - Every ``scan_out`` is ANDed with ``test_mode`` at stitching, so the
       port reads 0 outside test, as in the RTL.
     - ``make power-sequence`` and ``make bist-gate`` (no X at any output)
   * - D2
     - The BIST sequencer's registers drive ``A_BIST_*`` on all 11 macros,
       so no tree can place every macro 0.3 to 0.5 ns ahead of all of them.
     - low
     - For the shared BIST registers only the lower bound of the lead
       applies (specification section 7.1).
     - ``make clock-window``
   * - F1
     - With the reset stages the sequencer releases the switched reset one
       edge before the clear start. A power-down request or ``presetn`` that
       is first seen in that cycle sends the clk side to its reset step, so
       the stages release the units at the next edge with no clear start and
       the switched reset falls again one edge later. This contradicts
       the first version of specification section 8.2, where the units left
       reset only in the cycle of the clear start.
     - low
     - None in the RTL. In that cycle ``ready`` is 0, both clamps stay on
       and no engine, queue or APB access can start, so no macro enable is
       loaded and nothing reaches a port. Section 8.2 states the exception.
     - bench power, power-down requested in STARTING (the one-cycle window
       is not aimed at)
   * - G1
     - The first version of the south row's change moved its result macros
       straight down into the backbone channel, MX with their pins up. A net
       from the backbone channel to the customer channel then still passes
       the result macros' level, which is open only at x 879.5 to 889.9,
       1,126.7 to 1,267.7 and 2,052.2 to 2,062.6 um and in the always-on
       column, 247 um in all as before. The new passages were reachable from
       the south only through those gaps.
     - medium
     - The result macros stand under the east ends of their key macros,
       R0 with their pins down, so that 720 um of the row are open through
       both levels (specification section 10.2).
     - first global route of the floorplan (runs/closure.rst, section 11)
   * - G2
     - In the same first version the soft blockages of the passages began
       at the result macros' pin edge, so their read registers could not sit
       beside the pins, about 124 to 242 um away instead.
     - low
     - The result macros' pins face the strip above the backbone row, which
       has no blockage.
     - ``make check-floorplan`` (logic within 50 um of every pin edge)
   * - G3
     - The floorplan's lower bound on the core height counts the backbone
       channel at 200 um and not the result macros, the 100 um clearance
       and the row gap above it, so the real floor is 1,489.3 um and not
       1,391.5 um. A core between the two passes the first check (FLW 13)
       and stops on the clearance check (FLW 19).
     - low
     - None. The core is 1,527.1 um high, and FLW 19 stops a lower one.
     - floorplan log
   * - G4
     - The midway VSS straps at 577.6 and 1,750.2 um are counted from the
       tapped VSS straps only and stand 124 um from the result macros'
       own VSS straps, so each blocks about 33 Metal2 and 33 Metal4 tracks
       that the gap rule would not need.
     - low
     - None. The straps stay, since IR drop was judged with them.
     - sign-off IR drop

2 Noted without a change
========================

Registers on port paths must lie within 0.3 ns of their mean clock arrival,
which is tighter than the 0.6 ns skew window, so the port registers are kept on
a compact branch of the tree. A parallel March test may draw more macro power
than the functional peak; the macros are tested in groups if the BIST run's
power exceeds it. The taps are read as five per rail on each of the north and
south edges. ``penable`` is not read: the slave takes the access phase as the
cycle after the setup phase, as the APB protocol defines, and the sign-off
configuration lists the port as unread with that reason.
