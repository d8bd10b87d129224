=====================
ECO 1, 2026-12-25
=====================

This record covers the build of ECO 1, the combined GO_WritePull response,
as a functional ECO on the routed database of release 1.0: the protocol
models, the bench on the patched copy, the ECO's first layout with the
checks of the sign-off command that were run on it, the second layout
with the repair in rounds, and the whole sign-off run of the ECO
configuration on that second layout.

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

4 First layout
==============

The ECO's first layout was built by the steps of ``make eco1-layout`` in a build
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
miss stood in ``signoff/pending`` until the second layout (section 5).

5 Second layout
===============

5.1 Cause of the miss
---------------------

The log of the first layout's edit step showed the repair ending at
+23.2 ps on its own global routes, and the legalized result at -45.3 ps.
Legalization after the repair had padded every moved cell, resized start
cells too, and moved 534 cells by up to 22.4 µm. The repair never saw
those moves. The edit step alone takes about a minute, so the trials below
were run on the same edits in build folders of their own and judged at
global route.

.. table:: Trials of the edit step

   ==============================  ==========================  ================  ===================
   Trial                           Setup at global route       Start cells       Result
                                                               moved
   ==============================  ==========================  ================  ===================
   first layout (commit fdeccc9)   -45.3 ps                    492               -13.5 ps at sign-off
   repair in rounds, padding only  -8.0, then +20.5 ps;        355 (266 of them  +3.2 ps in the
   for new cells                   +12.5 ps after hold         resized)          router's final
                                                                                 report; sign-off
                                                                                 slack passed
   as above, every start cell      -2.9, -3.7, +8.0 ps;        147
   held                            +13.0 ps after hold
   as above, start cells locked    -3.4, +16.0 ps;             0
   while repair runs               +19.2 ps after hold
   ==============================  ==========================  ================  ===================

With every start cell held, repair still moved 147 of them: a probe of the
moved count after each command showed that repair shifts cells beside the
buffers it places, held ones too, while repair of slew and load moved
none. Locking the start cells while repair runs stops that.

5.2 Script and layout
---------------------

Commit b5b3e42 changed ``eco/eco1/11_edit.tcl`` as the last trial, with the
start cells locked around the repair of slew and load as well. Repair runs
in rounds of repair, legalization and global routing of the changed nets,
until setup is met on the global routes or three rounds have run. It may
resize only new cells and buffer only changed nets, and only cells that
are new since the last legalization get padding.

``make eco1-layout eco1-views`` then redid the three layout steps in
``build/eco1``, with the synthesis and edits of the first layout, whose
inputs had not changed.

.. code-block:: text

   repair round 1: worst setup slack -2.4 ps
   repair round 2: worst setup slack 23.3 ps
   11_edit   worst_slack_clk_core_ps 23.2   hold_wns_clk_core_fast_ps 4.3
             start_cells_moved 0            island_cells 0
   12_route  router_violations 0 (4,326 after the first pass, 56 passes)
   13_final  worst_slack_clk_core_ps 21.4   hold_wns_clk_core_fast_ps 3.9

``make eco1-layout-check`` then proved the ECO'd netlist equal to the
resynthesized patched netlist at every endpoint, with none left. The
views' LEF is byte-equal to release 1.0's. The three functional Liberty
models of commit 3b63b38 come from these views.

5.3 Whole sign-off run
----------------------

