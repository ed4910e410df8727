.. ===========================================================================
.. specification.rst -- Brolga-PLE design specification
.. ===========================================================================

=====================================
Brolga-PLE learning engine datasheet
=====================================

1 Design
========

Brolga-PLE is the provider backbone bridging learning engine of a metro
aggregation switch with 12 customer ports (0 to 11) and 2 backbone uplinks
(12 and 13). It sits between the classifier and the forwarding stage. For
every frame descriptor it searches the customer table for the destination,
learns the source, and returns an 80-bit forwarding result at a fixed latency
of 8 cycles. Ports, packing and registers are given in the interface
datasheet, which is part of this specification.

The block is flat, is built in IHP SG13G2, and holds about 31,000 standard
cells and 11 SRAM macros. It runs at 125 MHz on ``clk``, with APB on its own
50 MHz clock ``pclk``. The hash tables, the searches, learning and aging sit in
a switched supply domain (VDD_PBB) that the board regulator turns off in
standby and in customer-bridge configurations. The ports, the flood list, APB,
the counters, the power sequencer and the BIST sequencer are always on (VDD).

A descriptor is accepted at most once every two cycles, because the destination
(DA) and source (SA) searches of the customer table alternate on the same
macros. This gives 62.5 M descriptors per second, against 47.6 Mpps of 64-byte
frames at 32 Gb/s (12 x 1 Gb/s plus 2 x 10 Gb/s at 84 bytes a frame).

The switched domain keeps its own copies of the slot phase and of ``ready``.
Each is loaded from the next value of the always-on register that it copies,
so both are equal in every cycle, and the enables of the switched pipeline,
queues and engines start at a register inside the region rather than at the
end of a long wire from the always-on logic.

2 Units
=======

The RTL has one module per file. SRAMs, clock gates and synchronizers sit
behind wrappers. The units are listed in the following table.

================  ==========  =========  ======================================================
Unit              Domain      Clock      Function
================  ==========  =========  ======================================================
brolga_ple        both        both       top level
ple_desc_in       always-on   clk        descriptor register, slot phase, ``desc_ready``
ple_result        always-on   clk        action, result register, fixed-latency alignment
ple_clamp         always-on   clk        AND/OR clamps on every signal out of ``u_pbb``
ple_flood         always-on   clk, pclk  flood-list macro, its read path and its APB path
ple_apb           always-on   pclk, clk  APB slave, registers, clk-side request bridges
ple_counters      always-on   clk        event counters and their snapshot
ple_power_seq     always-on   pclk, clk  power sequencer and its clk-side controls
ple_bist_ctrl     always-on   clk        March sequencer for all 11 macros
ple_pbb_core      switched    clk        container of the switched logic, instance ``u_pbb``
ple_hash          switched    clk        CRC hash to a table index, three instances
ple_ctable        switched    clk        four customer ways, read registers, compare, way select
ple_btable        switched    clk        two backbone ways, read registers, compare
ple_learn_queue   switched    clk        learn queue, LEARN_DEPTH entries, two instances
ple_table_engine  switched    clk        read-verify-write engine, one for each table
ple_arbiter       switched    clk        slot owner of each table
ple_bist_compare  both        clk        expected data and sticky compare of one macro
ple_sram_512x64   switched    clk        customer key way
ple_sram_512x16   switched    clk        customer result way
ple_sram_256x64   switched    clk        backbone way
ple_sram_512x32   always-on   clk        flood list
ple_clock_gate    always-on   clk        clock gate with test enable
ple_sync          any         any        two-stage synchronizer
ple_reset_sync    any         any        reset synchronizer, asynchronous assertion
ple_reset_stage   switched    clk        reset stage of one unit of ``u_pbb``
================  ==========  =========  ======================================================

Every cell of the switched domain is inside ``u_pbb``. The switched clock gate
``u_pbb_clock_gate`` is on the always-on side. The parameter LEARN_DEPTH of
``brolga_ple`` sets the depth of each learn queue (section 5.2).

3 Pipeline
==========

3.1 Slot phase
--------------

A slot phase register toggles in every cycle once ``rst_n`` has been released.
``desc_ready`` can be 1 only in cycles of phase 0, so a descriptor is accepted
at the edge that ends a phase-0 cycle. That edge is E0, and E1 to E8 are the
following edges. Every later access of that descriptor then falls into a fixed
slot. An edge that ends a phase-0 cycle is an even slot and one that ends a
phase-1 cycle is an odd slot.

3.2 Edges
---------

The pipeline of one descriptor is given in the following table, by the clock
edge at which each register or macro samples.

====  ============================  ============================  ========================
Edge  Customer table                Backbone table                Flood list and result
====  ============================  ============================  ========================
E0    descriptor register
E1    hash registers (DA, SA)       hash register (backbone SA)
E2    DA address sampled            search address sampled        service address sampled
                                    (decapsulation)
E3    DA read register;             read register                 bitmap register
      SA address sampled
E4    DA compare, way select;       compare, peer location
      SA read register
E5    SA compare, learn decision    peer read address sampled
                                    (encapsulation)
E6    learn queue write             read register
E7    switched outputs registered   way select, generation check
E8                                                                result register,
                                                                  ``res_valid``
====  ============================  ============================  ========================

Every SRAM read takes exactly one cycle from the address edge to the read
register, because a macro's data output changes on its next read. The DA
search of a descriptor uses even slots of the customer macros and its SA
search odd slots, so a descriptor accepted at every second edge keeps every
customer slot busy. On the backbone macros a decapsulation search uses an even
slot (E2) and an encapsulation peer read an odd slot (E5), so the two kinds
never collide and at least half of the backbone slots are free. The customer
read registers and compare logic are shared by the DA and SA searches on
alternate cycles. Each way compares its own key beside its read registers, so
only the match and the 16-bit result word of each way travel to the way
select.

The results of ``u_pbb`` are registered at E7, pass the clamps and are taken
into the result register at E8 together with the always-on part of the
pipeline (tag, direction, ingress port, I-SID and the flood bitmap, which is
read at E2 and registered at E3). The latency is 8 cycles with the rail on or
off.

3.3 Read cycle margin
---------------------

The SRAM read binds the clock. At the slow corner the 512x64 macro's clock to
output is 6.42 to 6.66 ns. With a period of 8 ns, 0.24 ns of setup
uncertainty, 5% of derate on the macro's delay (0.33 ns) and a read register
setup of about 0.1 ns, about 0.6 ns is left for the wire and the clock skew
between the macro and its read register. Each read register is therefore
placed at its macro's data pins, has no logic before it, and is clocked no
earlier than its macro.

4 Searches and forwarding
=========================

The destination search reads the four customer ways at index h(customer_da,
service) and compares each way's MAC, service and valid bit. At most one way
can match, because learning never writes a key into an index that holds it
already. The forwarding decision is given in section 3.1 of the interface
datasheet.

On encapsulation a hit with a remote result starts the peer read: both
backbone ways are read at the index of the stored location at E5, and at E7
the way of the location is selected. The peer is valid when that entry is
valid and its generation equals the generation in the customer result word.
Otherwise the destination counts as a miss and the frame is flooded.

The source search reads the customer ways at index h(customer_sa, service) at
E3. On decapsulation the backbone table is searched at E2 for backbone_sa
(index h(backbone_sa)), giving its location, generation, uplink, age and
static bit at E4.

