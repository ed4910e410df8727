.. ===========================================================================
.. interface.rst -- Brolga-PLE ports, packing and registers
.. ===========================================================================

==============================
Brolga-PLE interface datasheet
==============================

1 Ports
=======

Brolga-PLE has two clock domains. The descriptor and result ports belong to
``clk`` (125 MHz) and the APB and power control ports to ``pclk`` (50 MHz),
which is asynchronous to ``clk``. The ports are listed in the following table.

================  ===  =====  =====  ===========  =========================================
Port              Dir  Width  Side   Clock        Description
================  ===  =====  =====  ===========  =========================================
clk               in   1      west                byte clock, 125 MHz
rst_n             in   1      west   async        clk-domain reset, active low
desc_valid        in   1      west   clk          descriptor valid
desc_ready        out  1      west   clk          descriptor ready, driven by a register
desc_data         in   190    west   clk          descriptor (section 2)
res_valid         out  1      west   clk          result valid, one cycle per result
res_data          out  80     west   clk          result (section 3)
pclk              in   1      south               APB clock, 50 MHz
presetn           in   1      south  async        pclk-domain reset, active low
paddr             in   12     south  pclk         APB byte address
psel              in   1      south  pclk         APB select
penable           in   1      south  pclk         APB enable
pwrite            in   1      south  pclk         APB write
pwdata            in   32     south  pclk         APB write data
prdata            out  32     south  pclk         APB read data
pready            out  1      south  pclk         APB ready
pslverr           out  1      south  pclk         APB error
pwr_pbb_en        out  1      south  pclk         enable to the VDD_PBB regulator
pwr_pbb_good      in   1      south  async        rail-good from the regulator
test_mode         in   1      south  static       scan test mode
scan_en           in   1      south  static       scan shift enable
scan_in           in   16     south  clk or pclk  scan chain inputs
scan_out          out  16     south  clk or pclk  scan chain outputs
================  ===  =====  =====  ===========  =========================================

In functional operation ``test_mode`` and ``scan_en`` are 0. The scan ports
are declared in the RTL with ``scan_out`` tied to 0, and the chains are
stitched during implementation.

2 Descriptor
============

A descriptor is transferred at a rising edge of ``clk`` at which both
``desc_valid`` and ``desc_ready`` are 1. That edge is the acceptance edge E0.
``desc_ready`` is 1 at most in every second cycle, because the customer-table
searches for the destination and the source alternate on the same SRAMs. A
source that holds ``desc_valid`` at 1 therefore transfers one descriptor every
two cycles. The fields of ``desc_data`` are packed as follows.

============  =======  ===================================================
Field         Bits     Description
============  =======  ===================================================
direction     0        0 encapsulate, 1 decapsulate
port          4:1      ingress port, 0 to 11 customer, 12 and 13 uplinks
service       13:5     service index, 0 to 511
isid          37:14    I-SID
customer_da   85:38    customer destination MAC
customer_sa   133:86   customer source MAC
backbone_sa   181:134  backbone source MAC, read on decapsulation only
tag           189:182  returned unchanged in the result
============  =======  ===================================================

A MAC address is a 48-bit number whose first octet on the wire is in bits
47:40, so 01-1E-83-00-00-2A is ``48'h011E8300002A``. An encapsulated
descriptor must carry a customer port (0 to 11) and a decapsulated one an
uplink (12 or 13). The uplink stored in the backbone table is bit 0 of the
port field, so 0 stands for port 12 and 1 for port 13.

3 Result
========

Every accepted descriptor gives exactly one result, in order. Its result is
driven after the eighth rising edge after E0, so ``res_valid`` is 1 in the
cycle between edges E8 and E9 and is sampled at E9. This latency does not
depend on the rail state, on learning, on aging or on APB activity. There is
no back-pressure on results. The fields of ``res_data`` are packed as follows,
and every field that the action does not use is 0.

