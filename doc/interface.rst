==========================================
Sivash-DCB interface specification
==========================================

Sivash-DCB connects the accelerator's AXI4 DMA master to one x8 CXL.cache
link layer. Every port, register and ordering rule that can be seen from
outside the block is given here, with the outcome wherever two requests can
meet on one address or resource. Widths and counts come from the package
``dcb_pkg``. All times are in cycles of the clock named in each section.

This edition describes release 1.4, which is release 1.3 with ECO 4.
Release 1.1 is release 1.0 with ECO 1, which adds the combined GO_WritePull
response on the H2D response channel and drops every response that names an
entry whose request has not left the pins. Release 1.0 differs from release
1.1 only as section 2.6 gives. Release 1.2 is release 1.1 in the 1200 MHz
grade, which runs ``clk_core`` at 1.2 GHz and ``clk_fab`` at 600 MHz in
place of the frequencies of section 1, and release 1.3 is release 1.2 with
spare cells. Every figure counted in cycles holds in both grades, and times
in ns are given at the frequencies of section 1. All releases have the same
ports and registers, and ``ID`` reads the same in each. Releases 1.0 to 1.3
differ from release 1.4 in the rules below.

- Two RdCurr of one line can be outstanding at the host together, and a
  woken blocked read leaves by its place rather than by its age
  (section 6).
- The byte-enable store holds 64 partial lines (section 6).
- The walk takes the page registers as they stand when the start reaches
  the core, so a page write shortly after ``WALK_CMD`` can move the walk
  (section 4).
- DONE is held on the pclk side alone. A W1C of DONE comes back after an
  APB reset, and at a walk's end ``STATUS`` reads neither BUSY nor DONE for
  one ``pclk`` cycle (sections 4 and 5).
- An APB reset just after a start can lose the start, or show DONE while
  the walk runs (section 7).

1 Clocks and resets
===================

The block has three clocks and one asynchronous, active-low reset for each.

.. table:: Clock and reset ports

   ==============  =====  ===========================================================
   Port            Dir    Description
   ==============  =====  ===========================================================
   ``clk_core``    in     1125 MHz. Link channels, tracker, buffers.
   ``clk_fab``     in     562.5 MHz, rising edges within 25 ps of every second
                          ``clk_core`` rising edge. AXI4 slave.
   ``pclk``        in     100 MHz, asynchronous to both. APB slave.
   ``rst_core_n``  in     Core reset. The link layer is reset by the same signal.
   ``rst_fab_n``   in     Fabric reset.
   ``rst_apb_n``   in     APB reset.
   ==============  =====  ===========================================================

Each reset is sampled by three flip-flops in its own clock. It asserts
inside the block within three cycles of that clock and stays asserted for
three cycles after the pin rises. The fabric side is also held in reset
while the core reset is asserted. The minimum lengths and the effect of each
reset alone are given in section 7.

2 Link channels
===============

2.1 Signalling
--------------

The six link channels run on ``clk_core``. Every output is driven by a
flip-flop and every input is captured by a flip-flop at the pin. A message
is one cycle with its ``valid`` high. There is no ready signal. The sender
of each channel keeps a credit counter, which is zero after reset, rises by
one for every cycle in which its ``credit`` input is high, and falls by one
for every message sent. No message is sent with a zero count.

The bridge returns the credits of the three H2D channels and the link
layer returns those of the three D2H channels. The bridge accepts up to 63
credits on each D2H channel.

.. table:: Credits advertised by the bridge

   ==============  =======  ========================================================
   Channel         Credits  Returned when
   ==============  =======  ========================================================
   H2D request     8        the snoop leaves the snoop queue for the CAM search
   H2D response    12       the response has been matched, one cycle after capture
   H2D data        6        the line lands in the landing buffer, while the lines
                            that the credits outside can still bring fit its four
                            lines. Otherwise the credit is held, and held credits
                            go back one per core cycle as the buffer drains.
   ==============  =======  ========================================================

After its own reset ends, each side must wait at least eight core cycles
before it sends its first credit or message, and must accept credits from
the first cycle out of reset. The release of ``rst_core_n`` inside the
bridge and inside the link layer may differ by at most four core cycles, so
no credit is sent to a side that is still in reset. The bridge sends its
initial credits as consecutive pulses once the eight cycles have passed.

