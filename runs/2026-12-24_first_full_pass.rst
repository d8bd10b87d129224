=====================================
First full pass to GDS, 2026-12-24
=====================================

The first pass took the bridge through clock trees, timing repair at SS
and FF, hold repair, global and detailed routing and the GDS merge. A
development layout of an older RTL came first (build folder ``backend``,
flow of the working tree at 01:38). ``make signoff`` then rebuilt every
stage from synthesis on the frozen RTL (commit 7903a04) between 01:44 and
01:48, with the flow of the working tree then, whose later edits went into
commit e8b4711, and ran the whole sign-off on that layout from 02:17 to
04:41. The sign-off figures below are of that run.

1 Figures
=========

The two layouts are compared below. The development layout's figures are
the layout tool's own, at estimated parasitics. The sign-off figures are
from extracted parasitics at every corner.

.. table:: Figures of the first full pass

   ==================================  ==================  ====================
   Figure                              Development layout  Frozen RTL, sign-off
   ==================================  ==================  ====================
   outline side S                      259.20 um           264.60 um
   synthesized cells                   78,988              83,783
   placed cells                        102,854             105,717
   standard-cell area (um2)            17,296.1            18,367.5
   setup slack, func at SS             +28.2 ps (layout)   +40.0 ps
   hold slack, worst corner            +6.5 ps at FF       +5.6 ps at FF
   latest clock arrival, skew (SS)     261.8 / 29.3 ps     300.5 / 27.7 ps
   hold cells, share of cell area      4.42% (after tree)  3.26% (after tree)
   SLVT share of cells                 3.7%                3.4%
   router violations against the       2,570               2,570
   notch blockage
   sign-off routing, DRC, LVS          not run             pass, pass, pass
   static IR drop VDD / VSS            not run             4.22% / 2.08%
   power, workload at SS               not run             72.9 mW
   ==================================  ==================  ====================

2 Sign-off verdict
==================

The run ended in SIGNOFF FAIL: 25 checks passed, six had nothing to judge
(lock, frozen, antenna, rebuilt, levels, faults), two failed and one ended
in an error. Its lines for those three were:

.. code-block:: text

   structure  unread_input : 3 unread inputs not listed under [[allow]]
              what = "unread_input": axi_wlast, h2d_req_opcode[0], h2d_req_opcode[1]
   ir         drop/VDD : 4.223 % (at most 3), 26.6 mV at u_tracker.u_payload.u_macro
              (119.905, 124.368)
   record     run : runs/signoff.csv has no row for sivash_dcb: run once with --record,
              and commit it

Some of its passing lines:

.. code-block:: text

   slack setup/func/SS : 0.039957 ns (at least 0), u_tracker.walk_order_head[0]$_DFF_P_/QN
         to u_tracker.entry_issued[30]$_DFF_P_/D
   slack hold/func/SS : 0.021494 ns (at least 0)
   clocks port_skew/func/SS/clk_core : 0.0093046 ns (at most 0.044445), 0 of 1315 port
         registers over
   clocks slew/func/TT : 28.041 ps (at most 60), 0 of 29657 pins over

3 Diagnosis and closure by class
================================

Structure. The three inputs are unread by design: the slave counts the
beats of a burst from AWLEN, and every snoop opcode is answered as an
invalidating snoop. They are now listed under ``[[allow]]`` with these
reasons, so the next run judges the rest of the netlist.

IR drop. VDD drops 4.22% at the payload macro beside the notch corner,
while VSS reads 2.08%. The grid around that macro is not yet diagnosed. Closure
will read the drop map, add M5 and M6 straps and vias around the macro and
the notch corner, and repeat the run with the parent grid's via points as
sources once the chip grid gives them. It stands in ``signoff/pending``.

Record. The first whole run has no row in ``runs/signoff.csv``. The next
whole run writes it with ``--record``. It stands in ``signoff/pending``.

Router violations. Both layouts report 2,570 router violations (1,285
shorts and 1,285 end-of-line spacing faults), one pair for each link pin on
the notch's inner edges, between the pin and the routing blockage that
keeps wires out of the notch. The blockage is no layout shape, and
sign-off's routing, DRC and LVS checks pass, so these are the router's own
reports. Closure will start the blockage one end-of-line spacing beyond
the pins so that the router's report is clean too.

4 Own checks on the final layout
================================

``make own-checks`` ran on the final netlist and layout of the sign-off run
after it ended, and all seven passed or did not apply. The figures are
below.

.. table:: Own checks on the final layout

   ==============================  ========================================  ==============
   Check                           Figure                                    Verdict
   ==============================  ========================================  ==============
   scan shift                      20 chains of 152 to 1,640 flops, 4,921    pass
                                   cycles, 0 wrong bits
   control outputs after reset     0 unknown of 14, RTL and netlist          pass
   hold cells                      814.1 of 18,367.5 um2 (4.43%)             pass
   SLVT share                      3,645 of 105,717 cells (3.45%)            pass
   clk_core insertion, skew        310.3 / 30.0 ps SS, 199.4 / 18.2 ps FF    pass
   clk_fab insertion, skew         315.1 / 19.2 ps SS, 194.9 / 10.5 ps FF    pass
   clk_fab against clk_core        15.9 ps at SS, 1.5 ps at FF               pass
   utilization at placement start  52.93% of the L                           pass
   clock-path slew                 no limit is set in the constraints        does not apply
   ==============================  ========================================  ==============
