===================================
ECO 4, the repairs, 2026-12-26
===================================

This record covers release 1.4, six repairs of the RTL made as one
functional ECO on the routed database of release 1.3: the repairs and their
tests, the edits, two layouts with their trials, and a whole sign-off run
with ``--record`` on each.

1 Start database
================

The machine was new, so the build folder was empty. ``make eco3-layout``
built release 1.0, ECO 1, ECO 2 and ECO 3 from the checkout of 6260184 in
21 minutes, with the stage figures of the earlier records (ECO 3's final
stage: setup +6.7 ps at SS and hold +3.9 ps at FF on the flow's
parasitics, clock-pin slew 57.0 ps), and ``make eco3-layout-check`` found
all 110,319 nets of release 1.2 unchanged. The edit generator that ECO 1
shares with ECO 4 was changed in this session. With its defaults it writes
ECO 1's edits byte for byte as before, which was compared on a fresh
generation, so the build folder's stamps were set for ECO 1 to 3 rather
than laying them out again.

2 Repairs and tests
===================

The repairs are ``eco/eco4/rtl.patch`` on top of ECO 1's copy.

.. table:: Repairs of release 1.4

   ======  ==============================  ====================================================
   Defect  Cause                           Repair
   ======  ==============================  ====================================================
   1       two RdCurr of one line could    each read-buffer slot keeps line-address bits 15 to
           be at the host together, and a  0; a line is not taken while a slot that waits for
           woken blocked read left by its  its data holds the same bits; woken blocked reads
           place, not its age              leave oldest first
   2       the page was loaded when the    the page is captured at the WALK_CMD write and sent
           control word launched           only with the start
   3       a start waiting behind a page   start and DONE clear are level requests raised at
           change lived only on the pclk   the write's edge; BUSY and DONE load together from
           side                            one status word
   4       W1C cleared DONE on the pclk    the core keeps DONE; a clear reaches it, and a core
           side only                       reset takes it back from the pclk side
   5       BUSY came from the status       as for defect 3
           word, DONE one edge later
   6       a row lives about 67 fabric     68 byte-enable rows
           cycles, so 64 rows carry 64/67
   ======  ==============================  ====================================================

``eco/eco4/bench.patch`` adds one case for each defect to the existing
runs, since sign-off allows twelve. Each case failed on release 1.3 with
its rule's message and passes on release 1.4. The twelve runs took 16.5 s
before and 17.6 s after on this machine.

.. table:: Cases of the repairs

   ==================  ================  ===============================================
   Case                Run               Failure on release 1.3
   ==================  ================  ===============================================
   read_order          same_line         read 1 of ID 210 returned value 0 of the line
                                         after an earlier read returned value 1
   page_after_start    page_walk         the walk took page 0xb2128e5700 with a write 2
                                         pclk cycles after WALK_CMD
   status_walk_end     page_walk         STATUS reads 0x0 after 0x1
   apb_reset_start     reset_sweep       the start is lost; STATUS reads 0x3
   done_w1c_apb_reset  reset_alone       STATUS reads 0x2, expected 0x0
   partial_rate        landing_buffer    975 to 990 write lines at 95% partial, 955 at
                                         100%; release 1.4 gives 1000.0 at both
   ==================  ================  ===============================================

The bench's check of outstanding write bursts counted 64 as the most, and
release 1.3 broke it at random seed 27. It allows 65 while a B waits in the
output register, as the interface specification, section 3.3, now states.

3 Edits
=======

The changed-endpoint compare stopped without a list while registers were
unpaired, so ``eco/eco4/cut_registers.py`` takes out of each netlist the
registers that the other lacks: 4,434 added and 9 removed. The compare
then listed 2,792 endpoints and one output port (``apb_irq``). The
generator's substitution took about 12 endpoints a minute on these cones,
so ECO 4 gives every endpoint a copy of its patched logic (``--copies``),
searches each level in forked processes and copies each cell once. It
wrote 13,726 gates and 4,434 registers, and removed 6,388 gates and 9
registers, with 14,873 proofs.

The spares of release 1.3 stood in for 613 of the new gates: 268
``INVx2_L``, 121 ``AO21x2_R``, 75 ``NAND2x2_L``, 65 ``NOR2x2_L``, 36
``OA21x2_R``, 25 ``BUFx2_R`` and 23 ``XOR2x2_L``. The other gates needed
base-layer cells, because their function is not in the spare mix (AO221,
AO32, AND5 and the like make most of them), or because no free spare of
their function lay within the 20 µm radius; the spares hold 2,572 cells
and the ECO 13,726 gates. All 4,434 registers are base-layer cells: a
spare flop keeps its own name, and the crossing constraints, the
equivalence checks and later ECOs find registers by the RTL's names.

