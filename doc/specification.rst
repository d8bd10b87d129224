========================
Sivash-DCB specification
========================

Sivash-DCB is the CXL.cache DMA and bias-flip bridge of a Type 2
accelerator. It turns the accelerator's AXI4 DMA into host-coherent
CXL.cache traffic on one x8 port, and moves 4 KB pages to device bias on
request. The die holds two bridges, one for each port, so the block is
hardened once as a flat ASAP7 layout with nine SRAM macros, and is handed
to chip integration as an L-shaped abstract.

Everything seen at the ports and registers is given in the Sivash-DCB
interface specification, which this document does not repeat. The targets
are those of the Sivash-DCB implementation specification and are held in
``signoff/sivash_dcb.limits.toml``. Figures marked as estimates rest on the
first area estimate or on the typical-only SRAM models, and are replaced by
measured ones as the runs in ``runs/`` report them.

This edition describes release 1.1, which is release 1.0 with ECO 1
(section 15), release 1.2, which is release 1.1 at 1.2 GHz (the 1200
grade, section 16), release 1.3, which is release 1.2 with spare cells in
its base layers (ECO 3, section 17), and release 1.4, which is release 1.3
with ECO 4. ECO 1 adds the combined GO_WritePull response and changes only
the tracker's response decode, so every section but those that name ECO 1
or release 1.0 holds for releases 1.1 to 1.4, but for the rules that ECO 4
changes; ECO 2 changes only cells' threshold voltage, and section 16 gives
the grade's clocks and figures; ECO 3 adds spare cells that drive nothing.
ECO 4 changes the order of reads of one line, the number of byte-enable
rows and the APB side's handshakes, and sections 3.2, 4, 6.1, 6.2, 7.3 and
14.2 give these rules as release 1.4 has them. The Sivash-DCB interface
specification says how releases 1.0 to 1.3 differ at the ports. The cell
counts and areas outside sections 15 and 17 are those of release 1.0.

1 Function
==========

The AXI4 slave takes bursts of 64-byte beats and splits them into lines.
Each read line is sent to the host as RdCurr and returns into a slot of the
read buffer, from which it is released on R in AXI order for each ID. Each
write line is stored in the write buffer and sent as ItoMWr when all its
strobes are set, as WOWrInv with byte enables when some are clear, and as
DirtyEvict when ``axi_awuser[0]`` marks it as an eviction from the
accelerator's cache. The host answers a write with a GO and a write pull in
either order, or with one GO_WritePull that carries both. The line leaves on
the pull, and the write retires once both have arrived. Release 1.0 takes
no GO_WritePull.

The request tracker holds the writes and the walker's requests from
allocation to retire, with its line address in a CAM. A read or write to a
line that has a write outstanding waits for that write, so the host sees the
requests to one line in AXI order. The snoop responder compares each host
snoop with the CAM and with the page being walked. The bias-flip walker
sends RdOwnNoData for the 64 lines of a page and reports done once the device
owns all of them.

2 Names, modes and corners
==========================

One level is implemented, and its name is used for the top module, the
sign-off configuration and the locked limits. The names are listed below.

.. table:: Names

   ==========================  ====================================================
   Item                        Name
   ==========================  ====================================================
   level and top module        ``sivash_dcb``
   sign-off configuration      ``signoff/sivash_dcb.toml``, which includes
                               ``signoff/sivash_dcb.limits.toml``
   sign-off configuration of   ``signoff/sivash_dcb_eco1.toml``, which includes
   ECO 1                       ``signoff/sivash_dcb_eco1.limits.toml``
   modes                       ``func`` (functional), ``shift`` (scan shift, with
                               all clock pins at 100 MHz)
   clocks (SDC names, ports)   ``clk_core``, ``clk_fab``, ``pclk``
   resets (active low)         ``rst_core_n``, ``rst_fab_n``, ``rst_apb_n``
   ==========================  ====================================================

The kit's three corners are used as follows. On-chip variation is taken as
a 5% derate at all corners (section 12.1).

.. table:: Corners

   ======  ======  ===========  ==========================================
   Corner  Supply  Temperature  Used for
   ======  ======  ===========  ==========================================
   SS      0.63 V  100 C        setup, hold, power and static IR drop
   TT      0.70 V  25 C         typical figures, and the SRAM Liberty files
   FF      0.77 V  0 C          hold
   ======  ======  ===========  ==========================================

Ports are grouped by interface under the prefixes below. The sign-off port
budgets match on these prefixes, so no other port may start with one of
them.

.. table:: Port prefixes

   ===============================  =========  ==============  ====================
   Interface                        Prefix     Clock           Edge of the outline
   ===============================  =========  ==============  ====================
   D2H channels and their credits   ``d2h_``   ``clk_core``    notch south edge
   H2D channels and their credits   ``h2d_``   ``clk_core``    notch west edge
   AXI4 slave, five channels        ``axi_``   ``clk_fab``     south edge
   APB slave and its interrupt      ``apb_``   ``pclk``        west edge
   scan                             ``scan_``  clock of each   west edge
                                               chain
   ===============================  =========  ==============  ====================

3 Clocks
========

The block has three clocks. Their frequencies and loads are given below.

.. table:: Clocks

   ============  =========  ========  ========================================================
   Clock         Frequency  Period    Loads
   ============  =========  ========  ========================================================
   ``clk_core``  1125 MHz   0.889 ns  link interface, tracker, CAM, payload SRAM, snoop
                                      responder, walker, both buffers, core side of the
                                      crossings
   ``clk_fab``   562.5 MHz  1.778 ns  AXI4 channel registers and skid buffers, fabric side of
                                      the 2:1 crossing
   ``pclk``      100 MHz    10 ns     APB slave, registers, pclk side of the APB crossing
   ============  =========  ========  ========================================================

3.1 Core and fabric clocks
--------------------------

``clk_fab`` is divided outside the block from the PLL that drives
``clk_core``, and its rising edges lie within ±25 ps of every second
``clk_core`` rising edge at the pins. The two clocks are timed together with
no exception between them. A path from one to the other is therefore timed
in one core period in both directions, which is the worst pairing of launch
and capture edges. The phase error is added as inter-clock uncertainty on
top of the uncertainty of each clock (section 12.1).

The core side finds the fabric phase by sampling a ``clk_fab`` register that
toggles in each fabric cycle. The result (``fab_phase``) tells the core
units which of their two cycles starts a fabric cycle, and the buffer macros
use it to alternate between write and read. The crossing registers of
``fab_xing`` are kept together in a strip along the south edge, where the
two clock trees are matched (section 12.3).

3.2 APB clock
-------------

``pclk`` is asynchronous to both other clocks. A start and a W1C of DONE
cross to the core as two separate level requests (``control_request`` and
``clear_request``). Each is raised at the ``pclk`` edge that completes its
write and held until a status word echoes the core's acknowledge. The core
passes each request through a two-flop synchronizer (``dcb_sync``), takes
it once while it is high and its acknowledge low, and returns the
acknowledge as a level that follows the request. The page crosses with the
start in ``control_page``, which is loaded only at an accepted start, so a
page write alone sends nothing to the core. Status (busy, done and the error
count) crosses to ``pclk`` as a word qualified by a toggle, and the core
sends it again after each acknowledge, so the pclk copy follows the core
without being asked.

The core keeps the DONE of the last walk. A start clears it, the walk's end
sets it and a clear request clears it. The pclk side loads BUSY and DONE
together from one status word, and only from a word taken once no start or
clear is open and the core has dropped both acknowledges. Until then the
open request stands in for the core, so BUSY reads 1 and DONE 0 from the
edge of a start, and DONE reads 0 from the edge of a clear.

Each crossing path is bounded by ``set_max_delay -ignore_clock_latency`` at
one core period (0.889 ns), with ``set_false_path -hold``. A word then
settles at its destination at least one destination cycle before the
synchronized request or toggle loads it. The held words are
``control_page``, the status word with both echoes (``status_echo`` and
``status_clear_echo``), and ``answer_done``, the pclk side's DONE for the
restart answer, which is loaded only while the answer is low. No clock
group is used, because a clock group would also remove from timing any
crossing path that lacks a synchronizer.

An APB reset only lowers the two requests, the core never takes a falling
request as a request, and nothing is sent to the core again after the reset.
The first status word after an APB reset is acknowledged and dropped,
because it can have been captured before the core took a request sent just
before the reset. After a core reset the core raises ``restart``, which the
pclk side passes through a two-flop synchronizer. The pclk side then drops a
start that is still open, keeps a clear, and answers with ``answer_done``,
which the core loads into its DONE, so a core reset keeps a DONE that is
set. A start written after that is held until the core has restarted. The
pclk side sees the reset two to four ``pclk`` edges after ``rst_core_n``
falls: the core's three-flop reset synchronizer and ``restart`` take at most
four core cycles (3.6 ns at most), and the synchronizer output rises at the second
``pclk`` edge after ``restart``, or at the third when its first flop resolves
late. A start whose write completes at that edge or before it is dropped at
the next edge, also when a short reset has ended by then. The
core takes the answer no sooner than 64 core cycles after its reset ends. At
power-up the pclk side runs from its random state for up to three ``pclk``
edges before its reset synchronizer asserts, and can raise the answer and a
request in that time. With ``rst_apb_n`` low from power-up, the pclk side
has been reset before the core takes an answer, so a random answer or
request is never taken. No reset starts a walk, because a reset only lowers
requests and acknowledges.

3.3 Clock gating
----------------

Clocks are gated by the kit's integrated clock gates (``ICGx*``) inside one
wrapper, ``dcb_clock_gate``. The test enable is tied to ``scan_en``. The
wrapper also opens the gate while the synchronized reset of its domain is
asserted, so gated control state sees its reset. The gated groups are the
512-bit pipeline registers, the CAM entries, the byte-enable store and the
read-slot tables.

4 Units
=======

The units are listed below in build order. The tracker and CAM came first,
once the protocol models of section 13.3 had run. The planned cell counts
are the estimates of the Sivash-DCB architecture plan (section 3) at 72
tracker entries. The synthesized counts are those of the frozen RTL
(section 4.1). Synthesis is flat and names only registers, clock gates and
macros, so each other gate is counted with the unit of the first named cell
that its output reaches. ``make cell-breakdown`` makes the table from the
synthesized netlist.

.. table:: Units

   ===============  =========  ==============================================================  =======  ===========
   Unit             Clock      Function                                                        Planned  Synthesized
   ===============  =========  ==============================================================  =======  ===========
   ``tracker``      core       ``TRACKER_DEPTH`` entries, address CAM (``cam``) in flops with  24,700   40,492
                               a request and a snoop search port, same-line ordering,
                               blocked-read queue, payload in the 64x28 SRAM, issue arbiter,
                               GO and pull matching, retire
   ``snoop_resp``   core       snoop decode, CAM and page match, response                      1,500    1,587
   ``bias_walker``  core       RdOwnNoData for each line of a page, at most 8 outstanding,     800      1,470
                               owned bits, done
   ``wr_buf``       core       256 lines in four 256x128 macros, slot allocation, write port   5,000    3,521
                               from AXI, read port for the write pull, D2H data sender
   ``rd_buf``       core       256 lines in four 256x128 macros, a slot for each read line,    7,000    18,371
                               four-line H2D data landing buffer, release in AXI order for
                               each ID
   ``link_if``      core       six credit-based channels, credit counters and credit return,   3,000    3,806
                               pin registers
   ``axi_slave``    fab        AW, W and AR skid buffers, burst split into lines, B and R      6,000    8,514
                               order, full or partial line decode
   ``fab_xing``     fab, core  2:1 crossing registers, phase detection, fabric reset           3,500    3,967
   ``apb_regs``     pclk       register file, walker control and status, interrupt             1,200    271
   ``apb_xing``     pclk,      handshakes, synchronizers, error count                          500      516
                    core
   wrappers         any        SRAM, clock gate, synchronizer and reset synchronizer, of       500      15
                               which only the three reset synchronizers are counted alone
   top level        any        gates whose outputs reach only output ports                     none     1,262
   total                       standard cells and the nine macros                              53,700   83,792
   ===============  =========  ==============================================================  =======  ===========