While the switched domain is not ready, ``u_pbb`` makes no search and its
clamped outputs read as a miss.

5 Learning and aging
====================

5.1 Learn requests
------------------

Learn requests are made at E5 when CTRL.learn_enable is 1 and the switched
domain is ready. The customer request asks for (customer_sa, service) with the
result that the descriptor implies: the ingress port on encapsulation, and on
decapsulation a peer given by backbone_sa. It is made when the source search
misses (a new address), when it hits a non-static entry with another result (a
move), and when it hits a non-static entry with the same result and an age
above 0 (a refresh). On decapsulation the result is the same when the entry is
remote and its location and generation equal those found by the backbone
search at E4.

The backbone request, on decapsulation only, asks for backbone_sa with the
uplink given by bit 0 of the ingress port. It is made when the backbone search
misses, hits a non-static entry with the other uplink, or hits a non-static
entry with an age above 0.

5.2 Learn queues
----------------

Each of the two queues is a FIFO of LEARN_DEPTH entries (4 to 16 accepted).
The design uses 13, the depth whose synthesis came nearest the planned 31,000
logic cells. A customer entry holds the MAC, service, index, the kind of
result and either the ingress port or backbone_sa. A backbone entry holds the
MAC, index and uplink. A request whose key (MAC and service for the customer
queue, MAC for the backbone queue) equals that of an entry in the queue or of
the request being executed is dropped as a duplicate and counted in
CNT_DUPLICATE. A request that finds its queue full is dropped, counted in
CNT_DROPPED and reported by ``learn_dropped``. A duplicate is dropped as such
even when the queue is full. Otherwise it is written at E6 and reported by
``learn_queued``. A burst of LEARN_DEPTH new addresses is therefore learned
without loss however often each address repeats. An entry leaves its queue
only when its operation has finished, so the entry being executed counts
toward LEARN_DEPTH.

The queues are emptied, and requests are not accepted, while the switched
domain is in reset, is being cleared, or BIST holds it.

5.3 Table engines
-----------------

All writes to a table pass through its table engine, which carries out one
operation at a time: it reads the index, checks the ways again and then writes.
Searches only read, so a stale search result can cause at most a redundant
learn request. An operation takes a read slot, a compare cycle and a write
slot, using free slots only (section 6).

A customer learn is carried out as follows.

1. On decapsulation the peer is resolved first. The customer engine waits
   until every backbone request queued before this one has been carried out,
   then reads both backbone ways at h(backbone_sa). The valid way holding
   backbone_sa gives the location {way, index} and the generation. If none
   holds it, the request is dropped and counted in CNT_DROPPED.
2. The four ways at the index are read. If a valid way holds the key, its
   result word is written with the new result and its age set to 0, unless the
   entry is static.
3. Otherwise the lowest-numbered invalid way is written with the key (valid 1,
   static 0, age 0) and the result word.
4. Otherwise the request is dropped and counted in CNT_TABLE_FULL.

Every write counts in CNT_LEARNED. A customer request on decapsulation records
how many backbone requests were outstanding when it was queued, its own
included when it entered the backbone queue, and may start only when all of
them have been carried out.

A backbone learn is carried out as follows.

1. Both ways at the index are read. If a valid way holds the MAC, its uplink is
   written and its age set to 0, unless the entry is static. The location, and
   so the peer index, does not change.
2. Otherwise the lowest-numbered invalid way is chosen. If both ways are valid,
   the non-static way with the greater age is chosen, way 0 on a tie, and its
   entry is evicted (CNT_EVICTED). If both are static, the request is dropped
   (CNT_DROPPED).
3. The chosen word is written with the MAC, uplink, valid 1, static 0, age 0
   and used 1. Its generation is incremented when the word was used and held
   another MAC, and kept otherwise.

5.4 Generation and purge
------------------------

Each backbone location carries a 3-bit generation, which customer entries store
with the peer location. The generation is kept through invalidation (aging or
an APB delete) and is incremented whenever the location receives a different
MAC. A customer entry of an old peer therefore fails the generation check as
soon as a new peer takes its location.

Because the generation wraps after eight changes, every change starts a purge
of the customer table for that location: the customer engine sweeps the 512
indices and invalidates each remote entry that holds the location with another
generation, static entries included. A purge clears only the valid bit. A
backbone learn or APB write that would change a generation waits until no
purge is running, so at most one purge is in progress and a generation value
never returns to a location while an entry that holds it remains. A backbone
learn that meets a running purge is put back and retried after it. While a
purge runs, the customer learns queued behind a decapsulated learn that waits
for it wait as well. An APB write that meets one waits, and because a purge
takes about 3,100 cycles under no load, the access normally ends with
``pslverr``, and its request is carried out when the purge ends. A peer that
returns to its own location after aging keeps the generation, and its customer
entries become valid again.

5.5 Aging
---------

When CTRL.aging_enable is 1, an aging step is due every AGE_INTERVAL cycles in
the customer table and every 2 AGE_INTERVAL cycles in the backbone table. A
step visits the next index in turn (0 to 511, or 0 to 255, then again from 0).
For each valid non-static way it invalidates the entry if its age is 3
(counted in CNT_AGED), and otherwise increments the age. Only the valid bit
and age change, so MAC, generation and used bits are kept. An entry
invalidated by aging keeps age 3. At most one step of each table is due at a
time, and an interval that ends while a step is still due adds none. A new
AGE_INTERVAL takes effect one cycle after its copy reaches the clk side, and
an interval that has already run longer than the new value ends in that cycle.
An aging step that gives way to an APB table access (section 6) visits the
same index at the next interval, so each such access can lengthen a sweep by
one interval. A step takes 6 to 7 cycles, so with an AGE_INTERVAL below 7 a
sweep takes longer than 512 intervals. One sweep takes 512 intervals in both
tables, so an entry that is not refreshed is removed between three and four
sweeps after its last refresh.

5.6 Clear
---------

A clear writes 0 to every word of both tables, 512 indices of the customer
table in parallel over its four ways and 256 of the backbone table, one index
per cycle. No search is made while the domain is not ready or clearing, so a
clear takes every slot and lasts 513 cycles from its start to clear done.
Falling ``ready`` and the start of a clear abandon any operation in flight and
empty the learn queues. A clear follows every release of the
switched reset and every BIST run.

6 Arbiter
=========

Each table has a slot owner for every edge. A slot belongs to the search that
needs it (section 3.2), and is free otherwise. The arbiter gives each free
slot of a table to its engine, whose next operation is chosen when it is idle:
an APB table access first, then learning and aging in turn, where a purge step
takes the turn of aging. A learn, aging or purge step that is still waiting
for a slot when an APB table access arrives gives the engine back to the
access. The step has changed nothing by then, and it is started again later
with a fresh read of its index. Learning and aging use free slots only, and
never hold ``desc_ready`` low. An APB table access that has waited more than
TBL_WAIT_LIMIT slot pairs without a free slot holds ``desc_ready`` low for one
slot pair, which frees one even and one odd slot. The hold fires only while
the access itself runs in its engine and asks for a slot, so the freed slots
always serve the access.