4 First layout
==============

``make eco4-layout`` runs ``11_edit``, ``12_route`` and ``13_final``
(``eco/eco4/``). The trials below set the stage's rules, and each
changed only the rule named.

.. table:: Layout trials of 11_edit

   ==================================  =====================================  =============================
   Rule                                Result                                 Next
   ==================================  =====================================  =============================
   new cells legalized among the held  14,494 cells moved over 12 rows, up    place the gates of 1.3 again
   cells of 1.3, as ECO 1              to 90.5 µm; global routing stopped     around the new cells
                                       (GRT-0232)
   every cell placed again but the     setup -806 ps: the new crossing        read the constraints after
   clock tree, macros and spares       registers were not yet in the design   the edits; a release of its
                                       when the constraints were read         own (func_eco4.sdc)
   same, constraints after the edits   setup -208 ps after routing, clock     hold registers and clock
                                       insertion 929 ps, skew 615 ps: moved   gates of 1.3 in place
                                       sinks lengthened the gated nets
   registers and gates of 1.3 held     setup -14.5 ps, 2,523 limit misses:    copy each slot gate beside
                                       the stored line bits lay about 100     its new registers
                                       µm from their slot gates
   slot gates copied                   setup +26.3 ps, hold -13.8 ps, 281 ps  split each new gate's
                                       on a copy's net                        registers into groups of 6
   groups of 6, leaf buffers beside    setup -30.5 ps, hold +7.4 ps, 379      taken to sign-off
   the tree's own                      limit misses, 186 ps clock-pin slew
   ==================================  =====================================  =============================

In the last trial the gates of release 1.3 moved (64,532 cells), and its
registers, clock gates, tree, macros and spares stayed. The copies of the
256 slot gates and the new row gates became 1,088 clock gates, each for at
most six registers and each on a leaf buffer of its own beside the
nearest leaf buffer of the tree. The 4,430 new flops were spliced into the
chains after placement. Global routing ran on the whole block, and the
router ended with no violation and no open net.

.. table:: Stage figures of the last trial

   ==================================  ====================  ====================
   Figure                              Release 1.3           Release 1.4
   ==================================  ====================  ====================
   placed cells (sign-off)             110,335               141,540
   standard-cell area (sign-off)       18,815.3 µm²          22,882.9 µm²
   setup at SS, flow's parasitics      +6.7 ps               -30.5 ps
   hold at FF, flow's parasitics       +3.9 ps               +7.4 ps
   worst clock-pin slew at SS          57.0 ps               186.3 ps
   limit misses (slew, load, fanout)   0                     379
   router violations                   0                     0
   ==================================  ====================  ====================

The worst setup path runs from the crossing's read line
(``u_fab_xing.read_entry``) through the 256 slot compares to
``u_rd_buf.line_held``: the line's 16 bits fan out to 4,096 stored bits
and the matches reduce to one flop in a core period. The clock-pin slew
misses lie on the nets of the new row gates' copies.

5 First sign-off run
====================