The requirement is about 50,000 standard cells and nine SRAM macros
placed, flat, and the block misses it. The frozen RTL synthesizes to 83,783
standard cells, and release 1.0 places 106,186, the fewest of any release
(the run record "Release run, 2026-12-24"). The tracker takes almost half,
and its two CAM search ports about 6,200 cells each. Every register is
mapped to a ``DFFHQNx*`` flop, which has a scan twin (``SDFHx*``) and only
an inverted output (QN). An inverter is therefore added wherever the true
output is used, and 10,950 of the 14,641 inverters of the netlist take a
flop's QN output. The figure of about 50,000 leaves no room for these
inverters and the cost of a tracker entry in flops (about 400 cells), so
the block is well above it at any tracker depth. Section 6.1 gives the
depth that was kept. The miss stands in ``signoff/pending`` under
``cell_count``.

Reads hold no tracker entry. A RdCurr leaves no coherence state at the
device, so the only state of a read is its slot in the read buffer, which
the CQID names. A read searches the CAM. While a write to its line is
outstanding it waits in the four-entry blocked-read queue, and reads of
other lines go on issuing. Each place of the queue records the places taken
before it, and woken reads leave oldest first. A write or a walk request to
a line that already has an entry outstanding is allocated with a pointer to
the youngest entry of that line, and issues only after that entry is freed.
Section 14 gives the entry that a blocked read waits for and the cycles of
each wake.

The tracker holds ItoMWr, WOWrInv, DirtyEvict and the walker's RdOwnNoData,
and the snoop responder matches only these entries. The byte enables of
partial lines are held in a store of ``BE_ROWS`` (68) rows of flops beside
the tracker, because the buffer macros have no spare bits. An entry, a
write-buffer slot and a byte-enable row are each freed no earlier than the
cycle in which what they hold is read, so that a new allocation cannot
overwrite it first. Section 14 gives the cycle of each free.

Each buffer's macros are single-port. The port alternates between write and
read on the two core cycles of each fabric cycle, which gives each side one
line per fabric cycle. Each bank stores 128 bits of each line, so the four
banks of a buffer share one address.

4.1 RTL freeze
--------------

The RTL is frozen at the commit that made walk GOs stale from allocation
(the last change to ``rtl/``), once the testbench passed every run with
100% of lines and 99.8% of branches covered and the mutant bars met. The
outline was then fixed from its synthesized area (section 9.1). A later
change to the RTL needs a reason from a report, a review or a failing test,
and is recorded in ``runs/``.

5 Pipeline budgets
==================

Two latencies are fixed by the Sivash-DCB implementation specification.
The cycles of each are allotted below, counted in core cycles from the cycle
in which the message is at the input pins.

5.1 Write pull to first data
----------------------------

The first D2H data of a write pull leaves the pins at most 6 core cycles
after the pull arrives, without contention. A GO_WritePull takes the same
cycles as a WritePull. The cycles are used as follows.

.. table:: Write pull to first D2H data

   =====  =========================  ============================================================
   Cycle  Stage                      Work
   =====  =========================  ============================================================
   0      pin register               The WritePull or GO_WritePull is at the H2D response pins
                                     and is captured at the end of the cycle.
   1      entry and slot lookup      The CQID selects the entry, whose flops give the
                                     write-buffer slot, the byte-enable row and the state. The
                                     response credit is returned.
   2      wait for the read phase    In the worse alignment the buffer port is on its write
                                     phase, and the slot address waits one cycle.
   3      macro read                 The slot address is at the four banks, which read at the
                                     end of the cycle.
   4      macro output register      The 512 bits leave the banks about 240 ps after the edge
                                     and are registered in the D2H data sender.
   5      D2H data pin register      Payload, byte enables and the pull's UQID are registered
                                     at the pins.
   6      at the pins                The D2H data message leaves the block.
   =====  =========================  ============================================================

Cycle 4 is the tight one. The derated clock-to-output of the banks and the
25 ps setup uncertainty leave about 600 ps for the wire to the sender and its
setup. The write buffer and the sender therefore sit directly below the D2H
pins, so the 512-bit path does not turn the notch corner (section 9).

5.2 Snoop to response
---------------------

The response to a snoop leaves the pins at most 5 core cycles after the
snoop arrives, with a response credit available. The cycles are used as
follows.

.. table:: Snoop to D2H response

   =====  ================================  =====================================================
   Cycle  Stage                             Work
   =====  ================================  =====================================================
   0      pin register                      The snoop is at the H2D request pins and is captured
                                            at the end of the cycle.
   1      CAM compare                       The address is compared with all entries and with
                                            the walked page. An empty snoop queue is passed
                                            through, and the request credit is returned.
   2      entry state and response select   The match is combined with the entry state and the
                                            owned bit, the response is chosen and the owned bit
                                            is cleared.
   3      response register                 Responses wait here in arrival order for a D2H
                                            response credit.
   4      D2H response pin register         The response and the snoop's UQID are registered at
                                            the pins.
   5      at the pins                       The response leaves the block.
   =====  ================================  =====================================================

In cycle 1 the snoop address fans out to 72 x 46 = 3,312 compare bits at
the planned depth, all in one core period. The CAM is placed beside the
notch corner, next to the H2D request pins (section 9).

6 Throughput
============

The block moves one line per fabric cycle in each direction at once while
the host answers each request within 64 fabric cycles at the pins. The
sizes that this rate sets are derived below.

6.1 Tracker depth
-----------------

A write entry lives from its allocation to its free. The host returns GO
and write pull 64 fabric cycles after the request leaves the pins, and the
entry adds the D2H request pin register, the H2D response pin register, the
match and free cycle and the issue wait. An entry therefore lives at least
65 fabric cycles, and 65 to 67 in steady traffic. By Little's law the
entries in use are the arrival rate times the lifetime, so one write line
per fabric cycle needs 65 to 67 entries.

The depth is held at 68 or more to leave room for a pull that follows its GO
by a few cycles. The Sivash-DCB implementation specification plans 64
entries and accepts 48 to 96. At 64 entries the write rate falls to 955 to
985 lines per 1000 fabric cycles, so the depth is raised within the
accepted range. A depth of 72 keeps the full rate for lifetimes up to 72
fabric cycles. The plan left the first synthesis to set the depth between
68 and 96, at the value whose cell count came nearest to 50,000.

That synthesis counted 84,586 cells at 72 entries, 27,364 of them
registers, and each entry costs about 400 cells. A depth of 68 would still
need about 83,000 cells, so no depth between 68 and 96 comes near the
planned 50,000, and the depth is set by throughput instead. At 68 entries
the DMA writes keep 60 entries during a page flip (section 6.5) and carry
863 lines per 1000 fabric cycles, under the 900 that the interface
specification, section 5, requires. ``TRACKER_DEPTH`` therefore stays at 72,
the smallest depth that meets the specification. The frozen netlist has
83,783 standard cells at this depth (section 4).

The payload SRAM serves entries 0 to 63, and entries above 63 hold the same
fields in flops. A partial line also holds one of the ``BE_ROWS``
byte-enable rows from its acceptance until its bytes are loaded into the
pull command. That is about 67 fabric cycles at this round trip: the stages
before the request reaches the pins, the round trip of 64, and the pull's
capture and lookup. At the full rate a partial share p of the write lines
keeps about 67p rows busy, so N rows carry the full rate while p is at most
N/67, and a stream made only of partial lines runs at about N/67 of it.
Because p is drawn for each line, the share of partial lines among those in
flight varies, so the rate falls a little short of the estimate near its
limit. ``BE_ROWS`` is 68, which keeps the full rate at every share up to a
stream made only of partial lines, and a row number takes 7 bits.

The write rates measured with bursts of 1 to 16 lines, the host answering
with GO_WritePull 64 fabric cycles after each request, and a share p of
partial lines drawn for each line are given below, in lines per 1000 fabric
cycles. Empty cells are not measured.

.. table:: Write rate against byte-enable rows

   =======  ===========  ===========  ==============  ========
   Rows     p = 50%      p = 85%      p = 95%         p = 100%
   =======  ===========  ===========  ==============  ========
   64       1000         999.5 to     986 to 987.5    955
                         1000
   66                                 999             985
   67                                 1000
   68       1000         1000         1000            1000
   =======  ===========  ===========  ==============  ========

6.2 Read slots
--------------

A read line holds a read-buffer slot from its RdCurr, or from its hold
behind an earlier read of its line, to its release on R, about 66 fabric
cycles at this round trip. One read line per fabric cycle
therefore keeps about 66 of the 256 slots busy, and the others absorb the
R order between IDs.

The slot tables hold, for each slot, the high bits of the AXI ID, the last
and error flags and the 46-bit line address, written at allocation, and
the next slot of its order class. The host may answer two RdCurr of one
line in either order, so a read goes to the tracker only once no earlier
read of its line waits for its data (slot allocated, data not yet
written), whatever its ID. A line that matches a waiting slot is still
taken from the crossing and given its slot, and its read is held in one of
four places of the read buffer. Reads of other lines pass it, and the read
path stops only when a fifth read must be held. Lines of unsupported
bursts, which send no RdCurr, are never held.

A line moves from the head of the crossing into a one-entry line stage and
is taken from there. It moves in the fabric-phase cycle in which the stage
is empty or its line is taken, so one line per fabric cycle still passes.
A read goes to the tracker at the earliest in the fabric cycle after the
one in which its line first stands at the head. While the line stands at
the head, it is compared with the stored line of every slot, and the 256
results are registered at the end of the fabric cycle. The head line and
the stored lines change only at the end of fabric-phase cycles, so the
compare has two core cycles. The functional constraints give its paths a
multicycle of two, and the testbench asserts on every edge that neither
input changes at the end of another cycle, and that the results are used
only when they were registered two core cycles after their inputs last
changed. A slot's line is written only at its allocation, so after the
move the results stand for the stage's line, except for the slot allocated
as the line moved in. That slot holds the stage's previous line, and takes
the registered compare of the two lines instead. In the core cycle before
the line can be taken, the results are masked with the waiting slots.
Whether any waiting slot holds the line, and the one slot of the line
whose RdCurr has already gone, if there is one, are registered there.
Lines move and are taken, slots allocated, data written and held reads
sent only in fabric-phase cycles, and a release in between frees only a
slot whose data has been written, so each registered result holds when it
is used. The crossing keeps the line address at its head in a flop of its
own, so that the compare starts at a flop and not behind the entry select.

A held read waits for the slot of the read before it: the slot already
sent, or that of the last older held read of its line once that read is
sent. It goes to the tracker in the next fabric cycle after that slot's
data has been written, when no older held read of its line is left and the
tracker takes it, so reads of one line reach the tracker in AXI order. A
read that waits behind a write in the tracker keeps its slot waiting, so
later reads of its line are held until the write has retired and the
read's data has been written.

6.3 H2D data credits and landing buffer
---------------------------------------

H2D data can arrive on consecutive core cycles, but the read buffer's port
takes one line per fabric cycle. Lines therefore pass through a landing
buffer. A credit is returned as its line lands while the lines that the
credits outside could still bring fit the four-line buffer. Otherwise the
credit is held, and held credits go back one per core cycle as the buffer
drains. The credit loop has two parts. The link layer's part, L core
cycles, runs from the cycle in which a credit pulse is at the bridge's pin
to the cycle in which the data message that uses it is at the pins. The
bridge's part runs from that message at the pins to its credit pulse at the
pin, and takes 2 core cycles while the lines arrive one per fabric cycle,
since every credit then goes back as its line lands. C credits therefore
carry at most C lines in each L + 2 core cycles. One line per fabric cycle
needs C / (L + 2) of at least 1/2, so six credits cover L of up to 10 core
cycles, a loop of 12 core cycles in all. The bound on L is a requirement on
the link layer (Sivash-DCB integration notes, section 3.1).