At 47.6 Mpps a descriptor arrives every 2.63 cycles, so 24% of the customer
slots are free (1 - 2 / 2.63). A customer learn takes two slots, so up to
about 5.7 M learns per second can be carried out at the peak rate with aging
idle, and a burst of LEARN_DEPTH new addresses is learned within a few
microseconds with no purge running.

7 Clocks and resets
===================

7.1 Clocks
----------

``clk`` runs at 125 MHz, and ``pclk`` runs at 50 MHz (period 20 ns), in any
phase to ``clk``; a slower ``pclk`` is not supported. The counter and BIST
result reads of section 7.3 depend on this period: the pclk side refuses
them at most 8 ns (the crossing bound, section 7.2) and two ``pclk`` periods,
48 ns in all, after the fall of ``rst_n`` or the rise of a BIST run's done,
while the counter snapshot changes no earlier than the third ``clk`` edge
after the release of a 4-cycle ``rst_n`` (over 48 ns after its fall), and the
BIST results 8 ``clk`` cycles (64 ns) after done. In scan shift both carry a
20 MHz shift clock, and no scan chain mixes them. The switched domain's clock ``pbb_clk`` is ``clk`` gated by
``u_pbb_clock_gate`` (an integrated clock gate with its test enable on
``test_mode``). Each macro's ``A_CLK`` and ``A_BIST_CLK`` share one clock net,
because the data outputs have timing arcs from ``A_CLK`` only.

The ``clk`` insertion delay lies between 2.4 and 3.0 ns at every flip-flop and
macro clock pin in both domains at the slow corner, with at most 0.6 ns of
skew at every corner, to match the classifier and forwarding pipeline.
Registers on port paths lie within 0.3 ns of their mean arrival. Each macro's
clock pin is placed 0.3 to 0.5 ns earlier than its input registers, which
helps input hold (up to 1.22 ns on ``A_DIN`` and ``A_BM`` at the slow corner).
The BIST sequencer's registers drive all 11 macros, so for them only the lower
bound applies. Read registers are clocked no earlier than their macro
(section 3.3).

The clk tree has three arms below one root buffer at the clk pin: the
always-on flops of the west column, those of the south band, and the
switched flops behind ``u_pbb_clock_gate``. The always-on flops form an L
around the switched region, and a single tree over it would have its branch
points inside the region, so each arm of the L gets its own tree. The clock
gate is placed in the middle of the region's south edge, nearest the centre
of the switched flops, and a strong buffer beside it drives the switched
arm's two roots. The switched flops lie in two bands, below and above the
south row's key macros, and each band has its own tree, since one tree over
the whole region would have its branch points inside the macro rows. Every
trunk from the root to an arm or the gate, and from the gate to a band
root, carries a repeater every 450 um, and the two band trunks get the same
number of repeaters. A trunk driven by one buffer over a millimetre takes
its delay from the wire's load, which hardly changes with the corner, while
the trees and delay chains scale with the cells. A tree buffer whose own
net shows more than 0.045 ns of wire delay is moved to the centre of its
loads. A chain of sg13g2_buf_2 ahead of the root of each arm, and of each
band, brings the latest flop below it to 2.92 ns, and stages of
sg13g2_buf_4 (about 0.025 ns slower each) or a last stage of sg13g2_buf_8
(about 0.03 ns faster) trim it. The bands get chains of their own because
the north band ends 0.067 ns after the south band as the tree is built.
Each macro's ``A_CLK`` and ``A_BIST_CLK`` are driven by a tap buffer of
their own, fed from a net of the arm that clocks most of the macro's input
registers, through up to three sg13g2_buf_2 stages. A macro's window
starts at 2.47 ns and at 0.5 ns before its latest input register, and ends
0.3 ns before its earliest input register and at its earliest read
register. Each choice is measured on the placed tree, and the tap wire
counts at 0.3 of its estimated delay, because an extracted tap arrives
earlier than its placed estimate by about 0.7 of that delay (run record
"Outline and closure runs", section 12.9). No tap is fed over more than
1,200 um, which keeps the slew at the macro's clock pins within its 0.38 ns
limit at the fast corner. An input register
predicted below 2.82 ns (the floor, the least lead and 0.05 ns) gets a
delay chain of its own, since its macro would otherwise have no window. The
customer ways load alike address, read enable and result write data
registers, which synthesis keeps apart for each way, so that each macro's
input registers sit beside it.

The tree is built to targets 50 ps inside the insertion window and the skew
limit, because the flow's own extraction only estimates the chip's, and
routing alone moves the extracted arrivals of one tree by about 0.02 ns
(run record "Outline and closure runs", section 12.11). The targets apply
to the extracted final database, at the slow corner for the window and at
both corners for the skew. They are given in the following table.

=====================================  ==============  ==============
Figure                                 Specification   Build target
=====================================  ==============  ==============
Earliest clock pin (flop or macro)     2.4 ns          2.45 ns
Latest clock pin (flop or macro)       3.0 ns          2.95 ns
Skew, slow and fast corner             0.6 ns          0.55 ns
Macro lead on its input registers      0.3 to 0.5 ns   0.3 to 0.5 ns
=====================================  ==============  ==============

The tree stage aims at its own prediction of the extracted arrival: the
placed estimate plus a correction for each group of sinks (the west and
south arms and the north and south bands of the switched arm), taken from
an extraction of a tree routed with the same rules (run record "Outline
and closure runs", section 14.5). The long nets of the trees (the roots,
trunks, repeaters, insertion chains and the builder's four upper levels,
over 150 um of half-perimeter) route with twice the layers' spacing, so
that their neighbours do not set their capacitance. The corrections are
given in the following table.

===========================  ==============  ==============  ==============  ==============
Correction (ns)              Switched north  Switched south  South arm       West arm
===========================  ==============  ==============  ==============  ==============
Flip-flops, mean arrival     -0.132          -0.075          -0.234          -0.056
Flip-flops, latest arrival   -0.138          -0.033          -0.222          -0.077
Macro taps                   -0.142          -0.076          -0.216          not used
===========================  ==============  ==============  ==============  ==============

The latest arrival places each group's latest flop; the mean arrival
predicts single registers, such as a macro's input and read registers.
A tap shares only the part of its arm above the net that feeds it, so its
correction differs from that of the flops. The latest flops are aimed at
2.92 ns and the macros at 2.47 ns or later, which leaves 30 and 20 ps for
the prediction's own error. The BIST sequencer's registers lie in the
south arm and must follow every macro by 0.3 ns, so the earliest of them
bound all eleven macro windows from above, and the south arm's spread
decides how wide those windows are. The move of a long branch to the
centre of its loads keeps that spread narrow, since the one long branch of
the south tree (32 counter flops, 0.045 ns after the rest of the arm)
widens it from 0.14 to 0.21 ns when left in place.

The routed repair measures the routed tree on its extraction and moves
what the prediction missed, later only. A macro below 2.465 ns (the built
edge and the 0.011 ns by which the final database can read earlier than its
route, as given in the run record "Outline and closure runs", section 14.6)
first gets slower cells in its tap, the tap buffer and the chain
stages that feed only it, each swap measured on the routed parasitics with
the clock pin's slew held under 0.30 ns; where no swap reaches the floor it
gets sg13g2_buf_2 stages ahead of its clock pins, each counted as 0.12 to
0.17 ns. An input register that leads its macro by less than 0.31 ns gets
sg13g2_buf_2 stages ahead of its clock pin, each counted as 0.085 to 0.125
ns. A pin moves only where it stays under 2.945 ns and within 0.49 ns of
its macros, and a macro only where it stays ahead of its read registers and
every input register can still reach its lead.