``make signoff-eco4-run SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` ran the
whole sign-off of ``signoff/sivash_dcb_eco4.toml`` on the layout of commit
1d17cd3, from 19:14 to 20:31. It ended in SIGNOFF FAIL on five checks, which were
added to ``signoff/pending`` after the run, and wrote 19 figures to
``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, rebuilt, placement, size, structure, grid, design, frozen,
         equiv, lvs, coverage, crossings, rtl, macros, bench, corners,
         routing, gatesim, drc, exceptions, constrained, clocks, sdc,
         mutants (28 of 30, 18 of 20), goals
   FAIL  electrical   12 of 13 items passed
   FAIL  parasitics   0 of 3 items passed
   FAIL  slack        29 of 36 items passed
   ERROR power        0 of 1 items passed
   ERROR ir           0 of 1 items passed
   SIGNOFF FAIL sivash_dcb_eco4 (not signed off): 25 passed; failed: power,
   ir, parasitics, slack, electrical

The bench, coverage, equivalence, RTL, crossings, frozen, gate-level and
rebuilt checks passed. The timing models built from the layout are
committed in ``views/eco4/``, and the LEF equals release 1.0's. Each check
that failed stands in ``signoff/pending`` with its figure and cause:

- slack: setup -15.5 ps at SS on one endpoint, the compare of the read
  line with the stored bits of 256 slots into ``u_rd_buf.line_held``, and
  hold -16.1 ps at FF on 21 endpoints, scan hops from the flops of the new
  byte-enable rows to the next flop of their chain.
- electrical: four APB inputs meet logic with no buffer. The ECO's gates
  take the port nets ahead of the input buffers.
- parasitics: 8,983 of 142,243 loaded nets have partial parasitics, the
  nets at the pins of the added registers.
- power and ir did not run: "the parasitics do not fit the layout (net
  u_rd_buf.g_slot\[130\].line\[3\]$_DFF_P_ not found)". The added
  registers were created with plain brackets in their names, where the
  database holds release 1.3's escaped, so the netlist and the parasitics
  read them as bus bits.

Two trials after the run, each laid out in a build folder of its own and
not landed, went at these causes. Moving the ECO's loads on input ports
behind the input buffers passed the electrical check, with the
parasitics check still failing on 9,018 nets and setup at -49.8 ps on the
flow's parasitics. Escaping the added registers' names stopped the
layout's chain splice on a register whose clock it could not trace, and
was not finished. The scripts at commit 1d17cd3 are those of the recorded
layout.

6 Second layout
===============

The second layout (commit f588cf8) goes at the causes of section 5. Each
trial below was laid out from release 1.3 in a build folder of its own and
added the rule named to the one before it. The figures are the final
stage's, on the flow's parasitics, and the clock figures are the own
checks'.

- In the first layout the 5,011 nets that kept their detailed wires had no
  global route, and the repair timed them without wire parasitics. The
  edit stage now takes every signal wire off before global routing and
  routes the whole block again after the last repair round, and the
  router routes every net. With the true parasitics the line compare
  missed by 100.6 ps at global route: its launch registers, the
  crossing's read entries, were clocked at 406.6 ps and ``line_held`` at
  267.4 ps, on a leaf buffer of its own beside a shallow leaf.
- ``line_held`` is now clocked from the leaf of the nearest read entry.
  The paths from it had over 200 ps to spare.
- The added registers take the escaped names of the database, and new
  loads on input ports move behind the ports' input buffers.
- The new cells took ``scan_en`` from the port, whose net of 4,434 loads
  placement buffered anew. They now take it from the nearest enable net
  of release 1.3, four to a net.
- A new leaf buffer stood at its group's centre, up to 120 µm from its
  driver, which put the whole wire on the net above. It now stands half
  way to its sibling when that is over 20 µm away. The copies of the new
  row gates were ICGx1 and now take the clones' ICGx5.
- Each group of added registers or gates takes the leaf, within 40 µm,
  whose latency at placement best fits the median of the leaves that
  drive registers, less a clock gate's delay for a group of gates.

.. table:: Trials of the second layout

   ==================================  ================  ==============  =================  =======================
   Rule added                          Setup SS, hold    Clock-pin slew  Limit misses       clk_core latency (SS)
                                       FF                (SS)                               and skew
   ==================================  ================  ==============  =================  =======================
   wires off, names escaped, port      -62.6 ps,         168.9 ps        437                not run
   loads behind the buffers            +9.2 ps
   ``line_held`` on the read entries'  +17.3 ps,         156.4 ps        270                191.0 to 412.6 ps,
   leaf, enable nets of release 1.3    +4.0 ps                                              221.6 ps
   leaves half way, ICGx5 copies       +20.3 ps,         69.0 ps         27                 191.9 to 415.5 ps,
                                       +3.8 ps                                              223.6 ps
   leaves fitted by latency (landed)   +16.3 ps,         70.7 ps         25                 234.0 to 394.4 ps,
                                       +8.0 ps                                              160.4 ps
   leaves moved on the global routes   +12.0 ps,         79.7 ps         70                 not run
                                       +3.1 ps
   ==================================  ================  ==============  =================  =======================

Sign-off's slack, electrical and parasitics checks (``--only``) passed on
the second and fourth trials, with setup +25.0 ps and +28.1 ps at SS and
hold +8.9 ps and +7.4 ps at FF. In the fourth, on the flow's parasitics,
the registers of release 1.3 are clocked at 297.3 to 348.3 ps at SS and
the groups of added ones at 231.1 to 390.6 ps. A group's registers lie
within 7.3 ps of each other, so the spread lies between groups. The last
trial made 77 moves of new leaves in two passes, each to another leaf
that made up the difference that the global routes foretold. The groups still ran from 243.3 to 399.6 ps
once routed, and every stage figure was worse, so it was not landed. The
landed scripts lay out the fourth trial, and ``make eco4-layout`` in the
checkout gave the same DEF, netlist and parasitics byte for byte.

.. table:: Stage figures of the second layout

   ==================================  ====================  ====================
   Figure                              First layout          Second layout
   ==================================  ====================  ====================
   placed cells (flow)                 141,540               143,519
   standard-cell area (flow)           22,882.9 µm²          23,040.8 µm²
   start cells moved                   64,532                64,799
   setup at SS, flow's parasitics      -30.5 ps              +16.3 ps
   hold at FF, flow's parasitics       +7.4 ps               +8.0 ps
   worst clock-pin slew at SS          186.3 ps              70.7 ps
   limit misses (slew, load, fanout)   379                   25
   router violations                   0                     0
   ==================================  ====================  ====================

On the full global routes the last hold repair found 18,159 endpoints
under its 20 ps margin, led and ended by scan hops, and added 17,198
buffers.
Hold cells are 8.34% of the cell area (own check), against 8.17% in the
first layout.

7 Second sign-off run
=====================

``make -k signoff-1.4 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` ran the
whole sign-off of ``signoff/sivash_dcb_eco4.toml`` on the layout of commit
f588cf8, from 22:04 to 23:17, with the five rows of section 5 taken off
``signoff/pending`` (b78f09f), and then the own checks and the power
figure of the views. It ended in SIGNOFF PASS and wrote 20 figures to
``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1044 s
   PASS  power        5 of 5 items passed, 1413 s
   PASS  ir           2 of 2 items passed, 1837 s
   PASS  mutants      2 of 2 items passed, 4411 s
   SIGNOFF PASS sivash_dcb_eco4: 30 passed; not applicable: antenna, levels, faults, record

