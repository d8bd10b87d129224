=============================
Sivash-DCB integration notes
=============================

Sivash-DCB is delivered as one flat, L-shaped hard block, ``sivash_dcb``,
placed twice on the die, once beside the link layer of each x8 port. The
link layer's retry buffer sits in the notch of the L, and the link channels
cross the two inner edges of the notch. AXI4 enters from the NoC on the
south edge, and APB, resets and scan on the west edge. This document lists
what the chip must provide and respect around the block. The ports
themselves are given in the Sivash-DCB interface specification, and the
derivations behind the figures here in the Sivash-DCB specification.

These notes describe release 1.1, which is release 1.0 with ECO 1. The two
releases have the same outline, pins and pin order, and differ at the
ports only in the H2D responses that they accept (section 3.3). The 1200
MHz grade is release 1.1 timed with faster clocks, and section 8 says how
the parent takes it in place of release 1.1. Release 1.4 is release 1.3
with ECO 4, and sections 2.2, 3.3 and 4 give the rules that it changes for
the parent.

1 Outline and pins
==================

1.1 Outline
-----------

The outline is a square of side S with its northeast quarter cut away. S is
264.60 µm, fixed at RTL freeze from the synthesized area at a starting
utilization of 53%, so the die square is 70,013 µm² and the L 52,510 µm².
The corners of the L are given below, from the southwest corner of the
bounding square.

.. table:: Corners of the outline

   ================  ============
   Corner            (x, y)
   ================  ============
   southwest         (0, 0)
   southeast         (S, 0)
   east notch        (S, S/2)
   notch corner      (S/2, S/2)
   north notch       (S/2, S)
   northwest         (0, S)
   ================  ============

In the block's DEF the die is the bounding square, and the core and its
rows are the L, 1.08 µm inside its edges. Routing blockages on M1 to M7
keep the notch free. On the layers that hold link pins (M4 to M7) the
blockage starts 96 nm beyond the pins' outer ends over the span of the
pins, because the router treats a blockage as wide metal, which needs
72 nm to a minimum wire, rounded up to 96 nm. Elsewhere it meets the notch
edge. The block has no cell, wire, via or supply strap in the notch, which
is left whole for the retry buffer.

The LEF abstract has the bounding square as its size, obstructions on M1 to
M7 over the L alone, and the L as its OVERLAP shape. The parent sees the L
only if its technology LEF declares a layer of TYPE OVERLAP. The kit's
technology LEF has that layer commented out, so the parent must read a copy
in which it is declared. Otherwise the reader drops the OVERLAP shape with
a warning, keeps the metal obstructions and takes the whole square for the
block.

1.2 Pins
--------

Every signal pin is a single shape on an edge of the L, centred on a track
of its layer. The pins of each edge are given below as their shapes lie in
the LEF abstract. Places are pin centres along the edge, in µm from the
southwest corner of the bounding square. The pin counts hold for any value
of S.

.. table:: Pins on each edge

   ====================  ==================  ========  =====  ==================================================
   Edge                  Order runs          Layers    Pins   Pins along the edge
   ====================  ==================  ========  =====  ==================================================
   south                 west to east        M5, M7    1,269  AR and R channels interleaved from 19.8 to 85.4,
                                                              with the 75 AR pins between 53.8 and 64.1.
                                                              ``clk_core`` at 131.82 and ``clk_fab`` at 132.78,
                                                              both on M5. AW, B and the first W pins
                                                              interleaved from 134.4 to 140.6, then the rest of
                                                              the W channel to 262.4.
   east, lower half      none                none      0
   notch south           notch corner to     M5, M7    669    ``d2h_req_*``, then ``d2h_rsp_*``, then
                         east notch                           ``d2h_data_*``, each in name order, from 134.3
                                                              to 262.4.
   notch west            notch corner to     M4, M6    616    ``h2d_req_*``, then ``h2d_rsp_*``, then
                         north notch                          ``h2d_data_*``, each in name order, from 134.3
                                                              to 262.4.
   north, west half      none                none      0
   west                  south to north      M4, M6    127    ``scan_in`` and ``scan_out`` bits, all on M4,
                                                              spread over the whole edge from 2.7 to 260.0.
                                                              APB pins interleaved from 77.7 to 88.7, with
                                                              ``pclk`` at 82.6.
                                                              ``rst_fab_n`` at 44.0, ``rst_apb_n`` at 76.6,
                                                              ``scan_en`` at 109.2 and ``rst_core_n`` at 127.6.
   ====================  ==================  ========  =====  ==================================================

