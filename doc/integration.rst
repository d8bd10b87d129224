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

1 Outline and pins
==================

The outline is a square of side S with its northeast quarter cut away. S is
264.60 µm, fixed at RTL freeze from the synthesized area at a starting
utilization of 53%, so the die square is 70,013 µm² and the L 52,510 µm². The corners of the L are
given below, from the southwest corner of the bounding square.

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

The block has no cell, wire, via or supply strap in the notch, which is left
whole for the retry buffer. In the LEF view the size is the bounding square,
the L is given as an overlap shape, and the obstructions cover the L alone.

The pins of each edge are listed below in order. Within each channel the
pins follow the port order of the interface specification, sections 2.2,
3.1, 4 and 8. The pin counts hold for any value of S.

.. table:: Pin order on each edge

   ====================  ===========================  ========  =====  ==========================================
   Edge                  Order runs from              Layers    Pins   Pins in order
   ====================  ===========================  ========  =====  ==========================================
   south                 southwest to southeast       M5, M7    1,269  ``axi_ar*``, ``axi_r*``, ``clk_core``,
                         corner                                        ``clk_fab``, ``axi_aw*``, ``axi_w*``,
                                                                       ``axi_b*``
   east, lower half      none                         none      0
   notch south           notch corner to east notch   M5, M7    669    ``d2h_req_*``, ``d2h_rsp_*``,
                                                                       ``d2h_data_*``
   notch west            notch corner to north notch  M4, M6    616    ``h2d_req_*``, ``h2d_rsp_*``,
                                                                       ``h2d_data_*``
   north, west half      none                         none      0
   west                  southwest to northwest       M4, M6    127    ``rst_core_n``, ``rst_fab_n``,
                         corner                                        ``rst_apb_n``, ``pclk``, ``apb_*``,
                                                                       ``scan_en``, ``scan_in``, ``scan_out``
   ====================  ===========================  ========  =====  ==========================================

The AR and R channels lie under the southwest quarter, the AW, W and B
channels under the southeast quarter, and the two clocks at the middle of
the south edge.

2 Clocks and resets
===================

``clk_core`` (1125 MHz) and ``clk_fab`` (562.5 MHz) must come from the same
PLL, with ``clk_fab`` divided outside the block. The rising edges of
``clk_fab`` must lie within ±25 ps of every second rising edge of
``clk_core`` at the block's pins, at all corners and with on-chip variation
included. The block's clock trees start at the pins and are matched inside it,
and their insertion delays are given in the Liberty views, so the chip's
clock tree balances the two clocks to the pins and not to the registers.
The AXI ports are timed against ``clk_fab`` at the pins. ``pclk`` (100 MHz)
is asynchronous to both. In the shift mode all three clock pins run at
100 MHz.

All resets are synchronous inside the block, so all clocks must run while
any reset is asserted. Each reset must stay asserted for at least the
minimum of the interface specification, section 7.2.

3 Link layer
============

3.1 Credits
-----------

The bridge advertises six H2D data credits and returns a credit as each
line leaves its four-line landing buffer. The link layer's part of the
credit loop runs from the cycle in which a credit pulse is at the bridge's
pin to the cycle in which the data message that uses it is at the pins,
and must be at most 10 core cycles. The bridge's part adds 2 core cycles, so
each credit comes back within 12 core cycles (six fabric cycles) and the six
credits carry one line per fabric cycle.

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
the Sivash-DCB specification showed to be needed.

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

5 Supply
========

The block's supply pins, ``VDD`` and ``VSS``, are its straps on M7. The
parent grid must connect to each M7 strap at the via points listed as
sources in the block's sign-off configuration, because the block's IR-drop
figure holds only for those feeds. The block is signed off alone at 3%
static drop for each rail at the slow corner. Drops add across levels, so
the drop of the parent grid must be held within the chip's budget
apart from these 3%. The block routes no signal above M7, and the parent
may route over it on M8 and above.

6 Scan
======

The block has 20 scan chains, 16 on ``clk_core``, 3 on ``clk_fab`` and 1 on
``pclk``, with their ports as in the interface specification, section 8. No
chain crosses a domain. ``scan_en`` must be held low in the functional mode,
and is also the test enable of all clock gates. The chain lengths are those
of the delivered netlist.

7 Hand-off views
================

The views below are built by make from the routed database and are handed
over with each release of the block.

.. table:: Hand-off views

   =========  ==============================================================  ===================
   View       Contents                                                        Number
   =========  ==============================================================  ===================
   GDS        the full layout, standard cells and macros merged               one
   LEF        the L outline, signal pins, supply pins on M7, obstructions     one
              on M1 to M7 over the L
   Liberty    timing of all pins, with the clock insertion delays             one for each corner
   netlist    routed Verilog netlist with the scan chains stitched            one
   SPEF       parasitics of the routed block                                  one, as the kit has
                                                                              one set of rules
   SDC        constraints of the block                                        one for each mode
                                                                              (``func``, ``shift``)
   =========  ==============================================================  ===================

The hold-buffer area is handed over with the views. It is the area of the
cells added for hold on the final netlist, as a share of the standard-cell
area, measured by the project's hold-buffer area script and recorded in
``runs/``. The limit is 10%, and the budget of 7% is derived in the
Sivash-DCB specification, section 12.4, where the first estimate comes to
about 5%.