7.2 Crossings
-------------

Every signal between ``clk`` and ``pclk``, and ``pwr_pbb_good``, passes a
two-stage synchronizer (``ple_sync``) or is held data qualified by one. Requests
from APB to the clk side (table access, flood-list access, counter snapshot,
BIST start) are four-phase handshakes whose command and data are held stable
while the request is up. Configuration (CTRL, AGE_INTERVAL, TBL_WAIT_LIMIT) is
copied into the clk domain by a handshake of its own after each write. Each
crossing is bounded by a maximum delay of 8 ns.

7.3 Resets
----------

``rst_n`` and ``presetn`` are asserted asynchronously and released through a
reset synchronizer in their own domain. Registers that drive macro pins have no
asynchronous reset. They are cleared through their D inputs, so that an
asynchronous reset never changes a macro input between clock edges. The same
holds for held data that the other clock domain reads without a synchronizer.
The table and flood-list commands held on pclk are cleared at the third pclk
edge of ``presetn``, after the clk side has let go of their requests, and the
counter snapshot and the BIST results at the first clk edge after ``rst_n`` is
released. The synchronizers that bring clk-side levels into pclk are not
reset by ``presetn``, so the status and acknowledges that APB reads are true
in the first cycle after it. Every table is cleared after any reset, so an
access cut short by a reset never leaves a corrupt entry in use.

``rst_n`` alone resets the clk domain: the descriptor and result pipelines,
the counters, the clk-side half of every crossing, the BIST sequencer and the
clk-side power controls. The switched domain is clamped, its clock stopped and
its reset asserted. On release the flood list is cleared (512 cycles), and
``desc_ready`` rises in the 520th cycle after the release edge, the first clk
edge at which ``rst_n`` is high, whatever the rail state; its first cycle may
move by one because of the synchronizer. Until the switched domain is running
and cleared, lookups return a miss and the flood list. If the sequencer's
state is STARTING or ON, the clk side repeats the tail of power-up by itself:
clock, reset release, table clear, unclamp. The sequencer's state, the
registers and ``pwr_pbb_en`` are not changed. An APB access to the clk side
that meets ``rst_n`` ends with ``pslverr``, except that a read of a counter,
BIST_FAIL or BIST_TESTED just after the fall of ``rst_n`` can return the value
held before it (interface datasheet, section 4).

``presetn`` alone resets the pclk domain: the APB slave and its registers and
the sequencer, which returns to OFF and so powers the switched domain down.
``presetn`` is synchronized into ``clk``, so the clamps and the switched reset
are asserted on a clk edge, within four clk cycles, and ``pwr_pbb_en`` falls
only after the clamps are on. The switched domain stays down until software
requests power-up. The flood list, counters and ``desc_ready`` are not
affected, apart from the configuration copies in the clk domain, which return
to their reset values.

``rst_n`` must be held low for at least 4 ``clk`` cycles and ``presetn`` for
at least 4 ``pclk`` cycles (10 clk cycles), with both clocks running. This
covers the two synchronizer stages of every crossing and of ``presetn`` into
``clk``, and the clear of the held commands. No port accepts a transfer while
the logic behind it is in reset: ``desc_ready`` is 0 while ``rst_n`` is low,
and APB is held in reset by ``presetn``.

8 Supply domains and power sequencing
=====================================

8.1 Domains and clamps
----------------------

VDD is the always-on rail and VDD_PBB the switched rail, with one shared VSS.
The board regulator switches VDD_PBB, so the block has no power switch. It
drives ``pwr_pbb_en`` and reads ``pwr_pbb_good``. The UPF
(constraints/brolga_ple.upf) describes the two domains, their supplies and the
clamps.

Every signal from ``u_pbb`` into the always-on logic passes a clamp in
``ple_clamp`` on the always-on side: an AND gate to 0, or an OR gate to 1 for
the engine idle status. The data clamps are driven by the register
``u_power_seq.data_clamp_q`` and the status clamps (clear done, engine idle)
by ``u_power_seq.status_clamp_q``, both asserted and released on a clk edge.
The status clamps are released when the units of ``u_pbb`` leave reset, so
that the sequencer sees the clear finish while the data clamps are still on. In test mode every
clamp follows ``pwr_pbb_good`` directly, on with the rail off and off with the
rail on, and the ``pwr_pbb_en`` register holds its value and is left out of
the scan chains, so scan shift moves neither the clamps nor the rail.

8.2 Sequencer
-------------

The sequencer runs on ``pclk``. Its states are given in the following table.

==========  =======================  ===================================================
State       pwr_pbb_en               Leaves for
==========  =======================  ===================================================
OFF         0                        WAIT_LOW when PWR_CTRL.power_on is 1
WAIT_LOW    0                        WAIT_GOOD once rail-good is low; OFF with
                                     low_timeout after PWR_TIMEOUT
WAIT_GOOD   1 from the second cycle  STARTING once rail-good is high; STOPPING with
                                     good_timeout after PWR_TIMEOUT, where the wait
                                     counts from the state's entry
STARTING    1                        ON when the clk side reports ready
ON          1                        STOPPING when power_on is 0
STOPPING    1, then 0                OFF when the clk side reports quiet and the enable
                                     has fallen
==========  =======================  ===================================================

A loss of rail-good in STARTING or ON is a fault (rail_lost): power_on is
cleared and the sequencer goes to STOPPING, which clamps within 4 pclk cycles
plus 4 clk cycles of the loss. Any fault clears power_on, so software must
request power-up again. Requiring rail-good low in WAIT_LOW means that a quick
power-down and power-up never accepts the old rail-good, and any loss of
rail-good after the wait is a fault, so a dip during the table clear is never
missed.

The clk side carries out the steps. When the synchronized run level from the
sequencer rises (in STARTING), it starts the switched clock and releases the
switched reset one cycle later. Each unit of ``u_pbb`` takes that reset through
a reset stage of its own (``ple_reset_stage``), which releases it one edge
later, or follows it directly in test mode. At that edge the clk side releases
the status clamps and starts the table clear, so the units leave reset in the
cycle that carries the clear start. It then waits for clear done, releases the
data clamps and reports ready. A power-down request or ``presetn``
first seen in the cycle after the switched reset is released sends the clk
side back to its reset step. The units then leave reset for one cycle with
no clear start and are reset again, while ``ready`` is 0 and both clamps are
on, so no access starts. When
run falls, or ``presetn`` is seen low, it asserts the data and status clamps
on one edge, asserts the switched reset at the next, stops the clock two cycles
later and reports quiet. ``pwr_pbb_en`` can fall only while the clk side
reports quiet. A request to power down during power-up is carried out when the
step in progress ends: WAIT_LOW returns to OFF, and WAIT_GOOD and STARTING
go to STOPPING. In STOPPING the enable is held for at least 4 pclk cycles
before the quiet report is trusted, so that a report from before the fault is
never used. While BIST runs, PWR_CTRL changes take effect at its end.