The link layer's part of the H2D data credit loop, from the cycle in which
a credit pulse is at the bridge's pin to the cycle in which the data message
that uses it is at the pins, must be at most 10 core cycles. The bridge's
part, from a line at the pins to its credit pulse at the pin, is 2 core
cycles for a credit that goes back as its line lands. Every credit does so
while the lines arrive one per fabric cycle, so six credits carry one line
per fabric cycle. A held credit goes back later, and after a burst of six
lines a credit can reach the pin 7 core cycles after its line.

2.2 Ports
---------

.. table:: D2H channels (outputs of the bridge, credits are inputs)

   ======================  =====  =====  ==================================================
   Port                    Dir    Width  Description
   ======================  =====  =====  ==================================================
   ``d2h_req_valid``       out    1      request message
   ``d2h_req_opcode``      out    3      0 RdCurr, 1 RdOwnNoData, 2 ItoMWr, 3 WOWrInv,
                                         4 DirtyEvict
   ``d2h_req_addr``        out    46     line address (byte address bits 51 to 6)
   ``d2h_req_cqid``        out    12     entry or slot that the answer must name
   ``d2h_req_credit``      in     1      one request credit
   ``d2h_rsp_valid``       out    1      snoop response message
   ``d2h_rsp_opcode``      out    2      0 RspIHitI, 1 RspIHitSE, 2 RspIFwdM
   ``d2h_rsp_uqid``        out    12     UQID of the snoop
   ``d2h_rsp_credit``      in     1      one response credit
   ``d2h_data_valid``      out    1      write data message
   ``d2h_data_uqid``       out    12     UQID of the write pull
   ``d2h_data_be``         out    64     byte enables, one per byte of the line
   ``d2h_data_payload``    out    512    line data, byte 0 in bits 7 to 0
   ``d2h_data_credit``     in     1      one data credit
   ======================  =====  =====  ==================================================

.. table:: H2D channels (inputs of the bridge, credits are outputs)

   ======================  =====  =====  ==================================================
   Port                    Dir    Width  Description
   ======================  =====  =====  ==================================================
   ``h2d_req_valid``       in     1      snoop message
   ``h2d_req_opcode``      in     2      0 SnpData, 1 SnpInv, 2 SnpCur
   ``h2d_req_addr``        in     46     line address
   ``h2d_req_uqid``        in     12     tag returned in the response
   ``h2d_req_credit``      out    1      one snoop credit
   ``h2d_rsp_valid``       in     1      response message
   ``h2d_rsp_opcode``      in     2      0 GO, 1 WritePull, 2 GO_WritePull, 3 error
                                         (section 2.4)
   ``h2d_rsp_cqid``        in     12     entry that the response is for
   ``h2d_rsp_uqid``        in     12     for WritePull and GO_WritePull, the tag of the
                                         D2H data
   ``h2d_rsp_credit``      out    1      one response credit
   ``h2d_data_valid``      in     1      read data message
   ``h2d_data_cqid``       in     12     read slot that the data is for
   ``h2d_data_payload``    in     512    line data
   ``h2d_data_credit``     out    1      one data credit
   ======================  =====  =====  ==================================================

2.3 CQID
--------

A CQID names either a tracker entry or a read slot.

.. table:: CQID layout

   ===========  =============================================================
   Bits         Meaning
   ===========  =============================================================
   11 to 9      always 0
   8            1 for a read slot, 0 for a tracker entry
   7 to 0       slot number (0 to 255), or entry number (0 to TRACKER_DEPTH-1)
   ===========  =============================================================

2.4 Requests and their answers
------------------------------

Every request that the bridge sends is answered by the host as follows.
Responses to one request can arrive in any order and at any time after the
request has left the pins.

.. table:: Requests and answers

   ============  ==========================  =========================================
   Request       Issued for                  Expected answer
   ============  ==========================  =========================================
   RdCurr        each AXI read line          one H2D data message naming the slot
   RdOwnNoData   each line of a page walk    one GO naming the entry
   ItoMWr        full line write (all 64     one GO and one WritePull naming the
                 strobes set), not evicted   entry, in either order, or one
                                             GO_WritePull naming the entry
   WOWrInv       partial line write          as ItoMWr
   DirtyEvict    full or partial line with   as ItoMWr
                 ``axi_awuser[0]`` set
   ============  ==========================  =========================================