On the notch edges the pins run outward from the notch corner and take
turns between the two layers of the edge. The request channel lies next to
the corner, the response channel beyond it and the data channel beyond
that. Within each channel the ports follow the dictionary order of their
names (for D2H requests ``addr``, ``cqid``, ``credit``, ``opcode``,
``valid``), and the bits of a bus run from 0 up. This is not the port order
of the interface specification.

On the south and west edges the pin placer chose the order within each
region, so the channels that share a region are interleaved and follow no
name order. The AR and R channels lie under the southwest quarter, the AW,
W and B channels under the southeast quarter, and the two clocks at the
middle of the south edge. The LEF lists its pins by channel in the port
order of the top module, which is not their order along the edge.

1.3 The two copies
------------------

Both copies are placed in R0. The abstract has no SYMMETRY, so no other
orientation is allowed, because a mirrored copy would have the pins of one
layer off the parent's tracks. The kit's track script puts the M7 tracks at
0.016 µm plus multiples of 0.064 µm in x, and the M6 tracks at the same
values in y. Mirrored about its vertical axis, a pin at x moves to S − x,
which is on an M7 track only if S − 0.032 µm is a multiple of 0.064 µm. It
is not (264.568 / 0.064 = 4,133.875), so all 855 M7 pins land 8 nm off
their tracks. Mirrored about its horizontal axis, all 347 M6 pins land 8 nm
off in y. The M4 and M5 tracks, at 0.012 µm plus multiples of 0.048 µm,
would stay on track (264.576 / 0.048 = 5,512).

The pins on the horizontal edges are on M5 and M7 and set the grid in x,
and those on the vertical edges are on M4 and M6 and set it in y. With the
parent's tracks made by the kit's track script from the parent's origin,
every pin of a copy lies on a track when the copy's origin is a multiple of
0.192 µm in x and in y, the least common multiple of the 0.048 µm and
0.064 µm pitches.

The notch of each copy is its northeast quarter. The second port's retry
buffer must therefore sit in the second copy's notch exactly as the first
port's does, with the D2H channels crossing the notch's south edge and the
H2D channels its west edge. The second link layer has the same orientation
as the first and cannot be its mirror image.

Nothing in the block depends on which copy it is. Both copies are the same
netlist, layout and views. The clock trees of each copy start at its own
pins, so the insertion delays of the timing models and the ±25 ps window
between ``clk_fab`` and ``clk_core`` (section 2.1) hold at the pins of each
copy. The chip balances each copy's clocks to that copy's pins, and the
two copies need not be balanced to each other. The parent connects the
pins by name, and each pin lies at the same place in both copies, as do
the M7 supply straps (section 5).

2 Clocks and resets
===================

2.1 Clocks
----------

``clk_core`` (1125 MHz) and ``clk_fab`` (562.5 MHz) must come from the same
PLL, with ``clk_fab`` divided outside the block. The rising edges of
``clk_fab`` must lie within ±25 ps of every second rising edge of
``clk_core`` at the block's pins, at all corners and with on-chip variation
included. The block's clock trees start at the pins and are matched inside it,
and their insertion delays are given in the Liberty views, so the chip's
clock tree balances the two clocks to the pins and not to the registers.
The AXI ports are timed against ``clk_fab`` at the pins. ``pclk`` (100 MHz)
is asynchronous to both. In the shift mode all three clock pins run at
100 MHz (section 6.2).

2.2 Resets
----------

All resets are synchronous inside the block, so all clocks must run while
any reset is asserted. Each reset must stay asserted for at least the
minimum of the interface specification, section 7.2. ``rst_apb_n`` must
also be low from power-up, because the core takes the APB side's answer to
its first restart only once the APB side has been reset (Sivash-DCB
specification, section 3.2).

A start or a W1C of DONE whose write completes before ``rst_apb_n`` falls
still takes effect in the core, and a walk in progress completes. Software
waits 12 ``pclk`` cycles after the APB reset ends before it reads ``STATUS``
or writes ``WALK_CMD``. An APB reset that overlaps a core reset, or the
restart after it, loses a start that the core has not taken and clears DONE
(interface specification, section 7.1).

Each reset pin is asynchronous to every clock and is sampled by a
synchronizer in its own clock. The block's constraints set the following
on the path from each pin to the first stage of its synchronizer.