9 BIST
======

Memory BIST runs March C- on all 11 macros in parallel through their BIST
ports, under APB control. Its elements are: up (w0); up (r0, w1); up (r1, w0);
down (r0, w1); down (r1, w0); up (r0), where 0 is an all-zero word and 1 an
all-one word, over the 512 addresses. The 256-word macros are idle in the
upper half. A start is ignored while the sequencer is in WAIT_LOW, WAIT_GOOD,
STARTING or STOPPING.

On start CTRL.lookup_enable is cleared and ``desc_ready`` falls. The sequencer
waits 10 cycles for the pipeline to drain, raises the BIST hold (the engines
abandon any operation in flight before its write, queued learns and a running
purge are discarded, and an APB table access ends with an error), waits for
the engines to go idle, holds ``A_MEN`` and ``A_BIST_MEN`` low for the cycle
before and the cycle after ``A_BIST_EN`` changes, as the macro datasheet
requires, and runs the March elements. Each ``ple_bist_compare`` keeps a
sticky fail flag for its macro. The switched macros are tested only when the
domain is ready for the whole run, and are otherwise reported as not tested in
BIST_TESTED. BIST destroys the contents, so at the end the flood list is
cleared, and both tables are cleared through the sequencer's clk side (data
clamps on) when the switched domain took part. Done is set once the macros
have been switched back after the March elements. Eight cycles later the hold
is released, the results are written to BIST_FAIL and BIST_TESTED and both
clears start, and busy falls three cycles after that. Busy, done and the
results cross to pclk separately, so this order lets the pclk side see the new
results and both clears under way once it sees busy fall. ``desc_ready`` stays
low until software sets CTRL.lookup_enable again, and software must reload the
flood list.

10 Floorplan and power grid
===========================

10.1 Sizes
----------

The outline is derived from 1.823 mm2 of cells and macros at RTL freeze
(0.775 mm2 of cells after routing and 1.048 mm2 of macros). The outline
goal is a die of at most 3.6 mm2, which is 52% utilization in a 1.5:1 core
with the block's edge margins (10.08 um east and west, 11.34 um north and
south). The floorplan script sizes the core from the synthesized cell area,
grown by 1.22 for scan, the clock tree and repair, at 53% utilization and
1.5:1, and rounds it up to whole sites and row pairs. A customer row needs
two ways of 1,031.68 um (a 784.48 um key macro, a 10.40 um gap on the site
grid, a 236.80 um result macro), the 140 um vertical channel and the
always-on column with its halo, so the row sets a lower bound on the width
as well.

The always-on column holds the port logic of the descriptor and result
ports, their clamps and buffers. These take about 34,000 um2 of cells (run
record "Outline and closure runs", section 2), or 27 um of the column's
1,280 um height at full density. At 80 um the column is a third full and
still takes its two TopMetal1 straps. The row then needs 2,288.8 um, and
the core is 2,289.12 x 1,527.12 um (aspect 1.499), the die 2,309.28 x
1,549.80 um (3.579 mm2). The column's rows measure 76.8 x 1,243.6 um, and
placement puts part of the port logic in the south band.

The buffers of the synthesized netlist come from the ``buffer -c`` step of
the ABC script (``synth_abc_script``), which splits every net of more than
ten loads, ABC's default fanout, into a tree, so many of them drive exactly
ten loads. The floorplan removes all of them but the buffer of the clamp
enable, which scan stitching finds by name, and placement buffers the nets
again against the placed loads and Liberty's fanout limit of 8. Each tie
cell drives one pin: the reset pin of a flip-flop without a reset, one of
the 960 bit-mask inputs or 11 delay inputs (``A_DLY``) of the macros, or
the data input of a flip-flop. Scan stitching removes the 16 that drive the
scan outputs. The counts of the present synthesis (logic cells,
flip-flops, buffers and tie cells) are given in the README's status table.

Every instance of a final database is counted by function as the
following table defines. A cell's row follows from its name, its master
and the first stage database from which it stays in every later one. The
repair commands name their cells (``fanout``, ``wire``, ``load_slew``,
``max_cap``, ``rebuffer``, ``hold``, ``input``, ``output``), the tree
builder its buffers and dummy loads (``clkbuf``, ``clkload``), and the flow
scripts their own clock roots, repeaters, delay chains, macro taps, routed
repair buffers, spares and diodes. Switched cells are those of ``u_pbb``.

==================  ==============================================================
Function            Contents
==================  ==============================================================
logic               synthesized cells, flip-flops swapped for their scan twins at
                    the floorplan
scan output gates   scan stitching: a test-mode gate on each of the 16 chains and
                    a clamp on each of the 11 switched ones
synthesis buffers   ABC ``buffer -c``, all but one removed at the floorplan
placement repair    electrical and setup repair at placement, most of them fanout
                    buffers
timing repair       electrical and setup repair at global route and on the routed
                    database
hold cells          hold repair at global route and in the last repair
clock tree          tree builder (buffers and dummy loads), the flow's roots,
                    repeaters, delay chains and macro taps, and the routed
                    repair's clock moves
port buffers        a buffer on every digital port (256 inputs, 133 outputs)
tie cells           one for each constant pin
spares              the spare groups of section 10.4 with their tie cells
decap               the decoupling cells of the fill (section 10.5)
diodes              antenna diodes beside far-driven macro inputs, of the
                    global-route rounds and of the routed rounds (section 10.6)
fill                filler cells of the detailed route, put back by each later
                    stage that moves cells
macros              the 11 SRAM macros
standard cells      every row but macros, fill, decap and diodes
total               every instance
==================  ==============================================================

Every synthesized gate is still in the final database, since no repair
takes one out. ``make cell-accounting`` writes the counts of this table for
any build folder (``BUILD=``), and fails on a cell that no row takes or
that two rows take. ``make cell-accounting-bad`` adds an unlisted inverter
to a copy of the final database and sees the accounting fail. The counts of
release 1.0 and of the present layout are given in the README.

10.2 Rows
---------

Descriptors enter and results leave on the west edge, and the control
interfaces are on the south edge. The always-on logic forms an L along the
west and south edges, and the switched region is one rectangle in the
north-east. The rows from south to north are given in the following table.

=====================  ==================================================  ============
Row                    Contents                                            Height (um)
=====================  ==================================================  ============
always-on south band   flood-list macro at the south-west corner (MX),     about 280
                       APB, counters, sequencer, BIST sequencer
gap                    one empty row between the domains                   3.78
backbone row           two 256x64 macros, MX, pins up, split under the     119
                       vertical channel
backbone channel       backbone read registers, compare, engine, queue     about 140
backbone channel,      the 512x16 result macros of ways 0 and 1 under the  191
upper part             outer ends of their key macros (way 0 west, way 1
                       east), R0, pins down; the backbone channel's logic
                       between them
customer south row     the 512x64 key macros of ways 0 and 1, MX, pins     191
                       up; a passage east of each
customer channel       read registers, compare, way select, hashes, key    about 400
                       pipeline, engine, queue
customer north row     way 2, channel, way 3; R0, pins down, at the        191
                       north edge
=====================  ==================================================  ============