The landing buffer must hold a burst of all six credits. The lines land one
per core cycle and leave one per fabric cycle. In the worse phase the first
line leaves two cycles after it lands, and the occupancy after each of the
six cycles is 1, 2, 2, 3, 3 and 4, so four lines are enough.

6.4 D2H request channel
-----------------------

At the full DMA rate the D2H request channel carries a RdCurr and a write
request in each fabric cycle, one message per core cycle, which is its full
rate. The issue arbiter must issue on each core cycle with no bubble,
and the link layer must give at least as many request credits as its credit
loop is long in core cycles. The walker is given at least one request slot
in every eight core cycles, so full-rate DMA cannot starve it. The channel
is not widened, because the data channels, not the request headers, set the
line rate.

6.5 Page flip
-------------

A walk keeps at most 8 lines outstanding and needs eight rounds for its 64
lines. After a GO reaches the pins, the walker's next request for that entry
reaches the pins about 5 core cycles later (pin register, match and free,
next request, issue, pin register). With a round trip R of 64 fabric
cycles, each walker entry therefore carries one line per P = R + 2.5, about
66.5 fabric cycles.

With DMA idle, the first eight requests leave on consecutive core cycles,
and the walk lasts from the first RdOwnNoData at the pins to the last GO at
the pins about 7P + 3.5 + R, or 530 fabric cycles (0.94 µs).

With DMA at full rate, the walker issues only in its reserved slot, once
every eight core cycles (4 fabric cycles). An entry then issues again at the
first slot after its turnaround, so P becomes 68 fabric cycles, and the
first round is spread over 28 fabric cycles. The walk lasts about
7 × 68 + 28 + 64 = 568 fabric cycles (1.01 µs). The bound of 600 fabric
cycles in the Sivash-DCB interface specification, section 5, leaves about
30 cycles for the turnaround estimate.

During a walk the DMA writes may use at most ``TRACKER_DEPTH`` - 8 = 64
entries, which carry 64/65 to 64/67 of the full rate, or 955 to 985 lines
per 1000 fabric cycles. The walker also takes 8 request slots in each 136,
one for each of its entries in a round of 68 fabric cycles, and leaves 128
to DMA. That is about 940 reads and 940 writes per 1000 fabric cycles when
the arbiter shares the slots evenly. The DMA write rate during a walk is
therefore about 940 lines per 1000 fabric cycles, against the stated bound
of 900. These walk figures are derived, and the ``page_walk`` run of the
testbench measures them (section 13.2). It measured 561 fabric cycles and
925 DMA write lines per 1000 fabric cycles for a flip under full DMA.

No new entry is given to a DMA write while DMA writes hold 64 or more
entries. Writes that hold more when a walk starts keep their entries until
they retire, so the limit is reached within the walker's first round rather
than at once. For a round trip R the flip under full DMA lasts about
7 × (R + 4) + 28 + R fabric cycles, and the DMA writes carry about 8/9 of
their rate without a walk. At R = 100 fabric cycles, beyond what the tracker
covers at the full rate, that is 856 fabric cycles. The ``long_round_trip``
run flips a page at that round trip with AXI writes always waiting. The flip
took 843 fabric cycles, and the DMA writes carried 613 lines per 1000 fabric
cycles against 684 without a walk. They held 71 entries as the walk started
and at most 64 from 14 core cycles later, and the walker reached its 8.

7 Resets
========

7.1 Strategy
------------

Each reset pin is an asynchronous, active-low input, sampled by three plain
flops in its clock (``dcb_reset_sync``). The synchronizer's output resets
control state synchronously: valid bits, pointers, counters, credit counters
and state machines. No asynchronous reset is used, because no scan flop of
the kit has one.

Data registers, CAM addresses, payload flops and the byte-enable store have
no reset. A reset on each would add a gate to each data path, about 1,270
µm² for some 14,600 flops, and a reset net of about 19,000 loads. Data is
only used where a reset valid bit qualifies it, which the four-state
simulation and the gate-level runs from random start states check.

The fabric side is also held in reset while the core reset is asserted.
``fab_xing`` registers the OR of the core reset and the fabric
synchronizer's output on ``clk_fab``. The effect of each reset alone is given
in the interface specification, section 7.1.

7.2 Link layer release and hold-off
-----------------------------------

``rst_core_n`` also resets the link layer, which shares ``clk_core``, so both
sides of each link channel restart with no credits and no outstanding CQID.
The two sides sample the pin with separate synchronizers and can leave
reset in different cycles. A credit that reaches a side still in reset is
lost, and its channel then runs one credit short until the next reset, or
deadlocks if all initial credits are lost.

Integration therefore bounds the difference between the two releases at
four core cycles. Each side waits eight core cycles after its release
before it sends its first credit or message, and accepts credits from its
first cycle out of reset. A credit from the side released first leaves it no
sooner than eight cycles after that release, when the other side has been
out of reset for at least four cycles. The four cycles of margin cover a
synchronizer that resolves one cycle late on either side and the skew of the
two reset trees.

7.3 Minimum lengths
-------------------

A pin that is low for n + 1 cycles of its clock is sampled low at n or more
consecutive edges, because the edge nearest each end of the pulse can fall
inside the flop's setup and hold window. The reset inside the block is then
asserted for at least n cycles. The three-flop latency moves the reset but
does not shorten it. All clocks must run while any reset is asserted.

``rst_core_n`` must clear the following.

1. The core control state, which needs one ``clk_core`` edge. Gated state
   gets that edge because the wrapper opens its gate.
2. The fabric side. The core reset reaches the fabric reset register at the
   next ``clk_fab`` edge, at most 2 core cycles later, and the fabric control
   state is reset at the following one, 2 core cycles after that. The core
   side must stay in reset until then, or it could take a line that the
   fabric side is about to abandon. This needs 4 core cycles.
3. The pclk side, which must see the core reset to drop a start that is
   still open and answer the core's restart. Its two-flop synchronizer
   catches a level for certain only if the level lasts longer than one
   ``pclk`` period and the flop's setup and hold window. This needs 12 core
   cycles (10.7 ns), which leaves 0.7 ns for the window and for the skew
   between the reset's two edges.

The core reset must therefore be asserted for at least 12 core cycles inside
the block, and 13 at the pin (11.6 ns).

``rst_fab_n`` must clear the following.

1. The fabric control state, skid buffers and the fabric side of the
   crossing, which need one ``clk_fab`` edge.
2. The core side, which must see the fabric reset to mark the transactions
   then outstanding, so that its B or R is dropped. The fabric reset crosses
   as a synchronous path and is captured at the next ``clk_core`` edge. One
   fabric cycle of reset gives the core two edges.

The fabric reset must therefore be asserted for at least one fabric cycle
inside the block, and two at the pin (3.6 ns).

``rst_apb_n`` must clear the following.

1. The pclk control state, which needs one ``pclk`` edge.
2. The start and clear requests. A request raised at the last edge before
   the reset takes effect stays high for one ``pclk`` period, until the first
   reset edge lowers it. The core's synchronizer passes the level within
   three core cycles (2.7 ns), well inside that period, so the core takes
   the request. The core takes a request only while it is high and its
   acknowledge low, so the fall is never taken as a request, and the
   acknowledge follows it down. This needs no edge beyond that of item 1.
3. The status handshake, which restarts by itself because the core sends its
   status again after each acknowledge. The first word after the reset is
   dropped, so a word captured before the core took a request of item 2
   never reaches the registers.

The APB reset must therefore be asserted for at least one ``pclk`` cycle
inside the block, and two at the pin (20 ns).

The derived lengths are compared with the minimums of the interface
specification, section 7.2, below.

.. table:: Reset lengths

   ==============  ================  ================  ================  ========
   Reset           Inside the block  At the pin        Stated minimum    Margin
   ==============  ================  ================  ================  ========
   ``rst_core_n``  12 core cycles    13 core cycles    16 core cycles    3 cycles
   ``rst_fab_n``   1 fabric cycle    2 fabric cycles   8 fabric cycles   6 cycles
   ``rst_apb_n``   1 pclk cycle      2 pclk cycles     4 pclk cycles     2 cycles
   ==============  ================  ================  ================  ========

When several resets are asserted together, each must still meet its
minimum. The pclk side answers the core's restart once its own reset has
ended, and an APB reset that overlaps the core reset or its restart loses
a start that the core has not taken and a DONE that is set (interface
specification, section 7.1). ``rst_apb_n`` must be low from power-up
(section 3.2).

8 Memories
==========

The nine macros are the kit's fakeram models. Their Liberty files are
typical only, so they are derated by 10%, and all figures that rest on
them are estimates. The macros and their Liberty figures are listed below.

.. table:: Macros

   ===========================  ===================  ============  ==========  ======  ======
   Instances                    Macro                Size (µm)     Clock to    Setup   Hold
                                                                   output
   ===========================  ===================  ============  ==========  ======  ======
   ``u_wr_buf.u_bank[0..3]``    ``fakeram_256x128``  16.72 x 84.0  218 ps      50 ps   50 ps
   ``u_rd_buf.u_bank[0..3]``    ``fakeram_256x128``  16.72 x 84.0  218 ps      50 ps   50 ps
   ``u_tracker.u_payload``      ``fakeram7_64x28``   14.63 x 6.0   218 ps      50 ps   50 ps
   ===========================  ===================  ============  ==========  ======  ======

With the derate, the clock to output is 240 ps late and 196 ps early, and
setup and hold are 55 ps each. The macros take 11,324 µm² in all.

All signal pins of both macros are on M4 along the left edge. A macro is
placed in R0 or MX with its logic to the west, or in MY or R180 with its
logic to the east. It is never turned by 90 degrees, because its M4 pins
would then leave against the preferred direction of M4. The supply pins are
M4 stripes across the whole macro.

Both macros have behavioural models written for the block in ``tb/models/``,
in which a write replaces the word and the read port shows the word from
before the write. The kit's 256x128 model ORs each write into the stored
word, and its 64x28 model is an empty stub. The kit's 256x128 model also
makes the output unknown while the macro is not enabled, so the RTL takes
read data only in the cycle after the read.

The payload SRAM is single-port as well. It holds only the fields that an
entry needs at retire (AXI ID, burst tag and last-line flag). They are
written at allocation on the fabric phase and read once at retire on the
other phase. The write-buffer slot, the byte-enable row and the entry state
stay in flops, because the write pull cannot wait for the macro.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a square of side S. The link layer's retry buffer fills the
northeast quarter, and the bridge fills the other three quarters in an L.
The notch holds no cell, wire, via or supply strap of the block.

At the start of placement the standard cells and macros must fill 53% of the
L, whose area is three quarters of S². With A\ :sub:`c` the standard-cell
area and A\ :sub:`m` the macro area, S follows from
0.53 × 0.75 × S² = A\ :sub:`c` + A\ :sub:`m`. The first estimate takes
A\ :sub:`c` = 9,500 µm² at 72 tracker entries and A\ :sub:`m` = 11,324 µm²,
which gives S² = 52,390 µm² and S of about 229 µm.

The first synthesis came out well above that estimate (section 4). At RTL
freeze the synthesized netlist has 83,783 cells, and after the scan swap
A\ :sub:`c` = 16,472 µm². With A\ :sub:`m` = 11,324 µm² the L must hold
27,796 µm² at 53%, which gives 0.75 × S² = 52,445 µm². Rounded up to whole
steps of 1.08 µm, so that the notch corner lies on the rows, S = 264.60 µm,
the die square is 70,013 µm² and the L is 52,510 µm², at a starting
utilization of 52.9%. Each quarter is a square of 132.30 µm, and the macros
fill 22% of the L.