The H2D response opcodes are given below.

.. table:: H2D response opcodes

   ======  ============  ================================================================
   Opcode  Response      Meaning
   ======  ============  ================================================================
   0       GO            the request of the named entry is globally observed
   1       WritePull     the data of the named write entry is pulled, with
                         ``h2d_rsp_uqid`` as the tag of the D2H data
   2       GO_WritePull  the GO and the WritePull of the named write entry in one
                         message, with ``h2d_rsp_uqid`` as the tag of the D2H data
   3       none          error, always dropped and counted
   ======  ============  ================================================================

On a WritePull the bridge sends one D2H data message carrying the pull's
UQID, the line and its byte enables. The byte enables are all set for
ItoMWr and equal the AXI write strobes for WOWrInv and DirtyEvict. A write
retires once its GO and its WritePull have both arrived and the line has
been handed to the D2H data sender, from which it always leaves. Without
contention, the D2H data message leaves the pins at most 6 core cycles
after the cycle in which the WritePull is at the pins.

An accepted GO_WritePull does what a GO and a WritePull of the entry do
together. The bridge sends the D2H data message as for a WritePull, within
the same 6 core cycles of the GO_WritePull at the pins, and the write
retires once its line has been handed to the D2H data sender. Requests to
the same line that wait for the write are woken as after a separate GO and
WritePull.

The entry of a retired write can be allocated again at once, so its CQID
can name a new request while the data of the retired write still waits in
the bridge for a D2H data credit. A D2H data message is matched to its
write by its UQID, never by a CQID.

Every response is accepted whole or dropped whole. A dropped response
changes no entry and adds one to ``ERROR_COUNT``, a dropped GO_WritePull
included. The cases in which a response is dropped are given below.

.. table:: Dropped responses

   ============  =====================================================================
   Response      Dropped and counted when its CQID names
   ============  =====================================================================
   any opcode    a read slot, a free entry, an entry number of TRACKER_DEPTH or
                 more, or an entry whose request has not left the pins
   GO            an entry that already has its GO
   WritePull     a walk entry, or an entry that already has its WritePull
   GO_WritePull  a walk entry, or an entry that already has its GO or its WritePull
   opcode 3      any entry or slot
   ============  =====================================================================

The rule on a request that has not left the pins holds for all three
opcodes, including an entry whose request is held in the bridge for a D2H
request credit. The bridge judges a response in the core cycle after the
response is at the pins. A response is therefore dropped under this rule
when it is at the pins two or more core cycles before its request is at the
D2H request pins, and is accepted like any other when it is at the pins in
the cycle just before its request.

The host can answer some writes with GO_WritePull and others with a
separate GO and WritePull, but it never mixes the two forms on one entry.
A GO_WritePull that follows a GO or a WritePull of its entry is dropped,
and the write still waits for its missing GO or WritePull. A GO or a
WritePull that follows a GO_WritePull is dropped while the write is still in
its entry, and once the write has retired it names a free entry or a later
request under the same CQID.

H2D data is dropped and counted when its CQID names a tracker entry or a
slot with no read outstanding.

2.5 Snoops
----------

Every snoop is answered by exactly one D2H response carrying its UQID. With
a response credit available, the response leaves the pins at most 5 core
cycles after the cycle in which the snoop is at the pins. Responses leave
in the order in which their snoops arrived. All three snoop opcodes are
treated as invalidating.

A snoop is answered from the state of its line in the cycle in which it is
searched. Without a response credit, a snoop can wait in the snoop queue,
and a GO, a WritePull, a GO_WritePull or an allocation that arrives in
the meantime changes its answer. The answers are given below.

.. table:: Snoop responses

   ===============================================================  ==========  ==========================================
   State of the snooped line when it is searched                    Response    Effect
   ===============================================================  ==========  ==========================================
   a write entry has its GO and no WritePull yet                    RspIFwdM    the data still leaves on the WritePull
   in the page being walked, with its owned bit set                 RspIHitSE   the owned bit is cleared and the line
                                                                                is requested again
   in the page being walked, owned bit clear                        RspIHitI    a walk request of that line that is
                                                                                outstanding, sent or not, becomes stale
                                                                                (section 5)
   any other (no entry, write entry before GO or after WritePull)   RspIHitI    none
   ===============================================================  ==========  ==========================================