.. table:: Reset pin constraints of the block

   ===============  ============  ===========  ==================  ==================  ==========
   Pin              Clock         Input delay  Maximum delay,      Maximum delay,      Hold check
                                               functional mode     shift mode
   ===============  ============  ===========  ==================  ==================  ==========
   ``rst_core_n``   ``clk_core``  0            888.9 ps            10 ns               dropped
   ``rst_fab_n``    ``clk_fab``   0            1777.8 ps           10 ns               dropped
   ``rst_apb_n``    ``pclk``      0            10 ns               10 ns               dropped
   ===============  ============  ===========  ==================  ==================  ==========

The maximum delay is one period of the synchronizer's clock, counted
without clock latency (``set_max_delay -ignore_clock_latency``), and the
hold check is dropped with ``set_false_path -hold``, because a release may
land in either of two cycles and the synchronizer resolves it. The input
delay of 0 against the clock only gives the timer a launching clock.

The timing models do not carry these exceptions. In the Liberty views each
reset pin has ordinary setup and hold arcs to its own clock, and at SS the
hold requirement of ``rst_core_n`` and ``rst_fab_n`` lies between 206 and
292 ps. The parent must therefore give every reset pin of each copy the
same asynchronous treatment as the table above, or one of its own, and
must not time these arcs as synchronous paths.

3 Link layer
============

3.1 Credits
-----------

The bridge advertises six H2D data credits. It returns a credit as its
line lands in the four-line landing buffer while the lines that the credits
outside can still bring fit that buffer, and otherwise holds the credit
until the buffer drains. The link layer's part of the credit loop runs from
the cycle in which a credit pulse is at the bridge's pin to the cycle in
which the data message that uses it is at the pins, and must be at most 10
core cycles. While the lines arrive one per fabric cycle the bridge's part
adds 2 core cycles, so each credit comes back within 12 core cycles (six
fabric cycles) and the six credits carry one line per fabric cycle.

In the other direction the link layer must advertise enough D2H credits to
cover its credit loop at each channel's rate. The request channel
carries one message per core cycle at full DMA rate, the data channel
one line per fabric cycle, and the response channel one response for
each snoop. The bridge accepts up to 63 credits on each D2H channel.

3.2 Reset
---------

The link layer must be reset by ``rst_core_n``, the bridge's core reset, so
that both sides of each channel restart with no credits and no outstanding
CQID. A response left over from before the reset could otherwise retire an
entry that had been given again, and a credit could be counted twice.

The two sides sample ``rst_core_n`` with separate synchronizers. Their
release, counted as the first cycle in which each side's logic is out of
reset, must differ by at most four core cycles. After its release, each
side waits eight core cycles before it sends its first credit or message,
and accepts credits from its first cycle out of reset. The hold-off is longer
than the release difference, so no credit is sent to a side that is still
in reset, where it would be lost for good. The four cycles between the two
cover a synchronizer that resolves one cycle late on either side and the
skew of the reset trees.

3.3 Host ordering
-----------------

The bridge relies on two rules of the host, which the protocol models of
the Sivash-DCB specification showed to be needed. A GO_WritePull is a GO
for both of them.

GO is the host's ordering point. From the GO of a write until the data of
that write has arrived, the host sends no read data and no GO for any other
request to the same line. The bridge retires a write as soon as its line is
handed to the D2H data sender, and a RdCurr that waited for the write is
sent then. Without this rule the RdCurr can overtake write data that is
still in the bridge, and the read returns the old line.

The host sends no GO for a line while its own snoop to that line is
unanswered. Otherwise a late RspIHitI can take back a line that the GO has
just granted to the walker, and DONE can be reported while the host holds
a line of the page.

The host may answer RdCurr in any order. The bridge sends the RdCurr of a
line only after the data of every earlier read of that line has arrived,
so it never has two RdCurr of one line outstanding (interface
specification, section 6).

In release 1.1 the host may answer a write with one GO_WritePull or with a
separate GO and WritePull, and may choose the form for each write. It never
uses both forms on one entry, because the second response would then be
dropped, or would name a later request under the same CQID (Sivash-DCB
interface specification, section 2.4).

A host whose GO must wait behind its own unanswered snoop sends that
entry's WritePull on time as a message of its own, and the GO later, once
the snoop is answered. It may answer every other write with GO_WritePull.
The reason is the write rate. At one write line per fabric cycle the write
buffer launches exactly one pull per fabric cycle, so a pull that arrives
late leaves its slot empty, and the line is never made up. A late
GO_WritePull delays the pull with the GO, and the measuring window then
loses a line as it does in release 1.0. With combined responses the H2D
response channel carries one message per write line and is half full, so a
late GO takes a free slot of the channel and displaces no pull.

