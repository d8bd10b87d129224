=====================
ECO 1, 2026-12-25
=====================

This record covers the first build of ECO 1, the combined GO_WritePull
response, as a functional ECO on the routed database of release 1.0: the
protocol models, the bench on the patched copy, and the ECO's layout with
the checks of the sign-off command that were run on it. No whole sign-off
run of the ECO configuration was made, so release 1.1 is not signed off.

1 Start database
================

``make gds`` rebuilt release 1.0 from the frozen RTL and scripts at commit
316d940 in 5 minutes 21 s. Its ``final.def`` and ``final.v`` are
byte-equal to those of the release run of commit 2d5cb4e, so the ECO
starts from the released layout.

2 Protocol models
=================

``make eco1-model`` built the patched models and ran them with 4 threads.
Both pass, and each fault variant stops on its named check.

.. table:: Model runs

   ===================  ============================================  ==========================================
   Run                  Fault                                         Result
   ===================  ============================================  ==========================================
   messages             none                                          no error, 5,777,900 states, 136 s
   pipeline             none                                          no error, 1,339,059 states, 105 s
   combined_go_only     GO_WritePull taken as a GO alone              deadlock
   host_late_combined   late GO sent as GO_WritePull                  "no message dropped"
   head_not_excluded    response to the head entry taken              "request sent for a free entry or sent
                                                                      twice"
   combined_after_pull  GO_WritePull taken after a WritePull          "write line pulled twice"
   uqid_old_enable      UQID gate keeps the 1.0 enable                "pull sent with the UQID of another write"
   ===================  ============================================  ==========================================

The counterexamples of the variants became three directed cases of the
bench (the Sivash-DCB specification, section 15.5).

3 Bench on the patched copy
===========================

``signoff run signoff/sivash_dcb_eco1.toml --only
lock,design,bench,coverage,mutants -j 4`` ran on the patched copy of commit
058ea89. Every check passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        17 of 17 items passed, 335 s
   PASS  coverage     3 of 3 items passed, 343 s
   PASS  mutants      2 of 2 items passed, 810 s
   figures: bench_write_lines_per_kcycle=1000 bench_read_lines_per_kcycle=1000
   bench_held_go_write_lines_per_kcycle=1000 bench_late_combined_write_lines_per_kcycle=999.8
   bench_snoop_response_cycles=5 bench_pull_to_data_cycles=6

The twelve runs took 31.3 s together. Line coverage is 100% and branch
coverage 99.8%, with 28 of 30 mutants and 19 of 20 control mutants caught.
The three survivors are the unreachable ones of the specification,
section 13.5.

4 Layout
========

The ECO's layout was built by the steps of ``make eco1-layout`` in a build
folder of its own, with the scripts of commit fdeccc9. ``make eco1-layout``
at that commit, run again in an empty ECO build folder, wrote the same
edits, DEF and routed netlist byte for byte in 26 minutes 23 s, of which
the edit generator took about 17.

4.1 Changed endpoints
---------------------

The equivalence run between the routed netlist of release 1.0 and the
patched RTL resynthesized with release 1.0's settings (84,336 cells) listed
510 endpoints that differ, all in the tracker. They are given below.

.. table:: Changed endpoints

   =============================================  =====
   Endpoint                                       Count
   =============================================  =====
   ``entry_go``, ``entry_pulled``,                72 each
   ``entry_pull_pending`` flops
   UQID clock-gate enables (``u_uqid_gate``)      72
   ``row_busy``, ``row_owned``, ``pull_be``       64 each
   ``pull_uqid``, ``pull_slot``, ``pull_number``  12, 8, 7
   ``pull_valid``, ``response_error``,            1 each
   ``walk_free_valid``
   =============================================  =====

The byte-enable row registers (``row_busy`` and ``row_owned``) change
because a row is released on the pull load, whose fast path depends on the
accept terms.

4.2 Edits
---------

``eco/netlist_patch.py`` kept the old logic of 430 endpoints by replacing
149 nets with new ones, and gave the other 80 a copy of their
resynthesized cone. Each cut point was proved equal by a SAT solver. The
first version of the generator cut the copies at nets that only random
patterns had matched. It added 540 cells and routed clean with +12.8 ps of
setup slack, but the check of the edits found its netlist functionally
wrong, and the proofs were added.

4.3 Placement and routing
-------------------------

The new cells were placed beside their loads and legalized with every
start cell locked. Without padding, detailed routing left 2,000 to 3,000
violations in a spot of about 20 µm near (110, 90) µm. With two sites of
padding around each new cell, the router ended with no violation. No new
cell lies on the payload SRAM's grid island.

The frozen, placement, routing, equiv and rtl checks were run on the
result. The frozen check keeps ports, pins, pin order, outline and clock
tree, and all five passed.

.. code-block:: text

   PASS  frozen       cells_added 1804, cells_removed 476, cells_resized 487,
                      cells_moved 492, nets_rerouted 5799
   PASS  placement    107,514 placed cells, die 70,013.16 um2
   PASS  routing      router_violations 0
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  rtl          6 of 6 items passed, 284 s

The 492 moved cells are start cells that repair resized and legalization
then shifted. None is in the clock tree, but the plan's rule that no start
cell moves is not met.

4.4 Timing
----------

``--only slack,electrical`` on the ECO'd layout gave the figures below
against release 1.0's release run.

.. table:: Timing before and after

   ==================  =======================================  ============================================
   Check               Release 1.0                              ECO 1
   ==================  =======================================  ============================================
   setup, func, SS     +45.9 ps, u_snoop_resp.search_addr[10]   -13.5 ps, u_tracker.entry_valid[43] to
                       to u_bias_walker.walk_busy               u_tracker.row_busy[23]; 19 of 61,305
                                                                endpoints miss, 96 ps in total
   hold, FF            +3.5 ps                                  +3.5 ps, u_rd_buf.g_slot[232].next[5] to
                                                                u_rd_buf.g_landing[0].data[179]
   electrical          pass                                     pass
   ==================  =======================================  ============================================

Every failing endpoint is a ``row_busy`` or ``row_owned`` register, among
the 80 endpoints that took a copied cone, and the worst ones are clocked
about 55 ps earlier than their launch registers. The ECO's repair may
change only the new cells and the drivers of changed nets. One trial that
freed every combinational cell for repair made setup worse at global route
(-66.1 against -45.3 ps) and moved 3,769 start cells, so it was dropped. The
miss stands in ``signoff/pending``.

.. image:: eco1/layout.png
   :width: 400

The picture shows the ECO'd layout (``make eco1-picture`` on the same
build folder).

5 Not run
=========

The whole sign-off run of the ECO configuration was not made, so gatesim,
macros, grid, antenna, power, ir, drc, lvs, corners, parasitics, clocks,
sdc, constrained, exceptions, rebuilt, goals and record are unchecked on
the ECO'd block. The hand-off views and the own checks were not built from
it. A clean-checkout ``make signoff`` of both configurations was not made.