A snoop that matches both a write entry and an owned page line answers
RspIFwdM and also clears the owned bit.

The table holds for both forms of answer to a write. A write entry answered
by GO_WritePull goes from "before GO" directly to "after WritePull", and
never has its GO without its WritePull. A snoop to its line that is searched
before the GO_WritePull is applied is therefore answered RspIHitI, and one
that is searched after it finds the entry retired or retiring and is
answered RspIHitI as well.

2.6 Release 1.0
---------------

Release 1.0 differs from release 1.1 in the two cases below, and in no
other port, register or rule. The ``ID`` register reads 0x5DCB0001 in both
releases.

.. table:: Differences of release 1.0

   ======================================  ===================================  ==========================
   Case                                    Release 1.0                          Release 1.1
   ======================================  ===================================  ==========================
   ``h2d_rsp_opcode`` 2                    error, dropped and counted           GO_WritePull
   GO or WritePull naming the entry held   accepted as if the request had left  dropped and counted
   in the request head, whose request has  the pins
   not left the pins
   ======================================  ===================================  ==========================

A host of release 1.0 therefore answers every write with a separate GO and
WritePull and never sends opcode 2. In release 1.0 an entry counts as
issued from the cycle in which it is loaded into the request head, so with
the D2H request credits at zero a response that names it is accepted and
the write can retire before its request is sent. The Sivash-DCB
specification, section 13.5, gives the failing case.

3 AXI4 slave
============

3.1 Ports
---------

The AXI4 slave runs on ``clk_fab``. Every output is driven by a flip-flop.

.. table:: AXI4 ports

   ==================  =====  =====  ============================================
   Port                Dir    Width  Description
   ==================  =====  =====  ============================================
   ``axi_awvalid``     in     1
   ``axi_awready``     out    1
   ``axi_awid``        in     8
   ``axi_awaddr``      in     52     byte address
   ``axi_awlen``       in     8      beats minus one
   ``axi_awsize``      in     3      must be 6 (64 bytes)
   ``axi_awburst``     in     2      must be 1 (INCR)
   ``axi_awuser``      in     1      bit 0 flags a dirty eviction
   ``axi_wvalid``      in     1
   ``axi_wready``      out    1
   ``axi_wdata``       in     512
   ``axi_wstrb``       in     64
   ``axi_wlast``       in     1
   ``axi_bvalid``      out    1
   ``axi_bready``      in     1
   ``axi_bid``         out    8
   ``axi_bresp``       out    2      0 OKAY, 2 SLVERR
   ``axi_arvalid``     in     1
   ``axi_arready``     out    1
   ``axi_arid``        in     8
   ``axi_araddr``      in     52
   ``axi_arlen``       in     8
   ``axi_arsize``      in     3      must be 6
   ``axi_arburst``     in     2      must be 1
   ``axi_rvalid``      out    1
   ``axi_rready``      in     1
   ``axi_rid``         out    8
   ``axi_rdata``       out    512
   ``axi_rresp``       out    2      0 OKAY, 2 SLVERR
   ``axi_rlast``       out    1
   ==================  =====  =====  ============================================

3.2 Bursts
----------

A burst is supported when its size is 6, its type is INCR, its address is
aligned to 64 bytes and it stays inside one 4 KB page (address bits 11 to 6
plus the length at most 63). Beat n of a supported burst is the line at
line address ``addr[51:6] + n``. A burst that is not supported is answered
with SLVERR. Its W beats are accepted and discarded, its R beats carry zero
data, and it causes no link traffic.

A write line whose 64 strobes are all set is a full line. Any other write
line, including one with no strobe set, is a partial line. A partial line
is sent as WOWrInv with the strobes as byte enables, unless ``axi_awuser[0]``
is set, in which case it is sent as DirtyEvict with the strobes as byte
enables. W beats may arrive before their AW.

3.3 Responses and order
-----------------------

