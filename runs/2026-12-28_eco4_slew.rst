=========================================
 ECO 4, clock-pin slew repair, 2026-12-28
=========================================

This record covers the clock-pin slew of release 1.4. The constraints
bound every clock-path transition at 60 ps (``set_max_transition
-clock_path`` in ``constraints/clocks.tcl``), at every corner and mode, and
the layout of commit cbd7f7f, which the release run of 7ea126b rebuilt,
missed that bound at SS. Two rounds of stronger clock drivers, each with
its detailed route, now follow the repair after routing.

1 Fault
=======

Sign-off's electrical check judges Liberty's limits and the SDC's data
limits but not the clock-path bound, so it passed. The clock-slew own check
(``make eco4-own-checks``) failed in both modes at SS. The 22 pins over the
bound are buffer inputs in gated subtrees of release 1.3, whose root nets
run 60 to 100 um, mostly on M6 and M7, with 25 to 31 fF of wire, driven by
BUFx6f to BUFx12f or by the clock gate itself. On the worst net the wire
capacitance rose from 21.5 to 26.2 fF against release 1.3, beside the
gates that ECO 4 placed again.

.. table:: Worst clock-pin slew of the layout of cbd7f7f, clock-slew own check

   ========  ========  ==========================================  ========  ========
   Clock     SS (ps)   Worst pin at SS                             TT (ps)   FF (ps)
   ========  ========  ==========================================  ========  ========
   clk_core  66.5      ``clkbuf_leaf_1__031462_/A``, 21 pins over  55.5      53.0
   clk_fab   60.2      ``clkbuf_2_2_0__031515_/A``, 1 pin over     51.8      48.4
   pclk      23.2                                                  19.0      17.9
   ========  ========  ==========================================  ========  ========

2 Repair
========