A quarter holds the four macros of one buffer standing side by side as two
facing pairs. They take 66.9 µm of its width and 84.0 µm of its height, and
at S = 264.60 µm leave about 48 µm of the quarter's height, above and below
them, for the logic of the table in section 9.2.

9.2 Regions
-----------

The regions follow the data flow. The write path enters at the south edge
and leaves at the notch's south edge directly above it, so the 512-bit write
pull does not turn the notch corner. The read path enters at the notch's
west edge and leaves at the south edge. The regions are given below.

.. table:: Regions

   =======================================  ============================================================
   Region                                   Contents
   =======================================  ============================================================
   southeast quarter                        write buffer as two facing pairs of macros, the write-side
                                            AXI logic below them and the D2H data sender above them
   northwest quarter                        read buffer as two facing pairs of macros, with the H2D data
                                            landing buffer to their east
   southwest quarter, northeast part        tracker, CAM, payload SRAM, snoop responder and walker,
                                            beside the notch corner
   southwest quarter, south and west parts  read-side AXI logic, the read release path, the APB slave
                                            and its crossing
   strip along the south edge               2:1 crossing registers, kept together
   =======================================  ============================================================

9.3 Pins and layers
-------------------

On each notch edge the pins run from the notch corner outward, with the
request and response channels next to the corner and the data channel
beyond them. On the south edge the AR and R channels lie under the southwest
quarter and the AW, W and B channels under the southeast quarter, with
``clk_core`` and ``clk_fab`` next to each other at the middle. ``pclk``, the
resets, the APB slave and the scan ports enter on the west edge. The full
order is given in the Sivash-DCB integration notes, section 1.