A write burst gets one B once every line has retired, with BRESP OKAY. B
responses are given in the order in which the AW transfers were accepted,
across all IDs. Read data is returned in the order of the AR transfers for
each ID, and in any order between IDs. RLAST is set on the last beat of
each burst.

The slave accepts at most one AW, one W and one AR transfer in each fabric
cycle. Up to 64 write bursts can be outstanding from AW until their B is
offered, so 65 while a B waits for ``axi_bready``, and the write buffer
holds 256 lines. The read buffer holds 256 lines, one for each read line
from its RdCurr, or from the cycle in which it is held behind an earlier
read of its line (section 6), until the line leaves the buffer for the R
channel, where up to four lines wait for ``axi_rready``. Up to 260 RdCurr
can therefore be outstanding without an R handshake. The slave splits one read burst at a
time and holds two more AR transfers, so the lines of accepted bursts wait
in the slave while no slot is free, and ``axi_arready`` falls while both
AR places are taken. Beyond these limits the ready signals stay low.

4 APB slave and registers
=========================

The APB slave runs on ``pclk`` and decodes address bits 11 to 0. It has no
wait states, except that ``apb_pready`` is driven by a flip-flop. It is
therefore low in reset and in the first ``pclk`` cycle after the APB side
leaves reset, and an access phase in that cycle is extended by one cycle.

An access to an address that is not listed, or a write to a read-only
register, sets ``apb_pslverr``. Such a read returns 0 and such a write
changes nothing. A read of ``WALK_CMD`` returns 0 without an error.

.. table:: APB ports

   ==================  =====  =====  ============================================
   Port                Dir    Width  Description
   ==================  =====  =====  ============================================
   ``apb_psel``        in     1
   ``apb_penable``     in     1
   ``apb_pwrite``      in     1
   ``apb_paddr``       in     12
   ``apb_pwdata``      in     32
   ``apb_prdata``      out    32
   ``apb_pready``      out    1
   ``apb_pslverr``     out    1
   ``apb_irq``         out    1      high while ``STATUS.DONE`` and
                                     ``IRQ_ENABLE.DONE`` are both set
   ==================  =====  =====  ============================================

.. table:: Registers

   =======  ================  ======  ==========  ===================================================
   Offset   Name              Access  Reset       Fields
   =======  ================  ======  ==========  ===================================================
   0x000    ``ID``            RO      0x5DCB0001  block identifier
   0x004    ``WALK_PAGE_LO``  RW      0           page address bits 43 to 12
   0x008    ``WALK_PAGE_HI``  RW      0           bits 7 to 0: page address bits 51 to 44
   0x00C    ``WALK_CMD``      WO      0           bit 0: write 1 to start a walk of the page
   0x010    ``STATUS``        RO/W1C  0           bit 0 BUSY (RO), bit 1 DONE (write 1 to clear)
   0x014    ``ERROR_COUNT``   RO      0           bits 15 to 0: dropped responses and data,
                                                  one for each message (section 2.4),
                                                  saturating at 0xFFFF
   0x018    ``IRQ_ENABLE``    RW      0           bit 0 DONE
   =======  ================  ======  ==========  ===================================================

Bits that the table does not list, such as bits 31 to 8 of
``WALK_PAGE_HI`` and bits 31 to 1 of ``IRQ_ENABLE``, read as 0 and ignore
writes.

A write of 1 to ``WALK_CMD`` starts a walk while BUSY reads 0, and is
ignored while BUSY reads 1. The walk takes the page that ``WALK_PAGE_LO``
and ``WALK_PAGE_HI`` hold at the ``pclk`` edge that completes the
``WALK_CMD`` write. A later write to either register is used only by the
next start.

From the edge that completes a start, ``STATUS`` reads BUSY 1 and DONE 0
until the core's status shows the start, about 11 ``pclk`` cycles later.
Writing 1 to DONE clears it while it reads 1, and does nothing while it
reads 0. The clear also reaches the core's copy of DONE, so DONE stays clear
until the next walk ends, across either reset. Otherwise ``STATUS`` and
``ERROR_COUNT`` follow the core's state within 12 ``pclk`` cycles.

5 Page walk
===========