A host of release 1.0 answers every write with a separate GO and WritePull
and never sends opcode 2, which release 1.0 drops and counts as an error.
There the H2D response channel is full at one write line per fabric cycle,
and a GO held behind the host's own snoop costs a line of the write rate
(Sivash-DCB specification, section 13.5). The ``ID`` register reads the
same in both releases, so a host that serves both is set up for the
release of the block that it is connected to.

4 AXI interconnect
==================

The bridge abandons all outstanding AXI transactions without a response
when either ``rst_fab_n`` or ``rst_core_n`` is asserted. The interconnect
port that drives the bridge must therefore be in reset whenever either of
them is, and must expect no response for a transaction that was outstanding
at that time. It must not be reset while ``rst_fab_n`` stays high, because
the bridge would then return B and R responses that it no longer expects.
After a reset the bridge's ready outputs stay low until its reset
synchronizers release, three fabric cycles after the pin rises or longer
after a core reset.

Reads of one line reach the host one at a time, so a master that reads one
line again and again gets one line per round trip. Up to four such reads
are held in the bridge while reads of other lines pass them, and a fifth
stops the read path until the first held read has gone to the host
(interface specification, section 6).

5 Supply
========

The block's supply pins, ``VDD`` and ``VSS``, are its straps on M7. The
straps run from south to north, 0.544 µm wide at a pitch of 10.8 µm for
each rail, with the ``VDD`` and ``VSS`` straps 0.544 µm apart. Each rail
has 26 M7 pin shapes, 52 in all. Of each rail's shapes, 12 straps lie west
of the notch and run the full height, 13 lie east of it and stop below
the notch at y = 132.0 or 132.2 µm, and one 0.16 µm stripe lies near the west
edge between y = 168.8 and 261.3 µm. The parent's M8 straps must cross the
lower half of the block to reach the eastern straps.

Sign-off takes every M7 supply pin shape of the block as a source, 26 for
each rail, and lists no via points of its own. The block's limit of 3%
static drop for each rail at the slow corner is judged that way, so it
holds at the chip only with the parent feeding every M7 strap. Once the
chip grid fixes the pitch of its via points, those points can be given to
the block's sign-off as its sources and the block judged again. Drops add
across levels, so the drop of the parent grid must be held within the
chip's budget apart from these 3%. The block routes no signal above M7,
and the parent may route over it on M8 and above.

6 Scan
======

6.1 Chains
----------

The block has 20 scan chains, with their ports as in the interface
specification, section 8. No chain crosses a domain. ``scan_en`` must be
held low in the functional mode, and is also the test enable of all clock
gates. The chains of the delivered netlist are given below, and the scan
description (section 7) gives the flops of each in order.

.. table:: Scan chains of the delivered netlist

   ===========  ============  ===============  ==================
   Chains       Clock         Flops per chain  Inverted chains
   ===========  ============  ===============  ==================
   0 to 15      ``clk_core``  1,536 or 1,537   0 to 9
   16 to 18     ``clk_fab``   1,639 or 1,640   18
   19           ``pclk``      152              none
   ===========  ============  ===============  ==================

The chains hold 29,657 flops in all. An inverted chain gives out at
``scan_out`` the complement of the bit shifted in at ``scan_in``.

6.2 Shift mode at the parent
----------------------------

The parent times the shift mode with the shift Liberty models at SS, TT and
FF, which are written from the shift constraints. They add the arcs of
``scan_en``, which the functional models lack because the functional mode
holds it at 0. The shift constraints define all three clocks at 10 ns with
a common rising edge, and the parent must define them the same way. The
tester drives and strobes the scan ports in the middle of the cycle, so
each side keeps half the period of the chain's clock. The budgets outside
the block in the shift mode are given below. Every output is loaded with
5 fF.

.. table:: Budgets outside the block in the shift mode

   =============================  ============  ===============  ======
   Ports                          Clock         Input, output    Share
   =============================  ============  ===============  ======
   ``scan_in``, ``scan_out``      chain's own   5 ns             50%
   ``scan_en`` (input)            ``clk_core``  5 ns             50%
   ``d2h_*``, ``h2d_*``           ``clk_core``  4 ns             40%
   ``axi_*``                      ``clk_fab``   5 ns             50%
   ``apb_*``                      ``pclk``      5 ns             50%
   =============================  ============  ===============  ======

