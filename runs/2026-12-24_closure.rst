=====================================
Sign-off closure, 2026-12-24
=====================================

The first whole sign-off of the frozen RTL (record of the first full pass)
ended in SIGNOFF FAIL on static IR drop and a missing record row, and the
router reported 2,570 faults against the notch. This record takes each
class from its diagnosis to its fix, and ends with the whole run of
``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
ef56fed with an empty build folder.

1 Static IR drop
================

The first pass read 4.22% (26.6 mV) on VDD and 2.08% on VSS, both worst at
the payload SRAM (``u_tracker.u_payload.u_macro``) beside the notch corner.
The sign-off's per-node voltage and per-branch current files of that run
were read with ``make drop-map`` (``scripts/drop_map.py``), which draws the
drop over the block and the current in every grid branch around the worst
node.

The SRAM is 14.63 x 6.0 µm and sits inside the halo of the core grid, so
its own macro grid is an island fed from M7 alone. The macro grid's M6 ran
at the core pitch of 5.4 µm, so only one VDD strap fell on the macro, near
its south edge. All of its 5.5 mA went through the one via stack from that
strap to M7 (5.508 mA in the run's ``VDD.current.csv``), and then up to
4.9 µm along the 0.12 µm M5 straps to the macro's upper M4 pin rows. VSS
had two M6 straps, one at each edge, each with its own stack to M7 (3.07
and 2.44 mA), and one more M5 strap, so its drop was half that of VDD.

The fix sets the macro grid's M6 pitch to 2.7 µm (commit 6332630). VDD then
has two straps and two stacks on the macro (2.59 and 2.92 mA), and VSS
three (1.94, 2.06 and 1.51 mA). The M7 supply pins stay the only sources,
and the macros' powers stay those of the specification.

The worst nodes of each rail are compared below, before the fix (the
first pass) and in the final run.

.. table:: Worst IR-drop nodes

   ====  ===================================  ======================  ======================
   Rail  Node                                 First pass              Final run
   ====  ===================================  ======================  ======================
   VDD   payload SRAM (119.905, 124.368)      26.60 mV, 4.22%         14.44 mV, 2.29%
   VDD   next worst, clock buffers and edge   4.45 mV, 0.71%          4.10 mV, 0.65%
         cells beside the buffer macros
   VSS   payload SRAM (119.905, 123.984)      13.08 mV, 2.08%         9.39 mV, 1.49%
   VSS   next worst                           4.29 mV, 0.68%          3.58 mV, 0.57%
   ====  ===================================  ======================  ======================

The VDD maps of the first pass and of the final run are
``runs/closure/vdd_drop_first_pass.png`` and
``runs/closure/vdd_drop_final.png``, on one scale of 27 mV. VDD still drops
about 1.5 times as much as VSS at the macro, since it has one M6 strap and
one M5 strap fewer there.

2 Router faults at the notch
============================

Both layouts of the first pass ended with 1,285 shorts and 1,285
end-of-line spacing faults, one pair for each link pin on the notch's inner
edges. The router's log named the cause:

.. code-block:: text

   [WARNING DRT-9950] 2570 violations lie between ports or fixed metal and a notch of the die, which counts as an obstruction (first: d2h_data_be[0]). No wire mends them.

The die was the L itself, and the router takes a cut-out notch for an
obstruction that touches every pin ending on its edge. The die is now the
bounding square, the core and rows stay the L, and routing blockages on M1
to M7 keep the notch free (commit 770bfa8). Two trials at global and
detailed route set the blockage's edge:

.. table:: Notch blockage trials

   ==========================================  ===========================================
   Blockage on the pin layers                  Router result
   ==========================================  ===========================================
   one track (48 or 64 nm) beyond the pins     1,285 Metal Spacing faults between each pin
                                               and the blockage, which the router takes
                                               for wide metal (72 nm to a minimum wire)
   96 nm beyond the pins, over the whole       0 faults, but the M7 supply straps, which
   notch edge                                  the grid runs toward the die edge, stopped
                                               72 nm short of the blockage and reached
                                               24 nm into the notch
   96 nm beyond the pins over their span,      0 faults and nothing in the notch
   meeting the notch edge elsewhere
   ==========================================  ===========================================

The detailed router's final count is 0 on the final layout, and the
route stage fails on any fault and on any shape in the notch. The
floorplan check now reads the blockages, and a DEF without the M5
blockage fails it.

3 Record row
============

The final run wrote ``runs/signoff.csv`` with ``--record``, and the file is
committed with this record.

4 Cell count
============

The frozen RTL synthesizes to 83,783 standard cells and nine macros. The
specification's unit table now gives that count by unit (``make
cell-breakdown``): the tracker takes 40,492 cells, the read buffer 18,371
and the AXI slave 8,514. Of the 14,641 inverters, 10,950 take a flop's QN
output, since every flop of the kit with a scan twin has only QN. This
count is the block's planned size from the freeze on, so the cell-count row
left the pending list. The size check passes at 0.84 of the locked
100,000.

5 Walker at a long round trip
=============================

Row 16 of the design review asks whether a walk started under sustained
DMA writes finds tracker entries when the host answers 100 fabric cycles
after each request. The ``long_round_trip`` run now flips a page at that
round trip with AXI writes always waiting. The flip took 843 fabric cycles
against 856 derived from the specification, section 6.5, and a checked
bound of 888. DMA writes carried 613 lines per 1000 fabric cycles during
the walk, against 684 without one and 8/9 of it, 608. The probes showed
that writes held 71 entries as the walk started and at most 64 from 14
core cycles later. The RTL gives no new entry to a DMA write while they
hold 64, and does not take entries back, so the interface specification
now states the limit that way. No RTL change was needed.

6 Margins after the fixes
=========================

The layout's own timing at the final stage gave +38.1 ps setup on
``clk_core`` at SS and +3.8 ps hold at FF, with 0 slew, capacitance or
fanout violators. The sign-off figures of the final run follow, with its
worst paths.

.. code-block:: text

   setup/func/SS  +45.9 ps  u_snoop_resp.search_addr[10] to u_bias_walker.walk_busy
   hold/func/FF   +3.5 ps   u_rd_buf.g_slot[232].next[5] to u_rd_buf.g_landing[0].data[179]/SI

7 Final run
===========

The final run (make -k -j3 signoff SIGNOFF_FLAGS=--record, clean clone of
ef56fed, empty build folder, 09:13 to 11:56) ended in SIGNOFF PASS. Lock,
rebuilt, DRC, LVS, routing, IR, slack, clocks, gatesim, coverage (100%,
99.8%) and mutants (28 of 30, 19 of 20) passed, and the own checks beside
it passed. It wrote runs/signoff.csv.