.. table:: Sign-off figures of the two runs

   ==================================  =========================  =========================
   Figure                              First run (1d17cd3)        Second run (f588cf8)
   ==================================  =========================  =========================
   setup slack at SS (func)            -15.5 ps                   +28.1 ps
   hold slack at FF                    -16.1 ps                   +7.4 ps
   ports with no input buffer          4                          0
   nets with partial parasitics        8,983                      0
   power on the workload at SS         not run                    86.1 mW
   static IR drop, VDD and VSS         not run                    2.44%, 1.59%
   mutants caught, all and control     28 of 30, 18 of 20         28 of 30, 19 of 20
   placed cells                        141,540                    143,519
   standard-cell area                  22,882.9 µm²               23,040.8 µm²
   frozen (ports, pins, order,         pass                       pass, 0 changes each
   outline, clock tree)
   ==================================  =========================  =========================

The worst setup path now runs within the write crossing
(``u_fab_xing.core_reset_seen`` to ``writes_outstanding[8]``), and the
worst hold path at FF is a scan hop between two stored line bits. The
mutant that survived the first run (``answer_synced`` stuck at 1 in
``apb_xing``'s restart) is caught by the new case of the reset sweep, and
the three that survive are those that the specification, section 13.5,
lists as unreachable. ``make eco4-own-checks`` passed hold area (8.34%),
SLVT share (10.48%), spare coverage (17.88 µm at most), start utilization,
scan shift (20 chains of 147 to 2,726 flops) and reset unknowns, and failed
the clock-tree and clock-slew checks of section 8.

8 Not done or not checked
=========================

- The ECO's own check of the edits (``make eco4-layout-check``) cannot
  compare the final netlist with the synthesized one while it holds the
  copies of clock gates, which have no twin there, and it stopped with
  1,088 unpaired gates. Sign-off's equivalence check, which takes cloned
  gates, stands in for it.
- ``eco/eco4/11_edit.tcl`` and ``12_route.tcl`` repeat most of ECO 1's
  scripts, because ECO 1's are those of a released layout.
- The own clock-tree check fails on the second layout: ``clk_core``
  insertion 394.4 ps at SS against 350 ps, and skew 160.4 ps, 121.9 ps
  and 103.0 ps at SS, TT and FF against 80 ps (first layout: 405.4 ps,
  and 212.0, 159.3 and 134.5 ps). The groups of added registers hang on
  leaf buffers of their own, and their latencies spread over 160 ps.
  Foretold at placement or on the global routes, they did not fit the
  routed figures, and no stage after routing balances them.
- The own clock-slew check fails on the second layout: 25 clock pins over
  60 ps at SS, the worst 72.7 ps at ``u_rd_buf.g_slot[71].line[10]``, and
  one at TT and FF (first layout: 137 pins, the worst 92.3 ps).
- The scan chains run from 147 to 2,726 flops, because the new flops join
  the chains nearest to them. ``make eco4-own-checks`` shifted all 20
  without a wrong bit.