===============  =====  ===========================================================
Field            Bits   Description
===============  =====  ===========================================================
tag              7:0    the descriptor's tag
action           9:8    0 filter, 1 local unicast, 2 backbone unicast, 3 flood
egress_port      13:10  unicast actions: local port 0 to 11, or uplink 12 or 13
flood_bitmap     27:14  flood action: bit N set sends the frame to port N
backbone_da      75:28  backbone unicast: peer MAC; encapsulation flood: group MAC
da_hit           76     the destination was found and its result was used
sa_hit           77     the customer source was found with its present result
learn_queued     78     a learn request of this descriptor entered a learn queue
learn_dropped    79     a learn request of this descriptor found its queue full
===============  =====  ===========================================================

3.1 Forwarding decision
-----------------------

The destination search looks up the key (customer_da, service) in the
customer table. The action is then chosen as the following table gives.

=============  ============================================  ===================
Direction      Search outcome                                Action
=============  ============================================  ===================
encapsulate    hit, local port P, P different from ingress   local unicast to P
encapsulate    hit, local port P equal to the ingress port   filter
encapsulate    hit, remote, peer valid                       backbone unicast
encapsulate    miss, or remote with the peer not valid       flood
decapsulate    hit, local port P                             local unicast to P
decapsulate    hit, remote                                   filter
decapsulate    miss                                          flood
=============  ============================================  ===================

For a remote result the backbone entry at the stored peer location is read.
The peer is valid when that entry is valid and its generation equals the
generation stored with the customer entry. A backbone unicast then carries the
entry's MAC as ``backbone_da`` and its uplink (12 or 13) as ``egress_port``.
When the peer is not valid the result is a flood and ``da_hit`` is 0.