A walk moves one 4 KB page (64 lines) to device bias. A start clears all
64 owned bits, so a walk started again on a page requests every line. The
walker sends RdOwnNoData for every line of the page whose owned bit is
clear, lowest line first, with at most 8 outstanding. A line is requested
again only after the GO of its previous request has arrived, so at most one
request for each line is outstanding. Each GO sets its line's owned bit.

While the walk is running, a snoop to a line of the page and a DMA write
allocated to a line of the page both clear that line's owned bit, and the
line is requested again. They also make the walk request of that line
stale if one is outstanding, and a walk request is outstanding from its
allocation in the tracker, whether it has been sent or not. The GO of a
stale request does not set the owned bit. The walk ends when all 64 bits
are set, and BUSY falls and DONE rises in the same core cycle. DONE
therefore means that the host held none of the 64 lines at that cycle.
``STATUS`` loads both bits from one status word of the core, so it also
shows BUSY fall and DONE rise in the same ``pclk`` cycle, and ``apb_irq``
rises in that cycle while ``IRQ_ENABLE.DONE`` is set.

The walker is given at least one D2H request slot in every eight core
cycles. During a walk it holds at most 8 tracker entries, and no DMA write
is given an entry while DMA writes hold TRACKER_DEPTH - 8 or more, so the
walker finds its entries as the writes retire. Without a walk, DMA writes
can use every entry.

With the host answering every request 64 fabric cycles after it leaves the
pins, and no snoop or DMA write to the page, a walk takes eight round trips.
From the first RdOwnNoData at the pins to the last GO at the pins it lasts
about 530 fabric cycles with DMA idle, and at most 600 fabric cycles with
DMA at full rate, when the walker issues only in its reserved slots. The DMA
write rate during a walk is at least 900 lines per 1000 fabric cycles.

6 Same address and same resource
================================

The outcome, or that the order is free, is given below for every case in
which requests meet on one address or resource. A line is outstanding from
the allocation of its tracker entry to its retire.

.. table:: Ordering rules

   ===========================================  ======================================================
   Case                                         Outcome
   ===========================================  ======================================================
   read after write, same line                  If a write to the line is outstanding when the read
                                                reaches the tracker, the RdCurr is sent only after the
                                                youngest entry of the line has retired. That entry can
                                                be a walk request chained behind the write. The read
                                                returns the written data, provided that the host
                                                orders at GO (Sivash-DCB integration notes, section
                                                3.3). Up to four such reads wait, and a fifth stalls
                                                the read path. Woken reads leave oldest first. Reads
                                                of other lines keep issuing. A later read of the
                                                waiting line is held in the read buffer (read after
                                                read).
   write after write, same line                 The later request is sent only after the earlier write
                                                retires, so the host sees the writes in AXI order.
   write after read, same line                  Free. The read returns the old or the new data.
   read after read                              Reads of one line reach the host one at a time. A read
                                                of a line that an earlier read, of any ID, still waits
                                                for is held in the read buffer, and its RdCurr is sent
                                                only after the data of every earlier read of the line
                                                has been written into the buffer. A later read of one
                                                ID and one line therefore never returns an older line
                                                than an earlier one. Lines are compared on all 46
                                                address bits. Up to four reads are held, and a fifth
                                                stalls the read path. Reads of other lines keep
                                                issuing past held reads and are free on the link. R
                                                follows AR order for each ID.
   snoop against each entry state               As in section 2.5.
   GO before WritePull, or after                The same result in both orders. The data leaves on the
                                                WritePull, the retire waits for both.
   GO_WritePull against GO and WritePull        The same result as a GO and a WritePull. The host never
                                                mixes the two forms on one entry (section 2.4).
   walker against DMA write on one line         The later of the two is chained behind the youngest
                                                entry of the line and is sent only after it retires. A
                                                DMA write allocated to a line of the page clears its
                                                owned bit, so the walker requests it again.
   read against walker entry, same line         The read does not wait for walk entries alone. It waits
                                                for one only when it is chained behind a write, as in
                                                the first row.
   credit exhaustion on any D2H channel         Messages wait in the bridge. Nothing is dropped, and the
                                                AXI ready signals fall once the buffers are full.
   write resource full                          When the write buffer, the tracker, the tag table or the
                                                byte-enable store (68 partial lines) is full, the AXI
                                                ready signals fall until space is freed.
   ===========================================  ======================================================