Pins on a vertical edge are on M4 and M6, and pins on a horizontal edge are
on M5 and M7, clear of the M7 supply straps. At S = 264.60 µm the densest
edge (the notch's south edge, 669 pins) gives each layer a pin every
0.40 µm. Signals route on M1 to M7.

10 Power grid
=============

The grid has rails on M1 and M2, straps on M5 and M6 over the logic and over
each macro, and straps on M7 that are the block's supply pins. The M5 straps
over a macro connect to its M4 supply stripes. The macro grid's M6 straps
run at half the core pitch, 2.7 µm, so that the 6 µm tall payload SRAM has
two VDD and three VSS straps, each with its own stack to M7. The parent
grid feeds every M7 strap, and the IR-drop analysis takes every M7 supply
pin shape as a source.

The static drop of each rail must stay within 3% of the supply at the slow
corner, 18.9 mV at 0.63 V. The analysis takes 1.6 mW for each 256x128 macro
and 0.3 mW for the 64x28, 13.1 mW or about 21 mA in all, and the power of the
standard cells from the activity of the workload run. The block is flat and
is signed off alone at 3%, so the parent's drop falls in the chip's
budget.

11 Scan
=======

All registers are on scan chains. The 20 chains are split by domain, 16 on
``clk_core``, 3 on ``clk_fab`` and 1 on ``pclk``, in the port order of the
interface specification, section 8. No chain crosses a domain, so no lockup
latch is needed. The chains are balanced within each domain and are
stitched by location after the first global placement.

No chain ends on the first stage of a synchronizer, because the last flop of
a chain drives the long wire to its ``scan_out`` pin and the first stage
needs a short, lightly loaded output to resolve. ``scan_en`` is driven by a
separate buffer tree, and in the shift mode all clock pins run at 100 MHz.

The spare flops of release 1.3 (section 17) are on no chain. An unused
spare flop is not a functional register: its clock, data, scan input and
scan enable are tied low, it is never clocked, and its output drives
nothing, so it holds no state that a test could observe. The scan-shift
own check counts the ``spare_*`` flops apart, requires their number to be
that of section 17.5 with every input tied low, and still fails on any
other register off the chains. A metal fix that uses a spare flop clocks
it from the nearest leaf net of its domain's tree and stitches it into
that domain's chain in the same metal change.

12 Timing budgets
=================

12.1 Uncertainty and derates
----------------------------

The clock uncertainties of the targets are listed below. Between
``clk_core`` and ``clk_fab`` the phase error of 25 ps is added to the
capturing clock's setup uncertainty and to the hold uncertainty. The shift
mode uses the same values at 100 MHz.

.. table:: Clock uncertainty

   =============================  ======  =====  ======================================
   Clock or pair                  Setup   Hold   Note
   =============================  ======  =====  ======================================
   ``clk_core``                   25 ps   10 ps
   ``clk_fab``                    50 ps   10 ps
   ``pclk``                       300 ps  10 ps
   ``clk_core`` to ``clk_fab``    75 ps   35 ps  fabric setup and hold plus 25 ps
   ``clk_fab`` to ``clk_core``    50 ps   35 ps  core setup and hold plus 25 ps
   =============================  ======  =====  ======================================

Cells and nets are derated by 5%, early and late, at all corners. The SRAM
macros are derated by 10%, because their only Liberty is typical.

12.2 Port delays
----------------

The port delays of the targets are listed below, with the time that each
leaves inside the block after the setup uncertainty. Link and AXI inputs
are captured by registers near their pins, and their outputs are driven by
registers. Port delays count from the mean clock arrival at the registers.

.. table:: Port delays

   ========================  ============  =============  =====  ===========
   Ports                     Clock         Input, output  Share  Left inside
   ========================  ============  =============  =====  ===========
   ``d2h_*``, ``h2d_*``      ``clk_core``  355 ps         40%    509 ps
   ``axi_*``                 ``clk_fab``   889 ps         50%    839 ps
   ``apb_*``                 ``pclk``      5 ns           50%    4.7 ns
   ========================  ============  =============  =====  ===========

The link layer is adjacent to the notch edges, which allows 40% of the core
period outside. The NoC router is far from the south edge, which takes half
the fabric period.

12.3 Clock trees
----------------

``clk_core`` is built first as a balanced tree from its pin to the centre of
its registers. ``clk_fab`` is built second, and its root is delayed so that
its arrival at the crossing registers lies within 20 ps of that of
``clk_core``, at the slow and at the fast corner. Each tree meets 350 ps of
insertion delay and 80 ps of skew at the slow corner. The SRAM clock pins
hang on the register tree, not on a separate tree.

12.4 Hold
---------

Hold repair is budgeted at 7% of the standard-cell area, against the limit
of 10%. With plain buffers the three known costs came to about 11.5%
(Design review, row 10). Hold is repaired with the kit's delay cells
``HB1xp67`` to ``HB4xp67`` instead. At the fast corner and light load
``HB4xp67`` gives about 40 ps for 0.102 µm², and ``BUFx2`` about 14 ps for
0.073 µm², so a delay cell gives about twice a buffer's delay for its area.
The estimate is given below.

.. table:: Hold repair estimate

   ===============  =========  =========  ==================================  ========
   Source           Endpoints  Shortfall  Cells for each endpoint             Area
   ===============  =========  =========  ==================================  ========
   2:1 crossings    1,300      40 ps      one ``HB4xp67``                     133 µm²
   macro inputs     1,150      55 ps      one ``HB4xp67``, one ``HB1xp67``    184 µm²
   scan shift       many       small      delay cells in place of about       190 µm²
                                          5,200 buffers
   total                                                                      510 µm²
   ===============  =========  =========  ==================================  ========

The total is about 5.4% of the first area estimate of 9,500 µm², inside the
budget of 665 µm², and about 3.4% of the 15,200 µm² of the current layout
(section 9.1). It is an estimate, and the hold-buffer area script measures
the real share on the final netlist.

13 Verification
===============

13.1 Reference model
--------------------

A reference model in Python (``model/dcb_model.py``) is written from the
interface specification before the RTL. It holds the tracker, the buffers,
the walker and the ordering rules at the level of transactions, and gives
the messages, responses and register values that the ports must show for a
list of AXI transfers, host answers and snoops. Where the interface
specification leaves an order free, the model accepts any allowed order.
The cases in ``tests/cases/`` are checked against it.

13.2 Testbench
--------------

The self-checking testbench (``tb/sivash_dcb_tb.sv``) is written from the
interface specification by an engineer other than the RTL's author. Its
host model answers each request at the pins after a set delay, 64 fabric
cycles for GO and write pull in the workload, and other runs vary the delay
and the order of GO and pull. Its link model holds the credits of the D2H
channels and closes the H2D data credit loop in a set number of cycles. The
runs are chosen by ``+test=`` and are listed below. Sign-off allows at most
twelve runs, which must finish within 40 seconds together. The testbench of
release 1.1 is this testbench with the patch of ECO 1, and section 15.5
gives what it adds.

.. table:: Testbench runs

   =========================  ===============================================================
   Run                        Content
   =========================  ===============================================================
   ``+test=workload``         Reads and writes at full rate with a round trip of 64 fabric
                              cycles, a tenth of the write lines partial and a tenth
                              evictions, and snoops. Prints the throughput figures and the
                              snoop figure, and gives the activity for power.
   ``+test=latency``          Write pulls without contention, with the GO before, after and
                              beside the pull, and snoops against each entry state. Prints
                              the pull figure.
   ``+test=long_round_trip``  Full traffic at a round trip too long for the tracker depth,
                              which must fall short of the full rate, and a page flip at that
                              round trip with writes always waiting, held to
                              7 × (R + 4) + 28 + R = 856 fabric cycles plus 32 and to 97% of
                              8/9 of the write rate without a walk.
   ``+test=landing_buffer``   Full traffic at an H2D data credit loop of 10 core cycles, six
                              H2D data lines on consecutive core cycles, and D2H credits
                              held back.
   ``+test=same_line``        The ordering rules on one line, the blocked-read queue, and
                              pulls on consecutive cycles with a full tracker.
   ``+test=page_walk``        Walks on an idle bridge and under full DMA, with snoops and
                              DMA writes to lines that the walker has passed. A walk under
                              reads and writes at a round trip of 10 fabric cycles keeps the
                              write rate, and walk requests waiting beside reads and writes
                              take request credits given once every eight core cycles.
   ``+test=errors``           Responses and data that are dropped and counted, unsupported
                              bursts, partial lines and the register decode.
   ``+test=reset_alone``      Each reset alone in mid-traffic and after control writes of
                              either parity, with the link layer leaving reset up to four
                              cycles before or after the bridge.
   ``+test=reset_minimum``    All resets together at their minimum lengths from a random
                              start, with accesses waiting from the first cycle.
   ``+test=reset_sweep``      Each reset placed in each cycle of a transfer between clocks,
                              and a second core reset of minimum length while the pclk side
                              still answers the first.
   ``+test=random``           Random reads, writes, snoops and walks on a few lines.
   =========================  ===============================================================

Each counterexample of the protocol models (section 13.3) is a directed
case of the testbench, placed in the run named below. The host model of
every run must keep the host rules of the Sivash-DCB integration notes,
section 3.3, and match D2H data by its UQID. The snoop sweep of release 1.1
is the one exception (section 15.5).

.. table:: Directed cases from the protocol models

   ===  ===========================================  =================  ==============================================
   No.  Case                                         Run                Passes when
   ===  ===========================================  =================  ==============================================
   1    A walk starts with the D2H request credits   ``page_walk``      The GO of the first request for line 0 leaves
        held, and a DMA write to line 0 of the                          its owned bit clear, line 0 is requested again
        page is allocated before the first                              after the write retires, and DONE rises only
        RdOwnNoData leaves.                                             after the second GO.
   2    A read of a line whose write has retired     ``same_line``      The RdCurr may leave before the write data,
        while its D2H data is still in the bridge,                      and R returns the written line.
        held back by the D2H data credits.
   3    A snoop to line 0 of the page as the walk    ``page_walk``      The response follows the state of line 0 when
        starts, held in the snoop queue by the                          the snoop is searched, and line 0 is owned at
        D2H response credits while the first GO                         DONE only through a GO whose request was
        arrives.                                                        allocated after that search.
   4    A write retires while its D2H data waits     ``same_line``      Both writes reach the host in AXI order, each
        for a data credit, and its entry is given                       with its own data and byte enables, and each
        to a new write whose request carries the                        burst gets its B.
        same CQID.
   5    Two WritePulls within two core cycles with   ``same_line``      Every B carries the ID of its own burst, and no
        the tracker full, while a third AW waits                        payload, slot or byte enables of one write
        and ``axi_bready`` is held low.                                 reach another.
   6    The GO of a walk request and the             ``page_walk``      No entry waits for ever, every write reaches
        allocation of a DMA write to its line, at                       the host, and the line is owned at DONE only
        each offset from four core cycles before                        through a GO whose request was allocated after
        to four after each other.                                       the write.
   7    A write and a read of one line in one        ``same_line``,     The read returns the written line, and the walk
        fabric cycle, and a write and a walk         ``page_walk``      request is sent only after the write retires.
        request of one line in one fabric cycle.
   ===  ===========================================  =================  ==============================================

The figures below are printed as ``FIGURE`` lines. Sign-off takes the
throughput figures from the workload run and the latency figures as the
largest over all runs, and holds them to the goals of
``signoff/sivash_dcb.limits.toml``.

.. table:: Figures printed by the testbench

   ===========================  =========================================================  ==========
   FIGURE line                  Meaning                                                    Bound
   ===========================  =========================================================  ==========
   ``write_lines_per_kcycle``   write lines sent on D2H data per 1000 fabric cycles, with  at least
                                AXI W accepting at the same rate and reads running, over   1000
                                at least 4,000 fabric cycles from the point where the
                                write buffer's occupancy is steady
   ``read_lines_per_kcycle``    read lines returned on R per 1000 fabric cycles, over the  at least
                                same window                                                1000
   ``pull_to_data_cycles``      longest write pull to first D2H data in core cycles,       at most 6
                                printed only by the run without contention
   ``snoop_response_cycles``    longest snoop to D2H response in core cycles, over the     at most 5
                                snoops of the run that found a response credit
   ===========================  =========================================================  ==========

Each run also fails by itself when a bound that it checks is missed, such
as the shortfall of the long round trip or the walk bounds of the interface
specification, section 5. Sign-off repeats each run on the synthesized and
on the final netlist, from random start states.

13.3 Protocol models
--------------------

The protocol is model-checked in Murphi ahead of the tracker RTL.
``make model`` runs two models from ``murphi/`` with rumur on four threads,
and compiles its C output with ``-O2 -mcx16``. The runs are outside CI, and
each must finish within five minutes.

The message model holds the tracker, snoop responder, walker and host, and
exchanges the link messages at the smallest size at which requests collide.
A message that its receiver's state does not expect is an error. The model
checks that the host and the bridge never own a line together, that DONE
never rises while the host holds a line of the page, that writes reach
memory in AXI order, that a read returns no data older than a write
allocated before it, and that every run can complete.

The pipeline model holds the tracker pipeline cycle by cycle, with all its
tables and only the stalls and bypasses that this specification states
(section 14.2). It checks the same-line order at the pins, the payload and
byte enables that each retire and pull find, and the chains of waiting
entries and blocked reads.

The sizes of the two models, and what each leaves out, are given below.

.. table:: Model sizes

   ============  ==============================================  ==============================================
   Model         Size                                            Left out
   ============  ==============================================  ==============================================
   messages      Two tracker entries, one read slot and a        The three write opcodes, which are answered
                 walked page of two lines. The response          alike, are modelled as one.
                 channels hold two messages and the others one.
                 Each run has three write lines, one read line,
                 one snoop and one walk.
   pipeline      Two entries, two lines, one byte-enable row,    The snoop search port, the walker's share of
                 one blocked-read slot and a read FIFO of two.   the entries, and the turns of the issue
                 Each run has three write lines, one read and    arbiter and of the pull staging, which here
                 one walk request, and every entry keeps its     always take the lowest entry. The check that
                 payload in the macro.                           every run can complete took over eight
                                                                 minutes, so lost wake-ups are caught by
                                                                 invariants on the chains instead.
   ============  ==============================================  ==============================================

``make model`` also runs two variants, each with one fault turned on, and
passes only when each of them stops on the check named below. This shows
that the checks can fail. The results of the last run are given below.

.. table:: Model runs

   ================  ========================================  ================================================
   Run               Fault turned on                           Result
   ================  ========================================  ================================================
   messages          none                                      no error, 5,438,598 states in 142 s
   pipeline          none                                      no error, 1,339,059 states in 77 s
   host_unordered    the host answers a read before the data   stops on "read returned data older than a write
                     of a write whose GO it has sent           allocated before it"
   early_free        a write entry is freed at its GO and      stops on "retired a payload written by a later
                     pull, before its retire read              allocation"
   ================  ========================================  ================================================

Each counterexample found while the models were written is a directed case
of section 13.2, and the decision that it led to is given in section 14.
The extension of both models for ECO 1 is given in section 15.5.

13.4 Sign-off
-------------

The sign-off command runs all checks of ``signoff/sivash_dcb.toml``. CI runs
its lock, design and bench checks, with mutants once the testbench passes and
coverage from RTL freeze on, the flow through global placement with an
equivalence check of its last netlist against the RTL, and the early check on
the placed design. ``make signoff`` rebuilds the block from a clean checkout
to GDS and runs the whole sign-off. The project's scripts add a scan
shift simulation through each chain, a short four-state simulation in which
no control output is unknown after reset, the hold-buffer area on the final
netlist, and a check of the placed design against the floorplan and scan
rules of sections 9 and 11. A target that is not met yet stands in
``signoff/pending`` with its figure. Release 1.1 has a sign-off
configuration of its own (section 15.4).

13.5 Known weaknesses
---------------------

The weaknesses below were found by the testbench, its mutants or by
reasoning. Two of them are weaknesses of release 1.0, which release 1.1
answers as the paragraphs after the table give. The others are kept as
they are.

.. table:: Known weaknesses

   ==========================================  ============================================================
   Weakness                                    Effect
   ==========================================  ============================================================
   read order in 16 classes                    The read buffer releases lines in AR order within 16 classes
                                               of the AXI ID's low four bits, so two IDs of one class wait
                                               for each other. Exact per-ID order would cost about 5,000
                                               cells.
   no margin on the H2D response channel       In release 1.0 the channel carries a GO and a WritePull for
   (release 1.0)                               every write line, so a host that holds one GO back (behind its
                                               own snoop, say) loses a line of the write rate in the
                                               measuring window (999.8). The bench's host of release 1.0
                                               delays such a snoop instead.
   response to the entry in the request head   Release 1.0 marks an entry issued when it is loaded into the
   (release 1.0)                               request head register, before its request leaves the pins.
                                               With the D2H request credits at zero, a GO or a WritePull
                                               naming that entry is accepted, the write retires and frees,
                                               and the head later sends the request of whatever the entry
                                               then holds. A reallocated entry's request can therefore go
                                               out twice under one CQID. Release 1.1 drops such a response
                                               (interface specification, sections 2.4 and 2.6).
   three unreachable mutants                   ``wr_buf`` free bit of slot 211 stuck at 1, a bit of
                                               ``fab_xing``'s write occupancy, and ``rd_buf``'s
                                               ``tail_known`` stuck at 1 survive and cannot be reached. A
                                               write line holds a slot only while its entry or its pull is
                                               outstanding and slots are taken lowest first, so slots above
                                               79 are never taken. The occupancy never reaches 2 while a line
                                               is accepted. The read class tail is read one core cycle
                                               before its line is offered.
   three-entry snoop hold queue                ``snoop_resp`` reads its three-entry queue with a two-bit
                                               pointer that never reaches 3. Synthesis warns, and the
                                               equivalence job takes an unknown of the RTL as any value.
                                               The assertion ``hold_head_in_range`` of the testbench's
                                               probes holds the pointer below 3 in every run of ``make
                                               sim``. Sign-off's bench leaves the probes out.
   ==========================================  ============================================================

Release 1.1 gives the H2D response channel room for a held GO. The host
answers writes with GO_WritePull, so the channel carries one message per
write line and is half full. A GO that waits behind the host's own snoop is sent later
as a message of its own, while the WritePull of that entry is sent on time
(Sivash-DCB integration notes, section 3.3). The testbench of release 1.1
holds this case to at least 1000 write lines per 1000 fabric cycles, with
combined responses, snoops not deferred and one GO held inside the
measuring window, started with no pull queued. The same case with the held
response sent as one late GO_WritePull delays that line's pull as well. It
is expected to fall below 1000 and is kept as a listed figure without a
bound.

The held-GO case reads 1000.0 write lines per 1000 fabric cycles and the
late GO_WritePull case 999.8, in the ECO's sign-off bench run of the run
record "ECO 1, 2026-12-25" in ``runs/``.

Release 1.1 closes the gap on the entry in the request head. The accept
terms of all three opcodes exclude the entry held in the request head
(section 15.3), so a GO, a WritePull or a GO_WritePull naming it is dropped
and counted once. Without this exclusion a GO_WritePull would have the same
gap as a GO and a WritePull together.

14 Decisions
============

The decisions below were taken after the plan, most of them on a
counterexample of the protocol models. The directed case of section 13.2
that covers each is named in the last column.

14.1 Rules seen at the ports
----------------------------

The rules below are stated in the Sivash-DCB interface specification and
the integration notes, in the sections given. Their reasons are as follows.

.. table:: Decisions on the link protocol

   ===  ============================================  ========================================================  ====
   No.  Decision                                      Reason                                                    Case
   ===  ============================================  ========================================================  ====
   1    A snoop or a DMA write makes a walk request   A walk request held for a request credit was still in     1, 6
        of its line stale from the request's          the bridge when a DMA write to its line was allocated
        allocation on (interface specification,       and chained behind it. Counted from the send, its GO set
        sections 2.5 and 5).                          the owned bit, the write then gave the line back to the
                                                      host, and DONE rose while the host held it.
   2    The walker requests a line again only after   A second request of the line is chained behind the first
        the GO of its previous request (interface     and cannot leave before the first one's GO in any case.
        specification, section 5).                    Asked for earlier, it would only hold one of the
                                                      walker's eight entries while it waits.
   3    A walk request on a line with a write         A RdOwnNoData that overtakes an earlier write to its      7
        outstanding is chained behind it like a       line can be granted before the write, which then hands
        write (interface specification, section 6).   the line to the host unseen by the walker, because the
                                                      write was allocated first.
   4    A snoop is answered from the state of its     A snoop waits in the snoop queue while no response        3
        line at its search (interface specification,  credit is free, and a GO or an allocation that arrives
        section 2.5).                                 in that time changes its line. The response and the
                                                      change to the owned bit must come from one state, and
                                                      the search is where both are taken.
   5    A write retires when its line is handed to    The D2H data sender always sends the line. Holding the    2
        the D2H data sender, and the host orders at   entry until the data has left the pins would add the
        GO (integration notes, section 3.3).          wait for a D2H data credit to the life of every entry.
                                                      The host rule keeps a read that waited for the write
                                                      from overtaking its data.
   6    A CQID can be reused as soon as its write     The D2H data message carries the pull's UQID and no       4
        retires, and D2H data is matched by its UQID  CQID, so neither side needs the CQID of a retired write.
        (interface specification, section 2.4).
   7    The host sends no GO for a line while its     A RspIHitI that reaches the host after a GO to the        3
        own snoop to that line is unanswered          walker takes the line back, and DONE can rise while the
        (integration notes, section 3.3).             host holds it.
   ===  ============================================  ========================================================  ====

14.2 Tracker pipeline
---------------------

The decisions below are inside the tracker and are held by the pipeline
model cycle by cycle.

.. table:: Decisions on the tracker pipeline

   ===  ============================================  ========================================================  ====
   No.  Decision                                      Reason                                                    Case
   ===  ============================================  ========================================================  ====
   8    An entry freed in the cycle in which its      Its wake has already gone, so a successor chained to it   6
        successor is decided is not taken as the      would wait for ever.
        predecessor.
   9    A search sees an allocation that is still in  A write and a read, or a write and a walk request, to     7
        its decide stage.                             one line search one cycle apart. The second search
                                                      misses the write, which is not in the CAM yet, and would
                                                      overtake it.
   10   A blocked read waits for the youngest entry   The youngest entry is the one among the search's matches
        of its line, which can be a walk entry        that has no successor, so no second search for the
        chained behind the write.                     youngest write is needed. Entries of one line are freed
                                                      in chain order, so the read still follows every write
                                                      before it.
   11   A successor wakes one cycle after its         The successor's number is read from the freed entry and
        predecessor is freed, and a blocked read      registered, which keeps the free and the wake out of one
        wakes in the free cycle itself.               path. A blocked read holds its predecessor's number and
                                                      compares it with the free directly.
   12   An entry is freed in the cycle of its retire  A free before the read lets a new allocation write the    5
        read.                                         payload row first, which the early-free variant of the
                                                      pipeline model shows. The retire output is captured
                                                      before the macro's output changes, so the read cycle
                                                      itself is safe.
   13   A byte-enable row is freed when its bytes     The bytes leave with the pull command and are not read    5
        are loaded into the pull command.             again, and the early free keeps enough rows for the full
                                                      rate (section 6.1).
   14   ``BE_ROWS`` is 68.                            A partial line holds its row for about 67 fabric
                                                      cycles, so 68 rows keep the full rate with every line
                                                      partial. 64 rows carry 986 to 987.5 write lines per
                                                      1000 fabric cycles at 95% partial lines and 955 at
                                                      100% (section 6.1).
   15   ``TRACKER_DEPTH`` stays at 72.                No depth from 68 to 96 comes near 50,000 cells, and 68
                                                      misses the DMA write rate of a page flip (section 6.1).
   ===  ============================================  ========================================================  ====

15 ECO 1
========

Release 1.1 is release 1.0 with ECO 1, a functional ECO on the routed
database of release 1.0. It lets the host answer a write with one combined
GO_WritePull response in place of a GO and a WritePull, and it closes the
gap of release 1.0 on a response to the entry in the request head
(section 13.5).

15.1 Reason
-----------

Each write line of release 1.0 takes two messages on the H2D response
channel, a GO and a WritePull, and the channel carries one message per core
cycle. At one write line per fabric cycle the channel is therefore full. The
rule on a host's own unanswered snoop (Sivash-DCB integration notes,
section 3.3) can make the host hold a GO back, and one held GO costs a line
of the write rate in the measuring window (section 13.5). With one GO_WritePull
for each write line the channel is half full.