``make signoff-eco1-run SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` ran at
commit 3b63b38, with nothing on the pending list, from 03:35:49 to 05:51:08
(135 minutes, of which the sign-off command took 8,092 s). It ran
``signoff run signoff/sivash_dcb_eco1.toml -j 6 --out build/signoff-eco1
-D eco=build/eco1 --record`` and ended in SIGNOFF PASS. It was not a
release run, and it did not start from a clean checkout. Its output, with
each check's notes left out:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 4 s
   PASS  rebuilt      4 of 4 items passed, 14 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 122 s
   PASS  placement    4 of 4 items passed, 134 s
   PASS  structure    7 of 7 items passed, 147 s
   PASS  grid         7 of 7 items passed, 175 s
   PASS  design       14 of 14 items passed, 252 s
   PASS  frozen       5 of 5 items passed, 654 s
   PASS  crossings    7 of 7 items passed, 853 s
   PASS  equiv        6 of 6 items passed, 874 s
   PASS  rtl          6 of 6 items passed, 914 s
   PASS  parasitics   3 of 3 items passed, 931 s
   PASS  electrical   13 of 13 items passed, 931 s
   PASS  slack        36 of 36 items passed, 943 s
   PASS  corners      11 of 11 items passed, 944 s
   PASS  lvs          7 of 7 items passed, 1006 s
   PASS  bench        17 of 17 items passed, 1638 s
   PASS  coverage     3 of 3 items passed, 2091 s
   PASS  macros       11 of 11 items passed, 2553 s
   PASS  power        5 of 5 items passed, 2693 s
   PASS  routing      5 of 5 items passed, 3275 s
   PASS  ir           2 of 2 items passed, 3434 s
   PASS  gatesim      24 of 24 items passed, 3724 s
   PASS  drc          3 of 3 items passed, 5350 s
   PASS  mutants      2 of 2 items passed, 5500 s
   PASS  exceptions   3 of 3 items passed, 8085 s
   PASS  constrained  19 of 19 items passed, 8087 s
   PASS  clocks       22 of 22 items passed, 8088 s
   PASS  sdc          22 of 22 items passed, 8092 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sivash_dcb_eco1: 30 passed; not applicable: antenna, levels, faults, record

The run wrote the 20 rows of ``sivash_dcb_eco1`` in ``runs/signoff.csv``.
The frozen check's figures, against the first layout's:

.. table:: Frozen check

   ===============  =============  ==============
   Figure           First layout   Second layout
   ===============  =============  ==============
   cells added      1,804          2,048
   cells removed    476            471
   cells resized    487            0
   cells moved      492            0
   nets rerouted    5,799          5,104
   ===============  =============  ==============

Ports, pins, pin order, outline and clock tree have no change. The block
has 107,763 placed cells (release 1.0: 106,186).

.. table:: Timing and other figures before and after

   ==================  =======================================  ============================================
   Figure              Release 1.0 (release run)                ECO 1 (this run)
   ==================  =======================================  ============================================
   setup, func, SS     +45.9 ps, u_snoop_resp.search_addr[10]   +37.3 ps,
                       to u_bias_walker.walk_busy               u_tracker.u_cam.g_entry[33].stored_fields[8]
                                                                to u_tracker.head_entry[22]
   hold, FF            +3.5 ps, u_rd_buf.g_slot[232].next[5]    +3.5 ps, the same path
                       to u_rd_buf.g_landing[0].data[179]
   setup, shift, SS    not in this record                       +3474.3 ps
   IR drop             2.29% VDD, 1.49% VSS                     2.29% VDD (14.4 mV), 1.49% VSS, both at the
                                                                payload SRAM
   power, workload     73.5 mW                                  74.2 mW
   at SS
   DRC, LVS            pass, pass                               pass (0 violations), pass
   gate simulation     pass                                     24 of 24
   bench figures       1000, 1000, 6, 5                         1000, 1000, 6, 5; held GO 1000.0, late
                                                                GO_WritePull 999.8
   coverage, mutants   100%, 99.8%; 28 of 30, 19 of 20          the same
   ==================  =======================================  ============================================

The worst setup path of the ECO'd block has no new cell. It starts and
ends at unchanged registers, but one of its nets, the output of the
inverter ``rebuffer8809``, is tapped by the edits: that inverter drives
six loads with a 123 ps slew, and repair may not resize a start cell.

5.4 Own checks
--------------

``make eco1-own-checks`` at commit b5b3e42 failed reset-unknowns because
the check could not run: it was given the sign-off design.json of the
copy, whose paths start at the project's root. Commit 3fad680 gives it the
copy's own design.json. ``make eco1-own-checks`` at that commit passed all
7 checks on the same layout:

.. code-block:: text

   scan-shift         PASS    20 chains of 152 to 1640 flops shift 4921 cycles without a wrong bit
   reset-unknowns     PASS    every control output of the RTL and netlist is known for 300 pclk cycles after the minimum resets
   hold-area          PASS    12065 hold cells, 820.4 um2 of 18503.2 um2 (4.43%), within 10%
   slvt-share         PASS    6713 of 107763 cells (6.23%), within 28%
   clock-tree         PASS    insertion within 350 ps, skew within 80 ps and crossing offset within 20 ps
   start-utilization  PASS    52.93% (16472.0 um2 of cells and 11323.6 um2 of macros over 52509.9 um2), within 53% +- 0.5
   clock-slew         PASS    every clock tree pin within its limit in both modes at all corners

The clock-tree check read 325.6 ps insertion and 30.3 ps skew on clk_core
at SS (release 1.0: 321.8 ps and 27.7 ps), 309.4 ps and 13.1 ps on
clk_fab, and crossing offsets of -1.2 ps at SS and -0.9 ps at FF. The
clock-slew check read 57.9 ps at most on clk_core at SS (release 1.0:
53.0 ps), against the constraints' 60 ps. The clock tree's cells and wires
did not change, so the rise comes from the extracted parasitics around
them.

``make report-clock-slew`` (a report of the tree pins with the highest
slew and their nets' wire capacitance, with the clock-slew check's own tree
walk) ran on 2026-12-25 on the 1.0 layout and on the second ECO layout,
each in ``build/`` of commit 3b63b38. Its first rows:

.. code-block:: text

   layout  slew(ps)  pin                          net                  wire(fF)
   1.0     53.0      clkbuf_1_0__f__031317_/A     _031317_             16.59
   1.0     52.9      clkbuf_leaf_1__031462_/A     clknet_0__031462_    19.22
   ECO     57.9      clkbuf_leaf_4__031462_/A     clknet_0__031462_    21.58
   ECO     57.3      clkbuf_leaf_1__031462_/A     clknet_0__031462_    21.58
   ECO     55.7      clkbuf_leaf_5__031490_/A     clknet_0__031490_    24.44
   ECO     54.7      clkbuf_1_0__f__031317_/A     _031317_             17.24

The worst pins are the five leaf buffers of ``clknet_0__031462_``, the
gated clock of the tracker's CAM entry 50. Its wires in the two DEFs are
the same line for line (the net's DEF lines were compared), yet its
extracted wire capacitance rises from 19.22 to 21.58 fF (12%). Extraction
grounds the coupling to nets beside it, so the rise is the coupling to the ECO's rerouted nets; those
nets were not listed one by one. The limit of 60 ps keeps 2.1 ps of margin.

.. image:: eco1/layout.png
   :width: 400

The picture shows the second layout (``make eco1-picture`` on
``build/eco1``).

5.5 Rebuild from a clean clone
------------------------------

A clean clone of commit 4551c3c, with ``build/`` linked to a new, empty
folder under ``/var/cache``, ran ``make eco1-layout eco1-views`` from 06:01
to 06:37 (35 minutes 50 s): release 1.0's flow to GDS, the resynthesis,
the equivalence run, the edit generator, the three layout steps and the
ECO's views. Its release 1.0 ``final.def`` is byte-equal to that of
release 1.0's release run, and its ECO ``final.def`` and ``final.v`` are
byte-equal to those that the whole sign-off run of section 5.3 signed off.
Its LEF and its three functional Liberty models are byte-equal to the
committed ``views/sivash_dcb.lef`` and ``views/eco1/``.

5.6 Memory
----------

A sampler of the machine's memory in use every 20 s ran beside the whole
run and the own checks. The sign-off command's own process held about
10.7 GB from its first minutes to the end (11.0 GB at most). Memory in use
peaked at 29.3 GB at 03:49, while the early checks ran six at a time with
the own checks beside them, was mostly 14 to 23 GB in the first hour, and
16 GB in the last hour, when only the timing audits ran.

To measure two runs side by side, the early checks of both configurations
(size, placement, structure, grid, design, crossings, equiv, rtl,
parasitics, electrical, slack, corners and lvs, and frozen for the ECO)
were then run at the same moment with ``--only`` and ``-j 4`` each, on
the same builds, from 06:40 to 06:57. Both passed. Memory in use peaked at
38.3 GB of 47 GB at 06:48, with the simulation, coverage, mutant, DRC and
timing-audit checks of a whole run not among them. Whole runs side by side
therefore need their starts kept apart, as ``make signoff`` does by
building the ECO's layout first (about 30 minutes), or fewer jobs each.

6 Not run
=========

No clean-checkout ``make signoff`` of both configurations was made, and
no release run of release 1.1. The ECO configuration has not been run with
``--release``.