7 Resets
========

7.1 Each reset alone
--------------------

No port accepts a transfer while the logic behind it is in reset. The
valid, ready and credit outputs of the link, AXI and APB ports, and
``apb_irq``, are low while their domain is in reset. Data, address and
identifier outputs have no reset value.
No reset starts a walk.

.. table:: Effect of each reset alone

   ===============  ===================================================================================
   Reset            Effect
   ===============  ===================================================================================
   ``rst_core_n``   Resets the tracker, both buffers, the link interface, the snoop responder and the
                    walker (a walk in progress is abandoned: BUSY falls and DONE stays clear), and the
                    error count. A DONE that is set stays set, because the core takes it back from the
                    pclk side as it restarts. The fabric side is held in reset as well, so every
                    outstanding AXI transaction is abandoned without a response. The link layer is
                    reset by the same signal. A start whose write completes before the pin falls, or at
                    one of the next two to four ``pclk`` edges, before the pclk side has seen the reset
                    (Sivash-DCB specification, section 3.2), is abandoned like a walk in progress, also
                    when the reset has ended by then. A later start waits on the pclk side with BUSY
                    reading 1, and runs once the core has restarted, no sooner than 64 core cycles
                    after the reset ends. An APB reset that overlaps the core reset or the restart
                    after it loses a waiting start and clears DONE.
   ``rst_fab_n``    Resets the AXI slave and abandons its outstanding transactions. The core side
                    completes every link transaction that it has issued or accepted, discards the B
                    and R results of those transactions, and accepts no new line from the fabric until
                    none from before the reset is left.
   ``rst_apb_n``    Resets the registers to their reset values. The core side keeps running, and a walk
                    in progress completes on its own page. A start or a W1C of DONE whose write
                    completes before the pin falls takes effect in the core, and nothing is sent to the
                    core again after the reset. After the reset DONE reads 1 if the last walk ended,
                    before or during the reset, and no W1C or start has cleared it since. ``STATUS``
                    and ``ERROR_COUNT`` follow the core 12 ``pclk`` cycles after the reset ends. Until
                    then they can still read their reset value of 0, so BUSY can read 0 while a walk
                    runs, and a start written then during a walk is ignored by the core. Software
                    therefore waits 12 ``pclk`` cycles after the reset before it reads either register
                    or writes ``WALK_CMD``.
   ===============  ===================================================================================

7.2 Minimum lengths
-------------------

Each reset pin must stay low for at least the length below, which includes
one cycle for sampling the pin. Every clock must run while any reset is
asserted. The lengths are derived in the Sivash-DCB specification, section
7.3. ``rst_apb_n`` must also be low from power-up, because the core takes
the pclk side's answer to its first restart only once the pclk side has
been reset (Sivash-DCB specification, section 3.2).

.. table:: Minimum reset lengths

   ===============  ===========================  =============================================================
   Reset            Minimum                      Reason
   ===============  ===========================  =============================================================
   ``rst_core_n``   16 core cycles (14.2 ns)     the pclk side must see the core reset through its
                                                 synchronizer, which takes more than one ``pclk`` period,
                                                 and the fabric side must be reset before the core side
                                                 leaves reset
   ``rst_fab_n``    8 fabric cycles (14.2 ns)    one fabric edge resets the fabric side, and the core side
                                                 sees the reset at its next edge
   ``rst_apb_n``    4 ``pclk`` cycles (40 ns)    one ``pclk`` edge resets the pclk side. The reset only
                                                 lowers the start and clear requests, so a start or a DONE
                                                 clear written just before it still reaches the core, and
                                                 the minimum keeps 2 cycles of margin
   ===============  ===========================  =============================================================

8 Scan
======

.. table:: Scan ports

   ==================  =====  =====  ============================================
   Port                Dir    Width  Description
   ==================  =====  =====  ============================================
   ``scan_en``         in     1      shift enable; 0 in functional mode
   ``scan_in``         in     20     chain inputs: 0 to 15 ``clk_core``, 16 to 18
                                     ``clk_fab``, 19 ``pclk``
   ``scan_out``        out    20     chain outputs, in the same order
   ==================  =====  =====  ============================================