The write buffer still launches exactly one pull per fabric cycle at the
full rate, so a pull that is late is never made up, and a held GO_WritePull
would lose the line as before. A host whose GO must wait behind its own
snoop therefore sends that entry's WritePull on time and only the GO late,
as a message of its own, and answers every other write with GO_WritePull.
The late GO then takes a free slot of the channel and displaces no pull.

15.2 Change at the ports
------------------------

``h2d_rsp_opcode`` 2, an error in release 1.0, is GO_WritePull in release
1.1, and a response that names an entry whose request has not left the
pins is dropped for all three opcodes. No port, width, pin, credit,
register or timing budget changes. The rules are given in the Sivash-DCB
interface specification, sections 2.4 to 2.6.

15.3 Design of the change
-------------------------

The RTL change is confined to the tracker's H2D response decode and its
per-entry accept terms, with the opcode constant ``H2D_GO_WRITEPULL`` added
to ``dcb_pkg``. The decode gives a third opcode term, ``response_combined``.
A new term for each entry, ``response_open``, holds when the CQID names the
entry, the entry is valid and issued, and it is not the entry held in the
request head. It qualifies all three opcodes. A GO_WritePull selects a write
entry that has neither its GO nor its pull (``combined_select``), and that
term is ORed into both ``go_select`` and ``pull_select``. The entry
therefore takes its GO and its pull in one cycle, or neither, and a walk
entry never takes a GO_WritePull. ``walk_go`` and ``response_error`` are
derived from the two select terms as before, so a dropped GO_WritePull is
counted once.

The head entry is excluded because an entry is marked issued when it is
loaded into the request head register, before its request leaves the pins.
While the D2H request credits are at zero the entry stays in the head, and
a response that names it must be dropped (section 13.5).

``pull_select`` also enables each entry's UQID clock gate (``u_uqid_gate``),
which loads ``h2d_rsp_uqid`` into the entry's stored UQID. The change
therefore ends at the enable pins of 72 instantiated clock gates as well as
at registers. A gate-level change taken by register name alone would keep
the enables of release 1.0, and a GO_WritePull that waits behind a staged
pull would later be sent with the UQID of the entry's previous write.

The pull staging, the retire, the free and wake logic, the snoop responder,
the walker and every other unit are not changed. ``rtl/`` stays
byte-equal to release 1.0, and the change is the patch
``eco/eco1/rtl.patch``.

15.4 Method
-----------

The frozen RTL and flow scripts of release 1.0 stay as they are, so make
rebuilds the routed database of release 1.0 from them. The RTL and
testbench changes of ECO 1 are patches in ``eco/eco1/``, which make applies
to a copy of the released sources in the build folder.

The ECO is a script on the rebuilt routed database of release 1.0. The
patched copy is synthesized with the settings of release 1.0, and an
equivalence run between the routed netlist of release 1.0 and the
resynthesized patched netlist lists every changed endpoint: registers,
enable pins of instantiated clock gates and macro pins. The changed logic
at each endpoint is applied to the routed netlist by a script that finds
its cells and nets by query. The clock tree is not changed. The ECO ends
with a database, DEF, GDS, netlist and parasitics of its own, from which
the hand-off views of release 1.1 are built.

The new cells start at the middle of the cells they connect and are
legalized into free sites with every start cell locked, none on the
payload SRAM's grid island. Timing and hold are then repaired on the
touched paths only: repair may resize the new cells and buffer the nets
whose pins changed, and every start cell and every other net is held. The
repair runs in rounds of repair, legalization and global routing of the
changed nets, each round on the routes of the last, until setup is met on
the global routes or three rounds have run. The start cells stay locked
in place while repair runs, as its buffer placement would otherwise shift
them. Only the changed nets are then routed in detail, and fill is placed
again.

Release 1.1 is signed off by its own configuration,
``signoff/sivash_dcb_eco1.toml``, which includes
``signoff/sivash_dcb_eco1.limits.toml`` with the same limits as release
1.0. Its frozen table starts from the DEF of release 1.0 and keeps the
ports, the pins, the pin order, the outline and the clock tree. Its
equivalence checks compare the ECO'd netlist with the patched RTL and with
its resynthesized netlist. Its own goals are the two figures of the held
response in section 13.5. ``make signoff`` rebuilds both blocks from a
clean checkout and runs both configurations.

15.5 Protocol models and testbench
----------------------------------

Before the RTL patch, the message model gains GO_WritePull, mixed with
separate GO and WritePull responses on other entries, and is checked for
ownership, data, order and deadlock at its smallest colliding size. The
pipeline model gains it where the tracker reads and writes an entry's GO
and pull bits in one cycle. Each counterexample becomes a directed case of
the testbench.

Both protocol models of release 1.0 are patched for ECO 1 and run by
``make eco1-model`` on the patched copy, at the sizes of release 1.0 and on
four threads. In the message model the host answers each write either with
one GO_WritePull or with a separate GO and WritePull in either order, so the
two forms meet on the two entries, and the GO rules of the host (Sivash-DCB
integration notes, section 3.3) hold for GO_WritePull as well. The bridge
takes a GO_WritePull whole or drops it. The runs reach a WritePull sent on
time while the GO of its entry waits behind the host's own snoop, and a
snoop searched while a GO_WritePull for its line is still on the way. In the
pipeline model a GO_WritePull sets the GO and pull bits of its entry in one
cycle and enters the pull path as a WritePull does. The retire, the pull
staging and the wake logic are those of release 1.0. The host may also send
a stray response that names the entry in the request head, or a
GO_WritePull that its entry cannot take. The model checks that no request
leaves the pins for a free entry or twice, that no write line is pulled
twice, and that each staged pull leaves with the UQID of its own write.

Neither model found an error with the accept terms of ECO 1. The pipeline
model reaches exactly the 1,339,059 states of release 1.0, so a GO_WritePull
leads the tracker into no state that a separate GO and WritePull do not
reach, and only its transitions are new. Without the exclusion of the head
entry, a GO naming a walk request held in the request head by zero request
credits frees the entry, and the head then sends the request of a free
CQID. A GO_WritePull naming a write in the head retires and frees it the
same way. With the GO rules of the host on its own snoop or on an open write
left out for GO_WritePull alone, the message model found no error either, so
at this size the bridge does not rely on them for the combined form. They
are kept, so that the host follows one set of GO rules for both forms.
Because a GO_WritePull for an entry that already has its WritePull is
dropped, a host that holds a GO behind its own snoop must send it as a plain
GO. Sent as a GO_WritePull, it is dropped and the write waits for its GO for
ever.

The runs are given below. Each variant turns on one fault and passes only
when its run stops on the check named.

.. table:: Model runs of ECO 1

   ===================  ==============================================  ===============================================
   Run                  Fault turned on                                 Result
   ===================  ==============================================  ===============================================
   messages             none                                            no error, 5,777,900 states in 136 s
   pipeline             none                                            no error, 1,339,059 states in 105 s
   combined_go_only     the bridge takes a GO_WritePull as a GO alone   stops on a deadlock
   host_late_combined   the host sends the GO that follows an entry's   stops on "no message dropped"
                        WritePull as a GO_WritePull
   head_not_excluded    a response naming the entry in the request      stops on "request sent for a free entry or sent
                        head is taken                                   twice"
   combined_after_pull  a GO_WritePull is taken by an entry that has    stops on "write line pulled twice"
                        its WritePull
   uqid_old_enable      the UQID register of an entry keeps the enable  stops on "pull sent with the UQID of another
                        of release 1.0                                  write"
   ===================  ==============================================  ===============================================

The models leave out the rate of the pull path, so the line that a held
GO_WritePull costs is measured by the testbench alone. With two entries a
GO_WritePull cannot wait behind a staged pull, which needs three. The model
reaches the nearest case, a GO_WritePull that waits behind a pull held in
the pull command register and is then staged. A stray response is limited to
the two kinds above, and the UQID left in an entry by its previous write is
taken as undefined. The message model has no request head, so the
exclusion of the head entry is checked in the pipeline model only.

The testbench of release 1.1 is the testbench of section 13.2 with the
patch of ECO 1, and it keeps within sign-off's limits of twelve runs and
40 seconds. Its host model answers a random share of the writes with
GO_WritePull in the random and workload runs, and every write in one run.
Every run and directed case of section 13.2 is run on the patched copy as
well. The cases that ECO 1 adds are given below.