The functional ports keep the share of the period that the functional mode
gives them, and every minimum delay is 0. ``scan_en`` reaches every domain
and is timed from ``clk_core`` alone, which the common edge allows.

7 Hand-off views
================

The views below are built by ``make views`` from the routed database into
``build/views/``. The LEF abstract and the three functional Liberty models
are also committed in ``views/``, and sign-off's rebuilt check compares
each of them with the one just built. The others are built only. The
layout database and the GDS are not copied and stay in the flow's build
folder. The views of release 1.1 are built in the same way from the routed
database of ECO 1 (Sivash-DCB specification, section 15), and the LEF
abstract of release 1.1 is the same as that of release 1.0.

.. table:: Hand-off views

   ==================================  ===================================================  ===============  =========
   File                                Contents                                             Number           Committed
   ==================================  ===================================================  ===============  =========
   ``sivash_dcb.lef``                  bounding square, signal pins, supply pins on M7,     one              yes
                                       obstructions on M1 to M7 over the L, the L as
                                       OVERLAP shape
   ``sivash_dcb_<corner>.lib``         functional timing model of every signal pin, with    one for each     yes
                                       the clock insertion delays                           corner (SS,
                                                                                            TT, FF)
   ``sivash_dcb_shift_<corner>.lib``   shift timing model, with the arcs of ``scan_en``     one for each     no
                                                                                            corner (SS,
                                                                                            TT, FF)
   ``sivash_dcb_<mode>.sdc``           stand-alone constraints of the routed block          one for each     no
                                                                                            mode (``func``,
                                                                                            ``shift``)
   ``sivash_dcb.v``                    routed Verilog netlist with the scan chains          one              no
                                       stitched
   ``sivash_dcb.spef``                 parasitics of the routed block                       one, as the kit  no
                                                                                            has one set of
                                                                                            rules
   ``sivash_dcb.def``                  routed layout                                        one              no
   ``sivash_dcb_scan.txt``             scan chains traced through the netlist               one              no
   ``sivash_dcb_figures.txt``          hold-buffer share, utilization of the L, power       one              no
   ``10_final.odb``, ``final.gds``     layout database and full layout, standard cells      one each         no
                                       and macros merged, in the flow's build folder
   ==================================  ===================================================  ===============  =========

The stand-alone constraints of each mode are written by the timer after the
clock tree, from the routed DEF with the extracted parasitics and both
layout corners loaded. The flow's constraints count each port budget from
the clock's mean arrival at its registers, which they measure when they are
read. The written file gives that arrival as the clock pin of the register
nearest the mean at both corners (``-reference_pin``), so it sources
nothing. The clocks are propagated. In ``make views-check`` each file is read
against the flow's constraints on the routed netlist, and every worst slack
of every clock and corner agrees within 1 ps.

Each Liberty model is written in a session of its own with its corner's
libraries alone, because with several corners loaded the fast model takes
the slow corner's clock-to-output delays. The model's constraints are the
mode's stand-alone constraints without the driving cells of the clock
ports, which would otherwise count into every arc. ``make views-check``
reads every model back with the timer.

The scan description gives the clock, length, scan-in and scan-out port of
each chain, and whether it is inverted, and then every flop of each chain
from the one that ``scan_in`` feeds to the one that drives ``scan_out``.

