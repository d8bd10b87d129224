===========================================
ECO 2, the 1200 MHz grade, 2026-12-25
===========================================

This record covers the 1200 MHz grade, built as ECO 2, a timing ECO on the
routed database of release 1.1: its timing at 1.2 GHz before repair, the
repairs, the layout, its timing, clock-pin slew, power and drop before and
after, its own checks and its whole sign-off run with ``--record``.

1 Start database
================

The checkout of commit 547ec96 reused a build folder whose release 1.0 and
ECO 1 DEFs and routed netlists were compared with those of the release run
of 1.1 (the run record "Release run of 1.1, 2026-12-25"): both DEFs and the
ECO 1 netlist are byte-equal to that run's. The time stamps of the build
folder were then set after those of the checkout, in their old order, so
that make took the stages as built. ECO 2 starts from ECO 1's
``10_final.odb`` and ``final.spef``.

2 Timing before repair
======================

``make eco2-timing-before`` times release 1.1's layout with the grade's
constraints, setup at SS and hold at FF, by pair of launch and capture
clocks for register-to-register paths, with the ports and the SRAM pins as
groups of their own. Each endpoint counts once, with its worst path.
``make eco2-timing-before-signoff`` gives the same table on the parasitics
that sign-off extracted, from the run
``signoff run signoff/sivash_dcb_1200.toml --only slack,electrical -D
layout=build/eco1/flow`` (sign-off writes one parasitics file for every
corner). Both tables below come from commit ec56abf.

.. table:: Release 1.1's layout at 1.2 GHz, setup at SS

   ======================  ==================================  ==================================  ========
   Group                   Sign-off's parasitics:              Flow's parasitics:                  Ends
                           worst, failing ends, total          worst, failing ends, total
   ======================  ==================================  ==================================  ========
   clk_core to clk_core    -18.3 ps, 39, -202.0 ps             -34.2 ps, 216, -2,297.0 ps          48,395
   clk_core to clk_fab     +240.9 ps                           +240.0 ps                           1,064
   clk_core to pclk        +660.1 ps                           +657.6 ps                           21
   clk_fab to clk_core     +33.8 ps                            +25.2 ps                            1,399
   clk_fab to clk_fab      +481.3 ps                           +462.3 ps                           7,628
   pclk to clk_core        +564.9 ps                           +561.6 ps                           44
   pclk to pclk            +8,926.0 ps                         +8,914.9 ps                         300
   inputs to registers     +139.2 ps                           +136.5 ps                           2,249
   registers to outputs    +131.0 ps                           +131.8 ps                           1,262
   any to SRAM inputs      +34.5 ps                            +26.8 ps                            1,118
   SRAM to registers       +329.5 ps                           +330.0 ps                           1,036
   ======================  ==================================  ==================================  ========

No path runs from ``clk_fab`` or ``pclk`` to ``pclk`` or ``clk_fab``, from
an input to an output, or from an SRAM to an output. The bound on
``rst_fab_n`` is among the inputs, and the worst input path, at +139.2 ps,
is that of ``rst_core_n``. Every group but ``clk_core`` to ``clk_core``
passes, so the repairs are confined to it. The fabric paths, which lose
111.1 ps, keep +481.3 ps, and the crossings from ``clk_fab`` +33.8 ps.

Hold at FF passes in every group: +3.5 ps for ``clk_core`` to ``clk_core``
on sign-off's parasitics (+3.9 ps on the flow's), +7.2 ps core to fabric,
+22.0 ps fabric to core, +8.3 ps fabric to fabric, +6.7 ps from inputs,
+23.6 ps to outputs and +8.1 ps into the SRAMs.

That sign-off run itself, made from the checkout of commit 547ec96 with
the grade's constraints and configuration before they were committed in
a2c22ff (the configuration then differed only in the file names of the
rebuilt views), gave the same worst setup path:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 985 s
           fail setup/func/SS: -0.018287 ns (at least 0), u_tracker.u_cam.g_entry[33].stored_fields[8]$_DFF_P_/QN to u_tracker.head_entry[22]$_DFFE_PP_/D; 34 of 61305 endpoints miss, by 0.1718 ns in all
   PASS  electrical   13 of 13 items passed, 978 s