.. table:: Cases added by ECO 1

   ===================================================  ===========================================================
   Case                                                 Passes when
   ===================================================  ===========================================================
   Combined responses, snoops not deferred, and one     at least 1000 write lines per 1000 fabric cycles
   GO held behind the host's own snoop inside the
   measuring window with its WritePull on time,
   started with no pull queued.
   The same case with the held response sent as one     the figure is printed, and it is kept without a bound
   late GO_WritePull.
   A GO_WritePull behind a staged pull, on an entry     the D2H data carries the UQID of the GO_WritePull
   whose previous write had a different UQID.
   With the D2H request credits at zero, a GO, a        each is dropped and counted once, with no change to any
   WritePull and a GO_WritePull naming the entry in     entry
   the request head.
   Every case of the dropped responses table of the     each is counted once in ``ERROR_COUNT``, with no change to
   interface specification, section 2.4.                any entry
   A snoop to the written line, searched in each cycle  the response follows the snoop table of the interface
   from two before to two after the GO_WritePull is     specification, section 2.5
   applied.
   With the D2H request credits at zero, a GO naming a  the GO is dropped and counted once, and every line of the
   walk entry held in the request head.                 walk is then requested once
   A GO_WritePull for a write whose WritePull waits in  the GO_WritePull is dropped and counted once, and the write
   the pull register.                                   waits for a separate GO
   Two chained writes to one line and a read of it,     both writes complete in order and the read returns the
   every write answered with GO_WritePull.              second write merged over the first
   ===================================================  ===========================================================

The last three cases are the counterexamples of the protocol models, and
each fails on the RTL fault that its model variant turns on.

The snoop sweep alone sets aside the host rule on a host's own unanswered
snoop, since with that rule kept a snoop reaches the pins no later than six
cycles before the GO_WritePull. No walk runs during the sweep, and the
answers of the snoop table hold in every cycle whatever the host does.

On the patched copy the testbench gives 1000.0 write and 1000.0 read lines
per 1000 fabric cycles, 6 cycles from pull to data and 5 from snoop to
response, as release 1.0 does, with the twelve runs taking 31.3 s. Line
coverage is 100% and branch coverage 99.8%, and 28 of 30 mutants and 19 of
20 control mutants are caught. The three survivors are those of section
13.5, and none of the mutants drawn falls in the lines that ECO 1 changes.
These figures are those of the ECO's sign-off bench run in the run record
"ECO 1, 2026-12-25".

15.6 Results
------------