The flood bitmap is taken from the flood list entry of the service. On
encapsulation it is bits 13:0 of the entry with the ingress port's bit
cleared, and ``backbone_da`` is the group address ``{24'h011E83, isid}``. On
decapsulation it is bits 11:0 of the entry, the uplink bits are 0 and
``backbone_da`` is 0.

While the switched domain is not running and cleared (rail off, powering up or
down, switched reset, table clear), the search outcome is a miss, so
``da_hit``, ``sa_hit``, ``learn_queued`` and ``learn_dropped`` are 0 and the
action is a flood with the flood list. The flood list itself is always on.

3.2 Source search and learning flags
------------------------------------

The source search looks up (customer_sa, service) in the customer table, and on
decapsulation the backbone table is also searched for backbone_sa. ``sa_hit``
is 1 when the customer entry exists, and either it is static or its result
equals the one that the descriptor would learn (the ingress port on
encapsulation, the peer location and generation of backbone_sa on
decapsulation). ``learn_queued`` and ``learn_dropped`` report the requests that
this descriptor made to the two learn queues (specification section 5). A
request that is dropped as a duplicate sets neither flag. Both flags are 0
when learning is disabled. A filtered result has ``da_hit`` 1 and
``egress_port`` 0.

4 Registers
===========

The APB slave follows AMBA APB with ``pready`` and ``pslverr``. Addresses are
byte addresses of 32-bit registers, and bits 1:0 of ``paddr`` are ignored.
Registers without wait states complete in the access phase. An access whose
setup phase ends at the first ``pclk`` edge at which ``presetn`` is high takes
two more wait states, and one whose setup phase ends at the second such edge
takes one more, because the slave leaves reset through a two-stage
synchronizer. Table, flood-list and counter-snapshot accesses insert wait
states until the clk side has finished, and each of them ends within 64
``pclk`` cycles of the access phase, with ``pslverr`` if it could not be
served. An access to an address that the map does not list ends with
``pslverr``. Writes to read-only registers are ignored without an error. The
register map is given in the following table.

=======  ==============  ====  =============================================
Offset   Name            Type  Description
=======  ==============  ====  =============================================
0x000    ID              RO    ``32'h504C_4531``
0x004    CTRL            RW    lookup, learning and aging enables
0x008    AGE_INTERVAL    RW    clk cycles between two aging steps
0x00C    TBL_WAIT_LIMIT  RW    slot pairs a table access may wait
0x010    STATUS          RO    block status
0x020    PWR_CTRL        RW    power request
0x024    PWR_STATUS      RO    sequencer state
0x028    PWR_FAULT       W1C   sequencer faults
0x02C    PWR_TIMEOUT     RW    pclk cycles allowed for each rail-good wait
0x040    TBL_CMD         RW    table access command; a write starts it
0x044    TBL_DATA0       RW    entry bits 31:0
0x048    TBL_DATA1       RW    entry bits 63:32
0x04C    TBL_DATA2       RW    customer result word, bits 15:0
0x07C    CNT_SNAPSHOT    WO    a write copies every counter to its register
0x080    CNT_DESC        RO    descriptors accepted
0x084    CNT_DA_HIT      RO    results with da_hit
0x088    CNT_FLOOD       RO    results with the flood action
0x08C    CNT_SA_HIT      RO    results with sa_hit
0x090    CNT_LEARNED     RO    learn requests written to a table
0x094    CNT_DROPPED     RO    learn requests dropped (queue full, unresolved peer)
0x098    CNT_DUPLICATE   RO    learn requests dropped as duplicates
0x09C    CNT_TABLE_FULL  RO    customer learns dropped at a full index
0x0A0    CNT_AGED        RO    entries removed by aging, both tables
0x0A4    CNT_EVICTED     RO    backbone entries evicted by a new peer
0x0C0    BIST_CTRL       RW    BIST start
0x0C4    BIST_STATUS     RO    BIST busy and done
0x0C8    BIST_FAIL       RO    failing macros
0x0CC    BIST_TESTED     RO    macros tested by the last BIST run
0x800    FLOOD_LIST      RW    flood list, entry S at 0x800 + 4 S
=======  ==============  ====  =============================================

Every register is reset by ``presetn`` alone, except that the counters, their
snapshot registers and the BIST status registers (BIST_STATUS, BIST_FAIL,
BIST_TESTED) belong to the clk domain and are reset by ``rst_n``. While
``rst_n`` holds the clk side, reads of the counters, BIST_FAIL and BIST_TESTED
and a BIST start end with ``pslverr``. A read of these registers whose setup
phase ends at one of the first three ``pclk`` edges after ``rst_n`` falls can
instead return the value that the register held before the reset. Bits that a
register's table or description does not list read as 0 and ignore writes. The
fields of each register are given in the following tables, with reset values.

CTRL (0x004):

====  ==============  =====  ================================================
Bit   Name            Reset  Description
====  ==============  =====  ================================================
0     lookup_enable   1      descriptors are accepted; cleared by BIST start
1     learn_enable    1      searches make learn requests
2     aging_enable    0      the aging sweep runs
====  ==============  =====  ================================================

AGE_INTERVAL (0x008), bits 23:0, reset ``24'h001000``: the number of clk
cycles between two aging steps of the customer table. The backbone table steps
at twice this interval, so both tables are swept in 512 intervals. A value of 0
reads back as 0 and is used as 1. CTRL, AGE_INTERVAL and TBL_WAIT_LIMIT are
copied to the clk side after every write and again after every ``rst_n``.

TBL_WAIT_LIMIT (0x00C), bits 7:0, reset 16: the number of slot pairs that a
table access may wait for a free SRAM slot before ``desc_ready`` is held low
for one slot pair.

STATUS (0x010):

====  ==============  ===========================================================
Bit   Name            Description
====  ==============  ===========================================================
0     desc_open       ``desc_ready`` is allowed by reset, BIST and CTRL, 0 while the
                      flood list is being cleared
1     pbb_ready       switched domain running, cleared and unclamped
2     flood_clearing  the flood list is being cleared
3     bist_busy       a BIST run is in progress
====  ==============  ===========================================================

PWR_CTRL (0x020), bit 0 ``power_on``, reset 0: 1 requests the switched domain
on, 0 requests it off. A fault clears it.

PWR_STATUS (0x024):

=====  ============  =============================================================
Bits   Name          Description
=====  ============  =============================================================
2:0    state         0 OFF, 1 WAIT_LOW, 2 WAIT_GOOD, 3 STARTING, 4 ON, 5 STOPPING
4      rail_good     ``pwr_pbb_good`` after its synchronizer
5      rail_enable   ``pwr_pbb_en``
6      pbb_ready     as STATUS bit 1
=====  ============  =============================================================

PWR_FAULT (0x028), write 1 to clear:

====  ==============  ========================================================
Bit   Name            Set when
====  ==============  ========================================================
0     rail_lost       ``pwr_pbb_good`` fell in STARTING or ON
1     good_timeout    ``pwr_pbb_good`` did not rise within PWR_TIMEOUT
2     low_timeout     ``pwr_pbb_good`` did not fall within PWR_TIMEOUT
====  ==============  ========================================================

PWR_TIMEOUT (0x02C), bits 23:0, reset 50,000 (1 ms at 50 MHz). A wait that
has lasted PWR_TIMEOUT cycles ends with its fault in the next cycle, and a
value lowered during a wait takes effect at once.

TBL_CMD (0x040), reset 0:

=====  =======  =============================================================
Bits   Name     Description
=====  =======  =============================================================
8:0    index    customer index 0 to 511, or backbone index 0 to 255
10:9   way      customer way 0 to 3, or backbone way 0 and 1
12     table    0 customer, 1 backbone
13     write    1 writes TBL_DATA to the entry, 0 reads it into TBL_DATA
=====  =======  =============================================================

The write of TBL_CMD completes when the table engine has carried out the
access. A read fills TBL_DATA0 to TBL_DATA2 (each reset 0, and TBL_DATA2 is 0
for the backbone table). The access ends with ``pslverr``, and changes
nothing, when the switched domain is not ready, when a backbone access names
way 2 or 3, a backbone index above 255, or when it is not served within 64
``pclk`` cycles. On a backbone write the generation and used bits of the
written word are ignored and kept by the hardware (specification section 5.4):
used becomes 1 when the written word is valid, and the generation is
incremented when the word was used and the written MAC differs from the stored
one. A delete that keeps the MAC therefore keeps the generation, and bits
63:57 are written as given. A customer write stores both words exactly as
given. An access that is refused at once (switched domain not ready, bad
backbone way or index) leaves TBL_CMD unchanged. An access that times out ends
with ``pslverr`` but its request stays with the clk side, so it can still be
carried out later. A read that is carried out after its time-out leaves
TBL_DATA unchanged. Writes of TBL_CMD and TBL_DATA wait until such a request
has finished. A time out needs a TBL_WAIT_LIMIT far above its reset value.

CNT_SNAPSHOT (0x07C): a write of any value copies all ten counters into
CNT_DESC to CNT_EVICTED in one clk cycle. The write completes when the copy is
made, so a following read sees the counts of one instant. CNT_SNAPSHOT reads
as 0. The counters and their registers are 32 bits wide, reset 0, and wrap.
CNT_DESC, CNT_DA_HIT, CNT_FLOOD and CNT_SA_HIT count results as they leave the
result register, so a descriptor is counted 10 cycles after its acceptance,
and every event reaches its counter two cycles after it happens.

BIST_CTRL (0x0C0), bit 0 ``start``: writing 1 starts a BIST run unless one is
in progress. The bit reads as 0.

BIST_STATUS (0x0C4): bit 0 ``busy``, bit 1 ``done``. ``busy`` reads 1 from the
write that starts a run, while the start is still crossing to the clk side,
until the run ends, and ``done`` reads 1 from the end of the run until the
next start. The register therefore reads ``busy`` 1 until it reads ``done`` 1,
and never both. ``presetn`` does not stop a run. When a run ends, the flood
list is cleared (STATUS.flood_clearing) and, with the switched domain on, the
tables (STATUS.pbb_ready). Software reloads the flood list once flood_clearing
is 0.

BIST_FAIL (0x0C8) and BIST_TESTED (0x0CC), bits 10:0, reset 0, one bit per
macro in the following order: 0 to 3 customer key ways 0 to 3, 4 to 7
customer result ways 0 to 3, 8 and 9 backbone ways 0 and 1, 10 flood list.
Both are written at the end of a run and hold the previous run's values until
then. A read of either ends with ``pslverr`` in the last cycles of a run, in
which the results are written (specification section 9), and returns the new
values once BIST_STATUS reads ``done`` 1. A fail bit is set only for a tested
macro.

FLOOD_LIST (0x800 to 0xFFC): entry S holds the port bitmap of service S in
bits 13:0. Bits 31:14 are stored and read back but not used. An access waits
for a clk cycle in which descriptors do not read the list, and ends with
``pslverr`` while ``rst_n`` or the flood-list clear holds the list, or during
BIST.

5 Table entry formats
=====================

The customer table holds four ways of 512 entries. An entry is a 64-bit key
word in a 512x64 macro and a 16-bit result word in a 512x16 macro of the same
way, at the same index. The fields are given in the following table.

==========  ========  ========================================================
Word        Bits      Field
==========  ========  ========================================================
key         47:0      customer MAC
key         56:48     service
key         57        valid
key         58        static, never aged, moved or refreshed by learning
key         60:59     age, 0 to 3
key         63:61     0
result      0         remote, 1 for a peer, 0 for a local port
result      4:1       local port (remote = 0)
result      9:1       peer location {way, index} (remote = 1)
result      12:10     peer generation (remote = 1)
result      15:13     0
==========  ========  ========================================================

The backbone table holds two ways of 256 entries, one 64-bit word each. The
location {way, index} of an entry is the peer index. The fields are given in
the following table.

======  ===================================================================
Bits    Field
======  ===================================================================
47:0    backbone MAC
48      uplink, 0 for port 12 and 1 for port 13
49      valid
50      static
52:51   age, 0 to 3
55:53   generation
56      used, set when a MAC is first written after the clear
63:57   0
======  ===================================================================

6 Hash
======

Both tables are indexed by CRC-16 with the polynomial
x^16 + x^12 + x^5 + 1 (``16'h1021``), an initial value of 0, no reflection
and no final inversion. The key is shifted in from its most significant bit.
The customer key is the 57-bit value ``{service, mac}`` and its index is bits
8:0 of the CRC. The backbone key is the 48-bit MAC and its index is bits 7:0 of
the CRC. The following values can be used to check an implementation.

=====================================  ============  =====
Key                                    CRC           Index
=====================================  ============  =====
service 5, MAC 02-00-00-00-00-01       ``16'hE2C6``  198
service 511, MAC FF-FF-FF-FF-FF-FF     ``16'h757D``  381
backbone MAC 00-1B-21-00-0A-0B         ``16'hF7FF``  255
=====================================  ============  =====

7 Requests that meet
====================

Requests can meet on one address or resource. The outcome is then as the
following table gives.

=========================================  ===================================================
Requests                                   Outcome
=========================================  ===================================================
APB table write and a learn on one index   executed one after the other, APB first if both
                                           wait for a slot; a learn after the APB write
                                           re-reads the index, and an APB write replaces
                                           whatever its way holds; a learn does not
                                           overwrite a static entry
APB table write and aging on one index     one after the other, order free; aging skips a
                                           static entry
learn and aging on one index               one after the other, order free; a refresh
                                           written after an aging step leaves age 0
table clear and any other access           the clear runs alone; queued learns are discarded
                                           and APB table accesses end with ``pslverr``
learn against a search in flight           the search reads the table as it was at its read
                                           edge; a stale result can cause at most one
                                           redundant learn request, which the engine's re-read
                                           turns into a refresh or nothing
two learns of one key                      the second is dropped as a duplicate while the
                                           first is queued or executing
flood-list APB write against a lookup      the write uses a cycle in which lookups do not
                                           read the list; a lookup whose read edge comes
                                           before the write edge sees the old entry
BIST against traffic                       BIST start closes ``desc_ready``, lets the
                                           pipeline drain and the engines stop, and only
                                           then switches the macros; results of descriptors
                                           accepted before the start are delivered normally;
                                           a table access that meets a BIST start is served
                                           or ends with ``pslverr``, order free; the run
                                           clears the tables afterwards
power-down against an APB table access     the access ends with ``pslverr`` if the switched
                                           domain is not ready when it is served
power-down request during power-up         the sequencer finishes the step that it is in
                                           and then powers down
rst_n or presetn against a transfer        an APB access that meets ``rst_n`` ends with
between clocks                             ``pslverr``, except the reads of held clk-side
                                           data that section 4 names; one that meets
                                           ``presetn`` is abandoned with the bus, and a
                                           table or flood-list write that it started is
                                           carried out or not and changes no other entry
=========================================  ===================================================