Its count, 34 endpoints and 171.8 ps, differs from the 39 and 202.0 ps of
the table above on the same parasitics. The two timers agree on the worst
path and its slack, but not to the picosecond on the others: nine of the
table's 39 endpoints miss by 1.1 ps or less. All 39 are data pins of flops in the tracker and the bias walker:
``head_entry``, ``entry_issued``, ``entry_pull_pending``, ``row_busy``,
``pull_be``, ``pull_uqid``, ``walk_busy`` and ``walk_done``. The worst path
runs from a CAM entry's stored field through the inverter
``rebuffer8809``, an INVx1 of LVT with six loads and a 131 ps slew at SS
on the flow's parasitics.

3 Repairs
=========

3.1 Threshold swaps
-------------------

``11_swap`` runs repair with threshold swaps alone, first with SLVT barred
and then with it allowed, aiming at 8 ps of setup slack on the flow's
parasitics, which read 15.9 ps later than sign-off's on this layout. The
clock tree's cells and nets, the SRAMs and the registers on clock nets over
55 ps at SS are held; one clock net, ``clknet_0__031462_`` at 57.0 ps,
drives only leaf buffers, so no register was held.

.. table:: Threshold swap passes (flow's parasitics, commit ec56abf)

   ===================  ==============  =================  ==============
   Pass                 Swaps           Setup at SS        Hold at FF
   ===================  ==============  =================  ==============
   start                none            -34.2 ps           +3.9 ps
   R to L only          10              -32.7 ps           +3.9 ps
   L and SL             135 more        +6.8 ps            +3.9 ps
   ===================  ==============  =================  ==============

The LVT pass alone gained 1.5 ps, because the cells of the worst paths
were LVT or SLVT already, many of them ECO 1's. A first run at the
repair's default price of area stopped its LVT pass at the same 10 swaps,
with a message that further steps were not worth their area; it was
stopped before its SLVT pass. The grade's setting raises that price
(``tools/README.rst``, section 5), since cell area is no limit of the
grade, and the SLVT pass ran only with it, so whether the default price
would also have closed setup was not tried. The second pass swapped one
cell of the first again, so 145 swaps changed 144 cells. Against release 1.1, 144 cells changed
threshold: 74 from RVT to LVT, 66 from LVT to SLVT, one from RVT to SLVT,
and three back to RVT (two from LVT, one from SLVT). Thirty of them are
flops: 25 SDFH flops from RVT to LVT and 5 from LVT to SLVT.

.. table:: Threshold mix (placed cells without taps, fill and decap)

   =========  ==================  ==================
   Threshold  Release 1.1         1200 grade
   =========  ==================  ==================
   RVT        94,228              94,156
   LVT        6,822               6,828
   SLVT       6,713 (6.23%)       6,779 (6.29%)
   =========  ==================  ==================

3.2 Sizing, buffering and hold
------------------------------

``12_repair`` runs sizing, then buffering, only while a path fails, and
hold repair only where a path misses the flow's hold margin of 2 ps. After
the swaps no path failed and hold was +3.9 ps, so none of them ran, and
the stage changed nothing. ``rebuffer8809`` was not resized: its path
closed by swaps.

3.3 Clock nets near the slew limit
----------------------------------

The plan reroutes the clock nets closest to the clock-pin slew limit with
wider spacing before the repairs. A first version of ``12_repair`` gave
``clknet_0__031462_`` a rule of twice the spacing, took its wires out and
routed it again. The router found a path of short M5 and M6 jogs, with
134 violations after its first iteration and none after its sixth, and the
net's slew
rose: the worst clock-pin slew at SS went from 57.0 to 68.8 ps on the
flow's parasitics, with two leaf buffers over 60 ps
(``clkbuf_leaf_4__031462_/A`` 68.8 ps, ``clkbuf_leaf_3__031462_/A``
64.3 ps), and hold at FF fell from +3.9 to +1.8 ps. The rerouted net had
141.4 µm of wire in 123 segments, against 127.3 µm in 38 segments of
mostly M6 and M7 in release 1.1 (both counted from the DEFs). The step was
dropped: the grade keeps release 1.1's clock wires, and since the
repairs added no wire, no ECO wire lies beside them.

4 Layout
========

``make eco2-layout`` runs the four stages on 8 threads and merges the GDS.
At commit ec56abf, in an empty folder (``ECO2_BUILD=build/eco2b``), it took
9 minutes, and wrote the same DEF, routed netlist and parasitics byte for
byte as the build in ``build/eco2`` that the sign-off run of section 9
judged. The grade's DEF has the line count of release 1.1's and differs
from it in 144 component lines, each a cell whose master changed threshold
only; no wire, via, pin, net or place differs. The views that ``make
eco2-views`` built from the empty folder's layout, the LEF, the three
functional and three shift Liberty models and the functional constraints,
are byte-equal to those of ``build/eco2``, and so to the committed ones.
Commit 634d9a0 changed only comments of the stage scripts; ``make
eco2-layout`` in the same folder then ran all four stages again and wrote
the same DEF, routed netlist and parasitics byte for byte.

``make eco2-layout-check`` runs the equivalence job of ECO 1 between
release 1.1's routed netlist and the grade's, with the scan outputs taken
off both. It listed no point. The grade's routed netlist and release 1.1's
were proved equivalent register by register, with ``scan_en`` held at 0,
glitches on clocks and resets not looked for, and the nine SRAM macros
compared at their pins alone. The checker's verdict is kept in
``tools/logs/eco2_layout_check.txt``.

The sign-off run's equiv and rtl checks prove the grade's netlist equal to
ECO 1's patched RTL (section 9).

5 Timing after repair
=====================

``make eco2-timing-after`` times the grade's layout as section 2 did
release 1.1's. On the flow's parasitics every group passes, and only
``clk_core`` to ``clk_core`` changed: setup at SS went from -34.2 ps with
216 failing endpoints to +6.8 ps with none, now on the path from
``u_tracker.entry_valid[24]`` to ``u_tracker.row_busy[51]``. Every other
row of the table, setup and hold, is the same as before repair on the
flow's parasitics, and hold at FF stays +3.9 ps for ``clk_core`` to
``clk_core``.

Sign-off's slack check on the grade's layout (section 9) gave:

.. code-block:: text

   pass setup/func/SS : 0.017395 ns (at least 0), u_tracker.u_cam.g_entry[43].stored_fields[8]$_DFF_P_/QN to u_tracker.row_busy[51]$_DFF_P_/D
   pass setup/func/TT : 0.2251 ns (at least 0), scan_in[12] to u_rd_buf.g_slot[147].id_high[1]$_DFF_P_/SI
   pass hold/func/FF : 0.003538 ns (at least 0), u_rd_buf.g_slot[232].next[5]$_DFF_P_/QN to u_rd_buf.g_landing[0].data[179]$_DFF_P_/SI
   pass setup/shift/SS : 3.4743 ns (at least 0), scan_en to u_axi_slave.write_line_data[68]$_DFF_P_/SE
   pass hold/shift/FF : 0.003538 ns (at least 0), u_rd_buf.g_slot[232].next[5]$_DFF_P_/QN to u_rd_buf.g_landing[0].data[179]$_DFF_P_/SI

.. table:: Timing before and after (sign-off's slack check)

   ====================  ==========================================  ==========================================
   Check                 Release 1.1's layout at 1.2 GHz             1200 grade
   ====================  ==========================================  ==========================================
   setup, func, SS       -18.3 ps, CAM entry 33's stored field to    +17.4 ps, CAM entry 43's stored field to
                         ``head_entry[22]``; 34 of 61,305 endpoints  ``row_busy[51]``
                         miss, 171.8 ps in all
   hold, func, FF        +3.5 ps, ``rd_buf`` slot 232 to landing     +3.5 ps, the same path
                         buffer 0
   setup, shift, SS      +3,474.3 ps                                 +3,474.3 ps
   hold, shift, FF       +3.5 ps                                     +3.5 ps, the same path
   electrical            pass                                        pass
   ====================  ==========================================  ==========================================

The worst hold path at FF is release 1.1's, in the read buffer, at the
same slack, so hold repair had nothing to mend.

6 Clock-pin slew
================

``make report-clock-slew`` on release 1.1's layout and ``make
eco2-report-clock-slew`` on the grade's, both with the grade's functional
constraints, gave the same rows; the first are:

.. code-block:: text

   slew(ps)  pin                                  cell                     net                          wire(fF)
   57.9      clkbuf_leaf_4__031462_/A             BUFx6f_ASAP7_75t_SL      clknet_0__031462_            21.58
   57.3      clkbuf_leaf_1__031462_/A             BUFx6f_ASAP7_75t_SL      clknet_0__031462_            21.58
   56.7      clkbuf_leaf_0__031462_/A             BUFx6f_ASAP7_75t_SL      clknet_0__031462_            21.58
   56.6      clkbuf_leaf_3__031462_/A             BUFx6f_ASAP7_75t_SL      clknet_0__031462_            21.58
   56.2      clkbuf_leaf_2__031462_/A             BUFx6f_ASAP7_75t_SL      clknet_0__031462_            21.58
   55.7      clkbuf_leaf_5__031490_/A             BUFx6f_ASAP7_75t_SL      clknet_0__031490_            24.44

The worst clock-pin slew stays 57.9 ps at SS against the limit of 60 ps.
The 30 swapped flops sit on other clock nets, whose slew their larger clock
pins did not bring to the top of the list.

7 Power and drop
================

Sign-off's power and ir checks ran on release 1.1's layout with the
grade's configuration (``signoff run signoff/sivash_dcb_1200.toml --only
power,ir -D layout=build/eco1/flow``) and, in the whole run of section 9,
on the grade's layout. Both workloads ran ``clk_core`` at 0.833 ns and
``clk_fab`` at 1.666 ns, which the power check held to the SDC's 0.8333
and 1.6666 ns, and lasted 22,324 ns, against 23,819 ns at 1.125 GHz. The
SRAMs take 1.71 and 0.32 mW each, from the grade's limits.

.. table:: Power on the workload at SS, and static drop

   ===================  ========================  ========================  ========================
   Figure               Release 1.1 at 1.125 GHz  Release 1.1's layout at   1200 grade
                        (release run of 1.1)      1.2 GHz
   ===================  ========================  ========================  ========================
   total                74.20 mW                  79.04 mW                  79.05 mW
   clock tree           9.89 mW                   10.51 mW                  10.51 mW
   sequential           13.04 mW                  13.90 mW                  13.91 mW
   combinational        7.61 mW                   8.09 mW                   8.10 mW
   macros               43.66 mW                  46.54 mW                  46.54 mW
   leakage (within the  2.406 mW                  2.406 mW                  2.411 mW
   groups above)
   drop, VDD            2.29%                     2.44%                     2.44%
   drop, VSS            1.49%                     1.59%                     1.59%
   ===================  ========================  ========================  ========================

The grade's power is 6.5% over release 1.1's, nearly all of it from the
faster clocks: on the same workload at 1.2 GHz the 144 swaps add 11 µW,
4 µW of it leakage. Both drops are at the
payload SRAM, 15.4 mV on VDD and 10 mV on VSS, within the limit of 3%.

8 Own checks
============

``make eco2-own-checks ECO2_BUILD=build/eco2b`` ran the seven own checks on
the layout of the second build of section 4, with the grade's functional
constraints, and all passed:

.. code-block:: text

   scan-shift         PASS    20 chains of 152 to 1640 flops shift 4921 cycles without a wrong bit
   reset-unknowns     PASS    every control output of the RTL and netlist is known for 300 pclk cycles after the minimum resets
   hold-area          PASS    12065 hold cells, 820.4 um2 of 18503.2 um2 (4.43%), within 10%
   slvt-share         PASS    6779 of 107763 cells (6.29%), within 28%
   clock-tree         PASS    insertion within 350 ps, skew within 80 ps and crossing offset within 20 ps
   start-utilization  PASS    52.93% (16472.0 um2 of cells and 11323.6 um2 of macros over 52509.9 um2), within 53% +- 0.5
   clock-slew         PASS    every clock tree pin within its limit in both modes at all corners

The clock-tree check read 325.6 ps of insertion and 30.3 ps of skew on
``clk_core`` at SS, 309.4 ps and 13.1 ps on ``clk_fab``, and crossing
offsets of -1.2 ps at SS and -0.9 ps at FF, the figures of release 1.1.
The clock-slew check read 57.9 ps at most, on ``clk_core`` at SS. The same
checks on the first build's folder, run while a second make rewrote that
folder's layout files with the same bytes, passed as well; the run above
is the one recorded.

9 Sign-off run
==============

``make signoff-1200-run SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` ran the
whole sign-off of ``signoff/sivash_dcb_1200.toml`` at commit 0588118 on
the layout, views and design description in ``build/eco2``, from 14:07 to
16:31 (2 hours 24 minutes). It ended in SIGNOFF PASS:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 4 s
   PASS  rebuilt      4 of 4 items passed, 17 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 130 s
   PASS  placement    4 of 4 items passed, 137 s
   PASS  structure    7 of 7 items passed, 163 s
   PASS  grid         7 of 7 items passed, 171 s
   PASS  design       14 of 14 items passed, 244 s
   PASS  frozen       6 of 6 items passed, 520 s
   PASS  lvs          7 of 7 items passed, 778 s
   PASS  crossings    7 of 7 items passed, 1169 s
   PASS  equiv        6 of 6 items passed, 1533 s
   PASS  parasitics   3 of 3 items passed, 2115 s
   PASS  electrical   13 of 13 items passed, 2116 s
   PASS  slack        36 of 36 items passed, 2130 s
   PASS  corners      11 of 11 items passed, 2130 s
   PASS  rtl          6 of 6 items passed, 2285 s
   PASS  macros       11 of 11 items passed, 2606 s
   PASS  coverage     3 of 3 items passed, 2609 s
   PASS  power        5 of 5 items passed, 2781 s
   PASS  bench        17 of 17 items passed, 3304 s
   PASS  routing      5 of 5 items passed, 3995 s
   PASS  ir           2 of 2 items passed, 4121 s
   PASS  gatesim      24 of 24 items passed, 5463 s
   PASS  drc          3 of 3 items passed, 7536 s
   PASS  mutants      2 of 2 items passed, 8008 s
   PASS  exceptions   3 of 3 items passed, 8600 s
   PASS  constrained  19 of 19 items passed, 8602 s
   PASS  clocks       22 of 22 items passed, 8603 s
   PASS  sdc          22 of 22 items passed, 8607 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sivash_dcb_1200: 30 passed; not applicable: antenna, levels, faults, record

It wrote the 20 rows of ``sivash_dcb_1200`` in ``runs/signoff.csv``, and
``signoff/pending`` stayed empty. Its other figures:

- frozen: 0 cells added, 0 removed, 144 resized, 0 moved, 0 nets rerouted,
  with ports, logic, pins, pin order, outline and clock tree unchanged.
  The 144 resized cells are the threshold swaps of section 3.1, which the
  check counts as resized; none changed size.
- bench: write and read lines per 1000 fabric cycles 1000 and 1000, with
  one GO held 1000.0 and as one late GO_WritePull 999.8, WritePull to data
  6 cycles, snoop to response 5 cycles, the figures of release 1.1. The
  bench check read ``clk_core`` at 0.833 ns in its runs.
- coverage 100% of lines and 99.8% of branches; mutants 28 of 30 and 19 of
  20, the three survivors of release 1.1.
- equiv and rtl: every output, register and macro input of the grade's
  netlist proved equal to ECO 1's resynthesized netlist and to its
  patched RTL.
- drc 0 violations, lvs pass, routing 0 violations, wire length 983,698
  µm.
- sdc: the target of 0.8333 ns for ``clk_core`` and 1.6666 ns for
  ``clk_fab`` against the locked limits of 0.83333 and 1.66666 ns.
- clocks: clock-pin slew 33.8 ps at TT, its corner (limit 60 ps); skew of
  the port registers at most 10.8 ps on ``clk_core`` at SS, against
  41.7 ps.

Memory in use, sampled every 20 s, peaked at 25.6 GB of 47 GB at 14:28,
while CI ran on a clean clone beside the run's early checks. The release
run of 1.1, with two whole runs side by side, peaked at 35.0 GB, and a
release run of 1.2 runs release 1.1's and the grade's configurations side
by side in the same way.

.. image:: eco2/layout.png
   :width: 400

The picture shows the grade's layout (``make eco2-picture``).

10 Release 1.1's configuration
==============================

The grade's functional mode reads its own constraints, so the modes moved
from the shared sign-off file into each configuration, with release 1.0's
and release 1.1's unchanged. ``signoff run signoff/sivash_dcb_eco1.toml
--only slack,electrical,sdc,constrained,exceptions -j 4`` at commit
649c0d1, on release 1.1's layout, passed slack (36 of 36 items) and
electrical (13 of 13) with setup +37.3 ps at SS and hold +3.5 ps at FF,
the figures of the release run of 1.1. The run was stopped during the
timing audits at SS, after 77 minutes of them, so that the session could
land, and sdc, constrained and exceptions were not judged in it.

11 Not run
==========

No release run of 1.2 was made: a clean-checkout ``make -k -j3 signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=3``, which builds release 1.0, ECO 1
and ECO 2 and signs off release 1.1 and the grade side by side. The release
run of 1.1 took 4 hours 48 minutes, so it needs a session of its own from
the start. The grade's configuration has not been run with
``--release`` here. Both were made later, at commit c41aaea; their record
is "Release run of 1.2, 2026-12-25".