Metal1 to Metal4 are blocked over the macros, Metal5 runs horizontally and
TopMetal1 carries only supplies, so no signal crosses a macro row vertically.
The north customer row is split between its two ways by a vertical channel
140 um wide, and the south row's passage beside way 0 contains the same
channel. It carries the peer index and peer location between the customer and
backbone channels. At 100 um the channel overflows in the first global route
at the mouths of the macro rows. The backbone row is split under the same
channel, with 247 um free at each end, so that the south band reaches the
channels through three passages. With the backbone macros side by side from
the west, only the always-on column and the east end would be open, and the
nets from the south band would detour at a cost of about 5.8 ns of setup in
the first global route (run record "Outline and closure runs", section 3).

The customer channel reaches the APB unit, the descriptor ports and the
backbone channel only across the south row. About 500 nets have pins on
both sides of that row, most of them between x 800 and 1,600 um: the table
command's write data, the APB word registers of the customer rows, the
lookup keys and the compare results. With both ways' key and result macros
in the row, the only passages would be the always-on column, the vertical
channel and two 10 um gaps, and the global route overflows at their mouths
(run record "Outline and closure runs", sections 10 and 11). The south
row's two result macros therefore stand under the outer ends of their key
macros, way 0's at the west end and way 1's at the east end, turned to R0
with their pins down, 5.22 um below the key macros, and the row keeps only
the key macros. The gap keeps the NWells of the two macros the kit's 1.8 um
apart (NW.b1), which a gap of 1.44 um breaks along both abutments (run
record "Outline and closure runs", section 11.2). Their former places
become passages that are open from the backbone channel to the customer
channel: 388 um between way 0's key macro and way 1's, the channel
included, and 247 um at the east end. With the always-on column, 720 um of
the row's 2,290 um are open. The result macros' pins face the backbone
channel, way 1's across a strip of 134 um above the backbone row and way
0's above the row's west end, and their read data goes to the way select
through the always-on column and the east passage, a path of a full cycle.
At the outer ends the result macros stand where the fewest of the backbone
channel's nets run east and west (about 270 and 150 nets, against 520
under the inner ends of the key macros). Under the inner ends they would
cut that flow, and the global route would detour nets across the die (run
record "Outline and closure runs", section 11).

Soft blockages keep logic out of the vertical channels and the south row's
passages. The rows
are split at the region's west edge by a gap of six sites (2.88 um), so that
no VDD rail meets a VDD_PBB rail and the NWells of the two domains keep the
1.8 um that the kit requires between different nets.

The pins of the descriptor and result ports are on Metal3 along the west edge,
facing the always-on column, and those of the APB, the power control, test and
scan ports on Metal2 along the south edge. ``make check-floorplan`` holds the
placed database to these rules and to the utilization, aspect (1.45 to 1.55),
halos, macro orientation and scan targets, and fails on a database with one
macro turned to R180 (``make check-floorplan-bad``).

10.3 Power grid
---------------

The grid uses Metal1 rails and vertical TopMetal1 straps over the rows, and
Metal5 straps over the macros. In the switched region the rails are VDD_PBB
and VSS, and elsewhere VDD and VSS. The rails join TopMetal1 directly, since a
Metal5 strap over the rows would block the via stacks of the rails beneath it.
Because the macros cut the rails into islands, each island gets a TopMetal1
strap of each of its nets: the west column (VDD and VSS), every customer
macro column of the north row (VSS, VDD_PBB and VDD; the south row's key
macros share their spans), an untapped VSS and VDD_PBB strap over each of
the result macros of ways 0 and 1, the vertical channel (VSS and
VDD_PBB), and an untapped strap in any island of the backbone row that no
strap of a switched net crosses. The straps cross the whole block and drop vias only into their own
domain. The channel's VSS strap only joins islands and carries no tap. VSS
returns the current of both supplies, so where two tapped VSS straps over the
region stand more than 500 um apart, an untapped VSS strap is added midway.
Metal5 straps, 3 um wide at an 18 um pitch, cross each macro's Metal4 supply
pins.