The figures file names the build folder and commit of each figure. The
hold-buffer share is the area of the cells that hold repair added (the
kit's delay cells and the buffers that the repair names as its own) on the
delivered netlist, as a share of the standard-cell area without taps,
fill, decap and macros, measured by the project's hold-buffer area script.
The limit is 10%, and the budget of 7% is derived in the Sivash-DCB
specification, section 12.4, where the first estimate comes to about 5%.
The utilization is the area of the standard cells and macros over the area
of the L, without taps, fill and decap, on the routed layout. The power on
the workload at SS comes from a whole sign-off run: ``make views`` alone
leaves it open, and ``make signoff`` writes the file again once the run has
passed, with the power of that run's report. The figure is taken only from
a report whose judged GDS is the one handed over.

8 The 1200 MHz grade
====================

The 1200 grade runs ``clk_core`` at 1.2 GHz and ``clk_fab`` at 600 MHz. It
has the function, ports, outline, pins and pin order of release 1.1, the
same scan chains, and the same clock tree, and it differs from release 1.1
only in the threshold of 144 cells (Sivash-DCB specification, section 16).
The parent takes it in place of release 1.1 as below.

- The LEF abstract is the one of releases 1.0 and 1.1,
  ``views/sivash_dcb.lef``, so the floorplan, the pin wiring and the
  supply straps do not change.
- The timing models are the grade's own, ``views/1200/sivash_dcb_1200_SS.lib``,
  ``_TT.lib`` and ``_FF.lib``, with library names of their own and the cell
  ``sivash_dcb``. They replace ``views/eco1/sivash_dcb_<corner>.lib``. They
  carry the grade's clock insertion delays, which the parent's tree
  balances to the pins as in section 2.1.
- The clock rules of section 2.1 hold at the grade's frequencies:
  ``clk_core`` at 1200 MHz and ``clk_fab`` at 600 MHz from the same PLL,
  with the rising edges of ``clk_fab`` within ±25 ps of every second rising
  edge of ``clk_core`` at the pins. ``pclk`` and the shift mode stay at
  100 MHz.
- The reset pins keep the treatment of section 2.2, with the bounds of the
  grade: 833.3 ps on ``rst_core_n`` and 1666.6 ps on ``rst_fab_n`` in
  functional mode, and 10 ns on ``rst_apb_n`` and in shift mode.
- The link layer and the AXI router get the same shares of the period as
  in release 1.1: 40% of the core period, 333.3 ps, on each side of the
  link channels, and 50% of the fabric period, 833.3 ps, on each side of
  the AXI ports.
- The grade's stand-alone constraints are ``sivash_dcb_func_1200.sdc``,
  built with the other views into ``build/eco2/views/`` by ``make
  eco2-views``.

The supply is that of section 5. The grade's static drop at SS, judged
there in the same way, is 2.44% on VDD and 1.59% on VSS at 79.1 mW on the
workload, with the SRAMs' power scaled with the clock (1.71 mW for each
256x128 SRAM and 0.32 mW for the payload SRAM), against 2.29% and 1.49% at
74.2 mW for release 1.1 (Sivash-DCB specification, section 16.3).

9 Release 1.3 and its spare cells
=================================

Release 1.3 is release 1.2 with spare cells in its base layers
(Sivash-DCB specification, section 17). Its function, ports, outline,
pins, pin order, scan chains, clock tree and wires are those of release
1.2, and the parent takes it in place of release 1.2 without a change.

- The LEF abstract is ``views/sivash_dcb.lef``, as for releases 1.0 to
  1.2.
- The timing models keep the grade's library names and files,
  ``views/1200/sivash_dcb_1200_SS.lib``, ``_TT.lib`` and ``_FF.lib``. The
  models built from release 1.3 differ from them by up to 1.35 ps on port
  constraints and 2.8 ps (0.5%) on clock-to-output arcs at SS, because
  the tie wires couple onto clock and data wires (Sivash-DCB specification,
  section 17.6). A parent that keeps the grade's models allows 1.5 ps more
  on the block's port arcs, or takes the models that ``make eco3-views``
  builds, under the same library names.
- The clock, reset, link and AXI rules of section 8 hold unchanged.
- ``make eco3-views`` builds the views into ``build/eco3/views/``, with
  the list of spare cells ``sivash_dcb_spares.txt``: each spare's name,
  function, threshold, place, orientation and tie net.

The block holds 241 clusters of spare cells on a grid of 16.40 µm, with
every standard cell within 20 µm (Manhattan) of a cluster's centre, and
most cells of the tracker and the CAM within 11.2 µm. A full cluster holds two
inverters, a buffer, a two-input NAND and NOR, two AND-ORs and one OR-AND
of three inputs, an exclusive OR and a scan flop, each at drive x2 (the
flop x4), with one tie-low cell. Every spare input is on its cluster's tie
net ``spare_K_lo`` and every output is open.

A metal fix of release 1.3 uses these spares in the metal layers alone.
A path may take a fix only with enough setup slack at SS for the spare's
legs and delay: 85 ps for one spare outside the tracker and CAM and 65 ps
inside them, about 40 ps more for each further spare in series, and 30 ps
(15 ps inside) for a fix that only moves a connection. A fix that uses a
spare flop clocks it from its domain's nearest leaf net and stitches it
into that domain's scan chain in the same change, which gives the parent
new chain lengths in the scan description of the views.