``eco/eco4/16_slew.tcl`` extracts the routed block and takes each clock net
whose pins read over 57 ps at SS (the own check reads these nets up to
2.5 ps above the flow's extraction). Its driver gets the first stronger
cell that brings the net and the driver's input net to 54 ps, or else the
one that brings them lowest: a larger buffer of the tree's list, or a
clock gate in SLVT or of the same-footprint ICGx8DC. A net that is within
60 ps keeps its driver where the stronger one would lower the worst setup
slack, because it clocks its registers earlier. ``clknet_leaf_65`` of the
added subtree, which clocks ``u_rd_buf.line_same``, stays so (a BUFx16f
would have taken the worst setup from -13.6 to -14.5 ps).

A widened driver keeps its right edge. Its output pin then covers the old
pin's shapes, on which the output wire's via lands, so the long output net
keeps its wire, and only the input net is routed again. The driver stands
fixed while the other cells within 10 um of it move aside; tree cells,
SRAMs, taps and spares stay. The incremental global route starts after
the moves, so it routes only the nets that the script names. Two drivers
blocked by a held cell took the nearest free sites and their output nets
were routed again. ``18_slew.tcl`` repeats the round on the routes of the
first, and ``17_route`` and ``19_route`` route the changed nets.

.. table:: Stages of the slew repair

   ========  ======================================================  ============
   Stage     Changes                                                 Rerouted
   ========  ======================================================  ============
   16_slew   12 buffers larger, ``g_entry[58]`` gate ICGx6p67DC to   63 nets
             ICGx8DC, five row gates L to SL; 12 neighbours moved,
             at most 2.1 um
   18_slew   ``clkbuf_0__031330_`` BUFx10 to BUFx12f; 4 neighbours   19 nets
             moved, at most 0.8 um
   ========  ======================================================  ============

``clknet_2_0_0_clk_core`` of the core trunk reads 58.1 ps in the flow, with
a BUFx24 already, and is left as it is. Both detailed routes ended with no
router violation and no open net.

3 Trials
========

Each trial ran the rounds on the routed database of the repair after
routing, and was judged on the final stage's extraction.

.. table:: Trials of the slew repair

   ======================================  =================================================
   Placement and wires                     Result
   ======================================  =================================================
   driver legalized freely, all its nets   ``clkbuf_0__031515_`` moved 30 um, its far pin
   rerouted                                read 77.8 ps
   driver centred, neighbours moved, all   ``clknet_0__031332_`` rerouted with 45 um of M4,
   its nets rerouted on the signal layers  60.2 ps
   as above, upper tree nets on M5 to M7   ``clknet_0__031504_`` 62.7 ps; in two rounds
                                           ``clknet_0__031490_`` 67.2 ps with a BUFx24
   right edge kept, output wire kept       every pin within 58.3 ps (flow), 57.6 ps (own
   (committed)                             check)
   ======================================  =================================================

A rerouted root net took a longer path among the routed block's wires, so
its far pins read slower than on the old wire, whatever the driver.

4 Results
=========

The figures below are those of the clock-slew own check on the final
layout (``make eco4-own-checks``, this session) and of the final stage's
report (``reports/20_final.txt``).

.. table:: Clock-pin slew and timing before and after the slew repair

   ==========================================  ==============  ==============
   Figure                                      cbd7f7f         Now
   ==========================================  ==============  ==============
   clk_core worst pin, SS / TT / FF (ps)       66.5 / 55.5 /   57.6 / 52.6 /
                                               53.0            52.1
   clk_fab worst pin, SS / TT / FF (ps)        60.2 / 51.8 /   53.6 / 47.8 /
                                               48.4            45.8
   pins over 60 ps, each mode                  22              0
   flow's worst setup at SS (ps)               -13.6           -13.6
   flow's worst hold at FF (ps)                +4.9            +4.9
   flow's slew, load and fanout misses         22              0
   ==========================================  ==============  ==============

The shift mode reads the same figures as the functional mode. A side run of
the five stages from the saved ``15_route`` database rebuilt the final DEF
and netlist byte for byte (md5sum).

The timing models change with the resized ``clk_fab`` root driver of the
write-data entry's gate: the ``axi_wdata`` and ``axi_wstrb`` setup arcs
by up to +8.1 ps and their hold arcs by up to -6.4 ps at SS (1,580 of
15,768 table maxima move by more than 0.5 ps). They are committed again in
``views/eco4/``, and the rebuilt check passes.

5 Sign-off
==========

The whole sign-off of release 1.4's configuration ran on this layout, with
the timing models of commit 5189bc2, from 05:19: ``signoff run
signoff/sivash_dcb_eco4.toml -j 3 --out build/signoff-eco4 -D
repair=build/eco4 --record`` (sign-off command version 1.6d), without the
release bars. It ended at 09:07 (13,651 s) in SIGNOFF OPEN with 29 checks
passed: only slack failed, on its pending row. The check lines below are
in the order in which they ended, with the time in seconds from its start;
the notes are left out.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 4 s
   PASS  rebuilt      4 of 4 items passed, 6 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 84 s
   PASS  placement    4 of 4 items passed, 96 s
   PASS  structure    7 of 7 items passed, 132 s
   PASS  design       14 of 14 items passed, 228 s
   PASS  grid         7 of 7 items passed, 250 s
   PASS  crossings    9 of 9 items passed, 536 s
   PASS  frozen       6 of 6 items passed, 543 s
   PASS  lvs          7 of 7 items passed, 801 s
   PASS  rtl          6 of 6 items passed, 1744 s
   PASS  equiv        6 of 6 items passed, 1804 s
   PASS  electrical   13 of 13 items passed, 1850 s
   PASS  parasitics   3 of 3 items passed, 1854 s
   OPEN  slack        35 of 36 items passed, 1867 s
         fail setup/func/SS: -0.013959 ns (at least 0), u_fab_xing.read_head_addr[23]$_DFF_P_/QN
              to u_rd_buf.line_same$_DFFE_PP_/D; 3 of 89532 endpoints miss, by 0.01514 ns in all
   PASS  corners      11 of 11 items passed, 1867 s
   PASS  coverage     3 of 3 items passed, 2267 s
   PASS  bench        17 of 17 items passed, 2290 s
   PASS  macros       11 of 11 items passed, 2498 s
   PASS  power        5 of 5 items passed, 2818 s
   PASS  ir           2 of 2 items passed, 3125 s
   PASS  gatesim      24 of 24 items passed, 4586 s
   PASS  routing      5 of 5 items passed, 5104 s
   PASS  drc          3 of 3 items passed, 7478 s
   PASS  mutants      2 of 2 items passed, 7866 s
   PASS  exceptions   3 of 3 items passed, 13644 s
   PASS  clocks       22 of 22 items passed, 13647 s
   PASS  constrained  19 of 19 items passed, 13648 s
   PASS  sdc          22 of 22 items passed, 13651 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN sivash_dcb_eco4 (not signed off): 29 passed; open: slack; not applicable: antenna, levels, faults, record

Setup at SS reads -14.0 ps on the head line compare, against -14.1 ps on
the layout before, and hold +3.1 ps at FF, as before. The static drop is
2.44% on VDD and 1.59% on VSS, and the power at SS 94.1 mW, as before. The own checks
(``make eco4-own-checks``) passed 8 of 8; the clock tree's insertion and
skew at SS stay 339.7 and 53.9 ps.

6 Not done
==========

- No release run was made of this layout.
- Setup stays open at -14.0 ps (``sivash_dcb_eco4:slack`` in
  ``signoff/pending``).
- The own check reads some nets up to 2.5 ps above the flow's extraction,
  and the guard of 57 ps rests on that spread as measured on these nets.
- ``clknet_2_0_0_clk_core`` and ``clknet_leaf_65`` keep their drivers at
  58.1 and 58.3 ps in the flow's extraction; the own check reads every
  pin within 57.6 ps.
- ``make eco4-layout-check`` was not run; sign-off's equiv passed.