The power pins are TopMetal1 shapes, five taps per rail on the north edge and
five on the south edge, where the chip's TopMetal2 lands. They are the feed
points for IR drop (the sign-off configuration's power sources, which
``make power-sources`` holds to the database's pins), whose limit is 2% of each rail at 1.25 times the peak
power, so 1.6% at the peak workload. The strap sizes rest on a peak estimate
of 72 mW on VDD_PBB and 8 mW on VDD (flow settings, power grid section), and
the drop is judged by the sign-off run at the power of the workload run's
capacity phase (a descriptor offered in every slot, every address learned),
the window between the bench's figures ``capacity_start_ns`` and
``capacity_end_ns``. That phase draws more power than the peak phase (47.6
Mpps of 64-byte frames, every source address new, aging on), mainly in the
SRAMs, as the run record "Outline and closure runs" gives in sections 5.2
and 11.2 (104.3 mW in the peak phase and 120.1 mW in the capacity phase of
one database). Signals use Metal1 to Metal5, and nothing is drawn on
TopMetal2.

The sign-off power of the capacity phase is split by the sign-off command
into the groups of the following table, which add up to its ``power_mw``.
The split by supply joins its per-instance powers with the cell accounting
of section 10.1.

====================  ==============================================================
Group                 Contents
====================  ==============================================================
macros                the SRAM macros, by their LEF class
clock tree            every cell with a clock on an output, the clock gate
                      included, with the switching of the clock nets that they
                      drive, flip-flop clock pins included
registers             the sequential cells (flip-flops)
combinational logic   every other cell
====================  ==============================================================

The workload draws more than the grid's sizing estimate on both rails, and
the static drop is judged at the workload's power. The power of release 1.0
by group and supply, and the power and static drop of the present layout,
are given in the README.

10.4 Spare cells
----------------

Without spare cells the final database holds only logic, buffers, fill and
antenna diodes, so any fix after tapeout would need new base layers. Groups
of spare cells are therefore placed in both supply domains, so that a
metal-only ECO on the next release can change the logic of the always-on
side or of the switched domain. Each group serves the small fixes of this
block: a missed inversion or gating term, a wrong select in the way logic,
a hash or compare bit, and a flag or state bit that needs a register. The
contents of a group are given in the following table. Pins not listed as
tied high are tied low.

==================  =====  ===============  ==============================  ===========
Cell                Count  Tied high        Use in an ECO                   Area (um2)
==================  =====  ===============  ==============================  ===========
``sg13g2_inv_1``    2                       inversion                       10.89
``sg13g2_nand2_1``  2      A, B             AND term, inverter              14.52
``sg13g2_nor2_1``   2                       OR term, inverter               14.52
``sg13g2_a21oi_1``  1      A1, A2           AND-OR term                     9.07
``sg13g2_xor2_1``   1                       hash and compare bits           14.52
``sg13g2_mux2_1``   1                       select                          18.14
``sg13g2_buf_2``    1                       buffer, delay                   9.07
``sg13g2_dfrbp_1``  1                       register with reset             52.62
``sg13g2_tielo``    2                       ties of the inputs above        14.52
``sg13g2_tiehi``    1                       ties of the inputs above        7.26
Group               14                                                      165.11
==================  =====  ===============  ==============================  ===========

The XOR is included because the hash and compare logic cannot be rebuilt
from the two NAND gates of a group. The flop is ``sg13g2_dfrbp_1``, which
is the kit's resettable flop that mapping and repair may use
(``sg13g2_dfrbp_2`` is excluded from mapping and repair). A group is two
rows high and 22.08 um wide.

Every input is tied through a tie cell of its own group, and no tie cell
drives more than 8 inputs, the default fanout limit of the cell library. The NAND
inputs and the AND inputs of the AND-OR gate are tied high and every other
input is tied low, so each gate passes a single input that an ECO takes over
as an inverter or a buffer, with no second tie to move. The flop's D and
clock are tied low, and so is RESET_B. The flop is held in reset, so its
output is 0 from every power-up of its domain, and the four-state netlist
simulations never see an unknown state in it. A register that an ECO uses
must follow its domain's reset anyway, so the RESET_B connection is rewired
in the same change. All outputs are left open.

10.4.1 Placement and count
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every logic cell must lie within 150 um of a spare group of its own domain
(centre to centre), so that a rewired net stays short enough for the
repairs of the ECO. The groups are placed on a grid of at most 210 um pitch
through each of the three parts of the floorplan, so that in open rows no
cell is farther than half the grid's diagonal from a group. The grid of each
part is given in the following table.

===============  =======  ======  =============  ==================  ===========
Part             Supply   Grid    Spacing (um)   Half diagonal (um)  Grid groups
===============  =======  ======  =============  ==================  ===========
west column      VDD      1 x 6   79.7 x 207.4   111                 6
south band       VDD      11 x 2  208.1 x 141.4  126                 20
switched region  VDD_PBB  11 x 6  200.9 x 207.4  144                 42
Total                                                                68
===============  =======  ======  =============  ==================  ===========

A group never lies on a macro, in a macro's 5 um halo, in the soft blockages
of the vertical channels and the south row's passages, or in the six-site
gap at the region's west edge, and every row of a group lies in one row
segment of its own domain. A grid point whose nearest legal spot lies more
than a quarter pitch away is dropped, which removes the two points on the
flood-list macro and 24 points on the switched macros. Further groups are
then added one at a time beside the point that is farthest from a group of
its domain, until every point is within the reach. The points are the
placed logic cells and every row of the domain at 21 um steps, because the
repairs after placement add buffers where no logic stood, in the soft
blockages too. Row points that no legal spot can reach are passed over,
such as those at the top of the north row's channel, which ends at the
north edge between two macros. The added groups stand around the result
macros of ways 0 and 1, along the customer south row and at the mouths of
the channels, and their number follows from the placement.

A group takes 165.11 um2, so the spares take that area times the number of
groups. The count of the present layout and its share of the cell area are
given in the README.

10.4.2 Names, supplies and fixing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cells of a group are named after it with a number: 0 to 10 for the
cells of the table in its order, 11 and 12 for the low ties and 13 for the
high tie. Always-on cells are named ``spare_<group>_<n>`` and switched cells
``u_pbb.spare_<group>_<n>``, where the group is ``west``, ``south`` or
``region`` with its number (``spare_west0_3``, ``u_pbb.spare_region17_10``).
The tie nets are ``<group>_low0``, ``<group>_low1`` and ``<group>_high0``. A
later check can therefore list every spare by the patterns ``spare_*`` and
``u_pbb.spare_*``. The ``u_pbb`` prefix places a cell in the switched
domain, so switched spares are members of ``pbb_group`` and take VDD_PBB,
and the always-on spares take VDD. The tables of the integration notes give
every group with its supply, place and centre.

The groups are placed after the repairs of the placement stage and fixed
(FIRM) before its last legalization, which moves the logic aside. The cells
and their tie nets are marked dont_touch, so the repairs of the clock tree,
global route, routed repair and antenna stages neither move, resize nor
remove them. The spare flops are not clock sinks, because their clock pins
are tied, so the clock tree builder never reconnects them. The timer lists
a tied clock pin as unclocked, and the flow's constraint check leaves out
pins that a tie cell drives. The spare flops are not scan flops and stay
outside the scan chains. An ECO that uses a spare must first clear
dont_touch on the cell and on its tie net, because the database refuses to
reconnect either.

10.4.3 Checks
~~~~~~~~~~~~~

The checks of the spare cells are given in the following table.

====================================  ==============================================================
Target                                Holds
====================================  ==============================================================
``make check-floorplan``              groups in the west column, south band and switched region;
                                      names by domain and part; cells in their own domain's rows,
                                      FIRM or LOCKED and dont_touch; the whole mix in each group;
                                      every input on a tie of its group, at most 8 loads a tie;
                                      open outputs; every logic cell within 150 um of a group
``make check-floorplan-spares-bad``   must fail on the placed database with the west column's
                                      groups removed and one switched spare unfixed and moved
                                      below the region
``make upf-check``                    switched spares on VDD_PBB, always-on spares on VDD, both
                                      domains holding spares
``make upf-check-spares-bad``         must fail with one switched spare's power pin on VDD
``make scan-shift``                   the chain trace counts the spare flops apart from the one
                                      register excluded from the chains
====================================  ==============================================================

10.5 Decoupling
---------------

The rows are filled with the kit's decoupling cells ahead of its fillers, so
that the SRAM reads and the clock tree draw their charge from capacitance
beside them and not only through the grid. A decap is a pair of MOS
capacitors 1 um long between the cell's VDD and VSS pins. Liberty marks these
cells as decaps but gives them no capacitance, so it is measured with the
kit's ngspice models at the typical corner (1.2 V, 25 C) from the reactive
supply current at 125 MHz (``make decap-capacitance``). The cells are given
in the following table.

==============  =====  ========  ==============  ==========
Cell            Sites  Area um2  Capacitance fF  Leakage nW
==============  =====  ========  ==============  ==========
sg13g2_decap_8  7      12.70     35.47           0.80
sg13g2_decap_4  4      7.26      17.92           0.40
==============  =====  ========  ==============  ==========

The leakage is the simulated supply current at 1.2 V, and Liberty's 791 pW
for sg13g2_decap_8 agrees with it within 2%. The capacitance is that of the
cell's schematic, without its wiring, and that of sg13g2_decap_8 stays within
0.01% from 1 MHz to 10 GHz.

The fill pass offers the placer sg13g2_decap_8, sg13g2_decap_4, sg13g2_fill_2
and sg13g2_fill_1, and the placer takes the widest master that fits first.
Every gap of four sites or more therefore holds at least one decap, and the
fillers take at most three sites of any gap. sg13g2_fill_8 and sg13g2_fill_4
are not used, because they would take the gaps ahead of the decaps. The space
beside the clock buffers and the macros' supply pins is filled by the same
rule as every other gap, so no gap has priority. Decaps in the switched region
are named into ``u_pbb`` and are on VDD_PBB, and the others are on VDD. The
first detailed route sees fillers only, since with a decap in every gap every
iteration of the router takes longer (run record "Outline and closure runs",
section 13.8). The decaps and fillers then take the gaps, and the router mends
any marker that they make before the stage ends. Each refill after the routed
repair and the diode rounds places the decaps before its route. The netlist
with supplies, which LVS compares, contains every decap, and the netlist for
simulation leaves them out.

The kit's Metal1 rules hold with a decap beside any kit cell. Every cell
of the library set against each side of both decaps meets M1.b (0.18 um).
The kit's KLayout tables for Metal1, Activ, GatPoly, Cont, NWell, pSD and
latch-up find no marker on a global-route database after the fill (run
record "Outline and closure runs", section 13.4), and the Metal1 table
finds none on a routed database whose fillers the fill pass has replaced
without a new route, which is the state that a refill leaves for its
router.

``make decap-report`` prints the decoupling of the final database, or of
any other given as DECAP_DB, for each supply: the number of each decap
cell, the decap area, the free area (the row area less the logic cells),
the share of the free area that the decaps take, and the capacitance. It
fails when a decap is not on the supply of its rows, or when a gap of four
sites or more holds fillers only, as it does on a database whose
sg13g2_decap_4 cells are turned into sg13g2_fill_4 (``make
decap-report-bad``). The figures of the present layout are given in the
README.

The decaps take about 96% of the free area and give about 2.9 nF on
VDD_PBB (run record "Outline and closure runs", sections 13.4 and 13.9),
which holds 35 pC at a droop of 12 mV (1% of 1.2 V), against the 480 pC
that the peak estimate of 60 mA draws in one 8 ns cycle. The decaps on
VDD stay powered in standby and leak about 27 uW at the typical corner and
100 uW at the fast corner (Liberty, 1.32 V, -40 C).

10.6 Antennas
-------------

The kit's rule limits the cumulative ratio of metal area to gate area to 200
on Metal2 to Metal5. A gate whose piece of the net, at the layer being
etched, holds a diode (``sg13g2_antennanp``, 2.0 um2 of diffusion) may carry
a ratio of about 40,000, so one diode joined to the gate below its long run
always mends it. Each diode loads its net with 1.1 fF and counts as one load
against Liberty's fanout limit of 8. Diodes are placed at four points of the
flow, and every one is named into its gate's domain when it is made, so that
no name changes after the router has read the design.

Macro inputs. Before the global-route rounds, every macro input whose driver
lies more than 100 um away gets a diode outside the macro's halo at the pin.
200 um of Metal2 on a 0.2 um2 SRAM input is the rule's ratio of 200.

Global route. After the first repair on the global routes, the design is
checked on its global routes in up to two rounds. A gate gets a diode when its
cumulative ratio on any metal layer comes within 30% of the required ratio, or
when it would break the rule if the diodes that join its net above the gate's
first layer were left out. The second condition covers the detailed router's
own choice of layer: it may move a long run from Metal5 to Metal4, away from a
diode that joined the run on Metal5. Clock nets get no diode at this point, so
that the tree keeps its arrivals. Each diode is placed on its gate and
legalized, and a full global route follows each round. Because every full
global route reshapes some nets, each round finds new nets over the ratio. The
last timing repair of the stage runs after the rounds, on routes that include
the diodes, and one more round then covers the nets that the repair changed.
No repair follows that round, so it gives diodes only to gates over the rule,
without the margin. With the margin its diodes cost about 0.5 ns of setup
there, and without it the round leaves no more nets over the ratio on the
final global routes (run record "Outline and closure runs", section 13.7).

Detailed route. The installed detailed router has no antenna option, so it
routes to the diodes as they are placed.

Routed rounds. The rounds on the routed database run one openroad session
each, after the routed repair and again after the last repair. On every net
over the ratio, each gate within 30% of its ratio gets a diode. A gate over
the ratio that already has a diode within 15 um is on a piece that the
router did not join to that diode, because it joined the diode through a via
stack above the violated layer. Its next diode is centred on the longest
segment of that piece on the violated layer, found by following the net's
wires on that layer and below from the gate's pin, and the net keeps its
wires, so the router joins the diode to that segment. A net that was over
the ratio in the round before and has no such piece (a macro pin) has its
wires removed and is routed whole. Every gate of such a net gets a diode in
the same round, because the new route can put any of them on a long piece.
Diodes other than those of gates over the ratio are added only while the
driver stays within its fanout limit. Up to three rounds run, and two are
expected.

11 Test
=======

The design is fully scanned with 16 chains, each within one supply domain and
one clock, so the always-on chains can be tested with the rail off. The
``pwr_pbb_en`` register is the only functional flip-flop outside the
chains, and the spare flip-flops of section 10.4 stay outside them too. In test mode
the internal resets follow ``rst_n`` (clk and switched domains) and
``presetn`` (pclk domain) directly, so that the tester controls them.

12 Timing
=========

Timing is signed off in four modes at the slow corner (1.08 V, 125 C) and the
fast corner (1.32 V, -40 C), with extracted parasitics and 5% of derate early
and late on cells and nets. The modes are given in the following table.

=========  ===========================================  ====================
Mode       Case analysis                                Clocks (ns)
=========  ===========================================  ====================
func_on    test_mode 0, scan_en 0                        clk 8, pclk 20
func_off   as func_on, and the data and status clamp      clk 8, pclk 20
           enables held at 1
shift      test_mode 1, scan_en 1                         clk 50, pclk 50
bist       as func_on, and the BIST select held at 1      clk 8, pclk 20
=========  ===========================================  ====================

In func_off the switched clock is left running, so that no register becomes
unclocked, and the clamps alone cut the switched logic from the always-on
logic. The budgets at the ports count from the mean clock arrival at the
registers and are given in the following table. Every port is driven by an
``sg13g2_buf_2`` and loaded with 10 fF, the result ports with 25 fF.

=======================================  =====  ==========  ===========
Ports                                    Clock  Input (ns)  Output (ns)
=======================================  =====  ==========  ===========
desc_valid, desc_data                    clk    3.6
desc_ready                               clk                3.6
res_valid, res_data                      clk                4.0
paddr, psel, penable, pwrite, pwdata     pclk   8.0
prdata, pready, pslverr, pwr_pbb_en      pclk               8.0
=======================================  =====  ==========  ===========

The setup uncertainty is 0.24 ns on ``clk`` and 0.6 ns on ``pclk``, and the
hold uncertainty 0.05 ns. Every net's transition is limited to 1.0 ns in every
mode, one eighth of the clk period, in place of the Liberty default of
2.507 ns, which a data net that the repair never buffers can come close to
(2.494 ns on release 1.0's layout, run record "Outline and closure runs",
section 13.2). The limit is set on the design, so it covers the clock
nets as well, whose slews lie far below it (the sign-off holds the clock
pins to 150 ps at the typical corner).
Placement, the repair after the tree and the routed repair fix it at both
corners. Every crossing between ``clk`` and ``pclk``, and the
asynchronous inputs ``pwr_pbb_good``, ``rst_n`` and ``presetn``, is bounded by
a maximum delay of 8 ns without a hold check.

The two rails come from different regulators and can sit at opposite ends of
their tolerance. Paths between the domains are therefore also timed with the
switched cells at 1.08 V and the always-on cells at 1.35 V (both slow silicon
at 125 C), and with the opposite pair, for setup and hold. These paths are
repaired to the worse result. The ports belong to the always-on domain, and
the chip's clock at the block's edge does not move when either rail does. In
these pairings every port budget therefore counts from a fixed time, the
arrival at nominal rails of the register that the constraints take as the
reference (late for a launch, early for a capture), and not from that
register's arrival at its moved rail. In func_on no switched register
reaches an output, so the only port paths of the pairings are the inputs
into the switched domain.