The figures below come from the whole sign-off run of the ECO
configuration at commit 3b63b38, on the ECO's second layout, in the run
record "ECO 1, 2026-12-25" in ``runs/``, section 5. That run ended in
SIGNOFF PASS with every check run. The release run of 1.1, from a clean
checkout of commit eb7b1a9 with the release bars (the run record "Release
run of 1.1, 2026-12-25"), rebuilt the same layout byte for byte and ended
in SIGNOFF PASS for both configurations.Its figures
equal the ones below, but the simulator's run time.

The equivalence run between the routed netlist of release 1.0 and the
resynthesized patched RTL lists 510 changed endpoints, all in the tracker:
the GO, pulled and pull-pending flops and the UQID clock-gate enables of
the 72 entries, the 64 ``row_busy``, ``row_owned`` and ``pull_be`` flops
each, the pull command's UQID, slot and number, ``pull_valid``,
``response_error`` and ``walk_free_valid``. The byte-enable rows change
because a row is released on the pull load, whose fast path depends on the
accept terms. The edits keep the old logic of 430 endpoints by replacing
149 nets, and give the other 80 a copy of their resynthesized logic, with
every cut point proved. The layout results are given below.

.. table:: Release 1.0 and the ECO'd block

   ================================  ==============================  ==============================
   Figure                            Release 1.0                     ECO 1
   ================================  ==============================  ==============================
   placed cells                      106,186                         107,763
   cells added, removed              none                            2,048, 471
   cells resized, moved              none                            0, 0
   nets rerouted                     none                            5,104
   router faults                     0                               0
   setup slack, func at SS           +45.9 ps                        +37.3 ps
   hold slack at FF                  +3.5 ps                         +3.5 ps, the same path
   static IR drop, VDD and VSS       2.29%, 1.49%                    2.29%, 1.49%
   power on the workload at SS       73.5 mW                         74.2 mW
   ================================  ==============================  ==============================

The first layout missed setup at SS by 13.5 ps on byte-enable row
registers, because legalization after repair moved the repaired cells and
the repair never saw the moves. Repair in rounds on the routes of the last
round, with the start cells held and locked (section 15.4), met setup with
no start cell moved. The worst setup path of the ECO'd block has no new
cell, but one of its nets is tapped by the edits and its driver, a start
cell, may not be resized.

16 The 1200 MHz grade
=====================

The 1200 grade is release 1.1 signed off with ``clk_core`` at 1.2 GHz and
``clk_fab`` at 600 MHz, with the function, abstract and pin order of
release 1.1, so that the parent can take it in place of release 1.1. It is
built as a timing ECO, ECO 2, on the routed database of release 1.1, and
its sign-off configuration is ``signoff/sivash_dcb_1200.toml``.

16.1 Clocks and budgets
-----------------------

Only the functional clock periods change. Every other limit of the
specification holds as written, and the budgets that are shares of a
period follow it.

.. table:: Clocks and budgets of the grade

   ==============================================  ============================  ============================
   Item                                            Release 1.1                   1200 grade
   ==============================================  ============================  ============================
   ``clk_core`` period, functional mode            888.9 ps                      833.3 ps
   ``clk_fab`` period, functional mode             1777.8 ps                     1666.6 ps
   ``pclk``; every clock in shift mode             10 ns                         10 ns
   setup uncertainty core, fabric, APB; hold       25, 50, 300 ps; 10 ps         the same
   link channel input and output delay (40% of     355.6 ps                      333.3 ps
   the core period)
   AXI4 input and output delay (50% of the         888.9 ps                      833.3 ps
   fabric period)
   ``rst_core_n``, ``rst_fab_n`` bound             888.9 ps, 1777.8 ps           833.3 ps, 1666.6 ps
   macro power taken for the static drop           1.6 and 0.3 mW                1.71 and 0.32 mW
   ==============================================  ============================  ============================

A path inside ``clk_core``, and a path between the two clocks, which is
timed in one core period, loses 55.6 ps. A path inside ``clk_fab`` loses
111.1 ps, and so does the bound on ``rst_fab_n``. The link channel ports
keep 500.0 ps of the core period inside the block, against 533.3 ps, and
the AXI ports 833.3 ps, against 888.9 ps. Hold checks do not depend on the
period.

The grade's functional constraints, ``constraints/func_1200.sdc``, set the
two periods and source the same per-interface files as the functional
mode of release 1.1. The scan shift constraints are shared. The grade's
design description is generated from that of ECO 1's copy with the two
periods (0.8333 and 1.6666 ns), so that the sign-off bench and the power
workload run at 1.2 GHz. The bench's cycle figures do not depend on the
period.

16.2 Method
-----------

The frozen RTL and scripts of release 1.0 and the patches and scripts of
ECO 1 stay as they are, and make rebuilds the routed database of release
1.1 from them. ECO 2 has no RTL or bench patch. It is a set of scripts in
``eco/eco2/`` on the rebuilt database, each stage saving its own:

1. ``11_swap``: threshold swaps on the failing paths, read on release
   1.1's extracted parasitics, which a swap leaves valid but for pin
   loads. The kit's R, L and SL cells of one function share a footprint,
   so a swap moves no cell and changes no wire. LVT is tried first, and
   SLVT only on the paths that LVT does not close.
2. ``12_repair``: sizing of start cells with swaps of like pins, then
   buffering, each in up to three rounds and only while a path fails, and
   hold repair where a path misses the flow's hold margin. Each round
   legalizes the resized and new cells alone with every other cell locked,
   keeps new cells off the payload SRAM's grid island and routes the nets
   whose pins changed or moved again.
3. ``13_route``: detailed route of the nets without wires, and fill where
   the repairs took it out.
4. ``14_final``: the final database, DEF, netlist and parasitics, from
   which the grade's views are built.

The clock tree's cells, places and sinks, the macros, the pins and the
outline do not change, and the netlist may differ from release 1.1's only
in sizes, thresholds, buffers and swaps of like pins. The registers on a
clock net whose clock-pin slew at SS is over 55 ps (the limit is 60 ps)
are held, since a faster or larger flop has a larger clock pin.

``make eco2-timing-before`` reports release 1.1's layout at 1.2 GHz by
pair of launch and capture clocks, with the ports and the SRAM pins as
groups of their own, and ``make eco2-timing-after`` the grade's layout in
the same way.

16.3 Results
------------

The figures below come from the run record "ECO 2, the 1200 MHz grade,
2026-12-25" in ``runs/``: the timing of release 1.1's layout at 1.2 GHz
before repair, the layout of ECO 2 at commit ec56abf, and the whole
sign-off run of the grade's configuration at commit 0588118, which ended in
SIGNOFF PASS with every check run.

At 1.2 GHz, release 1.1's layout missed setup at SS by 18.3 ps, with 34 of
61,305 endpoints failing by 171.8 ps in all. Every failing endpoint is a
``clk_core`` flop of the tracker or the bias walker, and the worst paths
start at the CAM's stored fields, the entries' valid bits and the
response's CQID. Every other pair of clocks, the
ports and the SRAM paths passed: the fabric paths kept +481.3 ps, the
crossings from ``clk_fab`` +33.8 ps and the paths into the SRAMs +34.5 ps.
Hold does not depend on the period and stayed +3.5 ps at FF.

The threshold swaps closed setup alone. Of 144 cells that changed
threshold, 74 went from RVT to LVT, 67 to SLVT and three back to RVT, and
30 of them are flops. Sizing, buffering and hold repair found no failing path, so no cell
was added, resized, moved or rerouted.

.. table:: Release 1.1 and the 1200 grade

   ================================  ==============================  ==============================
   Figure                            Release 1.1 (1.125 GHz)         1200 grade
   ================================  ==============================  ==============================
   placed cells                      107,763                         107,763
   cells added, removed, moved       none                            0, 0, 0
   threshold swaps (frozen check's   none                            144
   resized cells)
   nets rerouted                     none                            0
   SLVT share                        6.23%                           6.29%
   setup slack, func at SS           +37.3 ps                        +17.4 ps
   hold slack at FF                  +3.5 ps                         +3.5 ps, the same path
   clock-pin slew at SS              57.9 ps                         57.9 ps, the same pin
   static IR drop, VDD and VSS       2.29%, 1.49%                    2.44%, 1.59%
   power on the workload at SS       74.2 mW                         79.1 mW
   ================================  ==============================  ==============================

The rise in power and drop comes from the faster clocks: on the same layout at
1.2 GHz release 1.1 takes 79.04 mW and the same drops, so the swaps add
11 µW. A reroute of the gated clock of CAM entry 50, the net with the
highest clock-pin slew, with twice the spacing was tried before the
repairs and dropped, because its new route raised the slew from 57.0 to
68.8 ps on the flow's parasitics. The grade keeps release 1.1's clock
wires, and its repairs add none.

16.4 Release and open items
---------------------------

The grade is release 1.2. Its release run, one clean-checkout ``make
signoff`` with the release bars at commit c41aaea, built release 1.0, ECO
1 and the grade and ended in SIGNOFF PASS for release 1.1's configuration
and the grade's. Its figures are those of section 16.3, and its layouts
equal those of the runs named there byte for byte (the run record
"Release run of 1.2, 2026-12-25").

The open items of release 1.1 (section 13.5, the typical-only SRAM models
and the parent grid's feed points) hold for the grade. Its setup margin at
SS is 17.4 ps, against 37.3 ps in release 1.1, and the clock-pin slew
keeps 2.1 ps to its limit, as in release 1.1.

17 Spare cells
==============

Release 1.3 is the 1200 grade with spare cells in its base layers, so that
a later change of function can be made in the metal layers alone. Its
function, timing, abstract, pin order and clock tree are those of release
1.2, and the parent takes it in place of release 1.2 without a change. It
is built as ECO 3, a placement ECO on the routed database of release 1.2,
and its sign-off configuration is ``signoff/sivash_dcb_spare.toml``. The
figures that the own checks hold the layout to are kept in
``doc/spare_cells.toml``.

17.1 Mix
--------

A metal fix of this block most often adds or removes a term of an enable
or accept condition, turns a polarity, changes a constant or re-encodes a
message field, and less often adds a register. The spare mix follows the
block's own control logic: the fan-in of the 8,912 registers of the
tracker (without the stored line data), the CAM, the link request and
response logic (without the payloads), the bias walker and the APB
registers, back to the next register, port or SRAM. The table gives its
31,512 gates by the spare that would stand in for them, as
``eco/eco3/spare_mix.py`` counts them on ECO 1's synthesized netlist.

.. table:: Control logic by function

   ==========================  ========  =======  ==============================
   Function                    Gates     Share    Spare
   ==========================  ========  =======  ==============================
   inverter                    7,738     24.6%    ``INVx2``
   AND, NAND                   4,461     14.2%    ``NAND2x2``
   OR, NOR                     3,552     11.3%    ``NOR2x2``
   AND-OR (AO21 to AO332)      10,022    31.8%    ``AO21x2``
   OR-AND (OA21 to OA332)      5,522     17.5%    ``OA21x2``
   exclusive OR, adder         138       0.4%     ``XOR2x2``
   buffer                      79        0.3%     ``BUFx2``
   ==========================  ========  =======  ==============================

A cluster holds nine logic spares. One exclusive OR and one buffer are
always kept, the first for a re-encoded field and the second for a long
leg, and the other seven follow the shares of the five large groups by
largest remainder: two inverters, one NAND, one NOR, two AND-ORs and one
OR-AND. Registers are 22% of the control cells, but a fix adds one far
less often than a gate, so a cluster of the base grid (section 17.3) adds
one scan flop of the design's kind (``SDFH``) and the clusters of the
tracker and CAM lattice add none. Each cluster has one ``TIELOx1`` tie
cell.

Every input of a spare, the flop's clock, data, scan input and scan enable
included, is tied low through its cluster's tie cell, never to a rail, and
every output is open. A spare cell is named ``spare_K_FUNCTIONn``, with K
the cluster's index and n the spare's number among those of its function
in the cluster (``spare_012_ao211`` is cluster 12's second AND-OR). The
tie cell is ``spare_K_tie`` and the tie net ``spare_K_lo``.

17.2 Delay budget
-----------------

A metal fix cannot change a spare's size or threshold, since both are set
in the base layers, so the delay of a fix is fixed now. The output leg of
a spare at the coverage radius may cost at most 15 ps at SS. Its cost is
the cell's delay rise from its load slope plus the wire's own RC, on M2
of the kit's wire model (0.185 fF and 46.2 Ω per µm), with the far end on
one input and a 20 ps input slew. ``eco/eco3/spare_budget.py`` reads
both from the SS Liberty. The table gives the leg at 20 µm and the
longest leg within 15 ps.

.. table:: Output leg at SS

   ===============  ===================  ===================  ==================
   Spare            RVT: leg at 20 µm,   LVT: leg at 20 µm,   Chosen
                    reach                reach
   ===============  ===================  ===================  ==================
   ``INVx1``        26.2 ps, 11.5 µm     21.9 ps, 13.5 µm     no
   ``INVx2``        15.0 ps, 19.5 µm     13.2 ps, 22.5 µm     LVT
   ``BUFx2``        13.5 ps, 22.0 µm     11.2 ps, 26.0 µm     RVT
   ``NAND2x1``      26.6 ps, 11.5 µm     21.5 ps, 14.0 µm     no
   ``NAND2x2``      15.6 ps, 19.0 µm     13.1 ps, 22.5 µm     LVT
   ``NOR2x2``       15.5 ps, 19.0 µm     12.9 ps, 22.5 µm     LVT
   ``AO21x2``       15.0 ps, 20.0 µm     12.4 ps, 23.5 µm     RVT
   ``OA21x2``       14.9 ps, 20.0 µm     12.2 ps, 24.0 µm     RVT
   ``XOR2x2``       16.9 ps, 17.5 µm     13.9 ps, 21.5 µm     LVT
   ``SDFHx2``       24.1 ps, 11.5 µm     18.4 ps, 16.0 µm     no
   ``SDFHx4``       13.0 ps, 22.5 µm     10.3 ps, 27.5 µm     RVT
   ===============  ===================  ===================  ==================

The x1 cells reach about 12 µm, which would need four times the clusters
of a 20 µm radius, so the spares are x2 and the flop x4. The coverage
radius is 20 µm (Manhattan, from a cell's centre to a cluster's centre),
the largest at which every x2 logic spare meets the budget in LVT. Each
spare is RVT where RVT meets 15 ps at 20 µm, for its lower leakage, and
LVT otherwise. Of the 2,331 spares 1,205 (51.7%) are LVT, and none is
SLVT.

The input leg of a fix loads the old driver. Behind an x1 RVT driver it
costs 26.6 ps at 20 µm and 14.6 ps at 11.2 µm. The tracker and the CAM
hold the grade's worst paths (section 16.3), so there a centred lattice
doubles the clusters and brings the radius down to 11.2 µm (section
17.3). The output leg there costs at most 8.3 ps.

A path may take a metal fix only with enough setup slack at SS for the
legs and the spare's own delay into one input (10.4 ps for ``INVx2``,
38.7 ps for ``AO21x2``, 39.2 ps for ``XOR2x2``). A fix with one spare
needs at least 85 ps of slack outside the tracker and CAM lattice and 65
ps inside it, and each further spare in series about 40 ps more. A fix
that only moves an existing connection needs the input leg, 30 ps and
15 ps. A spare flop's clock-to-output is 72 ps at SS, and its clock and
hold must be timed with the fix. The grade's worst paths, at +17.4 ps,
can take no fix without new timing closure.

17.3 Placement
--------------

Clusters lie on a square grid over the L's standard-cell area. A cluster
may sit up to 3 µm from its grid point, where free sites allow, so the
pitch is at most 17 µm (the radius less that shift). The core's side of
262.44 µm is cut into 16 squares of 16.40 µm, with the outer points half
a square from the edges. In the tracker and CAM (x from 22 to 176 µm, y
below the notch) a second lattice puts a cluster at the centre of each
square, which brings the radius there to 8.2 + 3 = 11.2 µm.

A grid point inside a keep-out moves to the nearest free spot within half
a pitch, or is dropped. The keep-outs are the macros with their 2 µm
halo, and the notch with a band of 1.08 µm (four rows) along its edges.
The notch pins reach 0.192 µm into the core on M4 to M7, behind a gap of
0.096 µm in the notch blockage, and their wires step down to M2 within
the next few tracks, so four rows leave their access wires room without
giving up the cells beside the edges. The grid's eighth row and column
(y and x of 124.08 µm) run along the notch's south and west edges, and the
row runs through the D2H data sender's strip above the write buffer (y from
110 to 131 µm); the centred lattice adds a second row under the south edge
for x below 176 µm.

A spare takes only sites that fill or decap holds. No standard cell, tap
or macro of release 1.2 moves, changes size or is removed. A site is
refused where a V1 cut of release 1.2 lies under the cell, where one of
its M2 or V1 shapes comes within 36 nm of an M2 shape of release 1.2, or
where a signal pin has fewer than two free landings for a V1 cut on an M2
track (no M2 shape within 108 nm along the track or 36 nm across it),
because release 1.2's M2 wires were laid over the empty sites before fill
and the router refuses a pin that they shut in. Within 1.5 µm of its grid
point a cluster takes the spot whose 3 µm square has the least M2 and M3
wire of release 1.2, and each cell, widest first, the nearest free site
that serves it. No cluster comes within 1 µm of a clock net whose clock
pins exceed 55 ps at SS in the clock-slew check (``clknet_0__031462_`` and
``clknet_0__031490_`` in release 1.2), because ECO 1 raised the worst
clock-pin slew by coupling alone, nor of a port's net, whose own wire
capacitance the views' timing models take as their first load index.
Where a cluster does not fit, it goes without its flop, and then with its
spot sought within 3 µm of the grid point. Fill and decap are put back
around the clusters.

17.4 Tie nets
-------------

The tie nets are short and local, on M2 and M3. The router moves
neighbouring wires and clock trunks even when they are marked fixed, so
the tie nets are routed in a session of their own from the spare-cell DEF
in which every net of release 1.2 is held as special wiring, with routing
blockages of 1 µm round the clock and port nets above. Their wires are then
spliced into the ECO's DEF, and every net of release 1.2 keeps its DEF
entry line for line (``make eco3-layout-check``). The clock-pin slew at SS
after the tie routing is a stop condition of the ECO script: the final
stage fails above the 60 ps limit.

17.5 Results
------------

The figures come from the run record "ECO 3, spare cells, 2026-12-26" in
``runs/``.

.. table:: Spare cells of release 1.3

   ====================================  ==================================
   Item                                  Release 1.3
   ====================================  ==================================
   grid points, base and centred         256 and 72
   points in a keep-out, without room    84, 3
   clusters                              241, 162 of them with a flop
   base-grid clusters without room for   7
   the flop
   clusters with their spot moved to     4
   within 3 µm
   spare cells by master                 482 ``INVx2_L``, 241 ``BUFx2_R``,
                                         241 ``NAND2x2_L``, 241
                                         ``NOR2x2_L``, 482 ``AO21x2_R``, 241
                                         ``OA21x2_R``, 241 ``XOR2x2_L``,
                                         162 ``SDFHx4_R``, 241 ``TIELOx1_R``
   spare area                            312.2 µm², 1.69% of release 1.2's
                                         standard-cell area
   decap area lost                       341.7 µm²
   worst distance to a cluster           18.19 µm (radius 20 µm)
   tracker and CAM within 11.2 µm        95% of their cells
   tie nets, wire                        241, 1,557 µm on M2 and M3
   ====================================  ==================================

The spare area is above the aim of about 1%, because the centred lattice
of the tracker and CAM adds about 70 clusters, and within the cap of 2%. Three
centred points in the middle of the tracker found no site that serves,
so around them cells lie up to 18.1 µm from a cluster, and a fix there
needs the slack of the base grid (section 17.2).

17.6 Timing models and open item
--------------------------------

The parent keeps the grade's timing models, so the models rebuilt from
release 1.3 must equal them within sign-off's tolerance of 1% or 0.5 ps.
They do not. The tie wires couple onto the wires beside them, and 5,904
nets of release 1.2 gain up to 0.22 fF each in extraction, 438 of them
clock nets, whose arrivals move every arc of the models slightly. Three
layouts were built:

.. table:: Timing models of release 1.3 against the grade's, SS

   =======================================  ==============  ==================  ===============
   Layout                                   Clusters        Tables of another   Values beyond
                                                            shape               1% or 0.5 ps
   =======================================  ==============  ==================  ===============
   1: hot clock nets kept 1 µm clear        238             159                 243
   2: port nets kept 1 µm clear as well     241             3                   290
   3: clock tree and port paths kept        85 (coverage    not built           not built
   0.5 µm clear as well                     fails)
   =======================================  ==============  ==================  ===============

A table of another shape comes from the model writer, which keeps only the
load points that a table needs and so drops one where a delay moves by a
fraction of a picosecond. The largest value changes of layout 2 are 1.35
ps on the setup and hold constraints of ``axi_wdata[1]`` and 2.8 ps (0.5%)
on the clock-to-output of ``axi_rdata[7]``. Layout 2 is release 1.3, and
the rebuilt check stays open in ``signoff/pending``: release 1.3 is not
signed off. A parent that takes release 1.3 with the grade's models must
allow 1.5 ps more on the block's port arcs, or use the models that ``make
eco3-views`` builds.
